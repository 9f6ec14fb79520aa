# BIST CHAINS TO LANE 1
# The BIST registers at the west edge drive the BIST pins of both lanes, and
# repair buffered each such net as one tree through lane 0's channel and out
# of its exit, which overflowed there. Lane 1's pins get a branch of their
# own first: a buffer beside the register drives a second one south-east of
# lane 0's SRAMs, midway between the lanes. Both are kept from repair, so
# that the branch point stays where it is placed. In the derivative each
# east lane gets such a branch, lane 3's beside lane 2's SRAMs.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(BIST_CHAIN_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "no master $::env(BIST_CHAIN_BUFFER)"
}

foreach inst [macro_instances] {
  if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_(grating|mirror)\.} [$inst getName] -> lane role]} {
    error "macro [$inst getName] belongs to no lane"
  }
  set sram_box($role,$lane) [$inst getBBox]
}
set halo [to_dbu $::env(MACRO_PLACE_HALO)]

proc new_buffer {name input x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $output
}

set branches 0
for {set far_lane 1} {$far_lane < [lane_count]} {incr far_lane 2} {
  # The far buffers stand midway between the lanes. Placed just past lane 0's
  # exit, their trunks turned north in the strap column beside lane 0's SRAMs,
  # whose Metal4 the lane's own nets already fill, and seeds 1 and 3
  # overflowed there by a track.
  set near_lane [expr {$far_lane - 1}]
  set far_x [expr {([$sram_box(grating,$near_lane) xMax] + [$sram_box(grating,$far_lane) xMin]) / 2}]
  if {[lane_north $near_lane]} {
    set far_y [expr {[$sram_box(mirror,$near_lane) yMin] - $halo}]
  } else {
    set far_y [expr {[$sram_box(mirror,$near_lane) yMax] + $halo}]
  }

  # the far lane's BIST pins, by the net that drives them
  set far_pins [dict create]
  foreach inst [macro_instances] {
    if {![regexp "g_lane\\\\?\\\[$far_lane\\\\?\\\]" [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match A_BIST_* [[$iterm getMTerm] getName]]} {
        dict lappend far_pins [$net getName] $iterm
      }
    }
  }

  dict for {net_name iterms} $far_pins {
    set net [$block findNet $net_name]
    set driver NULL
    set other_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[regexp {g_lane\\?\[(\d+)\\?\]} [[$iterm getInst] getName] -> lane] && $lane != $far_lane} {
        incr other_loads
      }
    }
    # Pins driven within the lane, such as the enable sequence, stay as they are.
    if {$driver eq "NULL" || ![[$driver getMaster] isSequential] ||
        ![string match [instance_prefix]u_bist.* [$driver getName]]} {
      continue
    }
    if {$other_loads == 0} {
      error "$net_name reaches lane $far_lane alone"
    }
    regsub -all {[^a-z0-9]+} [string tolower [string range [[[lindex $iterms 0] getMTerm] getName] 7 end]] _ stem
    set stem bist_lane${far_lane}_[string trim $stem _]
    lassign [$driver getLocation] x y
    set trunk [new_buffer ${stem}_near $net $x $y]
    set branch [new_buffer ${stem}_far $trunk $far_x $far_y]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
    incr branches
  }
  puts [format "BIST chains to lane %d: split at (%.1f %.1f)" $far_lane [to_um $far_x] [to_um $far_y]]
}
global_connect
puts "BIST chains: $branches branches"
if {$branches == 0} {
  error "no BIST net reaches both lanes"
}
