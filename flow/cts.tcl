source flow/util.tcl
load_stage 3_3_detail_place both
read_constraints
source_hooks cts

set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit $::env(CTS_CLUSTER_SIZE)

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_cell {inst x y} {
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
}

# A clock cell and its output net. Net names take a suffix, because Yosys
# refuses a cell and a net of one name.
proc clock_cell {master_name name x y input_net} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  place_cell $inst $x $y
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  if {$input_net ne ""} {
    [$inst findITerm A] connect $input_net
  }
  [$inst findITerm X] connect $net
  lappend ::tree_cells $inst
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

proc top_name {inst} {
  return [lindex [split [unit_path [string map {\\ {}} [$inst getName]]] .] 0]
}

proc mean_point {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# K-means on points, started from quantiles along the longer side, so that
# the result repeats exactly.
proc split_points {points count} {
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    set members [lrange $sorted [expr {$index * [llength $sorted] / $count}] [expr {($index + 1) * [llength $sorted] / $count - 1}]]
    lappend centres [mean_point $members]
  }
  for {set round 0} {$round < 30} {incr round} {
    array unset cluster
    foreach point $points {
      set best 0
      set best_distance inf
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] x y
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lappend cluster($best) $point
    }
    set next {}
    for {set index 0} {$index < $count} {incr index} {
      lappend next [expr {[info exists cluster($index)] ? [mean_point $cluster($index)] : [lindex $centres $index]}]
    }
    set centres $next
  }
  return $centres
}

proc halve {items limit {span inf}} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wide [expr {[llength $items] > 1 && max($width, $height) > $span}]
  if {[llength $items] <= $limit && !$wide} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  # a part that is too wide splits at its widest gap, one that is only too
  # large at its middle
  set half [expr {[llength $sorted] / 2}]
  if {$wide} {
    set widest 0.0
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set half $index
      }
    }
  }
  return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [halve [lrange $sorted $half end] $limit $span]]
}

set ::tree_cells {}
set ::tree_nets {}

# CHANNEL BLOCKAGES
# The legalizer takes the partial blockages as hard. The rows beside the map
# channels' pin edges are full of read registers, so in the derivative it
# moved a local buffer of lane 0's channel tap 230 um to the far side of the
# mirror SRAM. The blockages served global placement and are lifted here,
# as the routed change does for its cells.
if {[info exists ::env(CTS_LIFT_BLOCKAGES)]} {
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      odb::dbBlockage_destroy $blockage
    }
  }
}

# SRAM CLOCK PINS
# The SRAMs leave the tree now and get their early taps once it stands.
set clock_port [$block findBTerm core_clk]
set core_net [$clock_port getNet]
set sram_pins {}
foreach inst [macro_instances] {
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $core_net} {
      error "[$inst getName]/$pin is not on core_clk"
    }
    $iterm disconnect
    dict lappend sram_pins [$inst getName] $iterm
  }
}

# RING CLOCK MUX
set mux [$block findInst $::env(RING_CLOCK_MUX).u_cell]
if {$mux eq "NULL"} {
  error "no ring clock mux $::env(RING_CLOCK_MUX).u_cell"
}
set mux_test_pin [$mux findITerm A1]
if {[$mux_test_pin getNet] ne $core_net} {
  error "the ring clock mux does not take core_clk on A1"
}
set ring_net [[$mux findITerm X] getNet]

# SINKS
# Each clock net drives registers and clock gates. A gate's output must
# drive registers only.
proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

set sinks {core {} ring {}}
set gates {core {} ring {}}
foreach {domain net} [list core $core_net ring $ring_net] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst eq $mux} {
      continue
    }
    if {[[$inst getMaster] getName] eq $::env(CTS_GATE_CELL)} {
      set gated_net [[$inst findITerm GCLK] getNet]
      foreach load [$gated_net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        if {![is_register [$load getInst]]} {
          error "[[$load getInst] getName] behind [$inst getName] is not a register"
        }
        dict lappend sinks $domain [list $load $inst]
      }
      dict lappend gates $domain $inst
    } elseif {[is_register $inst]} {
      dict lappend sinks $domain [list $iterm ""]
    } else {
      error "[$inst getName] on the $domain clock is neither a register nor a clock gate"
    }
  }
  puts [format "%s clock: %d register pins, %d gates" $domain [llength [dict get $sinks $domain]] [llength [dict get $gates $domain]]]
}

# TAPS
# Each group of registers gets its taps at the centres of a k-means split
# of its registers; every register then joins the nearest tap of its clock.
# A tap takes at most 64 gates and free branches under its 8 distributors,
# so a group whose tap would hold more gets one tap more, and the split is
# made again.
proc place_taps {counts} {
  set taps {core {} ring {}}
  foreach {domain name tops count} $::env(CTS_TAP_GROUPS) {
    set count [dict get $counts $name]
    set points {}
    foreach sink [dict get $::sinks $domain] {
      set inst [[lindex $sink 0] getInst]
      if {[top_name $inst] in $tops} {
        lappend points [inst_centre $inst]
      }
    }
    if {[llength $points] < $count} {
      error "group $name has [llength $points] registers for $count taps"
    }
    set index 0
    foreach centre [split_points $points $count] {
      dict lappend taps $domain [list $name$index {*}$centre $name]
      incr index
    }
  }
  return $taps
}

proc assign_members {taps} {
  set members {}
  foreach domain {core ring} {
    foreach sink [dict get $::sinks $domain] {
      lassign $sink iterm gate
      lassign [inst_centre [$iterm getInst]] x y
      set best ""
      set best_distance inf
      foreach tap [dict get $taps $domain] {
        lassign $tap name tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance < $best_distance} {
          set best $name
          set best_distance $distance
        }
      }
      dict lappend members $best [list $iterm $gate]
    }
  }
  return $members
}

# The registers of a tap by gate, split into local sets
proc local_sets {loads} {
  set by_gate {}
  foreach member $loads {
    lassign $member iterm gate
    dict lappend by_gate [expr {$gate eq "" ? "" : [$gate getName]}] $iterm
  }
  set parts {}
  foreach gate_name [lsort [dict keys $by_gate]] {
    set items [lmap iterm [dict get $by_gate $gate_name] {list $iterm {*}[inst_centre [$iterm getInst]]}]
    foreach part [halve $items $::env(CTS_LOCAL_REGISTERS) $::env(CTS_LOCAL_SPAN)] {
      lappend parts [list $gate_name [lmap item $part {lindex $item 0}]]
    }
  }
  return $parts
}

set ::sinks $sinks
set counts {}
foreach {domain name tops count} $::env(CTS_TAP_GROUPS) {
  dict set counts $name $count
}
for {set attempt 0} {1} {incr attempt} {
  set taps [place_taps $counts]
  set members [assign_members $taps]
  set full {}
  foreach tap [concat [dict get $taps core] [dict get $taps ring]] {
    lassign $tap name x y group
    if {[dict exists $members $name] && [llength [local_sets [dict get $members $name]]] > $fanout_limit * $fanout_limit} {
      lappend full $group
    }
  }
  if {[llength $full] == 0} {
    break
  }
  if {$attempt == 10} {
    error "taps of [lsort -unique $full] still hold more than [expr {$fanout_limit * $fanout_limit}] gates and free branches"
  }
  foreach group [lsort -unique $full] {
    dict incr counts $group
    puts "group $group takes [dict get $counts $group] taps"
  }
}

# GATES AND FREE BRANCHES AT THE TAPS
# A gate gets a copy at each tap that holds its registers; the copy shares
# its enable and test enable. Registers without a gate hang on a buffer
# that stands for a gate's delay. Each of these roots a local tree of at
# most CTS_LOCAL_REGISTERS registers within CTS_LOCAL_SPAN, so that no local
# tree is more than two levels deep or reaches far; larger sets are split by
# place into several copies.
set local_roots {}
set copies 0
set first_tap {}
set copy_count {}
foreach domain {core ring} {
  foreach tap [dict get $taps $domain] {
    lassign $tap name tap_x tap_y
    if {![dict exists $members $name]} {
      error "tap $name has no registers"
    }
    set parts [local_sets [dict get $members $name]]
    set roots {}
    set free_index 0
    foreach entry $parts {
      lassign $entry gate_name loads
      set gate [expr {$gate_name eq "" ? "" : [$block findInst $gate_name]}]
      if {$gate eq ""} {
        set root [clock_cell $::env(CTS_FREE_BUFFER) clock_free_${name}_$free_index $tap_x $tap_y ""]
        incr free_index
        set root_net [output_net $root]
        set input [$root findITerm A]
      } elseif {![dict exists $first_tap $gate_name]} {
        dict set first_tap $gate_name $name
        set root $gate
        place_cell $root $tap_x $tap_y
        set root_net [[$gate findITerm GCLK] getNet]
        set input [$gate findITerm CLK]
        $input disconnect
      } else {
        dict incr copy_count $gate_name
        set suffix ${name}_[dict get $copy_count $gate_name]
        set root [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$suffix"]
        place_cell $root $tap_x $tap_y
        foreach pin {GATE SCE} {
          [$root findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set root_net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_$suffix"]
        $root_net setSigType CLOCK
        [$root findITerm GCLK] connect $root_net
        set input [$root findITerm CLK]
        incr copies
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root_net
      }
      lappend roots $input
      lappend local_roots [list $domain $root $root_net]
    }
    dict set tap_roots $name $roots
  }
}
puts "clock gates: $copies copies at the taps"

# UPPER TREE
# Pin buffer at the core_clk pin, root at the die centre, a branch buffer at
# the centre of each quarter's taps, then taps and distributors. The ring clock
# mux stays on the core_clk pin's net, and a buffer beside it drives the ring
# root at the centre of the ring taps, so that in shift mode both domains
# pass four cells to their taps.
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {[to_um [$port_box xMax]] + 4}]
set pin_y [to_um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set die [$block getDieArea]
set centre_x [to_um [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [to_um [expr {([$die yMin] + [$die yMax]) / 2}]]

set pin_buffer [clock_cell $::env(CTS_TOP_BUFFER) clock_pin_buffer $pin_x $pin_y $core_net]
set pin_net [output_net $pin_buffer]
set root [clock_cell $::env(CTS_TOP_BUFFER) clock_root $centre_x $centre_y $pin_net]
set root_net [output_net $root]

set halves {south_west {} north_west {} south_east {} north_east {}}
foreach tap [dict get $taps core] {
  lassign $tap name x y
  dict lappend halves [expr {$y < $centre_y ? "south" : "north"}]_[expr {$x < $centre_x ? "west" : "east"}] $tap
}
# A quarter of the four-lane derivative holds more taps than one branch
# drives, so its taps are cut west to east among as many branches as they
# need.
set tap_inputs {}
set branch_count 0
dict for {half half_taps} $halves {
  if {[llength $half_taps] == 0} {
    continue
  }
  set parts [expr {([llength $half_taps] + $fanout_limit - 1) / $fanout_limit}]
  if {$parts > 1 && [lane_count] == 2} {
    error "the $half branch would drive [llength $half_taps] taps"
  }
  set sorted [lsort -real -index 1 $half_taps]
  for {set part 0} {$part < $parts} {incr part} {
    set part_taps [lrange $sorted [expr {$part * [llength $sorted] / $parts}] [expr {($part + 1) * [llength $sorted] / $parts - 1}]]
    if {$parts == 1} {
      set part_taps $half_taps
    }
    set branch [clock_cell $::env(CTS_TOP_BUFFER) clock_branch_$half[expr {$parts == 1 ? "" : "_$part"}] \
      {*}[mean_point [lmap tap $part_taps {lrange $tap 1 2}]] $root_net]
    foreach tap $part_taps {
      dict set tap_inputs [lindex $tap 0] [output_net $branch]
    }
    incr branch_count
  }
}
if {$branch_count > $fanout_limit} {
  error "the clock root would drive $branch_count branches"
}

set ring_taps [dict get $taps ring]
if {[llength $ring_taps] > $fanout_limit} {
  error "the ring root would drive [llength $ring_taps] taps"
}
set mux_buffer [clock_cell $::env(CTS_TOP_BUFFER) ring_clock_mux_buffer {*}[inst_centre $mux] $ring_net]
set ring_root [clock_cell $::env(CTS_TOP_BUFFER) ring_clock_root \
  {*}[mean_point [lmap tap $ring_taps {lrange $tap 1 2}]] [output_net $mux_buffer]]
foreach tap $ring_taps {
  dict set tap_inputs [lindex $tap 0] [output_net $ring_root]
}

# Each tap drives up to 8 distributors and each distributor up to 8 local
# roots, shared out evenly.
set tap_report {}
foreach domain {core ring} {
  foreach tap [dict get $taps $domain] {
    lassign $tap name tap_x tap_y
    set roots [dict get $tap_roots $name]
    set count [llength $roots]
    if {$count > $fanout_limit * $fanout_limit} {
      error "tap $name has $count gates and free branches, more than [expr {$fanout_limit * $fanout_limit}]"
    }
    set tap_cell [clock_cell $::env(CTS_TOP_BUFFER) clock_tap_$name $tap_x $tap_y [dict get $tap_inputs $name]]
    set distributors [expr {($count + $fanout_limit - 1) / $fanout_limit}]
    for {set index 0} {$index < $distributors} {incr index} {
      set distributor [clock_cell $::env(CTS_DISTRIBUTOR_BUFFER) clock_distributor_${name}_$index \
        $tap_x $tap_y [output_net $tap_cell]]
      foreach input [lrange $roots [expr {$index * $count / $distributors}] [expr {($index + 1) * $count / $distributors - 1}]] {
        $input connect [output_net $distributor]
      }
    }
    lappend tap_report [format "%-10s %-5s at %7.1f %7.1f: %5d registers, %3d gates and free branches, %d distributors" \
      $name $domain $tap_x $tap_y [llength [dict get $members $name]] $count $distributors]
  }
}
puts [join $tap_report \n]

# Upper nets run wide on the top signal layers.
create_ndr -name clock_upper -width *2 -spacing *2
foreach inst $::tree_cells {
  set net [output_net $inst]
  if {[[$inst getMaster] getName] eq $::env(CTS_TOP_BUFFER)} {
    assign_ndr -ndr clock_upper -net [$net getName]
  }
}
assign_ndr -ndr clock_upper -net [$ring_net getName]

detailed_placement
foreach inst $::tree_cells {
  $inst setDoNotTouch 1
  set_dont_touch [get_cells [$inst getName]]
}
foreach entry $local_roots {
  [lindex $entry 1] setDoNotTouch 1
  set_dont_touch [get_cells [[lindex $entry 1] getName]]
}

# LOCAL TREES
# Every local root drives one buffer beside it, which drives up to 8 leaf
# buffers, each at the centre of up to 8 registers. Halving the registers
# along the longer side until each part holds 8 or fewer and spans at most
# CTS_LEAF_SPAN, where 8 parts allow it, keeps the parts compact. A leaf
# that drove 230 um of wire to registers on both sides of a gap came out
# 0.3 ns late. All registers thus sit two buffers below their gate, whatever
# the size of its set.

set leaves 0
set index 0
set ::local_buffer {}
foreach entry $local_roots {
  lassign $entry domain inst net
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend items [list $iterm {*}[inst_centre [$iterm getInst]]]
    }
  }
  set parts [halve $items $fanout_limit $::env(CTS_LEAF_SPAN)]
  if {[llength $parts] > $fanout_limit} {
    set parts [halve $items $fanout_limit]
  }
  if {[llength $parts] > $fanout_limit} {
    error "[$inst getName] has [llength $items] registers, more than two levels of $fanout_limit take"
  }
  foreach item $items {
    [lindex $item 0] disconnect
  }
  set local [clock_cell $::env(CTS_LOCAL_BUFFER) clock_local_$index {*}[inst_centre $inst] $net]
  dict set ::local_buffer [$inst getName] $local
  set part_index 0
  foreach cluster $parts {
    set leaf [clock_cell $::env(CTS_LEAF_BUFFER) clock_leaf_${index}_$part_index \
      {*}[mean_point [lmap item $cluster {lrange $item 1 2}]] [output_net $local]]
    foreach item $cluster {
      [lindex $item 0] connect [output_net $leaf]
    }
    incr part_index
    incr leaves
  }
  incr index
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "local trees: $index local buffers, $leaves leaf buffers"
foreach inst $::tree_cells {
  $inst setDoNotTouch 1
}

# PADDING
# Local trees with short wires clock their registers early. Each round puts
# one pad buffer into every local tree whose registers are early by more
# than CTS_PAD_THRESHOLD against the reference of its clock, the local
# trees' mean arrivals at the quantile CTS_PAD_REFERENCE. The pad goes below
# the gate, ahead of the local buffer, so that it runs only when the gate is
# open.
proc register_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
          lappend next [output_net $inst]
        }
      }
    }
    set nets $next
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set ::local_roots $local_roots
set ::root_pins {}
foreach entry $local_roots {
  dict set ::root_pins [[lindex $entry 1] getName] [register_pins [lindex $entry 2]]
}

# The root keeps dont_touch, which the insertion would refuse, so it is
# lifted for the moment.
proc pad_ahead {inst input x y} {
  set cell [get_cells [$inst getName]]
  unset_dont_touch $cell
  $inst setDoNotTouch 0
  insert_buffer -buffer_cell $::env(CTS_PAD_BUFFER) -load_pins [get_pins [$inst getName]/$input] \
    -location [list $x $y] -buffer_name clock_pad -net_name clock_pad_net
  $inst setDoNotTouch 1
  set_dont_touch $cell
}

proc write_local_report {file} {
  set out [open $file w]
  puts $out [format "%-5s %-64s %5s %8s %8s %8s" clock root sinks mean_ns min_ns max_ns]
  foreach entry $::local_roots {
    lassign $entry domain inst net
    set times {}
    foreach pin [dict get $::root_pins [$inst getName]] {
      lappend times [get_property [get_pins $pin] arrival_max_rise]
    }
    puts $out [format "%-5s %-64s %5d %8.3f %8.3f %8.3f" $domain [$inst getName] [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  close $out
}
write_local_report $::env(LAYOUT_DIR)/reports/4_1_cts_local_before.rpt

set pads 0
for {set round 1} {$round <= $::env(CTS_PAD_ROUNDS)} {incr round} {
  set arrivals {}
  set by_domain {core {} ring {}}
  foreach entry $local_roots {
    lassign $entry domain inst net
    set arrival [mean_arrival [dict get $::root_pins [$inst getName]]]
    dict set arrivals [$inst getName] $arrival
    dict lappend by_domain $domain $arrival
  }
  set latest {}
  dict for {domain values} $by_domain {
    set sorted [lsort -real $values]
    dict set latest $domain [lindex $sorted [expr {int($::env(CTS_PAD_REFERENCE) * ([llength $sorted] - 1))}]]
  }
  set added 0
  foreach entry $local_roots {
    lassign $entry domain inst net
    set early [expr {[dict get $latest $domain] - [dict get $arrivals [$inst getName]]}]
    if {$early <= $::env(CTS_PAD_THRESHOLD)} {
      continue
    }
    set local [dict get $::local_buffer [$inst getName]]
    pad_ahead $local A {*}[inst_centre $local]
    incr added
  }
  puts "padding round $round: [format %.3f [dict get $latest core]] ns core reference, $added pads"
  incr pads $added
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
# DOMAINS IN SHIFT MODE
# In shift mode the ring domain runs on core_clk through the mux. Both
# clocks enter by like pins, so the ring tree is padded at its root until
# its registers' mean arrival is within CTS_PAD_THRESHOLD of core_clk's
# plus CTS_RING_SHIFT_LATE. About 1,300 shift-mode paths run from ring
# registers straight into core registers (the active configuration), and
# only about 70 the other way. Balanced on the mean, the ring-to-core paths
# took 1,700 hold buffers; a ring tree that runs late gives them that hold
# instead, and the few core-to-ring paths are repaired.
proc domain_mean {domain} {
  set pins {}
  foreach entry $::local_roots {
    if {[lindex $entry 0] eq $domain} {
      lappend pins {*}[dict get $::root_pins [[lindex $entry 1] getName]]
    }
  }
  return [mean_arrival $pins]
}

# The derivative's ring tree starts further behind core_clk's and takes
# more rounds, CTS_RING_PAD_ROUNDS where it is set.
set ring_rounds [expr {[info exists ::env(CTS_RING_PAD_ROUNDS)] ? $::env(CTS_RING_PAD_ROUNDS) : $::env(CTS_PAD_ROUNDS)}]
for {set round 1} {$round <= $ring_rounds} {incr round} {
  set core_mean [domain_mean core]
  set ring_mean [domain_mean ring]
  puts [format "shift balance: core_clk mean %.3f ns, ring tree mean %.3f ns" $core_mean $ring_mean]
  if {$core_mean + $::env(CTS_RING_SHIFT_LATE) - $ring_mean <= $::env(CTS_PAD_THRESHOLD)} {
    break
  }
  lassign [inst_centre $ring_root] x y
  pad_ahead $ring_root A $x $y
  incr pads
  detailed_placement
  estimate_parasitics -placement
}

set core_mean [domain_mean core]
set ring_mean [domain_mean ring]
if {$core_mean + $::env(CTS_RING_SHIFT_LATE) - $ring_mean > $::env(CTS_PAD_THRESHOLD)} {
  error [format "ring tree mean %.3f ns is short of core_clk's %.3f ns plus the shift offset after %d rounds" \
    $ring_mean $core_mean $ring_rounds]
}

foreach inst [$block getInsts] {
  if {[string match clock_pad* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "pad buffers: $pads"
write_local_report $::env(LAYOUT_DIR)/reports/4_1_cts_local.rpt

# SRAM CLOCK TAPS
# The read path from the SRAM clock to A_DOUT binds, so each SRAM is clocked
# up to SRAM_CLOCK_EARLY_MAX before the mean of the registers. Each SRAM
# gets one buffer at its clock pins, fed from the tree net that gives an
# arrival nearest to SRAM_CLOCK_EARLY before the mean, through a feed
# buffer beside the net's driver. A tap hangs only on
# buffers of the core_clk tree, never behind a gate or the ring clock mux,
# and on a net whose own driver is one of SRAM_CLOCK_TAP_DRIVERS. On a
# distributor or a pad buffer, the SRAM's wire slowed every register
# behind it by up to 0.3 ns.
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
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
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
set feed_master [$db findMaster $::env(SRAM_CLOCK_FEED_BUFFER)]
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
  # a feed buffer at the tree net carries the SRAM's wire
  set feed [odb::dbInst_create $block $feed_master "[string map {\\ {} [ _ ] _ . _} $name]_clock_feed"]
  set feed_net [odb::dbNet_create $block "[$feed getName]_net"]
  $feed_net setSigType CLOCK
  [$feed findITerm X] connect $feed_net
  [$tap findITerm A] connect $feed_net
  # the derivative's feed nets take the upper tree's wide rule
  if {[info exists ::env(SRAM_CLOCK_FEED_RULE)]} {
    assign_ndr -ndr $::env(SRAM_CLOCK_FEED_RULE) -net [$feed_net getName]
  }

  # candidate nets: clock nets with room for one more load, by the arrival
  # that their driver, the wire to the SRAM and the tap buffer would give
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $tap_net || $net eq $feed_net} {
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
    if {$driver eq "NULL" || $loads >= $fanout_limit || [[[$driver getInst] getMaster] getName] ni $::env(SRAM_CLOCK_TAP_DRIVERS)
        || ![on_core_tree $net]} {
      continue
    }
    lassign [pin_centre $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $tap_y)}]
    if {$distance > $::env(SRAM_CLOCK_TAP_REACH)} {
      continue
    }
    set guess [expr {[arrival [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]] + 2 * $::env(SRAM_CLOCK_TAP_DELAY) + 0.0005 * $distance}]
    lappend candidates [list [expr {abs($guess - $target)}] $net $distance]
  }
  if {[llength $candidates] == 0} {
    error "no clock net within $::env(SRAM_CLOCK_TAP_REACH) um of $name has room for its tap"
  }

  # each try is timed; the first whose arrival falls in the window stays
  set placed 0
  set too_early {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 19] {
    lassign $candidate guess net distance
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        place_cell $feed {*}[pin_centre $iterm]
      }
    }
    [$feed findITerm A] connect $net
    estimate_parasitics -placement
    set at [arrival [get_pins -of_objects [get_nets [$tap_net getName]] -filter "direction == input"]]
    set early [expr {$mean - $at}]
    puts [format "  try %-30s %4.0f um: %.3f ns early" [$net getName] $distance $early]
    if {$early >= $::env(SRAM_CLOCK_EARLY_MIN) && $early <= $::env(SRAM_CLOCK_EARLY_MAX)} {
      set placed 1
      break
    }
    if {$early > $::env(SRAM_CLOCK_EARLY_MAX)} {
      lappend too_early [list $early $net $distance]
    }
    [$feed findITerm A] disconnect
  }

  # Where every net with room clocks the SRAM too early, the nearest to the
  # window is tried again with a pad buffer ahead of the tap.
  if {!$placed && [llength $too_early] > 0} {
    set pad [odb::dbInst_create $block [$db findMaster $::env(CTS_PAD_BUFFER)] "[$tap getName]_pad"]
    place_cell $pad $pin_x $tap_y
    set pad_net [odb::dbNet_create $block "[$pad getName]_net"]
    $pad_net setSigType CLOCK
    [$tap findITerm A] disconnect
    [$pad findITerm A] connect $feed_net
    [$pad findITerm X] connect $pad_net
    [$tap findITerm A] connect $pad_net
    foreach candidate [lsort -real -index 0 $too_early] {
      lassign $candidate - net distance
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          place_cell $feed {*}[pin_centre $iterm]
        }
      }
      [$feed findITerm A] connect $net
      estimate_parasitics -placement
      set at [arrival [get_pins -of_objects [get_nets [$tap_net getName]] -filter "direction == input"]]
      set early [expr {$mean - $at}]
      puts [format "  try %-30s %4.0f um with a pad: %.3f ns early" [$net getName] $distance $early]
      if {$early >= $::env(SRAM_CLOCK_EARLY_MIN) && $early <= $::env(SRAM_CLOCK_EARLY_MAX)} {
        set placed 1
        $pad setDoNotTouch 1
        break
      }
      [$feed findITerm A] disconnect
    }
  }
  if {!$placed} {
    error "no tap on the tree clocks $name between $::env(SRAM_CLOCK_EARLY_MIN) and $::env(SRAM_CLOCK_EARLY_MAX) ns early"
  }
  $tap setDoNotTouch 1
  $feed setDoNotTouch 1
  lappend sram_report [format "%-36s on %-28s %4.0f um, A_CLK at %.3f ns, %.3f ns early" $name [$net getName] $distance $at $early]
}
detailed_placement
estimate_parasitics -placement
puts [join $sram_report \n]

# SPARE LEAVES ON RING_CLK
# The spare groups nearest the ring units each get a free ungated ring_clk
# leaf within CTS_SPARE_RING_REACH of their centre. A leaf serves every group
# in its reach, so up to four neighbours share one, and it clocks the spare
# register nearest to it, which stays in reset with its data and scan inputs
# tied. These cells come after the padding and the SRAM taps and are
# legalized alone: built earlier, they moved core_clk cells in every later
# legalization and changed which local trees got pads.
set ring_tops {g_ring_lane u_ring_ctrl u_ring_map u_ring_route}
set ring_points {}
foreach inst [$block getInsts] {
  if {[regsub {\[.*} [top_name $inst] {}] in $ring_tops} {
    lappend ring_points [inst_centre $inst]
  }
}
set group_points {}
set group_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+_[0-9]+)_} [$inst getName] -> key]} {
    dict lappend group_points $key [inst_centre $inst]
    if {[is_register $inst]} {
      dict set group_registers $key $inst
    }
  }
}
# Groups in the map channels between each lane's two SRAMs are left out.
# The channel's rows are full of read registers, and a leaf for such a group
# was legalized more than 150 um from it.
set channels {}
foreach inst [macro_instances] {
  if {[regexp {g_lane\\?\[(\d+)\\?\]\.u_(grating|mirror)\.} [$inst getName] -> lane role]} {
    set sram_box($role,$lane) [$inst getBBox]
  }
}
for {set lane 0} {$lane < [lane_count]} {incr lane} {
  lappend channels [list [to_um [$sram_box(grating,$lane) xMin]] [to_um [$sram_box([lane_lower_sram $lane],$lane) yMax]] \
    [to_um [$sram_box(grating,$lane) xMax]] [to_um [$sram_box([lane_upper_sram $lane],$lane) yMin]]]
}
set nearest_groups {}
dict for {key points} $group_points {
  lassign [mean_point $points] x y
  set in_channel 0
  foreach box $channels {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      set in_channel 1
    }
  }
  if {$in_channel} {
    continue
  }
  set nearest inf
  foreach point $ring_points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  lappend nearest_groups [list $key $nearest $x $y]
}
set spare_count $::env(CTS_SPARE_RING_GROUPS)
set spare_reach $::env(CTS_SPARE_RING_REACH)
set chosen [lrange [lsort -real -index 1 $nearest_groups] 0 [expr {$spare_count - 1}]]
if {[llength $chosen] != $spare_count} {
  error "[llength $chosen] spare groups, not $spare_count"
}

# Candidate places are the centres of the boxes round up to four chosen
# groups; each covers every chosen group within reach. The place that covers
# most groups still without a leaf is taken until every group has one.
proc covered_by {x y} {
  set covered {}
  set index 0
  foreach entry $::chosen {
    if {abs([lindex $entry 2] - $x) + abs([lindex $entry 3] - $y) <= $::spare_reach} {
      lappend covered $index
    }
    incr index
  }
  return $covered
}

proc box_centre {indices} {
  set xs [lmap index $indices {lindex $::chosen $index 2}]
  set ys [lmap index $indices {lindex $::chosen $index 3}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

# A place inside a placement blockage, such as the channel band, moves to
# the blockage's nearest edge, which legalization would do anyway.
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc clear_place {x y} {
  foreach box $::blocked {
    lassign $box x_min y_min x_max y_max
    if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} {
      continue
    }
    set moves [list [list [expr {$x - $x_min + 2}] [expr {$x_min - 2}] $y] [list [expr {$x_max - $x + 2}] [expr {$x_max + 2}] $y] \
      [list [expr {$y - $y_min + 2}] $x [expr {$y_min - 2}]] [list [expr {$y_max - $y + 2}] $x [expr {$y_max + 2}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] - x y
  }
  return [list $x $y]
}

set candidates {}
for {set first 0} {$first < $spare_count} {incr first} {
  set near {}
  for {set other [expr {$first + 1}]} {$other < $spare_count} {incr other} {
    if {abs([lindex $chosen $first 2] - [lindex $chosen $other 2]) + abs([lindex $chosen $first 3] - [lindex $chosen $other 3]) <= 2 * $spare_reach} {
      lappend near $other
    }
  }
  set sets [list [list $first]]
  foreach a $near {
    lappend sets [list $first $a]
    foreach b $near {
      if {$b <= $a} continue
      lappend sets [list $first $a $b]
      foreach c $near {
        if {$c <= $b} continue
        lappend sets [list $first $a $b $c]
      }
    }
  }
  foreach members $sets {
    lassign [clear_place {*}[box_centre $members]] x y
    set place [format "%.2f %.2f" $x $y]
    if {![dict exists $candidates $place]} {
      dict set candidates $place [covered_by $x $y]
    }
  }
}

set uncovered {}
for {set index 0} {$index < $spare_count} {incr index} {
  dict set uncovered $index 1
}
set spare_leaves {}
while {[dict size $uncovered] > 0} {
  set best ""
  set best_count 0
  set best_distance inf
  dict for {place covered} $candidates {
    set fresh {}
    foreach index $covered {
      if {[dict exists $uncovered $index]} {
        lappend fresh $index
      }
    }
    if {[llength $fresh] == 0 || [llength $fresh] < $best_count} {
      continue
    }
    lassign $place x y
    set distance 0.0
    foreach index $fresh {
      set distance [expr {$distance + abs([lindex $chosen $index 2] - $x) + abs([lindex $chosen $index 3] - $y)}]
    }
    if {[llength $fresh] > $best_count || $distance < $best_distance} {
      set best $place
      set best_count [llength $fresh]
      set best_distance $distance
      set best_fresh $fresh
    }
  }
  if {$best eq ""} {
    error "spare groups [dict keys $uncovered] have no place for a ring_clk leaf"
  }
  lassign $best x y
  set register ""
  set register_distance inf
  foreach index $best_fresh {
    dict unset uncovered $index
    set key [lindex $chosen $index 0]
    if {![dict exists $group_registers $key]} {
      error "spare group $key has no register"
    }
    lassign [inst_centre [dict get $group_registers $key]] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $register_distance} {
      set register [dict get $group_registers $key]
      set register_distance $distance
    }
  }
  lappend spare_leaves [list $register $x $y [lmap index $best_fresh {lindex $chosen $index 0}]]
}

proc legalize_alone {cells} {
  set moving {}
  foreach inst $cells {
    dict set moving [$inst getName] 1
  }
  set firmed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend firmed $inst
    }
  }
  detailed_placement
  foreach inst $firmed {
    $inst setPlacementStatus PLACED
  }
}

proc leaf_register {leaf} {
  foreach iterm [[output_net $leaf] getITerms] {
    if {![$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$leaf getName] clocks no register"
}

proc spare_leaf {register x y} {
  set clock_pin [$register findITerm CLK]
  set tie_net [$clock_pin getNet]
  set held [expr {$tie_net ne "NULL" && [$tie_net isDoNotTouch]}]
  if {$held} {
    $tie_net setDoNotTouch 0
  }
  $clock_pin disconnect
  if {$held} {
    $tie_net setDoNotTouch 1
  }
  set leaf [clock_cell $::env(CTS_LEAF_BUFFER) clock_leaf_[regsub {_[0-9]+$} [$register getName] {}] $x $y ""]
  $clock_pin connect [output_net $leaf]
  return $leaf
}

# Legalization may push a leaf from its place in a crowded spot. A group
# that then lies more than SPARE_REACH less 5 um from its leaf gets a leaf of
# its own at its centre, clocking its own register.
set leaf_groups {}
foreach entry $spare_leaves {
  lassign $entry register x y groups
  dict set leaf_groups [spare_leaf $register $x $y] $groups
}
set limit [expr {$::env(SPARE_REACH) - 5}]
for {set round 0} {1} {incr round} {
  legalize_alone [dict keys $leaf_groups]
  set farthest 0.0
  set strays {}
  set owners {}
  dict for {leaf groups} $leaf_groups {
    lassign [inst_centre $leaf] x y
    set register [leaf_register $leaf]
    foreach key $groups {
      lassign [mean_point [dict get $group_points $key]] group_x group_y
      set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $limit && [dict get $group_registers $key] ne $register} {
        lappend strays $leaf $key $distance
      } elseif {$distance > $limit} {
        lappend owners $leaf $key $distance
      }
    }
  }
  puts [format "legalization round %d: farthest spare group %.1f um from its ring_clk leaf" $round $farthest]
  if {[llength $strays] == 0 && [llength $owners] == 0} {
    break
  }
  if {$round == 3} {
    error "spare groups still beyond $limit um of their ring_clk leaf: $strays $owners"
  }

  # A leaf pushed away from the group whose register it clocks goes beside
  # that register, within the group, even in a channel band, and its other
  # groups follow as strays next round.
  foreach {leaf key distance} $owners {
    lassign [inst_centre [leaf_register $leaf]] x y
    place_cell $leaf $x $y
    puts [format "  group %s, %.1f um from %s, which clocks its register: the leaf moves back beside it" $key $distance [$leaf getName]]
  }
  foreach {leaf key distance} $strays {
    dict set leaf_groups $leaf [lsearch -all -inline -not -exact [dict get $leaf_groups $leaf] $key]
    lassign [clear_place {*}[mean_point [dict get $group_points $key]]] x y
    set own [spare_leaf [dict get $group_registers $key] $x $y]
    dict set leaf_groups $own [list $key]
    puts [format "  group %s, %.1f um from %s, gets %s" $key $distance [$leaf getName] [$own getName]]
  }
}

# The leaves share local buffers, up to eight within twice CTS_LOCAL_SPAN.
# Each local buffer hangs on a root beside the nearest ring tap's distributor
# with room for one more load, so that the distributor sees one small input
# rather than the long wire, and the ring_clk arrivals of its other loads stay
# put. The root is a distributor cell, as a free root's cell left 0.6 ns of
# slew at the local buffer.
set ring_distributors {}
foreach tap [dict get $taps ring] {
  lassign $tap name tap_x tap_y
  foreach inst [$block getInsts] {
    if {[string match clock_distributor_${name}_* [$inst getName]]} {
      lappend ring_distributors [list $inst $tap_x $tap_y]
    }
  }
}
# Where every distributor is full, the ring tap buffers themselves serve.
foreach tap [dict get $taps ring] {
  lassign $tap name tap_x tap_y
  set tap_inst [$block findInst clock_tap_$name]
  if {$tap_inst ne "NULL"} {
    lappend ring_distributors [list $tap_inst $tap_x $tap_y 1]
  }
}
set spare_cells [dict keys $leaf_groups]
set locals {}
set local_index 0
foreach part [halve [lmap leaf $spare_cells {list $leaf {*}[inst_centre $leaf]}] $fanout_limit [expr {2 * $::env(CTS_LOCAL_SPAN)}]] {
  lassign [mean_point [lmap item $part {lrange $item 1 2}]] x y
  set feed ""
  set feed_distance inf
  foreach entry $ring_distributors {
    lassign $entry inst tap_x tap_y fallback
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$fallback ne "" && $feed ne ""} {
      break
    }
    if {[llength [[output_net $inst] getITerms]] - 1 < $fanout_limit && $distance < $feed_distance} {
      set feed $inst
      set feed_distance $distance
    }
  }
  if {$feed eq ""} {
    error "no ring distributor has room for a spare local buffer"
  }
  set root [clock_cell $::env(CTS_DISTRIBUTOR_BUFFER) clock_root_spare_$local_index {*}[inst_centre $feed] [output_net $feed]]
  set local [clock_cell $::env(CTS_LOCAL_BUFFER) clock_local_spare_$local_index $x $y [output_net $root]]
  lappend locals $root $local
  foreach item $part {
    set leaf [lindex $item 0]
    [$leaf findITerm A] connect [output_net $local]
    set register [leaf_register $leaf]
    puts [format "%s at %7.1f %7.1f on %s: clocks %s, serves %s" [$leaf getName] {*}[inst_centre $leaf] \
      [$feed getName] [$register getName] [join [dict get $leaf_groups $leaf] " "]]
  }
  incr local_index
}
legalize_alone $locals
lappend spare_cells {*}$locals
puts "spare ring_clk leaves: [dict size $leaf_groups] for $spare_count groups, $local_index local buffers with their roots"
foreach inst $spare_cells {
  $inst setDoNotTouch 1
  set_dont_touch [get_cells [$inst getName]]
}
estimate_parasitics -placement

# CHECKS
report_clock_latency -corner slow
report_clock_skew -corner slow
report_clock_skew -hold -corner fast
set clock_fanout 0
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  if {[llength [$net getITerms]] - 1 > $fanout_limit} {
    puts "clock net [$net getName] drives [expr {[llength [$net getITerms]] - 1}] pins"
    incr clock_fanout
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[output_net $inst] getSigType] eq "CLOCK"} {
    incr clock_buffers
  }
}
puts "clock tree buffers: $clock_buffers"
if {$clock_fanout > 0} {
  error "$clock_fanout clock nets drive more than $fanout_limit pins"
}

save_stage 4_1_cts
