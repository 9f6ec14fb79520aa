source flow/util.tcl
load_stage 4_2_cts_repair both
set ::clock_tree_built 1
read_constraints
source_hooks global_route
set reports $::env(LAYOUT_DIR)/reports

# LAYERS
# Signals and clocks route on Metal2 to Metal5, and the upper clock tree's
# nets, those with the wide rule, on Metal4 and Metal5 (the hook). Metal1
# serves the cell pins, TopMetal1 carries the grid and TopMetal2 stays
# empty. With every clock net that reaches no register held to Metal4 and
# Metal5, one placement seed of five overflowed Metal3 by a track at the
# lane 0 grating SRAM's inner corner.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set upper_clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend upper_clock_nets [$net getName]
  }
}
source_hooks global_route_layers
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Metal5 over the SRAMs belongs to their grid.
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set_global_routing_region_adjustment \
    [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]] \
    -layer $::env(MAX_ROUTING_LAYER) -adjustment 1.0
}

# GLOBAL ROUTE
# The router writes its congestion report only when there is overflow.
file delete -force $reports/5_1_grt_congestion.rpt
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

# ANTENNAS
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $reports/5_1_grt_antenna.rpt

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
write_slack_report $reports/5_1_grt.rpt

write_guides $::env(LAYOUT_DIR)/5_1_grt.guide
save_stage 5_1_grt
