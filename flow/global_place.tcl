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

# GLOBAL PLACEMENT
# The placement seed, where the tool has one, comes from the hook.
set ::global_place_options {}
source_hooks global_place
global_placement -density $::env(PLACE_DENSITY) {*}$::global_place_options

save_stage 3_1_global_place
