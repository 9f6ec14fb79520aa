source flow/util.tcl

# One corner a session, so that every arrival is that corner's own.
set corner $::env(CLOCK_REPORT_CORNER)
set mode $::env(CLOCK_REPORT_MODE)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set stage [expr {[info exists ::env(CLOCK_REPORT_STAGE)] ? $::env(CLOCK_REPORT_STAGE) : "6_final"}]
read_db $::env(LAYOUT_DIR)/$stage.odb
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(SDC_FILE)
} else {
  read_sdc $::env(SHIFT_SDC_FILE)
}
source $::env(SETRC_FILE)
# The flow extracts the slow and fast corners only. The typical corner,
# where the clock slew limit stands, takes the kit's nominal rules.
if {$stage ne "6_final"} {
  estimate_parasitics -placement
} elseif {$corner eq "typ"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(LAYOUT_DIR)/6_final_typ.spef
  read_spef $::env(LAYOUT_DIR)/6_final_typ.spef
} else {
  read_spef $::env(LAYOUT_DIR)/6_final_$corner.spef
}

# CLOCK PATH OF A SINK
# Walks from a clock pin back to the port through the inputs that carry the
# clock, and returns the cells passed, nearest the port first.
proc clock_path {pin clock} {
  set path {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "[get_full_name $pin] is not connected"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return $path
    }
    set cell [get_property $driver instance]
    set path [linsert $path 0 [list [get_full_name $cell] [get_property $cell ref_name]]]
    # a gate's output may carry a generated clock of its own
    set next ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set names [lmap c [get_property $input clocks] {get_name $c}]
      if {[lsearch -exact $names $clock] >= 0} {
        set next $input
        break
      }
      if {$next eq "" && [llength $names] > 0} {
        set next $input
      }
    }
    if {$next eq ""} {
      error "no input of [get_full_name $cell] carries $clock"
    }
    set pin $next
    if {[llength $path] > 64} {
      error "clock path of [get_full_name $pin] does not end"
    }
  }
}

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set gate_pattern {sg13g2_(s)?lgcp_}
set report $::env(LAYOUT_DIR)/reports/clock_tree_${mode}_$corner.rpt
set detail $::env(LAYOUT_DIR)/reports/clock_gates_${mode}_$corner.rpt
set table_file $::env(LAYOUT_DIR)/reports/clock_tree_${mode}_$corner.tsv
set out [open $report w]
set gates [open $detail w]
set table [open $table_file.new w]
puts $table "# make clock-tree, $stage, $mode mode, $corner corner"
puts $out [format "%-8s %-20s %6s %8s %8s %8s %8s %6s %6s %9s" clock branch sinks min_ns mean_ns max_ns spread levels_lo levels_hi slew_ns]
puts $gates [format "%-8s %-60s %6s %8s %8s %8s" clock gate sinks min_ns max_ns spread]

foreach clock [lmap c [all_clocks] {get_name $c}] {
  if {[get_property [get_clocks $clock] is_generated]} {
    continue
  }
  set groups [dict create]
  set per_gate [dict create]
  set deepest {}
  set worst_slew {0.0 ""}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock == 1"] {
    set cell [get_property $pin instance]
    set path [lmap step [clock_path $pin $clock] {set step}]
    set arrival [get_property $pin arrival_max_rise]
    set slew [pin_slew $pin]
    set tree [expr {[lsearch -glob $path "$::env(RING_CLOCK_MUX)*"] >= 0 ? "ring tree" : "core tree"}]
    # outside shift mode the mux passes ring_clk alone
    if {$mode eq "func" && $clock eq "core_clk" && $tree eq "ring tree"} {
      continue
    }
    if {$slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew [get_full_name $pin]]
    }
    set gate ""
    foreach step $path {
      if {[regexp $gate_pattern [lindex $step 1]]} {
        set gate [lindex $step 0]
      }
    }
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
      set branch "$tree, SRAM"
      set class sram
    } elseif {$gate ne ""} {
      set branch "$tree, gated"
      set class register
      dict lappend per_gate $gate $arrival
    } else {
      set branch "$tree, free"
      set class register
    }
    dict lappend groups $branch [list $arrival [llength $path] $slew]
    puts $table [join [list sink $clock [lindex $tree 0] $class [get_full_name $pin] [format %.4f $arrival] [format %.4f $slew]] \t]
    if {$deepest eq "" || [llength $path] > [llength [lindex $deepest 1]]} {
      set deepest [list [get_full_name $pin] $path]
    }
  }
  set all {}
  foreach branch [lsort [dict keys $groups]] {
    set entries [dict get $groups $branch]
    set times [lmap e $entries {lindex $e 0}]
    set levels [lmap e $entries {lindex $e 1}]
    set slews [lmap e $entries {lindex $e 2}]
    lappend all {*}$times
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $out [format "%-8s %-20s %6d %8.3f %8.3f %8.3f %8.3f %6d %6d %9.3f" $clock $branch [llength $times] \
      $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}] \
      [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] [tcl::mathfunc::max {*}$slews]]
  }
  if {[llength $all] == 0} {
    error "no register is clocked by $clock in $mode"
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  puts $out [format "%-8s %-20s %6d %8.3f %8.3f %8.3f %8.3f" $clock "all sinks" [llength $all] \
    $low [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $high [expr {$high - $low}]]
  set registers {}
  dict for {branch entries} $groups {
    if {![string match "*SRAM" $branch]} {
      lappend registers {*}[lmap e $entries {lindex $e 0}]
    }
  }
  set low [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts $out [format "%-8s %-20s %6d %8.3f %8.3f %8.3f %8.3f" $clock "registers" [llength $registers] \
    $low $mean $high [expr {$high - $low}]]
  if {$mode eq "func" && $corner eq "slow" && $clock eq "core_clk"} {
    set targets [list [list "mean insertion" $mean $::env(CLOCK_INSERTION_TARGET)] \
      [list "spread among registers" [expr {$high - $low}] $::env(CLOCK_SPREAD_TARGET)]]
    foreach target $targets {
      lassign $target name value limit
      puts $out [format "target %-24s %6.3f ns, at most %5.3f ns: %s" $name $value $limit \
        [expr {$value <= $limit ? "met" : "missed"}]]
    }
  }
  puts $out [format "worst clock slew of %s: %.3f ns at %s" $clock {*}$worst_slew]
  puts $out "deepest sink of $clock: [lindex $deepest 0]"
  foreach step [lindex $deepest 1] {
    puts $out "  [lindex $step 1]  [lindex $step 0]"
  }
  foreach gate [lsort [dict keys $per_gate]] {
    set times [dict get $per_gate $gate]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $gates [format "%-8s %-60s %6d %8.3f %8.3f %8.3f" $clock $gate [llength $times] $low $high [expr {$high - $low}]]
  }
}

# SRAM CLOCK LEAD
# Each SRAM's A_CLK arrival against the clock arrivals of its own read
# registers, the loads of its A_DOUT pins, found through any buffers that
# the repairs put on those nets.
proc read_registers {sram} {
  set registers {}
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        dict set registers [$inst getName] $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [dict values $registers]
}

if {$mode eq "func"} {
  puts $out [format "%-40s %8s %9s %8s %8s %8s %8s %8s" SRAM clk_ns registers min_ns mean_ns max_ns lead_min lead_max]
  foreach sram [macro_instances] {
    set name [get_full_name [get_cells [$sram getName]]]
    set clock_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set times {}
    foreach register [read_registers $sram] {
      lappend times [get_property [get_pins [get_full_name [get_cells [$register getName]]]/CLK] arrival_max_rise]
    }
    if {[llength $times] == 0} {
      error "$name has no read register"
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%-40s %8.3f %9d %8.3f %8.3f %8.3f %8.3f %8.3f" $name $clock_arrival [llength $times] \
      $low $mean $high [expr {$low - $clock_arrival}] [expr {$high - $clock_arrival}]]
    puts $table [join [list lead $name [format %.4f $clock_arrival] [llength $times] [format %.4f $low] [format %.4f $mean] \
      [format %.4f $high]] \t]
  }
}

# TREE CELLS
# Buffers and gates whose output is a clock net, by cell
set cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf_|slgcp_|mux2_)} $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict incr cells $master
    }
  }
}
set buffers 0
foreach master [lsort [dict keys $cells]] {
  puts $out [format "tree cells %-16s %6d" $master [dict get $cells $master]]
  if {[string match sg13g2_buf_* $master]} {
    incr buffers [dict get $cells $master]
  }
}
puts $out [format "tree cells %-16s %6d" "buffers in all" $buffers]
puts $out ""
close $out
close $gates
close $table
file rename -force $table_file.new $table_file
puts [exec cat $report]
