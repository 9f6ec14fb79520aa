source flow/util.tcl
load_stage 2_2_scan_swap

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails and vertical TopMetal1 straps, which are also the block's
# supply pins. TopMetal2 stays free for the parent. Metal5 runs the same
# way as the rails here, and core straps on it left bands of rails without
# a via stack to TopMetal1 (PDN-0179), so Metal5 carries straps only over
# the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
set rail_via_options {}
if {[info exists ::env(PDN_RAIL_VIA_COLUMNS)]} {
  lappend rail_via_options -max_columns $::env(PDN_RAIL_VIA_COLUMNS)
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1} {*}$rail_via_options

# SRAM GRID
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, and the
# core grid does not reach them: Metal5 straps cross them and meet the
# TopMetal1 straps above.
# Signals keep off Metal5 over the SRAMs by the global route alone: an
# obstruction here left the straps inside their own blockage, which the
# router's checker counts as 700 shorts and spacing faults.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo 2
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.12 -offset 5
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# EXIT WINDOWS
# The map channel's wires leave each lane past the inner edge of its grating
# SRAM, on Metal3 and Metal5. A strap's via stack there took 1 Metal3 and 3
# Metal5 tracks in every row of that edge, which overflowed on two placement
# seeds. The stacks within a halo of the edge, over the channel's height, are
# taken out with the Metal5 patches that pdngen added to them for minimum
# area; their rails keep the stacks of the straps to either side.
foreach inst [macro_instances] {
  if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_(grating|mirror)\.} [$inst getName] -> lane role]} {
    error "macro [$inst getName] belongs to no lane"
  }
  set sram_box($role,$lane) [$inst getBBox]
}
# The window reaches a halo either side of the edge; PDN_EXIT_HALF_WIDTH
# widens it for the check's own test alone.
set half_width [to_dbu [expr {[info exists ::env(PDN_EXIT_HALF_WIDTH)] ? $::env(PDN_EXIT_HALF_WIDTH) : $::env(MACRO_PLACE_HALO)}]]
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set rail_layer [[ord::get_db_tech] findLayer Metal1]
set supplies [list [[ord::get_db_block] findNet VDD] [[ord::get_db_block] findNet VSS]]
for {set lane 0} {$lane < [lane_count]} {incr lane} {
  set grating $sram_box(grating,$lane)
  set edge [expr {[lane_west $lane] ? [$grating xMax] : [$grating xMin]}]
  set window [list [expr {$edge - $half_width}] [$sram_box([lane_lower_sram $lane],$lane) yMax] \
    [expr {$edge + $half_width}] [$sram_box([lane_upper_sram $lane],$lane) yMin]]
  lassign $window left bottom right top

  # expected stacks
  # A TopMetal1 strap whose centre lies in the window meets each rail of its
  # own net there with one stack. More than one strap there would take
  # tracks from more than one column of the exit.
  set straps [dict create]
  foreach net $supplies {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $top_layer} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x > $left && $x < $right && [$box yMin] < $top && [$box yMax] > $bottom} {
          dict set straps $x $net
        }
      }
    }
  }
  if {[dict size $straps] > 1} {
    error [format "lane %d exit window holds %d straps, at x %s um" $lane [dict size $straps] \
      [join [lmap x [dict keys $straps] {format %.2f [to_um $x]}] ", "]]
  }
  set expected 0
  dict for {strap_x strap_net} $straps {
    foreach swire [$strap_net getSWires] {
      foreach box [$swire getWires] {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {![$box isVia] && [$box getTechLayer] eq $rail_layer && $y > $bottom && $y < $top &&
            [$box xMin] <= $strap_x && [$box xMax] >= $strap_x} {
          incr expected
        }
      }
    }
  }

  # removal
  set stacks [dict create]
  set vias 0
  set patches 0
  foreach net $supplies {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
          continue
        }
        if {[$box isVia]} {
          dict incr stacks [$box getViaXY]
          odb::dbSBox_destroy $box
          incr vias
        } elseif {[$box getWireShapeType] eq "DRCFILL"} {
          odb::dbSBox_destroy $box
          incr patches
        }
      }
    }
  }
  puts [format "lane %d exit (%.2f %.2f) to (%.2f %.2f): %d vias of %d stacks and %d patches removed, %d stacks expected" \
    $lane {*}[lmap value $window {to_um $value}] $vias [dict size $stacks] $patches $expected]
  foreach stack [dict keys $stacks] {
    if {![dict exists $straps [lindex $stack 0]]} {
      error [format "lane %d exit: a removed via stack at (%.2f %.2f) lies on no strap of the window" $lane \
        {*}[lmap value $stack {to_um $value}]]
    }
  }
  if {[dict size $stacks] != $expected} {
    error "lane $lane exit: [dict size $stacks] via stacks removed, $expected expected"
  }
  set removed($lane) [dict size $stacks]
}
# Lane 0's exit is the one that overflowed with its strap's stacks in place.
if {$removed(0) == 0} {
  error "lane 0 exit: no via stack removed"
}

# CENTRE COLUMN WITHOUT STACKS
# Where PDN_STACK_FREE_BOX is set (left, bottom, right and top in um), the
# rail via stacks and their patches inside it are taken out, so that the
# wires between the slot register and the lanes' delay stages get the
# vertical Metal2 and Metal4 and horizontal Metal5 tracks under the straps.
# The rails there are fed along Metal1 from the stacks on either side.
if {[info exists ::env(PDN_STACK_FREE_BOX)]} {
  lassign [lmap value $::env(PDN_STACK_FREE_BOX) {to_dbu $value}] left bottom right top
  set vias 0
  set patches 0
  foreach net $supplies {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
          continue
        }
        if {[$box isVia]} {
          odb::dbSBox_destroy $box
          incr vias
        } elseif {[$box getWireShapeType] eq "DRCFILL"} {
          odb::dbSBox_destroy $box
          incr patches
        }
      }
    }
  }
  if {$vias == 0} {
    error "no rail via stack lies in $::env(PDN_STACK_FREE_BOX)"
  }
  puts "stack-free box $::env(PDN_STACK_FREE_BOX): $vias vias and $patches patches removed"
}

save_stage 2_3_pdn
