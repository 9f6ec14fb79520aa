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
source flow/ring_crossings.tcl
set crossings [ring_crossings]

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

constrain_ring_crossings $crossings
source_hooks routed_shift

check_antennas -report_file $reports/5_2_route_antenna.rpt

save_stage 5_2_route
