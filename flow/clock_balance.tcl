# CLOCK BALANCE ON EXTRACTED WIRES
# The tree was padded on placement estimates, which leave its leaves up to
# 0.2 ns apart once routed. Each leaf buffer whose registers are early by
# more than CLOCK_TRIM_THRESHOLD against its clock's reference, at the slow
# corner on extracted wires, gets pad buffers ahead of it, as many as its
# lag takes at the pads' own measured delay. The reference is the leaves'
# mean arrival at the quantile CLOCK_TRIM_REFERENCE.
set block [ord::get_db_block]
extract_corners 5_2_balance

proc register_mean {leaf} {
  set total 0.0
  set count 0
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/X]] -filter "direction == input"] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    incr count
  }
  return [list [expr {$total / $count}] $pin $slew]
}

# leaves by clock
set arrivals {}
set by_clock {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clock_leaf_* $name]} {
    continue
  }
  lassign [register_mean $name] mean pin slew
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  dict set arrivals $name [list $clock $mean $slew]
  dict lappend by_clock $clock $mean
}

# the pads' own delay, as placed
set total 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match clock_pad* [$inst getName]]} {
    set total [expr {$total + [get_property [get_pins [$inst getName]/X] arrival_max_rise] - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
    incr count
  }
}
if {$count == 0} {
  error "no pad buffer to measure"
}
set pad_delay [expr {$total / $count}]

set reference {}
dict for {clock values} $by_clock {
  set sorted [lsort -real $values]
  dict set reference $clock [lindex $sorted [expr {int($::env(CLOCK_TRIM_REFERENCE) * ([llength $sorted] - 1))}]]
  puts [format "%s: %d leaves from %.3f to %.3f ns, reference %.3f ns" $clock [llength $sorted] \
    [lindex $sorted 0] [lindex $sorted end] [dict get $reference $clock]]
}
puts [format "pad delay %.3f ns over %d pads" $pad_delay $count]

# ROUTING FROM THE GLOBAL ROUTES
# Every wire is taken off before the trim and the block is routed again in
# detail. Among the wires the incremental route left 4 tracks of overflow
# beside the lane 1 SRAMs, because it works around the wires while the
# overflow is counted on the global routes, which the wires leave there.
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# LATE LEAVES
# A leaf later than the reference by more than CLOCK_TRIM_LATE, or whose
# registers see more than CLOCK_LEAF_SLEW of slew at the slow corner, drives
# a long wire; it takes the local buffer's stronger cell. 0.2 ns at the slow
# corner is about 0.12 ns at the typical one, where sign-off allows 0.15.
global_route -start_incremental
set added {}
set upsized [dict create]
set stronger [[ord::get_db] findMaster $::env(CTS_LOCAL_BUFFER)]
dict for {name entry} $arrivals {
  lassign $entry clock mean slew
  if {$mean - [dict get $reference $clock] <= $::env(CLOCK_TRIM_LATE) && $slew <= $::env(CLOCK_LEAF_SLEW)} {
    continue
  }
  set leaf [$block findInst $name]
  dict set upsized $name [list [$leaf getLocation] [$leaf getMaster]]
  $leaf setDoNotTouch 0
  $leaf swapMaster $stronger
  $leaf setDoNotTouch 1
  lappend added $name
  dict unset arrivals $name
}
puts "late or slow leaves given a stronger cell: [llength $added]"

# PADS
dict for {name entry} $arrivals {
  lassign $entry clock mean slew
  set early [expr {[dict get $reference $clock] - $mean}]
  if {$early <= $::env(CLOCK_TRIM_THRESHOLD)} {
    continue
  }
  set pads [expr {min($::env(CTS_PAD_ROUNDS), max(1, round($early / $pad_delay)))}]
  set leaf [$block findInst $name]
  lassign [$leaf getLocation] x y
  for {set index 0} {$index < $pads} {incr index} {
    unset_dont_touch [get_cells $name]
    $leaf setDoNotTouch 0
    insert_buffer -buffer_cell $::env(CTS_PAD_BUFFER) -load_pins [get_pins $name/A] \
      -location [list [to_um $x] [to_um $y]] -buffer_name clock_trim -net_name clock_trim_net
    $leaf setDoNotTouch 1
    set_dont_touch [get_cells $name]
    lappend added [get_full_name [get_property [get_pins -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction == output"] instance]]
  }
}
puts "trim pads and stronger leaves after routing: [llength $added]"

# Every other cell stays where it is.
if {[llength $added] > 0} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement

  # A stronger leaf that found no room near its place goes back to its
  # own cell and place: one moved 259 um from its registers.
  set reverted 0
  dict for {name entry} $upsized {
    lassign $entry location master
    set leaf [$block findInst $name]
    lassign [$leaf getLocation] x y
    if {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]) > [to_dbu $::env(CLOCK_TRIM_MAX_MOVE)]} {
      $leaf setDoNotTouch 0
      $leaf swapMaster $master
      $leaf setLocation {*}$location
      incr reverted
    }
  }
  puts "stronger leaves taken back for want of room: $reverted"
  if {$reverted > 0} {
    detailed_placement
  }
  check_placement -verbose
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach name $added {
    [$block findInst $name] setDoNotTouch 1
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(LAYOUT_DIR)/reports/5_2_trim_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
