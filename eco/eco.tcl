source flow/util.tcl
read_corner_libraries
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_constraints
source $::env(ECO_CONES)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

# ROUTING LAYERS
# The settings of the global route stage, so that the incremental router
# sees the capacities the release was routed with.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set_global_routing_region_adjustment \
    [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]] \
    -layer $::env(MAX_ROUTING_LAYER) -adjustment 1.0
}
global_route -start_incremental

# The incremental router builds its routes from the routed wires, so the
# track use before the ECO is taken from the same source.
write_guides $::env(LAYOUT_DIR)/eco_start.guide

# NETS OF THE CONES
# A cone reads existing registers by instance name and input ports behind
# their port buffers. Nets of its own are made on first use. Brackets in
# names from the netlist are literal, as the database writes them.
set touched {}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_net {reference} {
  global block touched
  lassign [split $reference :] kind
  set rest [string range $reference [expr {[string length $kind] + 1}] end]
  switch $kind {
    net {
      set net [$block findNet [db_name $rest]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name $rest]]
      }
    }
    reg {
      set pin [lindex [split $rest :] end]
      set name [string range $rest 0 end-[expr {[string length $pin] + 1}]]
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "no register $name in the database"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "$name/$pin has no net"
      }
    }
    port {
      set net [[$block findBTerm $rest] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set load [lindex $loads 0]
        if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
          set net [[[$load getInst] findITerm X] getNet]
        }
      }
    }
    default {
      error "cone source $reference is not handled"
    }
  }
  lappend touched [$net getName]
  return $net
}

proc input_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# NEW REGISTERS
# Flops go in as their scan twins, as every flop of the release is.
array set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set new_insts {}
foreach flop $eco_flops {
  lassign $flop name master data output
  set inst [odb::dbInst_create $block [$db findMaster $scan_twin($master)] [db_name $name]]
  [$inst findITerm Q] connect [eco_net $output]
  lappend new_insts $inst
}
foreach flop $eco_flops {
  lassign $flop name master data
  [[$block findInst [db_name $name]] findITerm D] connect [eco_net $data]
}

# CONE GATES
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [eco_net $reference]
  }
  lappend new_insts $inst
}

# CHANGED REGISTERS
set old_nets {}
foreach target $eco_targets {
  lassign $target name pin reference
  set target [$block findInst [db_name $name]]
  if {$target eq "NULL"} {
    error "no register $name in the database"
  }
  set iterm [$target findITerm $pin]
  lappend old_nets [$iterm getNet]
  lappend touched [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [eco_net $reference]
}

# DEAD GATES
# Gates behind the old D nets that now drive nothing are removed, back to
# the first gate that still has a load.
set swept {}
set pending {}
foreach net $old_nets {
  lappend pending [$net getName]
}
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [input_loads $net] > 0} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [[$iterm getNet] getName]
      lappend touched [[$iterm getNet] getName]
    }
  }
  lappend swept "[$driver getName] ([[$driver getMaster] getName])"
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $new_insts] cells added, [llength $swept] swept: [join $swept {, }]"

# FIRST PLACES
# Each new cell starts at the mean of the placed pins on its nets, in a few
# rounds, so that cells between new cells follow their neighbours. The mean
# can fall on an SRAM, so the cell then goes to the existing neighbour of
# any new cell that lies nearest to it.
proc pin_mean {inst placed_name} {
  upvar $placed_name placed
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![info exists placed($other_inst)]} {
        continue
      }
      lassign $placed($other_inst) x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set placed($inst) [$inst getLocation]
  }
}
set anchors {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[info exists placed([$other getInst])]} {
        lappend anchors $placed([$other getInst])
      }
    }
  }
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_insts {
    set place [pin_mean $inst placed]
    if {$place eq {}} {
      continue
    }
    lassign $place x y
    set best {}
    foreach anchor $anchors {
      lassign $anchor ax ay
      set distance [expr {abs($ax - $x) + abs($ay - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $anchor
        set best_distance $distance
      }
    }
    set placed($inst) $best
  }
}
foreach inst $new_insts {
  if {![info exists placed($inst)]} {
    error "[$inst getName] has no placed neighbour"
  }
}

# SCAN CHAINS AND CLOCKS
# A new flop goes into a chain straight after the nearest flop that shares
# its clock in the new synthesis and whose clock leaf has room under the
# library's fanout limit of 8. It joins that flop's leaf, so the new chain
# link has no skew, and it never goes at a chain end, so no chain ends on a
# synchronizer stage and no chain gains a change of domain.
proc input_count {net} {
  return [expr {$net eq "NULL" ? 0 : [input_loads $net]}]
}

foreach flop $eco_flops {
  lassign $flop name master data output clock_twins
  set inst [$block findInst [db_name $name]]
  lassign $placed($inst) x y
  set best NULL
  foreach other_name $clock_twins {
    set other [$block findInst [db_name $other_name]]
    if {$other eq "NULL" || ![string match sg13g2_sdf* [[$other getMaster] getName]]} {
      continue
    }
    if {[input_count [[$other findITerm CLK] getNet]] >= 8} {
      continue
    }
    set next NULL
    foreach load [[[$other findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        set next $load
      }
    }
    if {$next eq "NULL" || [lsearch -exact $new_insts [$next getInst]] >= 0} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $other
      set best_next $next
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no chain position for $name"
  }
  set clock [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  set previous_net [[$best findITerm Q] getNet]
  [$inst findITerm SCD] connect $previous_net
  $best_next disconnect
  $best_next connect [[$inst findITerm Q] getNet]
  lappend touched [$clock getName] [$previous_net getName]
  puts "ECO: $name on [$clock getName], in the chain after [$best getName],\
    before [[$best_next getInst] getName]"
}

# RESET AND SCAN ENABLE OF THE NEW FLOPS
# Each pin joins the net of the nearest register that shares it, whose net
# has room under the fanout limit.
proc nearest_net {inst pin twins} {
  global block placed
  lassign $placed($inst) x y
  set best NULL
  set best_distance 0
  foreach name $twins {
    set twin [$block findInst [db_name $name]]
    if {$twin eq "NULL"} {
      continue
    }
    set net [[$twin findITerm $pin] getNet]
    if {$net eq "NULL" || [input_loads $net] >= 8} {
      continue
    }
    lassign [$twin getLocation] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no net with room for [$inst getName]/$pin"
  }
  return $best
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops [string map {\\[ [ \\] ]} [$inst getName]]
  }
}
foreach flop $eco_flops {
  lassign $flop name master data output clock_twins reset_twins
  set inst [$block findInst [db_name $name]]
  foreach {pin twins} [list RESET_B $reset_twins SCE $scan_flops] {
    set net [nearest_net $inst $pin $twins]
    [$inst findITerm $pin] connect $net
    lappend touched [$net getName]
    puts "ECO: $name/$pin on [$net getName]"
  }
}

# PLACEMENT
# The layout is filled, so free sites are those under fillers. Each new
# cell takes the run of fillers nearest to its first place that is long
# enough for it, and only the fillers under it are removed. The rest of the
# layout is then locked while the legalizer checks and orients the new cells.
set window [to_dbu $::env(ECO_PLACE_WINDOW)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  lappend fillers([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}
foreach row [array names fillers] {
  set runs {}
  foreach filler [lsort -integer -index 0 $fillers($row)] {
    lassign $filler start end
    if {[llength $runs] > 0 && [lindex $runs end 1] == $start} {
      lset runs end 1 $end
    } else {
      lappend runs [list $start $end]
    }
  }
  set free($row) $runs
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set removed_fillers 0
foreach inst $new_insts {
  lassign $placed($inst) x y
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [array names free] {
    if {abs($row - $y) > $window} {
      continue
    }
    foreach run $free($row) {
      lassign $run start end
      if {$end - $start < $width || $start > $x + $window || $end < $x - $window} {
        continue
      }
      set left [expr {min(max($x, $start), $end - $width)}]
      set left [expr {$start + (($left - $start) / $site_width) * $site_width}]
      set cost [expr {abs($left - $x) + abs($row - $y)}]
      if {$best eq {} || $cost < $best_cost} {
        set best [list $row $left]
        set best_cost $cost
      }
    }
  }
  if {$best eq {}} {
    error "no free run for [$inst getName] within $::env(ECO_PLACE_WINDOW) um"
  }
  lassign $best row left
  set right [expr {$left + $width}]
  set kept {}
  foreach filler $fillers($row) {
    lassign $filler start end filler_inst
    if {$start < $right && $end > $left} {
      odb::dbInst_destroy $filler_inst
      incr removed_fillers
    } else {
      lappend kept $filler
    }
  }
  set fillers($row) $kept
  set runs {}
  foreach run $free($row) {
    lassign $run start end
    if {$start < $left} {
      lappend runs [list $start [expr {min($end, $left)}]]
    }
    if {$end > $right} {
      lappend runs [list [expr {max($start, $right)}] $end]
    }
  }
  set free($row) $runs
  $inst setLocation $left $row
  $inst setPlacementStatus PLACED
  puts [format "ECO: %s (%s) placed at %.2f %.2f, %.1f um from its first place" [$inst getName] \
    [[$inst getMaster] getName] [to_um $left] [to_um $row] [to_um [expr {abs($left - $x) + abs($row - $y)}]]]
  set placed($inst) [list $left $row]
}
puts "ECO: $removed_fillers fillers taken out for the new cells"

set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
  lassign $placed($inst) x y
  lassign [$inst getLocation] nx ny
  if {$nx != $x || $ny != $y} {
    error "the legalizer moved [$inst getName] from its free sites"
  }
}
global_connect

# ROUTING
# Every net that gained or lost a pin is routed again; no other wire moves.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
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
set out [open $reports/eco_nets.rpt w]
puts $out [join [lsort $rerouted] \n]
close $out
puts "ECO: [llength $rerouted] nets routed again"
file delete -force $reports/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt -verbose
write_guides $::env(LAYOUT_DIR)/eco.guide
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# TIMING ON EXTRACTED WIRES
extract_corners eco_before
write_slack_report $reports/eco_before.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/eco_before.paths
report_checks -path_delay max -corner slow -group_path_count 5 >> $reports/eco_before.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before.limits
source_hooks eco_repair
set_mode shift
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(SETRC_FILE)
read_corner_parasitics eco_before
write_slack_report $reports/eco_before_shift.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/eco_before_shift.paths
source_hooks eco_repair_shift
check_antennas -report_file $reports/eco_antenna.rpt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 5_4_fill
