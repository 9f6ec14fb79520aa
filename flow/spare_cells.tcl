source flow/util.tcl
load_stage 2_3_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_left [to_um [$core xMin]]
set core_right [to_um [$core xMax]]
set core_bottom [to_um [$core yMin]]
set core_top [to_um [$core yMax]]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [to_um [$row_site getWidth]]
set row_height [to_um [$row_site getHeight]]

# GROUP CONTENTS
# SPARE_MIX lists master and count. The inputs of the AND and NAND gates
# are tied high and all others low, so that each group holds a tie of
# either value for the change that uses it.
set group_cells {}
foreach {master_name count} $::env(SPARE_MIX) {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells $master
  }
}
proc input_terms {master} {
  set terms {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend terms [$mterm getName]
    }
  }
  return $terms
}
set high_inputs 0
set low_inputs 0
foreach master $group_cells {
  set inputs [llength [input_terms $master]]
  if {[lsearch -exact $::env(SPARE_HIGH_MASTERS) [$master getName]] >= 0} {
    incr high_inputs $inputs
  } else {
    incr low_inputs $inputs
  }
}
set fanout $::env(SPARE_TIE_FANOUT)
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set tie_cells {}
for {set index 0} {$index < ($low_inputs + $fanout - 1) / $fanout} {incr index} {
  lappend tie_cells [list $tie_low tielo_$index L_LO]
}
for {set index 0} {$index < ($high_inputs + $fanout - 1) / $fanout} {incr index} {
  lappend tie_cells [list $tie_high tiehi_$index L_HI]
}

# The group stands on two rows, the register and the widest cells on the
# first and the rest with the ties on the second.
set rows_of_group {{} {}}
set widths {0 0}
foreach master [lsort -decreasing -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} $group_cells] {
  set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
  lset rows_of_group $row end+1 $master
  lset widths $row [expr {[lindex $widths $row] + [to_um [$master getWidth]]}]
}
foreach tie $tie_cells {
  lset widths 1 [expr {[lindex $widths 1] + [to_um [[lindex $tie 0] getWidth]]}]
}
set group_width [expr {ceil(max([lindex $widths 0], [lindex $widths 1]) / $site_width) * $site_width}]
set group_height [expr {2 * $row_height}]
puts [format "spare group: %d cells and %d ties, %.2f x %.2f um, %d inputs low and %d high" \
  [llength $group_cells] [llength $tie_cells] $group_width $group_height $low_inputs $high_inputs]

# FREE ROWS
# Row segments by their lower edge, less every blockage, the SRAMs with
# their halos and the map channels from SRAM to SRAM. The actuator and map
# channels, their mouths and exits are partial blockages and so are kept
# clear too.
set segments [dict create]
set orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [to_um [$box yMin]]
  dict lappend segments [format %.2f $y] [list [to_um [$box xMin]] [to_um [$box xMax]]]
  dict set orient [format %.2f $y] [$row getOrient]
}
set halo $::env(MACRO_PLACE_HALO)
set macro_boxes {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[to_um [$box xMin]] - $halo}] [expr {[to_um [$box yMin]] - $halo}] \
    [expr {[to_um [$box xMax]] + $halo}] [expr {[to_um [$box yMax]] + $halo}]]
}
set keep_out $macro_boxes
set hard_boxes $macro_boxes
set partial_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  if {[$blockage getMaxDensity] == 0} {
    lappend hard_boxes [lindex $keep_out end]
  } else {
    lappend partial_boxes [lindex $keep_out end]
  }
}
set channels {}
for {set lane 0} {$lane < [lane_count]} {incr lane} {
  set grating [$block findInst "[instance_prefix]g_lane\[$lane\].u_grating.u_macro"]
  set mirror [$block findInst "[instance_prefix]g_lane\[$lane\].u_mirror.u_macro"]
  if {$grating eq "NULL" || $mirror eq "NULL"} {
    error "no SRAMs of lane $lane"
  }
  set lower [expr {[lane_north $lane] ? $mirror : $grating}]
  set upper [expr {[lane_north $lane] ? $grating : $mirror}]
  set channel [list [to_um [[$grating getBBox] xMin]] [to_um [[$lower getBBox] yMax]] \
    [to_um [[$grating getBBox] xMax]] [to_um [[$upper getBBox] yMin]]]
  lappend keep_out $channel
  lappend channels $channel
}

# The wires of each map channel leave through its mouth and its exit, the
# sparse areas beside it. Groups keep SPARE_CHANNEL_CLEARANCE away from
# them: placement seeds overflowed by a track beside the lane 0 mouth and
# exit where a group stood at their edge.
set clearance $::env(SPARE_CHANNEL_CLEARANCE)
set clear_boxes {}
set sparse_boxes {}
foreach box $partial_boxes {
  lassign $box x0 y0 x1 y1
  if {$x1 - $x0 >= $core_right - $core_left - 1} {
    continue
  }
  set inside 0
  foreach channel $channels {
    lassign $channel c0 d0 c1 d1
    if {$x0 >= $c0 - 1e-3 && $x1 <= $c1 + 1e-3 && $y0 >= $d0 - 1e-3 && $y1 <= $d1 + 1e-3} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend sparse_boxes $box
    lappend clear_boxes [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
      [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
  }
}
set keep_out [concat $keep_out $clear_boxes]

proc overlaps {a0 a1 b0 b1} {
  return [expr {$a0 < $b1 - 1e-6 && $b0 < $a1 - 1e-6}]
}

# A box is free when every row under it has a segment that holds it and
# nothing in the way.
proc is_free {x y width height boxes} {
  global segments row_height
  for {set row_y $y} {$row_y < $y + $height - 1e-6} {set row_y [expr {$row_y + $row_height}]} {
    set key [format %.2f $row_y]
    if {![dict exists $segments $key]} {
      return 0
    }
    set held 0
    foreach segment [dict get $segments $key] {
      if {$x >= [lindex $segment 0] - 1e-6 && $x + $width <= [lindex $segment 1] + 1e-6} {
        set held 1
      }
    }
    if {!$held} {
      return 0
    }
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[overlaps $x [expr {$x + $width}] $x0 $x1] && [overlaps $y [expr {$y + $height}] $y0 $y1]} {
      return 0
    }
  }
  return 1
}

proc snap_x {x} {
  global core_left site_width
  return [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
}
proc snap_y {y} {
  global core_bottom row_height
  return [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
}

# The nearest free place for a group centred near x y, searched in rings
# of growing Manhattan distance up to the limit.
proc find_place {x y limit boxes} {
  global group_width group_height site_width row_height
  set left [snap_x [expr {$x - $group_width / 2}]]
  set bottom [snap_y [expr {$y - $group_height / 2}]]
  set step_x [expr {10 * $site_width}]
  set best {}
  set best_distance 1e9
  for {set dy 0} {$dy <= $limit} {set dy [expr {$dy + $row_height}]} {
    if {$dy >= $best_distance} {
      break
    }
    foreach sign_y {1 -1} {
      set try_y [expr {$bottom + $sign_y * $dy}]
      for {set dx 0} {$dx + $dy <= $limit && $dx + $dy < $best_distance} {set dx [expr {$dx + $step_x}]} {
        foreach sign_x {1 -1} {
          set try_x [expr {$left + $sign_x * $dx}]
          if {[is_free $try_x $try_y $group_width $group_height $boxes]} {
            set best [list $try_x $try_y]
            set best_distance [expr {$dx + $dy}]
            break
          }
        }
      }
    }
  }
  return $best
}

# GRID
# The grid spans the core from edge to edge, the columns at equal steps and,
# above and below the actuator channel, the rows from the channel's edge to
# the core's. Groups take every other point, as on the dark squares of a
# chessboard. A point without a group then lies one step from four that
# have one, so the farthest spot is still the centre of a grid square, half
# a step across and half a step up from a group, with half the groups of the
# full grid. Along an edge of the core the groups of the outer row stand two
# steps apart, so no spot there lies more than one step from one.
set pitch $::env(SPARE_PITCH)
set columns [expr {int(ceil(($core_right - $core_left - $group_width) / $pitch)) + 1}]
set step_x [expr {($core_right - $core_left - $group_width) / ($columns - 1)}]
set middle [expr {($core_bottom + $core_top) / 2}]
set act_bottom [expr {$middle - $::env(ACT_CHANNEL_HEIGHT) / 2.0}]
set act_top [expr {$middle + $::env(ACT_CHANNEL_HEIGHT) / 2.0}]
set grid_rows {}
foreach {edge far direction} [list $act_bottom $core_bottom -1 $act_top $core_top 1] {
  set span [expr {abs($far - $edge) - $group_height}]
  set count [expr {int(ceil($span / $pitch)) + 1}]
  set step_y [expr {$span / ($count - 1)}]
  for {set index 0} {$index < $count} {incr index} {
    lappend grid_rows [expr {$edge + $direction * ($group_height / 2 + $index * $step_y)}]
  }
}
set grid_rows [lsort -real $grid_rows]

set groups {}
set group_boxes {}
set dropped 0
set moved 0
for {set row 0} {$row < [llength $grid_rows]} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {($row + $column) % 2} {
      continue
    }
    set x [expr {$core_left + $group_width / 2 + $column * $step_x}]
    set y [lindex $grid_rows $row]
    set place [find_place $x $y $pitch [concat $keep_out $group_boxes]]
    if {$place eq ""} {
      incr dropped
      continue
    }
    lassign $place left bottom
    if {abs($left + $group_width / 2 - $x) + abs($bottom + $group_height / 2 - $y) > 2 * $row_height + 10 * $site_width} {
      incr moved
    }
    lappend groups [list [format "%02d_%02d" $column $row] $left $bottom]
    lappend group_boxes [list $left $bottom [expr {$left + $group_width}] [expr {$bottom + $group_height}]]
  }
}
puts "spare grid: $columns columns, [llength $grid_rows] rows, [llength $groups] groups, $moved moved off their point, $dropped dropped"

# REACH
# Every third row is sampled every 15 um outside the boxes given. The
# farthest sample from a group centre is returned with its distance.
proc farthest_point {groups unsampled_boxes} {
  global group_width group_height segments row_height
  set bin 150.0
  set bins [dict create]
  foreach group $groups {
    lassign $group key left bottom
    set x [expr {$left + $group_width / 2}]
    set y [expr {$bottom + $group_height / 2}]
    dict lappend bins "[expr {int($x / $bin)}] [expr {int($y / $bin)}]" [list $x $y]
  }
  set worst {0 0 0}
  set row_index 0
  foreach key [lsort -real [dict keys $segments]] {
    if {[incr row_index] % 3 != 0} {
      continue
    }
    set y [expr {$key + $row_height / 2}]
    foreach segment [dict get $segments $key] {
      for {set x [expr {[lindex $segment 0] + 1}]} {$x < [lindex $segment 1]} {set x [expr {$x + 15}]} {
        set inside 0
        foreach box $unsampled_boxes {
          lassign $box x0 y0 x1 y1
          if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set inside 1
            break
          }
        }
        if {$inside} {
          continue
        }
        set nearest 1e9
        set bin_x [expr {int($x / $bin)}]
        set bin_y [expr {int($y / $bin)}]
        for {set i -2} {$i <= 2} {incr i} {
          for {set j -2} {$j <= 2} {incr j} {
            set near "[expr {$bin_x + $i}] [expr {$bin_y + $j}]"
            if {![dict exists $bins $near]} {
              continue
            }
            foreach centre [dict get $bins $near] {
              set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
              if {$distance < $nearest} {
                set nearest $distance
              }
            }
          }
        }
        if {$nearest > [lindex $worst 0]} {
          set worst [list $nearest $x $y]
        }
      }
    }
  }
  return $worst
}

# ADDED GROUPS
# The first pass samples outside the SRAMs, their halos and all other
# blockages, since the legalizer keeps cells out of the partial blockages
# too. The read registers in the rows along each map channel's SRAM edges
# can lie beyond the reach of every grid group, since the grid keeps out of
# the channel. Such a spot gets a group of its own on the channel's middle
# rows, clear of the read register rows on both sides, until the farthest
# sample is within the plan's margin.
# The ECO stage lifts the partial blockages before its repair, whose
# buffers then land in the mouths beside the mirror SRAMs. With
# SPARE_SPARSE_AREAS set, a second pass samples the partial blockages too,
# so that the first pass places its groups as before. A spot inside a
# mouth or exit gets its group inside that area, drawn in from the spot by
# 0.4 of the reach, so that one group covers the corner around it. The
# clearance then does not apply, since such a group stands well inside
# the sparse area and not at its edge.
set sparse_areas [expr {[info exists ::env(SPARE_SPARSE_AREAS)] && $::env(SPARE_SPARSE_AREAS)}]
set passes [list [list [concat $hard_boxes $partial_boxes] 0]]
if {$sparse_areas} {
  lappend passes [list $hard_boxes 1]
}
set read_rows [expr {$::env(READ_REGISTER_ROWS) * $row_height}]
set read_bands {}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  lappend read_bands [list $x0 $y0 $x1 [expr {$y0 + $halo + $read_rows}]]
  lappend read_bands [list $x0 [expr {$y1 - $halo - $read_rows}] $x1 $y1]
}
set added_boxes [concat $hard_boxes $group_boxes $clear_boxes $read_bands]
set sparse_added_boxes [concat $hard_boxes $group_boxes $read_bands]
set plan_reach [expr {$::env(SPARE_REACH) - $::env(SPARE_REACH_MARGIN)}]
set added_row [llength $grid_rows]
set added 0
foreach pass $passes {
  lassign $pass unsampled_boxes into_sparse
  while 1 {
    lassign [farthest_point $groups $unsampled_boxes] distance x y
    if {$distance <= $plan_reach} {
      break
    }
    if {$added >= 20 * [lane_count]} {
      error [format "spare groups leave a row point %.1f um from the nearest at %.1f %.1f after %d added groups" $distance $x $y $added]
    }
    set target_x $x
    set target_y $y
    set boxes $added_boxes
    set in_channel 0
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set target_y [expr {($y0 + $y1) / 2}]
        set in_channel 1
      }
    }
    if {$into_sparse && !$in_channel} {
      foreach box $sparse_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set inward_x [expr {min(0.4 * $plan_reach, ($x1 - $x0) / 2)}]
          set inward_y [expr {min(0.4 * $plan_reach, ($y1 - $y0) / 2)}]
          set target_x [expr {min(max($x, $x0 + $inward_x), $x1 - $inward_x)}]
          set target_y [expr {min(max($y, $y0 + $inward_y), $y1 - $inward_y)}]
          set boxes $sparse_added_boxes
        }
      }
    }
    set place [find_place $target_x $target_y $pitch $boxes]
    if {$place eq ""} {
      error [format "no place for a spare group near %.1f %.1f" $x $y]
    }
    lassign $place left bottom
    set column [expr {int(($x - $core_left) / $step_x)}]
    lappend groups [list [format "%02d_%02d" $column $added_row] $left $bottom]
    lappend group_boxes [list $left $bottom [expr {$left + $group_width}] [expr {$bottom + $group_height}]]
    lappend added_boxes [lindex $group_boxes end]
    lappend sparse_added_boxes [lindex $group_boxes end]
    puts [format "added spare group %s at %.1f %.1f for a row point %.1f um away at %.1f %.1f" \
      [lindex $groups end 0] $left $bottom $distance $x $y]
    incr added_row
    incr added
  }
  puts [format "spare reach of the plan: farthest row point %.1f um from a group centre, at %.1f %.1f, with %d groups added" \
    $distance $x $y $added]
}

# HOLES IN THE SPARSE AREAS
# The legalizer takes a fixed cell under a partial blockage as misplaced,
# so each blockage that holds an added group is cut into pieces around it,
# at the same density.
proc subtract_box {box hole} {
  lassign $box x0 y0 x1 y1
  lassign $hole h0 v0 h1 v1
  if {![overlaps $x0 $x1 $h0 $h1] || ![overlaps $y0 $y1 $v0 $v1]} {
    return [list $box]
  }
  set pieces {}
  if {$h0 > $x0} {
    lappend pieces [list $x0 $y0 $h0 $y1]
  }
  if {$h1 < $x1} {
    lappend pieces [list $h1 $y0 $x1 $y1]
  }
  set left [expr {max($x0, $h0)}]
  set right [expr {min($x1, $h1)}]
  if {$v0 > $y0} {
    lappend pieces [list $left $y0 $right $v0]
  }
  if {$v1 < $y1} {
    lappend pieces [list $left $v1 $right $y1]
  }
  return $pieces
}
set cut 0
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density == 0} {
    continue
  }
  set box [$blockage getBBox]
  set pieces [list [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]]
  set holes 0
  foreach hole $group_boxes {
    set next {}
    foreach piece $pieces {
      lappend next {*}[subtract_box $piece $hole]
    }
    if {$next ne $pieces} {
      incr holes
    }
    set pieces $next
  }
  if {$holes == 0} {
    continue
  }
  odb::dbBlockage_destroy $blockage
  foreach piece $pieces {
    create_blockage -max_density $density -region $piece
  }
  incr cut $holes
}
puts "partial blockages cut around $cut spare groups"

# CELLS
# Every cell is fixed and its inputs tied; outputs stay open. The register
# has its clock and reset tied low, so it sits in reset and out of the scan
# chains.
set spare_count 0
set ties [dict create]
set held {}
foreach group $groups {
  lassign $group key left bottom
  set prefix spare_$key
  set cell_index 0
  set inputs_low {}
  set inputs_high {}
  for {set row 0} {$row < 2} {incr row} {
    set y [expr {$bottom + $row * $row_height}]
    set x $left
    set members [lindex $rows_of_group $row]
    if {$row == 1} {
      foreach tie $tie_cells {
        lappend members $tie
      }
    }
    foreach member $members {
      if {[llength $member] == 3} {
        lassign $member master suffix output
        set name ${prefix}_$suffix
      } else {
        set master $member
        set name ${prefix}_$cell_index
        incr cell_index
        incr spare_count
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [dict get $orient [format %.2f $y]]
      $inst setLocation [to_dbu $x] [to_dbu $y]
      $inst setPlacementStatus FIRM
      if {[llength $member] == 3} {
        set net [odb::dbNet_create $block ${name}_net]
        [$inst findITerm $output] connect $net
        dict set ties $name [list $inst $net 0 $suffix]
      } else {
        foreach term [input_terms $master] {
          if {[lsearch -exact $::env(SPARE_HIGH_MASTERS) [$master getName]] >= 0} {
            lappend inputs_high [$inst findITerm $term]
          } else {
            lappend inputs_low [$inst findITerm $term]
          }
        }
        if {![$master isSequential]} {
          lappend held $inst
        }
      }
      set x [expr {$x + [to_um [$master getWidth]]}]
    }
  }
  foreach {kind inputs} [list tielo $inputs_low tiehi $inputs_high] {
    set index 0
    foreach iterm $inputs {
      set tie ${prefix}_${kind}_[expr {$index / $fanout}]
      $iterm connect [lindex [dict get $ties $tie] 1]
      incr index
    }
  }
}
global_connect

# Repair leaves the spare logic, its ties and their nets alone. The
# register stays free for the clock tree step.
foreach inst $held {
  $inst setDoNotTouch 1
}
dict for {name tie} $ties {
  lassign $tie inst net
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
}
puts "spare cells: $spare_count in [llength $groups] groups, and [dict size $ties] tie cells"

save_stage 2_4_spares
