source flow/util.tcl
source flow/sram_pins.tcl
load_stage 5_2_route both
set ::clock_tree_built 1
read_constraints
set reports $::env(LAYOUT_DIR)/reports
set block [ord::get_db_block]

# RING TO CORE CAPTURE REGISTERS
source flow/ring_crossings.tcl
set crossings [ring_crossings]

# FUNCTIONAL SETUP
# The shift-mode hold buffers, and the cells they displace, come after the
# functional repair in the routing stage and can slow functional paths. A
# second functional repair on the routed wires follows here. The SRAMs keep
# their extra hold margin.
set sram_clock_pins [get_pins -of_objects [get_nets *_clock_tap_net] -filter "direction == input"]
set_clock_uncertainty -hold [expr {$::env(CORE_HOLD_UNCERTAINTY) + $::env(SRAM_HOLD_MARGIN)}] $sram_clock_pins
source_hooks eco
set_clock_uncertainty -hold $::env(CORE_HOLD_UNCERTAINTY) $sram_clock_pins

# EXTRACTED WIRES
foreach {corner rules} [list slow $::env(RCX_MAX_RULES) fast $::env(RCX_MIN_RULES)] {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(LAYOUT_DIR)/5_3_eco_before_$corner.spef
}
read_corner_parasitics 5_3_eco_before

# SRAM PINS OVER THE TARGET
# The routed repair can leave a weak hold buffer to drive a few hundred
# microns of wire into an SRAM input. Such a pin gets a buffer beside it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Every wire is taken off and the block is routed again in detail, as after
# the clock trim. Among the wires the SRAM pin buffers' nets, routed alone,
# took tracks that the global routes in memory had already counted.
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -start_incremental
set buffers {}
foreach pin [sram_input_pins] {
  set slow [corner_slew $pin slow]
  set fast [corner_slew $pin fast]
  if {$slow <= $::env(SRAM_SLEW_TARGET_SLOW) && $fast <= $::env(SRAM_SLEW_TARGET_FAST)} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set driver_inst [$block findInst [get_full_name [get_property $driver instance]]]
  set box [$driver_inst getBBox]
  set name sram_eco_buffer_[expr {[llength $buffers] + 1}]
  lassign [sram_pin_site $pin] x y
  insert_buffer -buffer_cell $::env(SRAM_PIN_BUFFER) -net [get_full_name $net] -load_pins $pin \
    -location [list [to_um $x] [to_um $y]] -buffer_name $name
  set buffer [$block findInst [get_full_name [get_property [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] instance]]]
  lappend buffers [list $buffer $pin $x $y]
  puts [format "%s for %s after %s, slow %.3f fast %.3f ns" [$buffer getName] [get_full_name $pin] \
    [$driver_inst getName] $slow $fast]
}
puts "SRAM pins given a buffer after routing: [llength $buffers]"

# CHANNEL BLOCKAGES
# The channels' partial blockages served global placement. The legalizer and
# the filler take them as hard, and cells that cross their edges fail the
# row check, so they are lifted for the new cells and the fill.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# PLACEMENT OF THE NEW CELLS
# Every other cell stays where it is.
if {[llength $buffers] > 0} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match sram_eco_buffer_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach entry $buffers {
    lassign $entry buffer pin x y
    lassign [$buffer getLocation] bx by
    set moved [to_um [expr {abs($bx - $x) + abs($by - $y)}]]
    if {$moved > $::env(SRAM_ECO_SEARCH)} {
      error "[$buffer getName] for [get_full_name $pin] was placed $moved um from its pin"
    }
  }
}

# ROUTING
global_route -end_incremental
detailed_route -output_drc $reports/5_3_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# LAST REPAIR
# The full route moves wires that the first repair was made on, so the
# functional repair runs once more on the new wires.
set_clock_uncertainty -hold [expr {$::env(CORE_HOLD_UNCERTAINTY) + $::env(SRAM_HOLD_MARGIN)}] $sram_clock_pins
source_hooks eco
set_clock_uncertainty -hold $::env(CORE_HOLD_UNCERTAINTY) $sram_clock_pins
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
  -format end -digits 4 > $reports/5_3_eco_setup.end

# HOLD IN SHIFT MODE
# The full route moved the wires on which the routing stage repaired hold
# in shift mode. Hold is checked again on the new wires, with the same
# margins, and repaired where it falls short. The functional constraints are
# dropped from here on.
set_mode shift
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(SETRC_FILE)
set sram_clock_pins [get_pins -of_objects [get_nets *_clock_tap_net] -filter "direction == input"]
set_clock_uncertainty -hold [expr {$::env(CORE_HOLD_UNCERTAINTY) + $::env(SRAM_HOLD_MARGIN)}] $sram_clock_pins
constrain_ring_crossings $crossings
source_hooks eco_shift
puts [format "shift-mode hold with the crossing margin: %.3f ns" [worst_slack -min -corner fast]]

# Endpoint slacks of shift mode under its own constraints, for the margin
# table against sign-off.
lassign $crossings ring_registers crossing_pins
unset_path_exceptions -hold -from $ring_registers -to $crossing_pins
set_clock_uncertainty -hold $::env(CORE_HOLD_UNCERTAINTY) $sram_clock_pins
report_checks -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
  -format end -digits 4 > $reports/5_3_eco_shift_hold.end
write_ring_crossings $crossings $reports/5_3_eco_crossings.tsv
check_antennas -report_file $reports/5_3_eco_antenna.rpt

save_stage 5_3_eco
