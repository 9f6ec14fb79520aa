source flow/util.tcl

set corner $::env(LIBERTY_CHECK_CORNER)
set work $::env(LIBERTY_CHECK_DIR)
set figures_file $work/block_$corner.tcl
file mkdir $work

# INTERFACES
# Port pattern and direction of each interface of the specification
set interfaces {
  sns_*     input
  fus_*     output
  act_in*   input
  act_out*  output
  bist_*    input
  bist_*    output
  ring_in*  input
  ring_out* output
}
set clocks {core_clk ring_clk}

# Worst slack over the paths from an interface's inputs or to its outputs,
# as {slack port}, or {} where no path is found.
proc worst_path {pattern direction side} {
  set ports [get_ports -quiet $pattern -filter "direction == $direction"]
  if {[llength $ports] == 0} {
    return {}
  }
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set worst {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    set pin [get_property $end [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  return $worst
}

proc interface_figures {} {
  set figures {}
  foreach {pattern direction} $::interfaces {
    foreach side {max min} {
      dict set figures "$pattern $direction $side" [worst_path $pattern $direction $side]
    }
  }
  return $figures
}

# The register that the budgets of each clock count from, as the
# constraints chose it
proc record_reference {args} {
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return
  }
  set pin [get_full_name [lindex $args $at+1]]
  if {[info exists ::references($clock)] && $::references($clock) ne $pin} {
    error "budgets of $clock count from both $::references($clock) and $pin"
  }
  set ::references($clock) $pin
}

if {$::env(LIBERTY_CHECK_STEP) eq "block"} {
  # BLOCK
  # The layout is timed as sign-off times it, without driving cells, as
  # the views are written.
  file delete $figures_file
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  if {$corner eq "slow"} {
    set libraries $::env(SLOW_LIB_FILES)
  } else {
    set libraries $::env(FAST_LIB_FILES)
  }
  foreach lib $libraries {
    read_liberty $lib
  }
  read_db $::env(LAYOUT_DIR)/6_final.odb
  set ::skip_driving_cell 1
  set ::clock_tree_built 1
  foreach command {set_input_delay set_output_delay} {
    rename $command recorded_$command
    proc $command {args} [string map [list COMMAND $command] {
      record_reference {*}$args
      recorded_COMMAND {*}$args
    }]
  }
  read_sdc $::env(SDC_FILE)
  foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename recorded_$command $command
  }
  source $::env(SETRC_FILE)
  read_spef $::env(LAYOUT_DIR)/6_final_$corner.spef

  # Budgets count from a reference register near the mean clock arrival.
  # Its early and late arrival move the budgets to the block's clock pin
  # in the view session.
  set block [dict create]
  foreach clock $clocks {
    if {![info exists references($clock)]} {
      error "no budget of $clock has a reference pin"
    }
    set reference [get_pins $references($clock)]
    dict set block reference $clock [list $references($clock) \
      [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
  }
  dict set block signed_off [interface_figures]

  # The reference register shares the block's clock tree with the port
  # registers, so sign-off credits their common path. The view cannot hold
  # that credit, because at the chip the outside register is clocked from
  # the chip's tree. The compared figures are taken without it.
  set sta_crpr_enabled 0
  dict set block compared [interface_figures]

  set out [open $figures_file w]
  puts $out [list set block $block]
  close $out
  exit 0
}

# VIEW
# The view alone, as one instance in a wrapper of the same ports
source $figures_file
set liberty $::env(LIBERTY_CHECK_FILE)
read_liberty $liberty
set cell [get_lib_cells -quiet */$::env(DESIGN_NAME)]
if {[llength $cell] != 1} {
  error "$liberty has no cell $::env(DESIGN_NAME)"
}

set buses [dict create]
set singles {}
set ports [[lindex $cell 0] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set direction [sta::liberty_port_direction $port]
  if {$direction ni {input output}} {
    continue
  }
  set name [get_name $port]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set bus_direction $base $direction
  } else {
    lappend singles $name $direction
  }
}
$ports finish

set wrapper $work/wrapper_$corner.v
set out [open $wrapper w]
set names [concat [dict keys $buses] [dict keys $singles]]
puts $out "module $::env(DESIGN_NAME)_wrapper ([join $names {, }]);"
dict for {base bits} $buses {
  set bits [lsort -integer $bits]
  puts $out "  [dict get $bus_direction $base] \[[lindex $bits end]:[lindex $bits 0]\] $base;"
}
dict for {name direction} $singles {
  puts $out "  $direction $name;"
}
set connections [lmap name $names {string cat "." $name "(" $name ")"}]
puts $out "  $::env(DESIGN_NAME) u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out

read_verilog $wrapper
link_design $::env(DESIGN_NAME)_wrapper

# Every wrapper port must reach the pin of its own name.
set misconnected 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set net [get_nets -quiet -of_objects $port]
  if {$net eq "" || [lsearch -exact [lmap pin [get_pins -quiet -of_objects $net] {get_full_name $pin}] u_block/$name] < 0} {
    incr misconnected
  }
}
if {$misconnected} {
  error "$misconnected wrapper ports miss their pin of the view"
}

# Every budget of the constraints is moved from the reference register to
# the clock pin: inputs arrive later by its arrival, outputs are required
# earlier by it. Setup takes the late arrival at launch and the early one at
# capture, and hold the reverse.
proc shifted_delay {command direction args} {
  set clock ""
  set sides {}
  set options {}
  set values {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock { set clock [lindex $args [incr index]] }
      -max - -min { lappend sides [string range $word 1 end] }
      -reference_pin { error "$command with a reference pin in the view session" }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend options $word
        } else {
          lappend values $word
        }
      }
    }
  }
  if {$clock eq "" || [llength $values] != 2} {
    error "$command $args: no clock, delay and ports"
  }
  lassign $values delay objects
  if {![llength $sides]} {
    set sides {max min}
  }
  lassign [dict get $::block reference $clock] pin early late
  foreach side $sides {
    if {$direction eq "input"} {
      set shift [expr {$side eq "max" ? $late : $early}]
    } else {
      set shift [expr {$side eq "max" ? -$early : -$late}]
    }
    $command -clock $clock -$side [expr {$delay + $shift}] {*}$options $objects
  }
}

# The view's delay arcs carry no derate, so the derates of the constraints
# apply to them as they do at the chip.
rename set_input_delay budget_input_delay
rename set_output_delay budget_output_delay
proc set_input_delay {args} { shifted_delay budget_input_delay input {*}$args }
proc set_output_delay {args} { shifted_delay budget_output_delay output {*}$args }
set ::skip_driving_cell 1
read_sdc $::env(SDC_FILE)
rename set_input_delay {}
rename set_output_delay {}
rename budget_input_delay set_input_delay
rename budget_output_delay set_output_delay

# An ideal clock reaches the view's clock pins ahead of the edge by the
# view's own insertion delay. Propagated, it reaches them at the edge, where
# the moved budgets count from.
set_propagated_clock [all_clocks]
set view [interface_figures]

# COMPARISON
# The view interpolates its output arcs between load points around the
# 10 fF port load. Both sides are timed without driving cells.
set tolerance 0.020
set report $::env(LIBERTY_CHECK_REPORT)
set out [open $report w]
puts $out "$liberty against the block at the $corner corner, tolerance [format %.0f [expr {$tolerance * 1000}]] ps"
dict for {clock reference} [dict get $block reference] {
  lassign $reference pin early late
  puts $out [format "%s budgets from %s, %.4f:%.4f ns" $clock $pin $early $late]
}
puts $out "signoff: the block with the pessimism credit of the reference register"
puts $out "block: the block without it, as compared with the view"
puts $out ""
puts $out [format "%-10s %-6s %-5s %9s %9s %9s %8s  %-24s %-24s %s" \
  interface dir check signoff block view diff "block port" "view port" result]
set failures 0
set count 0
foreach {pattern direction} $interfaces {
  foreach side {max min} {
    set key "$pattern $direction $side"
    set signed_off [dict get $block signed_off $key]
    set compared [dict get $block compared $key]
    set timed [dict get $view $key]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set row {}
    foreach figure [list $signed_off $compared $timed] {
      lappend row [if {$figure eq ""} {string cat -} {format %.4f [lindex $figure 0]}]
    }
    if {$signed_off eq "" || $compared eq "" || $timed eq ""} {
      set result "FAIL no path"
      lappend row -
    } else {
      set difference [expr {[lindex $timed 0] - [lindex $compared 0]}]
      set result [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
      lappend row [format %+.4f $difference]
    }
    foreach figure [list $compared $timed] {
      lappend row [if {$figure eq ""} {string cat -} {lindex $figure 1}]
    }
    incr count
    if {$result ne "PASS"} {
      incr failures
    }
    puts $out [format "%-10s %-6s %-5s %9s %9s %9s %8s  %-24s %-24s %s" $pattern $direction $check {*}$row $result]
  }
}
puts $out ""
puts $out "$failures of $count figures failed"
close $out
puts [exec cat $report]
if {$failures} {
  exit 1
}
