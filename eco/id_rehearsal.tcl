source flow/util.tcl
read_libraries
read_db $::env(REHEARSAL_START_DB)
set block [ord::get_db_block]
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# START
# Cells are counted and their places kept, so that the move can be seen to
# add, remove and move none.
set start_insts [llength [$block getInsts]]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set_global_routing_region_adjustment \
    [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]] \
    -layer $::env(MAX_ROUTING_LAYER) -adjustment 1.0
}
global_route -start_incremental

# ID BIT TO ITS PARTNER
# The ID tie and its partner trade output nets: the partner takes over the
# net that the ID logic reads, and the former tie keeps a connection on the
# partner's own net. Both cells and nets are dont_touch, which is lifted for
# the edit and put back after it.
set bit $::env(REHEARSAL_BIT)
set tie NULL
foreach inst [$block getInsts] {
  if {[regexp $::env(ID_TIE_PATTERN) [$inst getName] -> found] && $found == $bit} {
    set tie $inst
  }
}
set partner [$block findInst spare_id_$bit]
if {$tie eq "NULL" || $partner eq "NULL"} {
  error "no ID tie or partner for bit $bit"
}
set tie_pin [output_term $tie]
set partner_pin [output_term $partner]
set read_net [$tie_pin getNet]
set own_net [$partner_pin getNet]
if {$read_net eq "NULL" || $own_net eq "NULL"} {
  error "bit $bit: the ID tie or its partner has an open output"
}
set held [list $tie $partner $read_net $own_net]
foreach object $held {
  $object setDoNotTouch 0
}
$tie_pin disconnect
$partner_pin disconnect
$partner_pin connect $read_net
$tie_pin connect $own_net
foreach object $held {
  $object setDoNotTouch 1
}
# The gates that read the bit see a new driver, so sign-off's netlist item
# counts them as changed; make id-rehearsal names them as exceptions.
set readers {}
foreach iterm [$read_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend readers [string map {\\ {}} [[$iterm getInst] getName]]
  }
}
if {[llength $readers] == 0} {
  error "bit $bit: the ID net [$read_net getName] has no reader"
}
set out [open $reports/rehearsal_readers.txt w]
puts $out [join [lsort -unique $readers] \n]
close $out
puts [format "bit %d: %s (%s) now drives %s, %s (%s) drives %s" $bit [$partner getName] \
  [[$partner getMaster] getName] [$read_net getName] [$tie getName] [[$tie getMaster] getName] [$own_net getName]]

# ROUTING
# Only the two nets are routed again.
set rerouted {}
foreach net [list $read_net $own_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
set out [open $reports/rehearsal_nets.rpt w]
puts $out [join $rerouted \n]
close $out
global_route -end_incremental -congestion_report_file $reports/rehearsal_congestion.rpt
detailed_route -output_drc $reports/rehearsal_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# CHECKS
if {[llength [$block getInsts]] != $start_insts} {
  error "the move added or removed cells: [llength [$block getInsts]] instances, $start_insts at the start"
}
foreach inst [$block getInsts] {
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $places [$inst getName]]} {
    error "the move shifted [$inst getName]"
  }
}
check_antennas -report_file $reports/rehearsal_antenna.rpt
if {[file size $reports/rehearsal_antenna.rpt] > 0} {
  error "the rerouted nets break the antenna rule, see $reports/rehearsal_antenna.rpt"
}

write_db $::env(LAYOUT_DIR)/6_final.odb
write_def $::env(LAYOUT_DIR)/6_final.def
write_verilog $::env(LAYOUT_DIR)/6_final.v
