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

# REPAIR ON EXTRACTED WIRES
# The SRAMs ask for about 1 ns of hold at the slow corner, and the repair
# after routing keeps their extra margin too.
set sram_clock_pins [get_pins -of_objects [get_nets *_clock_tap_net] -filter "direction == input"]
set_clock_uncertainty -hold [expr {$::env(CORE_HOLD_UNCERTAINTY) + $::env(SRAM_HOLD_MARGIN)}] $sram_clock_pins
source_hooks routed
set_clock_uncertainty -hold $::env(CORE_HOLD_UNCERTAINTY) $sram_clock_pins

check_antennas -report_file $reports/5_2_route_antenna.rpt

save_stage 5_2_route
