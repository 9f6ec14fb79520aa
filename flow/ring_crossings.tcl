# RING TO CORE CROSSINGS
# Ring registers, and the D pins of the core registers they feed, found
# while the two clocks are still apart. The pins are kept as objects, since
# the names hold brackets that a pattern would read.
proc ring_crossings {} {
  set ring_registers [all_registers -clock ring_clk]
  set ring_names [dict create]
  foreach inst $ring_registers {
    dict set ring_names [get_full_name $inst] 1
  }
  set crossing_pins {}
  foreach pin [get_fanout -from [get_pins -of_objects $ring_registers -filter "direction == output"] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "D" && ![dict exists $ring_names [get_full_name [get_property $pin instance]]]} {
      lappend crossing_pins $pin
    }
  }
  puts "core registers captured from the ring domain: [llength $crossing_pins]"
  return [list $ring_registers $crossing_pins]
}

# In shift mode core_clk clocks both domains, and these paths start on the
# ring tree and end on the core tree. The routed repair reads them better
# than sign-off does, so they alone are asked for extra hold slack.
proc constrain_ring_crossings {crossings} {
  lassign $crossings ring_registers crossing_pins
  set_min_delay $::env(SHIFT_CROSSING_HOLD_MARGIN) -from $ring_registers -to $crossing_pins
}

proc write_ring_crossings {crossings file} {
  lassign $crossings ring_registers crossing_pins
  set out [open $file w]
  foreach inst $ring_registers {
    puts $out "ring\t[get_full_name $inst]"
  }
  foreach pin $crossing_pins {
    puts $out "crossing\t[get_full_name $pin]"
  }
  close $out
}
