source flow/util.tcl
load_stage 5_1_grt both
set ::clock_tree_built 1
read_constraints
source_hooks detail_route
set reports $::env(LAYOUT_DIR)/reports

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides $::env(LAYOUT_DIR)/5_1_grt.guide
detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
source flow/clock_balance.tcl

# ROUTED CAPACITY
# The layer adjustments of the global route stay in the database. The router
# places every later change among the detailed wires, which already use the
# tracks they hold back, so its routes are counted against the full tracks.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0

# REPAIR ON EXTRACTED WIRES
# The SRAMs ask for about 1 ns of hold at the slow corner, and the repair
# after routing keeps their extra margin too. Wires are extracted with the
# slow corner's capacitance, which sets setup and the limits.
set sram_clock_pins [get_pins -of_objects [get_nets *_clock_tap_net] -filter "direction == input"]
set_clock_uncertainty -hold [expr {$::env(CORE_HOLD_UNCERTAINTY) + $::env(SRAM_HOLD_MARGIN)}] $sram_clock_pins
source_hooks routed

# RING TO CORE CAPTURE REGISTERS
# Core registers whose D input a ring register drives, found while the two
# clocks are still apart.
set ring_registers [all_registers -clock ring_clk]
set ring_names [dict create]
foreach inst $ring_registers {
  dict set ring_names [get_full_name $inst] 1
}
set crossing_registers [dict create]
foreach pin [get_fanout -from [get_pins -of_objects $ring_registers -filter "direction == output"] -endpoints_only -flat] {
  set inst [get_full_name [get_property $pin instance]]
  if {[get_property $pin lib_pin_name] eq "D" && ![dict exists $ring_names $inst]} {
    dict set crossing_registers $inst 1
  }
}
puts "core registers captured from the ring domain: [dict size $crossing_registers]"

# HOLD IN SHIFT MODE
# core_clk also clocks the ring domain in shift mode, so the crossings into
# it become same-clock paths with a hold check. The functional constraints
# are dropped for the rest of this session, and hold is repaired on wires
# with the fast corner's capacitance.
set_mode shift
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(SETRC_FILE)
set sram_clock_pins [get_pins -of_objects [get_nets *_clock_tap_net] -filter "direction == input"]
set_clock_uncertainty -hold [expr {$::env(CORE_HOLD_UNCERTAINTY) + $::env(SRAM_HOLD_MARGIN)}] $sram_clock_pins

# These paths start on the ring tree and end on the core tree, whose long
# trunk wires the repair's extraction reads with a third of sign-off's
# resistance. Their capture clock pins get the gap as extra hold margin.
set crossing_clock_pins {}
foreach name [dict keys $crossing_registers] {
  lappend crossing_clock_pins [get_pins $name/CLK]
}
set_clock_uncertainty -hold [expr {$::env(CORE_HOLD_UNCERTAINTY) + $::env(SHIFT_CROSSING_HOLD_MARGIN)}] $crossing_clock_pins
source_hooks routed_shift

check_antennas -report_file $reports/5_2_route_antenna.rpt

save_stage 5_2_route
