source flow/util.tcl
load_stage 3_1_global_place
read_constraints

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# CLOCK DOMAINS
# A flop belongs to the ring domain when its clock comes through the ring
# clock mux, and to the core domain when it comes from core_clk.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "core_clk"} {
        return core
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match $::env(RING_CLOCK_MUX)* [$inst getName]]} {
      return ring
    }
    set next NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  error "clock of [$flop getName] comes from neither core_clk nor the ring clock mux"
}

# SYNCHRONIZERS
# A chain must not end on the first stage of a synchronizer. Flops named as
# synchronizers are kept off the ends, and so are flops whose D comes
# straight from a constant or from a flop of the other domain.
proc data_source {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return constant
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_tie} $master]} {
      return constant
    }
    if {[regexp {^sg13g2_buf_} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return $inst
  }
  return constant
}

# A flop whose reset pin is tied high keeps an unknown value through reset,
# and at a chain end it would leave scan_out unknown in functional mode.
proc has_reset {flop} {
  set pin [$flop findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_tie} $master]} {
      return 0
    }
    if {![regexp {^sg13g2_buf_} $master]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc is_chain_end_safe {flop} {
  global domain
  if {[regexp -nocase $::env(SCAN_SYNC_PATTERN) [$flop getName]]} {
    return 0
  }
  if {![has_reset $flop]} {
    return 0
  }
  set source [data_source $flop]
  if {$source eq "constant"} {
    return 0
  }
  if {[info exists domain($source)] && $domain($source) ne $domain($flop)} {
    return 0
  }
  return 1
}

# ORDER BY PLACE
# Flops are read in bands 40 um high, west to east and back, core domain
# first and ring domain after, and the whole string is cut into equal
# chains. Each chain then holds at most one change of domain. Spare
# registers stay off the chains.
set band_height 40.0
set flops {core {} ring {}}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set domain($inst) [clock_domain $inst]
  lassign [$inst getLocation] x y
  set band [expr {int([to_um $y] / $band_height)}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend flops $domain($inst) [list $band $key $inst]
}
set order {}
foreach name {core ring} {
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $name]]] {
    lappend order [lindex $entry 2]
  }
  puts "scan: [llength [dict get $flops $name]] flops in the $name domain"
}

# CHAINS
set total [llength $order]
if {$total < $chain_count} {
  error "only $total scan flops for $chain_count chains"
}
set remaining $order
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
  set members [lrange $remaining 0 [expr {$size - 1}]]
  set remaining [lrange $remaining $size end]

  # move the last flop that may end the chain to its end
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {[is_chain_end_safe [lindex $members $index]]} {
      break
    }
  }
  if {$index >= 0 && $index != $last} {
    set safe [lindex $members $index]
    set members [linsert [lreplace $members $index $index] end $safe]
  }

  # A chain of resetless data flops alone, such as the capture band, takes
  # the next flop that may end it from the flops still to come.
  if {$index < 0} {
    for {set index 0} {$index < [llength $remaining]} {incr index} {
      if {[is_chain_end_safe [lindex $remaining $index]]} {
        break
      }
    }
    if {$index == [llength $remaining]} {
      error "scan chain $chain has no flop that may end it"
    }
    lappend members [lindex $remaining $index]
    set remaining [lreplace $remaining $index $index]
  }
  set chains($chain) $members
}

# STITCH
proc output_net {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]__scan_q"]
    $q connect $net
  }
  return $net
}

proc port_term {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the netlist has no port $name"
  }
  return $bterm
}

# scan_out is tied low in the RTL; the tie is cut off and the port is driven
# by an AND of the last flop's output and scan_mode. In functional mode the
# port then stays low as in the RTL, and no register value reaches it.
set ties {}
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set scan_mode_net [[port_term scan_mode] getNet]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members $chains($chain)
  set scan_in [port_term "scan_in\[$chain\]"]
  [[lindex $members 0] findITerm SCD] connect [$scan_in getNet]
  for {set index 1} {$index < [llength $members]} {incr index} {
    set previous [lindex $members [expr {$index - 1}]]
    [[lindex $members $index] findITerm SCD] connect [output_net $previous]
  }
  set scan_out [port_term "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    lappend ties $old_net
  }
  set last [lindex $members end]
  set gate [odb::dbInst_create [ord::get_db_block] $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect [output_net $last]
  [$gate findITerm B] connect $scan_mode_net
  set gate_net [odb::dbNet_create [ord::get_db_block] "scan_out_gate_${chain}_net"]
  [$gate findITerm X] connect $gate_net
  $scan_out connect $gate_net
  lassign [$last getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "scan chain %d: %d flops, ends on %s" $chain [llength $members] [[lindex $members end] getName]]
}

# Tie cells and nets that now drive nothing are removed.
foreach net [lsort -unique $ties] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach inst $drivers {
    set others 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set others 1
      }
    }
    if {!$others} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# The scan_out gates join the supply nets.
global_connect

save_stage 3_2_scan_stitch
