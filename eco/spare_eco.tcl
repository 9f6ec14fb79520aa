source flow/util.tcl
read_corner_libraries
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# START
# Every cell is held where it is, and the database's instances are counted
# so that the change can be seen to add or remove none.
set start_insts [llength [$block getInsts]]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# ROUTING LAYERS
# The routed layout is measured against its full tracks, as the routed
# overflow report does, so the incremental router counts the wires in place
# and no reserve.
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
write_guides $::env(LAYOUT_DIR)/eco_start.guide

# CONNECTIONS
# Each line connects a pin to a net, made on first use, or leaves it open.
# The pin's old net and its new one are both routed again. Spares, their
# ties and the ID ties are dont_touch, which is lifted for the edit and put
# back after it.
set touched {}
set changed_pins 0
set held_objects {}

proc release {object} {
  global held_objects
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend held_objects $object
  }
}

set in [open $::env(ECO_CONNECTIONS)]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set words [split [string trim $line]]
  lassign $words action inst_name pin net_name
  set inst [$block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "no instance $inst_name in the start database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  release $inst
  set old [$iterm getNet]
  release $old
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $iterm disconnect
  }
  switch $action {
    connect {
      if {[llength $words] != 4} {
        error "cannot read: $line"
      }
      set net [$block findNet [db_name $net_name]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name $net_name]]
        $net setSigType SIGNAL
        puts "new net $net_name"
      }
      release $net
      $iterm connect $net
      lappend touched [$net getName]
    }
    disconnect {
      if {[llength $words] != 3} {
        error "cannot read: $line"
      }
    }
    default {
      error "cannot read: $line"
    }
  }
  incr changed_pins
}
close $in
foreach object [lsort -unique $held_objects] {
  $object setDoNotTouch 1
}
puts "ECO: $changed_pins pins connected anew"

# A net left with its driver alone, such as a former ID tie's in release
# 1.4, is removed. A tie's own net, which an ID tie takes over from its
# partner, stays.
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [llength [$net getBTerms]] == 0 &&
      [string match sg13g2_tie* [[[lindex $pins 0] getInst] getMaster] getName]]} {
    puts "kept net $name on tie [[[lindex $pins 0] getInst] getName]"
    continue
  }
  if {[llength $pins] + [llength [$net getBTerms]] <= 1} {
    puts "removed net $name, which has [llength [$net getITerms]] pin"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
  }
}

# ROUTING
# Only the nets whose pins changed are routed again, on Metal1 to Metal5.
set rerouted {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
file delete -force $reports/eco_register.paths
set out [open $reports/eco_nets.rpt w]
puts $out [join $rerouted \n]
close $out
puts "ECO: [llength $rerouted] nets routed again"
file delete -force $reports/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt -verbose
write_guides $::env(LAYOUT_DIR)/eco.guide

# Each gcell edge over its tracks leaves a marker of the global router.
set edges 0
set out [open $reports/eco_overflow.rpt w]
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  foreach marker [$category getAllMarkers] {
    set box [$marker getBBox]
    puts $out [format "  (%.1f %.1f) (%.1f %.1f) %s" [to_um [$box xMin]] [to_um [$box yMin]] \
      [to_um [$box xMax]] [to_um [$box yMax]] [$marker getComment]]
    incr edges
  }
}
puts $out "eco overflow_edges $edges"
close $out
puts "ECO: $edges gcell edges over their tracks after the incremental global route"
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# CHECKS
# A metal-only change adds, removes and moves no cell.
if {[llength [$block getInsts]] != $start_insts} {
  error "the change added or removed cells: [llength [$block getInsts]] instances, $start_insts at the start"
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_antennas -report_file $reports/eco_antenna.rpt

# TIMING ON EXTRACTED WIRES
extract_corners eco
write_slack_report $reports/eco.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/eco.paths
report_checks -path_delay max -corner slow -group_path_count 5 >> $reports/eco.paths
foreach pin {CLK D Q} {
  report_checks -through [get_pins [db_name $::env(ECO_REPORT_REGISTER)]/$pin] -path_delay min_max \
    -corner slow -fields {slew capacitance} >> $reports/eco_register.paths
  report_checks -through [get_pins [db_name $::env(ECO_REPORT_REGISTER)]/$pin] -path_delay min \
    -corner fast -fields {slew capacitance} >> $reports/eco_register.paths
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco.limits
set_mode shift
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(SETRC_FILE)
read_corner_parasitics eco
write_slack_report $reports/eco_shift.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/eco_shift.paths

save_stage 5_4_fill
