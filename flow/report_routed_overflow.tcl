source flow/util.tcl
read_libraries
set stage $::env(OVERFLOW_STAGE)
read_db $::env(LAYOUT_DIR)/$stage.odb
set block [ord::get_db_block]

# ROUTED OVERFLOW
# An incremental global route counts its overflow on the global routes in
# memory, not on the wires, so the wires are taken off in this session and
# every net is routed again globally against the stored capacity, without
# repair passes. Each edge over its capacity leaves a marker.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# With OVERFLOW_RESERVE set, the global route's layer adjustments are put
# back, so that the count is against the tracks it left for detailed routing.
set basis tracks
if {$::env(OVERFLOW_RESERVE)} {
  foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set basis reserve
}
global_route -start_incremental
global_route -end_incremental -congestion_iterations 0

set edges 0
set lines {}
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  foreach marker [$category getAllMarkers] {
    set box [$marker getBBox]
    lappend lines [format "  (%.1f %.1f) (%.1f %.1f) %s" [to_um [$box xMin]] [to_um [$box yMin]] \
      [to_um [$box xMax]] [to_um [$box yMax]] [$marker getComment]]
    incr edges
  }
}
set out [open $::env(LAYOUT_DIR)/reports/${stage}_overflow_$basis.rpt w]
puts $out "$stage $basis overflow_edges $edges"
foreach line $lines {
  puts $out $line
}
close $out
puts "$stage: $edges gcell edges over their capacity ($basis)"
