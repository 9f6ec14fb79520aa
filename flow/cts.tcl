source flow/util.tcl
load_stage 3_3_detail_place both
read_constraints
source_hooks cts

set block [ord::get_db_block]
set db [ord::get_db]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_cell {inst x y} {
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
}

# SRAM CLOCK PINS
# The builder would give the SRAMs a macro tree of their own, clocked well
# before the registers. Their clock pins leave the net now and are hung on
# the register tree once it stands.
set clock_port [$block findBTerm core_clk]
set root_net [$clock_port getNet]
set sram_pins {}
foreach inst [macro_instances] {
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $root_net} {
      error "[$inst getName]/$pin is not on core_clk"
    }
    $iterm disconnect
    dict lappend sram_pins [$inst getName] $iterm
  }
}

# CLOCK GATE COPIES
# The registers behind one gate, a pipeline stage of a lane, spread over up
# to 2 mm, and such branches set the depth of the whole tree (5.7 ns with
# one cell a gate on the first netlist). Every gate gets a copy for each
# square of CTS_GATE_REACH that holds its registers; a copy shares the
# gate's inputs.
set gate_copies 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $::env(CTS_GATE_CELL)} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set squares [dict create]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set key [list [expr {int([to_um $x] / $::env(CTS_GATE_REACH))}] [expr {int([to_um $y] / $::env(CTS_GATE_REACH))}]]
    dict lappend squares $key $iterm
  }
  if {[dict size $squares] < 2} {
    continue
  }
  set index 0
  foreach key [lsort [dict keys $squares]] {
    set members [dict get $squares $key]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + [to_um $x]}]
      set sum_y [expr {$sum_y + [to_um $y]}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    if {$index == 0} {
      # the gate itself keeps the first square
      place_cell $gate $x $y
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $copy_net
      }
      place_cell $copy $x $y
      incr gate_copies
    }
    incr index
  }
}
global_connect
puts "clock gates: $gate_copies copies"

# TRUNK
# core_clk enters on the west edge. A row of strong buffers carries it to
# the die centre, where the tree starts. The trunk is dont_touch, so the
# builder takes its last net as the root of the register tree and leaves the
# trunk as placed. The ring clock mux stays on the port net. Trunk nets take
# a suffix, because Yosys refuses a cell and a net of one name and the SPEF
# reader leaves such nets without parasitics.
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set start_x [to_um [$port_box xMax]]
set start_y [to_um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set die [$block getDieArea]
set centre_x [to_um [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [to_um [expr {([$die yMin] + [$die yMax]) / 2}]]
set length [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
set trunk_count [expr {int(ceil($length / $::env(CTS_TRUNK_SPACING)))}]
set trunk_master [$db findMaster $::env(CTS_TRUNK_BUFFER)]

set sinks {}
foreach iterm [$root_net getITerms] {
  if {![string match $::env(RING_CLOCK_MUX)* [[$iterm getInst] getName]]} {
    lappend sinks $iterm
  }
}
set net $root_net
set trunk {}
for {set index 1} {$index <= $trunk_count} {incr index} {
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$index]
  place_cell $buffer \
    [expr {$start_x + ($centre_x - $start_x) * $index / $trunk_count}] \
    [expr {$start_y + ($centre_y - $start_y) * $index / $trunk_count}]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_trunk_${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  lappend trunk $buffer
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $net
}
detailed_placement
foreach buffer $trunk {
  set_dont_touch [get_cells [$buffer getName]]
}
foreach buffer [lrange $trunk 0 end-1] {
  set_dont_touch [get_nets [[[$buffer findITerm X] getNet] getName]]
}
puts [format "trunk: %d x %s over %.0f um, from %.1f %.1f to %.1f %.1f" \
  $trunk_count $::env(CTS_TRUNK_BUFFER) $length $start_x $start_y $centre_x $centre_y]

# TREE
# Clock gates and the ring clock mux are built from core_clk in one tree, so
# gated branches and the ring branch (core_clk reaches it in shift mode) are
# balanced against the registers. Leaf clusters stay within the fanout
# limit of the library.
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_TRUNK_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -max_slew $::env(CTS_MAX_SLEW) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK TAPS
# The read path from the SRAM clock to A_DOUT binds, so each SRAM is clocked
# up to SRAM_CLOCK_EARLY_MAX before the mean of the registers. Each SRAM
# gets one buffer at its clock pins, fed from the tree net that gives an
# arrival nearest to SRAM_CLOCK_EARLY before the mean.
# A tap may hang only on the ungated core_clk tree: neither behind a clock
# gate nor behind the ring clock mux.
proc on_core_tree {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [expr {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] core_clk] >= 0}]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni $::env(CTS_BUFFERS)} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

set total 0.0
set registers 0
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_register_clock == 1"] {
  if {[get_full_name [get_property $pin clocks]] ne "core_clk" || [get_property [get_property $pin instance] is_macro]} {
    continue
  }
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr registers
}
set mean [expr {$total / $registers}]
set target [expr {$mean - $::env(SRAM_CLOCK_EARLY)}]
puts [format "core_clk: mean arrival %.3f ns over %d registers, SRAM target %.3f ns" $mean $registers $target]

set tap_master [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set fanout_limit $::env(CTS_CLUSTER_SIZE)
set sram_report {}
dict for {name iterms} $sram_pins {
  lassign [pin_centre [lindex $iterms 0]] pin_x pin_y
  set inst [$block findInst $name]
  set box [$inst getBBox]
  # the pin edge faces the channel; the buffer stands just outside the halo
  if {$pin_y < [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]} {
    set tap_y [expr {[to_um [$box yMin]] - $::env(MACRO_PLACE_HALO) - 2}]
  } else {
    set tap_y [expr {[to_um [$box yMax]] + $::env(MACRO_PLACE_HALO) + 2}]
  }
  set tap [odb::dbInst_create $block $tap_master "[string map {\\ {} [ _ ] _ . _} $name]_clock_tap"]
  place_cell $tap $pin_x $tap_y
  set tap_net [odb::dbNet_create $block "[$tap getName]_net"]
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $tap_net
  foreach iterm $iterms {
    $iterm connect $tap_net
  }

  # candidate nets: clock nets with room for one more load, by the arrival
  # that their driver, the wire to the SRAM and the tap buffer would give
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $tap_net} {
      continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq "NULL" || $loads >= $fanout_limit || [[[$driver getInst] getMaster] getName] ni $::env(CTS_BUFFERS)
        || ![on_core_tree $net]} {
      continue
    }
    lassign [pin_centre $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $tap_y)}]
    if {$distance > $::env(SRAM_CLOCK_TAP_REACH)} {
      continue
    }
    set guess [expr {[arrival [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]] + $::env(SRAM_CLOCK_TAP_DELAY) + 0.0005 * $distance}]
    lappend candidates [list [expr {abs($guess - $target)}] $net $distance]
  }
  if {[llength $candidates] == 0} {
    error "no clock net within $::env(SRAM_CLOCK_TAP_REACH) um of $name has room for its tap"
  }

  # each try is timed; the first whose arrival falls in the window stays
  set placed 0
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 19] {
    lassign $candidate guess net distance
    [$tap findITerm A] connect $net
    estimate_parasitics -placement
    set at [arrival [get_pins -of_objects [get_nets [$tap_net getName]] -filter "direction == input"]]
    set early [expr {$mean - $at}]
    puts [format "  try %-30s %4.0f um: %.3f ns early" [$net getName] $distance $early]
    if {$early >= $::env(SRAM_CLOCK_EARLY_MIN) && $early <= $::env(SRAM_CLOCK_EARLY_MAX)} {
      set placed 1
      break
    }
    [$tap findITerm A] disconnect
  }
  if {!$placed} {
    error "no tap on the tree clocks $name between $::env(SRAM_CLOCK_EARLY_MIN) and $::env(SRAM_CLOCK_EARLY_MAX) ns early"
  }
  set_dont_touch [get_cells [$tap getName]]
  lappend sram_report [format "%-36s on %-28s %4.0f um, A_CLK at %.3f ns, %.3f ns early" $name [$net getName] $distance $at $early]
}
detailed_placement
estimate_parasitics -placement
puts [join $sram_report \n]

# CHECKS
report_clock_latency -corner slow
report_clock_skew -corner slow
report_clock_skew -hold -corner fast
set clock_fanout 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] - 1 > $fanout_limit} {
    puts "clock net [$net getName] drives [expr {[llength [$net getITerms]] - 1}] pins"
    incr clock_fanout
  }
}
if {$clock_fanout > 0} {
  error "$clock_fanout clock nets drive more than $fanout_limit pins"
}

save_stage 4_1_cts
