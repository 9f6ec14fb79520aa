# PINS
# North and south pins follow the written order; west and east pins are
# stacked in groups from a start height. Neighbouring pins alternate
# between two layers so that each layer keeps a free track between pins.
source $::env(PIN_ORDER_FILE)
set die [[ord::get_db_block] getDieArea]
set die_width [to_um [$die xMax]]
set die_height [to_um [$die yMax]]
set vertical_layers $::env(PIN_LAYERS_VERTICAL)
set horizontal_layers $::env(PIN_LAYERS_HORIZONTAL)

proc bus_bits {pattern} {
  set bits [get_ports $pattern]
  if {[llength $bits] == 0} {
    error "no port matches $pattern"
  }
  set names {}
  foreach port $bits {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc place_row {pins edge centre pitch} {
  global die_width die_height vertical_layers horizontal_layers
  set count [llength $pins]
  set first [expr {$centre - ($count - 1) / 2 * $pitch}]
  set index 0
  foreach pin $pins {
    set x [expr {$first + $index * $pitch}]
    set layer [lindex $vertical_layers [expr {$index % 2}]]
    set y [expr {$edge eq "north" ? $die_height : 0}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

proc place_column {pins edge start pitch direction} {
  global die_width horizontal_layers
  set index 0
  foreach pin $pins {
    set y [expr {$start + $direction * $index * $pitch}]
    set layer [lindex $horizontal_layers [expr {$index % 2}]]
    set x [expr {$edge eq "east" ? $die_width : 0}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
  return [expr {$start + $direction * $index * $pitch}]
}

# NORTH AND SOUTH
set centre_x [expr {round($die_width / 2 / 0.48) * 0.48}]
place_row $pin_order(south) south $centre_x 1.92
place_row $pin_order(north) north $centre_x 1.92

# ACTUATOR BUS
set bus_pitch 0.42
set centre_y [expr {round($die_height / 2 / 0.42) * 0.42}]
set bus_half [expr {round(96 * $bus_pitch / 0.42) * 0.42}]
place_column [bus_bits act_in*] west [expr {$centre_y - $bus_half}] $bus_pitch 1
place_column [bus_bits act_out*] east [expr {$centre_y - $bus_half}] $bus_pitch 1

# WEST, ABOVE THE BUS
# Clocks first, then the BIST port, which serves the SRAMs in the north.
set pitch 0.84
set gap 8.4
set y [expr {$centre_y + $bus_half + $gap}]
set y [place_column {core_clk} west $y $pitch 1]
set y [expr {$y + $gap}]
set bist_pins {}
foreach pattern {bist_en bist_sel* bist_men bist_wen bist_ren bist_addr* bist_din* bist_bm* bist_dout* bist_ready} {
  lappend bist_pins {*}[bus_bits $pattern]
}
# At the wider pitch the column reached past the halo of the mirror SRAM,
# and its wires crowded the margin beside it.
place_column $bist_pins west $y $bus_pitch 1

# WEST, BELOW THE BUS
set y [expr {$centre_y - $bus_half - $gap}]
set y [place_column {ring_clk} west $y $pitch -1]
set y [expr {$y - $gap}]
set lower_pins {}
foreach pattern {ring_in_valid ring_in_data* ring_out_valid ring_out_data* ring_rst_n core_rst_n scan_mode scan_en scan_in* scan_out*} {
  lappend lower_pins {*}[bus_bits $pattern]
}
place_column $lower_pins west $y $pitch -1

# Every port must have been placed above.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place on the die edge"
  }
}
