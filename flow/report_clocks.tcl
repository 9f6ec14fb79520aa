source flow/util.tcl
load_stage $::env(CLOCK_REPORT_STAGE) both
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(SETRC_FILE)
read_corner_parasitics $::env(CLOCK_REPORT_STAGE)

# RING TREE
# The registers behind the ring clock mux, found by walking its tree.
set block [ord::get_db_block]
set mux [$block findInst $::env(RING_CLOCK_MUX).u_cell]
if {$mux eq "NULL"} {
  error "no ring clock mux $::env(RING_CLOCK_MUX).u_cell"
}
set ring_registers [dict create]
set nets [list [[$mux findITerm X] getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
      dict set ring_registers [$inst getName] 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# SHIFT MODE INSERTION DELAY
# core_clk reaches both trees in shift mode. Late arrivals are the slow
# corner's, early ones the fast corner's.
set arrivals {core,late {} core,early {} ring,late {} ring,early {}}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_register_clock == 1"] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  set tree [expr {[dict exists $ring_registers [[$block findInst [get_full_name $cell]] getName]] ? "ring" : "core"}]
  dict lappend arrivals $tree,late [get_property $pin arrival_max_rise]
  dict lappend arrivals $tree,early [get_property $pin arrival_min_rise]
}
set report $::env(LAYOUT_DIR)/reports/clocks_shift.rpt
set out [open $report w]
puts $out [format "%-5s %-6s %9s %8s %8s %8s" tree edge registers mean_ns min_ns max_ns]
foreach key {core,late ring,late core,early ring,early} {
  set times [dict get $arrivals $key]
  if {[llength $times] == 0} {
    error "no register of the [lindex [split $key ,] 0] tree is clocked in shift mode"
  }
  puts $out [format "%-5s %-6s %9d %8.3f %8.3f %8.3f" {*}[split $key ,] [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $out
puts [exec cat $report]
