source flow/util.tcl
load_stage 4_2_cts_repair both
set ::clock_tree_built 1
read_constraints
source_hooks global_route
set reports $::env(LAYOUT_DIR)/reports

# LAYERS
# Signals route on Metal2 to Metal5, and clock nets that reach no register
# on Metal4 and Metal5. Metal1 serves the cell pins, TopMetal1 carries the
# grid and TopMetal2 stays empty.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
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
