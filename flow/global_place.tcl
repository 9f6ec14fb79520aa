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

# GLOBAL PLACEMENT
# The placement seed, where the tool has one, comes from the hook.
set ::global_place_options {}
source_hooks global_place
global_placement -density $::env(PLACE_DENSITY) {*}$::global_place_options

save_stage 3_1_global_place
