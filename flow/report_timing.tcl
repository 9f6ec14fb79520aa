source flow/util.tcl
load_stage 3_3_detail_place
read_constraints

# SLOW CORNER WITH OCV
# Clocks are still ideal; the uncertainty is the one the constraints give.
set derate $::env(OCV_DERATE)
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
estimate_parasitics -placement

set report $::env(LAYOUT_DIR)/reports/3_4_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report.paths
report_checks -path_delay min -group_path_count 5 >> $report.paths

set block [ord::get_db_block]
set cell_area 0
set flops 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  incr cells
  if {[regexp {^sg13g2_sdf} [$master getName]]} {
    incr flops
  }
}
set core [$block getCoreArea]
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]

set out [open $report w]
puts $out [format "wns_ns %.3f" [sta::worst_slack -max]]
puts $out [format "tns_ns %.3f" [sta::total_negative_slack -max]]
puts $out [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
puts $out [format "cells %d" $cells]
puts $out [format "scan_flops %d" $flops]
puts $out [format "utilization %.4f" $utilization]
close $out
puts [exec cat $report]

# WORST PATHS BY UNIT
# Each unit's worst setup endpoint, the unit being the block's top-level
# instance of the endpoint (a lane by its own instances), or the port.
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1.0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set parts [split [unit_path [string map {\\ {}} $endpoint]] ./]
  if {[llength $parts] == 1} {
    set unit port
  } elseif {[string match g_lane* [lindex $parts 0]]} {
    set unit [join [lrange $parts 0 1] .]
  } else {
    set unit [lindex $parts 0]
  }
  set slack [get_property $path slack]
  if {![dict exists $worst $unit]} {
    dict set worst $unit [list $slack 1 [get_full_name [get_property $path startpoint]] $endpoint]
  } else {
    lassign [dict get $worst $unit] best count start end
    incr count
    if {$slack < $best} {
      dict set worst $unit [list $slack $count [get_full_name [get_property $path startpoint]] $endpoint]
    } else {
      dict set worst $unit [list $best $count $start $end]
    }
  }
}
set out [open $::env(LAYOUT_DIR)/reports/3_4_timing_units.rpt w]
puts $out [format "%-24s %8s %9s  %s" unit wns_ns below_1.0 "worst path"]
foreach {unit entry} [lsort -stride 2 -index {1 0} -real $worst] {
  lassign $entry slack count start end
  puts $out [format "%-24s %8.3f %9d  %s -> %s" $unit $slack $count $start $end]
}
close $out
puts [exec cat $::env(LAYOUT_DIR)/reports/3_4_timing_units.rpt]
