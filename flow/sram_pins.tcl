# Worst slew at a pin in one corner, from the min:max pairs of report_slews
proc corner_slew {pin corner} {
  with_output_to_variable text { report_slews -digits 4 -corner $corner $pin }
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "no slew for [get_full_name $pin] at $corner: $text"
  }
  return [expr {max($rise, $fall)}]
}

proc sram_input_pins {} {
  set pins {}
  foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_nets -quiet -of_objects $pin] ne ""} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Slew of every connected SRAM input pin, one line a pin and corner
proc write_sram_slews {file mode} {
  set out [open $file a]
  foreach pin [sram_input_pins] {
    foreach corner {slow fast} {
      puts $out [format "%s\t%s\t%s\t%.4f" $mode $corner [get_full_name $pin] [corner_slew $pin $corner]]
    }
  }
  close $out
}

proc write_sram_masters {file} {
  set out [open $file w]
  foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
    puts $out "[get_full_name $inst] [get_property $inst ref_name]"
  }
  close $out
}

# Site beside an SRAM pin, outside the halo, on the side of the pin's edge
proc sram_pin_site {pin} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name [$pin instance]]]
  set pin_box [[$inst findITerm [get_name [$pin port]]] getBBox]
  set macro_box [$inst getBBox]
  set halo [to_dbu [expr {$::env(MACRO_PLACE_HALO) + 2}]]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
    set y [expr {[$macro_box yMin] - $halo}]
  } else {
    set y [expr {[$macro_box yMax] + $halo}]
  }
  return [list $x $y]
}

# Puts a buffer beside an SRAM input pin and returns it
proc buffer_sram_pin {pin name} {
  set block [ord::get_db_block]
  lassign [sram_pin_site $pin] x y
  insert_buffer -buffer_cell $::env(SRAM_PIN_BUFFER) -net [get_full_name [get_nets -of_objects $pin]] \
    -load_pins $pin -location [list [to_um $x] [to_um $y]] -buffer_name $name
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set buffer [$block findInst [get_full_name [get_property $driver instance]]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Distance in um from the driver of a pin's net to the pin
proc driver_distance {pin} {
  set block [ord::get_db_block]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} {
    return 0
  }
  set cell [get_property $driver instance]
  set driver_inst [$block findInst [get_full_name $cell]]
  set driver_box [$driver_inst getBBox]
  lassign [sram_pin_site $pin] x y
  return [to_um [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $x) \
    + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $y)}]]
}

proc sram_pin_tied {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  return [expr {$driver ne "" && [string match sg13g2_tie* [get_property [get_property $driver instance] ref_name]]}]
}

# FREE SITES
# The placer keeps new cells off sites under routed wires, which beside the
# SRAM pins means all of them. The ECO finds free sites by row occupancy
# alone and leaves the wires to the router.
proc build_row_occupancy {} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set ::row_origin [[lindex $rows 0] getBBox]
  set ::row_height [[[lindex $rows 0] getSite] getHeight]
  set ::site_width [[[lindex $rows 0] getSite] getWidth]
  set ::row_spans [dict create]
  foreach row $rows {
    set box [$row getBBox]
    dict set ::row_spans [expr {([$box yMin] - [$::row_origin yMin]) / $::row_height}] \
      [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
  }
  set ::row_cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    occupy [$inst getBBox]
  }
}

proc occupy {box} {
  set first [expr {([$box yMin] - [$::row_origin yMin]) / $::row_height}]
  set last [expr {([$box yMax] - 1 - [$::row_origin yMin]) / $::row_height}]
  for {set row $first} {$row <= $last} {incr row} {
    dict lappend ::row_cells $row [list [$box xMin] [$box xMax]]
  }
}

# Nearest free site to x y for a cell of the given width, or an error
proc nearest_free_site {x y width reach} {
  set best {}
  set best_cost [expr {$reach + 1}]
  dict for {row span} $::row_spans {
    lassign $span left right bottom orient
    set dy [expr {abs($bottom - $y)}]
    if {$dy >= $best_cost} {
      continue
    }
    set taken [expr {[dict exists $::row_cells $row] ? [dict get $::row_cells $row] : {}}]
    set start [expr {$left + (($x - $left) / $::site_width) * $::site_width}]
    for {set step 0} {$step * $::site_width + $dy < $best_cost} {incr step} {
      foreach candidate [list [expr {$start + $step * $::site_width}] [expr {$start - $step * $::site_width}]] {
        if {$candidate < $left || $candidate + $width > $right} {
          continue
        }
        set free 1
        foreach interval $taken {
          if {$candidate < [lindex $interval 1] && $candidate + $width > [lindex $interval 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          set cost [expr {abs($candidate - $x) + $dy}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $candidate $bottom $orient]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free site within [to_um $reach] um of [to_um $x] [to_um $y]"
  }
  return $best
}
