source flow/util.tcl
load_stage 2_4_spares
read_constraints

# NETWORK PADDING
# The Benes network's wires run mostly across, and packed at the common
# density it needed more horizontal tracks than its area has. Its cells keep
# free sites beside them, so that it spreads over more rows.
set network_cells [get_cells $::env(NETWORK_CELLS)]
if {[llength $network_cells] == 0} {
  error "no cell matches $::env(NETWORK_CELLS)"
}
set_placement_padding -instances $network_cells -left $::env(NETWORK_PADDING) -right $::env(NETWORK_PADDING)

# READ REGISTERS
# Each SRAM's A_DOUT pins may drive 0.064 pF, so the register behind each
# pin stands beside it, in the channel just outside the halo, at the pin's x.
# The sites are 16.8 um wide and the pins 11.2 um apart, so the registers
# take turns over the rows nearest the pin edge. They are LOCKED from here on:
# left movable, the legalizer took them out of the sparse channel, 300 um
# from the pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set halo [to_dbu $::env(MACRO_PLACE_HALO)]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
foreach sram [macro_instances] {
  set box [$sram getBBox]
  set pins {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {$other ne $iterm} {
        lappend loads $other
      }
    }
    set register [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![regexp {^sg13g2_sdf} [[$register getMaster] getName]]} {
      error "[$sram getName]/[[$iterm getMTerm] getName] does not drive one register alone"
    }
    set pin_box [$iterm getBBox]
    lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMin] $register]
  }

  # rows counted away from the pin edge
  set below [expr {[lindex $pins 0 1] < ([$box yMin] + [$box yMax]) / 2}]
  if {$below} {
    set first_row [expr {int(floor(double([$box yMin] - $halo - [$core yMin]) / $row_height)) - 1}]
    set step -1
  } else {
    set first_row [expr {int(ceil(double([$box yMax] + $halo - [$core yMin]) / $row_height))}]
    set step 1
  }
  set row_ends {}
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin pin_x pin_y register
    set width [[$register getMaster] getWidth]
    set left [expr {[$core xMin] + round(double($pin_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set row 0
    while {$row < [llength $row_ends] && [lindex $row_ends $row] > $left} {
      incr row
    }
    if {$row == [llength $row_ends]} {
      lappend row_ends 0
    }
    lset row_ends $row [expr {$left + $width}]
    set y [expr {[$core yMin] + ($first_row + $step * $row) * $row_height}]
    $register setOrient [dict get $row_orient $y]
    $register setLocation $left $y
    $register setPlacementStatus LOCKED
  }
  puts [format "%-36s %2d read registers in %d rows" [$sram getName] [llength $pins] [llength $row_ends]]
}

# ACTUATOR BANK
# In the four-lane derivative the placer left the actuator registers at the
# east end of the channel, 3,400 um from the act_in pins, so that one half
# of the bus crossed the whole die. Where ACT_BANK_ROWS is set, the bank is
# placed at the die centre on that many rows either side of the channel's
# middle, bits 0 to 95 below it and 96 to 191 above, in bit order, and
# locked. The spare grid holds the rows along the channel's edges, so the
# bank stands inside the channel, and the channel's blockage is cut around
# it, since the legalizer takes a fixed cell under a partial blockage as
# misplaced.
if {[info exists ::env(ACT_BANK_ROWS)]} {
  set bank {}
  foreach inst [$block getInsts] {
    if {[regexp "^[string map {. \\.} [instance_prefix]]u_act\\.act_out\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> bit] &&
        [[$inst getMaster] isSequential]} {
      lappend bank [list $bit $inst]
    }
  }
  set bank [lsort -integer -index 0 $bank]
  set rows $::env(ACT_BANK_ROWS)
  set half [expr {[llength $bank] / 2}]
  set per_row [expr {($half + $rows - 1) / $rows}]
  if {$half == 0 || $half * 2 != [llength $bank]} {
    error "the actuator bank has [llength $bank] registers"
  }
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set above_row [expr {int(round(double($middle - [$core yMin]) / $row_height))}]
  set below_row [expr {$above_row - 1}]
  set width [[[lindex $bank 0 1] getMaster] getWidth]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set left [expr {[$core xMin] + round(double($centre_x - $per_row * $width / 2 - [$core xMin]) / $site_width) * $site_width}]
  foreach entry $bank {
    lassign $entry bit inst
    if {$bit < $half} {
      set row [expr {$below_row - ($rows - 1 - $bit / $per_row)}]
    } else {
      set row [expr {$above_row + ($bit - $half) / $per_row}]
    }
    set y [expr {[$core yMin] + $row * $row_height}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation [expr {$left + ($bit % $per_row) * $width}] $y
    $inst setPlacementStatus LOCKED
  }
  set bank_box [list $left [expr {[$core yMin] + ($below_row - $rows + 1) * $row_height}] \
    [expr {$left + $per_row * $width}] [expr {[$core yMin] + ($above_row + $rows) * $row_height}]]
  puts [format "actuator bank: %d registers on %d rows either side of the channel's middle, %.1f um wide, from x %.1f" \
    [llength $bank] $rows [to_um [expr {$per_row * $width}]] [to_um $left]]

  lassign $bank_box h0 v0 h1 v1
  foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    set box [$blockage getBBox]
    if {$density == 0 || [$box xMax] <= $h0 || [$box xMin] >= $h1 || [$box yMax] <= $v0 || [$box yMin] >= $v1} {
      continue
    }
    set pieces {}
    if {[$box xMin] < $h0} {
      lappend pieces [list [$box xMin] [$box yMin] $h0 [$box yMax]]
    }
    if {[$box xMax] > $h1} {
      lappend pieces [list $h1 [$box yMin] [$box xMax] [$box yMax]]
    }
    set piece_left [expr {max([$box xMin], $h0)}]
    set piece_right [expr {min([$box xMax], $h1)}]
    if {[$box yMin] < $v0} {
      lappend pieces [list $piece_left [$box yMin] $piece_right $v0]
    }
    if {[$box yMax] > $v1} {
      lappend pieces [list $piece_left $v1 $piece_right [$box yMax]]
    }
    odb::dbBlockage_destroy $blockage
    foreach piece $pieces {
      create_blockage -max_density $density -region [lmap value $piece {to_um $value}]
    }
  }
}

# FULL CHANNELS
# The legalizer keeps every cell out of a partial blockage, but the placer
# fills one up to its density: in a fenced placement of the derivative,
# 5,269 cells stood in the channels after global placement and none after
# legalization, and lane cells were moved up to 550 um, onto the first free
# rows beyond the SRAM mouths. Where CHANNELS_FULL_AT_PLACEMENT is set, the
# placer sees the channels as full blockages, and their densities return
# after it.
if {[info exists ::env(CHANNELS_FULL_AT_PLACEMENT)]} {
  set channel_densities {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      lappend channel_densities $blockage [$blockage getMaxDensity]
      $blockage setMaxDensity 0
    }
  }
}

# FENCES
# Unfenced, the placer spread each lane of the derivative over two
# quadrants and mixed the lanes near the centre, and pulled the frame
# control and the BIST port towards the lanes, away from the sensor and
# BIST pins whose inputs they take within the port budget. Where
# LANE_FENCE_DENSITY is set, each lane with its SRAM wrappers, map access
# and ring lane node goes into an exclusive region in the quadrant of its
# SRAM pair. The region runs from the outer core edge inward until its free
# sites hold the lane's cells at that density, so the centre column stays
# free for the shared units. The lanes' output registers join none of the
# lanes' regions; OUTPUT_REGISTER_FENCE holds them under the fus_* pins at
# the north edge centre. Lane cells that match LANE_FENCE_EXCLUDE join no
# region and are placed freely. UNIT_FENCES gives a box for each shared unit
# that is fenced beside its pins, and the lanes' regions leave those boxes out.
proc cut_boxes {boxes cuts} {
  foreach cut $cuts {
    lassign $cut c0 c1 c2 c3
    set pieces {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$c2 <= $x0 || $c0 >= $x1 || $c3 <= $y0 || $c1 >= $y1} {
        lappend pieces $box
        continue
      }
      set bottom [expr {max($y0, $c1)}]
      set top [expr {min($y1, $c3)}]
      if {$y0 < $c1} {
        lappend pieces [list $x0 $y0 $x1 $c1]
      }
      if {$c3 < $y1} {
        lappend pieces [list $x0 $c3 $x1 $y1]
      }
      if {$x0 < $c0} {
        lappend pieces [list $x0 $bottom $c0 $top]
      }
      if {$c2 < $x1} {
        lappend pieces [list $c2 $bottom $x1 $top]
      }
    }
    set boxes $pieces
  }
  return $boxes
}

# free room by weight: a partial blockage leaves its density
proc free_room {boxes obstacles} {
  set free 0.0
  foreach box $boxes {
    lassign $box left bottom right top
    set free [expr {$free + double($right - $left) * ($top - $bottom)}]
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1 weight
      set dx [expr {min($x1, $right) - max($x0, $left)}]
      set dy [expr {min($y1, $top) - max($y0, $bottom)}]
      if {$dx > 0 && $dy > 0} {
        set free [expr {$free - $weight * $dx * double($dy)}]
      }
    }
  }
  return $free
}

proc make_fence {name boxes insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  return [list $group $region]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return $area
}

if {[info exists ::env(LANE_FENCE_DENSITY)]} {
  set prefix [string map {. \\.} [instance_prefix]]
  set dbu [$block getDbUnitsPerMicron]
  set fences {}

  set obstacles {}
  foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [expr {$density > 0 ? 1.0 - $density / 100.0 : 1.0}]]
  }
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1.0]
    }
  }

  set movable {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
      lappend movable [list [string map {\\ {}} [$inst getName]] $inst]
    }
  }

  set members [dict create]
  set outputs {}
  set free_cells {}
  foreach entry $movable {
    lassign $entry name inst
    if {![regexp "^${prefix}(?:g_lane|g_ring_lane)\\\[(\\d+)\\\]\\.(.*)" $name -> lane rest]} {
      continue
    }
    set output 0
    foreach pattern $::env(LANE_OUTPUT_REGISTERS) {
      if {[string match $pattern $rest]} {
        set output 1
      }
    }
    set free 0
    if {[info exists ::env(LANE_FENCE_EXCLUDE)]} {
      foreach pattern $::env(LANE_FENCE_EXCLUDE) {
        if {[string match $pattern $rest]} {
          set free 1
        }
      }
    }
    if {$free} {
      lappend free_cells $inst
    } elseif {$output} {
      lappend outputs $inst
    } else {
      dict lappend members $lane $inst
    }
  }
  if {[dict size $members] != [lane_count]} {
    error "found cells of [dict size $members] lanes, not [lane_count]"
  }
  if {[info exists ::env(LANE_FENCE_EXCLUDE)]} {
    if {[llength $free_cells] == 0} {
      error "no lane cell matches $::env(LANE_FENCE_EXCLUDE)"
    }
    puts "[llength $free_cells] lane cells left out of the lane fences"
  }

  # shared units, on whole sites and rows
  set unit_boxes {}
  set unit_fences [expr {[info exists ::env(UNIT_FENCES)] ? $::env(UNIT_FENCES) : {}}]
  if {[info exists ::env(OUTPUT_REGISTER_FENCE)]} {
    lappend unit_fences outputs {*}$::env(OUTPUT_REGISTER_FENCE)
  }
  foreach {unit x0 y0 x1 y1} $unit_fences {
    set box {}
    foreach value [list $x0 $y0 $x1 $y1] origin {xMin yMin xMin yMin} step [list $site_width $row_height $site_width $row_height] {
      lappend box [expr {[$core $origin] + round(double([to_dbu $value] - [$core $origin]) / $step) * $step}]
    }
    if {$unit eq "outputs"} {
      set insts $outputs
    } else {
      set insts {}
      foreach entry $movable {
        if {[string first "[instance_prefix]$unit." [lindex $entry 0]] == 0} {
          lappend insts [lindex $entry 1]
        }
      }
    }
    if {[llength $insts] == 0} {
      error "no movable cell of $unit"
    }
    lappend fences {*}[make_fence $unit [list $box] $insts]
    lappend unit_boxes $box
    lassign [lmap value $box {to_um $value}] left bottom right top
    puts [format "%s fence: %d cells, %.0f um2, x %.1f to %.1f, y %.1f to %.1f, %.1f %% of its free sites" \
      $unit [llength $insts] [expr {[cell_area $insts] / $dbu / $dbu}] $left $right $bottom $top \
      [expr {100.0 * [cell_area $insts] / [free_room [list $box] $obstacles]}]]
  }

  # rows of each half, clear of the actuator channel and its margin
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set channel_half [to_dbu [expr {$::env(ACT_CHANNEL_HEIGHT) / 2.0 + $::env(LANE_FENCE_CHANNEL_MARGIN)}]]
  set rows_up [expr {int(ceil(double($middle + $channel_half - [$core yMin]) / $row_height))}]
  set rows_down [expr {int(floor(double($middle - $channel_half - [$core yMin]) / $row_height))}]
  set rows_south [expr {int(ceil(double([to_dbu $::env(LANE_FENCE_SOUTH_MARGIN)]) / $row_height))}]
  set fence_rows [dict create 1 [list $rows_up [expr {[$core dy] / $row_height}]] 0 [list $rows_south $rows_down]]

  proc lane_boxes {lane sites} {
    upvar core core site_width site_width row_height row_height fence_rows fence_rows unit_boxes unit_boxes
    lassign [dict get $fence_rows [lane_north $lane]] first last
    set width [expr {$sites * $site_width}]
    if {[lane_west $lane]} {
      set left [$core xMin]
      set right [expr {$left + $width}]
    } else {
      set right [$core xMax]
      set left [expr {$right - $width}]
    }
    set box [list $left [expr {[$core yMin] + $first * $row_height}] $right [expr {[$core yMin] + $last * $row_height}]]
    return [cut_boxes [list $box] $unit_boxes]
  }

  foreach lane [lsort -integer [dict keys $members]] {
    set insts [dict get $members $lane]
    set area [cell_area $insts]
    set need [expr {$area / $::env(LANE_FENCE_DENSITY)}]

    # the narrowest width in sites whose free room holds the lane
    set low 0
    set high [expr {[$core dx] / 2 / $site_width}]
    if {[free_room [lane_boxes $lane $high] $obstacles] < $need} {
      error "lane $lane needs [format %.0f [expr {$need / $dbu / $dbu}]] um2 of free sites, more than half the core holds"
    }
    while {$high - $low > 1} {
      set width [expr {($low + $high) / 2}]
      if {[free_room [lane_boxes $lane $width] $obstacles] < $need} {
        set low $width
      } else {
        set high $width
      }
    }
    set boxes [lane_boxes $lane $high]
    lappend fences {*}[make_fence lane$lane $boxes $insts]
    set left [to_um [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]]
    set bottom [to_um [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]]
    set right [to_um [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]]
    set top [to_um [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
    puts [format "lane %d fence: %d cells, %.0f um2, x %.1f to %.1f, y %.1f to %.1f in %d boxes, %.1f %% of its free sites" \
      $lane [llength $insts] [expr {$area / $dbu / $dbu}] $left $right $bottom $top [llength $boxes] \
      [expr {100.0 * $area / [free_room $boxes $obstacles]}]]
  }
}

# GLOBAL PLACEMENT
# The placement seed, where the tool has one, comes from the hook.
set ::global_place_options {}
source_hooks global_place
global_placement -density $::env(PLACE_DENSITY) {*}$::global_place_options

# The fences are lifted once the lanes stand in their quadrants. Repair and
# clock buffers join no group, and the legalizer would push every one of
# them out of an exclusive region; each legalization from here moves cells
# only a short way.
if {[info exists fences]} {
  foreach {group region} $fences {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}
if {[info exists channel_densities]} {
  foreach {blockage density} $channel_densities {
    $blockage setMaxDensity $density
  }
}

save_stage 3_1_global_place
