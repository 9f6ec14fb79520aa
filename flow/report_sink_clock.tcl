source flow/util.tcl

# CLOCK AT ONE REGISTER AND ITS LEAF
# The clock arrival at the named register and at every other sink of its
# leaf, at one corner a session, with the leaf's drive distance.
set corner $::env(CLOCK_REPORT_CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SETRC_FILE)
read_spef $::env(LAYOUT_DIR)/6_final_$corner.spef

set block [ord::get_db_block]
set register [$block findInst $::env(CLOCK_REPORT_REGISTER)]
if {$register eq "NULL"} {
  error "no register $::env(CLOCK_REPORT_REGISTER)"
}
set leaf_net [[$register findITerm CLK] getNet]
set leaf [[$leaf_net getFirstOutput] getInst]
set out [open $::env(LAYOUT_DIR)/reports/sink_clock_$corner.rpt w]
puts $out "leaf [$leaf getName] net [$leaf_net getName], corner $corner"
puts $out [format "%-60s %10s %10s %10s" sink arrival_ns slew_ns distance_um]
set lcx [[$leaf getBBox] xCenter]
set lcy [[$leaf getBBox] yCenter]
foreach iterm [$leaf_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set pin [get_pins [get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]]
  set box [$inst getBBox]
  set distance [to_um [expr {abs([$box xCenter] - $lcx) + abs([$box yCenter] - $lcy)}]]
  puts $out [format "%-60s %10.3f %10.3f %10.1f" [$inst getName] [get_property $pin arrival_max_rise] \
    [get_property $pin slew_max_rise] $distance]
}
close $out
puts [exec cat $::env(LAYOUT_DIR)/reports/sink_clock_$corner.rpt]
