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
