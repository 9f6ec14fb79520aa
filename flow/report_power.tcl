source flow/util.tcl

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# SIGN-OFF INPUTS
set signoff_dir [expr {[info exists ::env(POWER_SIGNOFF_DIR)] ? $::env(POWER_SIGNOFF_DIR) : "build/signoff/leucite_sfu"}]
set activity_file $signoff_dir/activity/activity.tcl
set spef_file $signoff_dir/parasitics/typ_1p20V_25C.spef
foreach file [list $activity_file $spef_file] {
  if {![file readable $file]} {
    fail "$file is missing, run the sign-off command first"
  }
}

# TYPICAL CORNER
# The typical views lie beside the slow ones under the same names.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach slow $::env(SLOW_LIB_FILES) {
  set typical [string map {slow_1p08V_125C typ_1p20V_25C} $slow]
  if {$typical eq $slow || ![file readable $typical]} {
    fail "no readable typical view for $slow"
  }
  read_liberty $typical
}
read_db $::env(LAYOUT_DIR)/6_final.odb
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

# PARASITICS AND CONSTRAINTS
# The wires are read before the constraints, so that the reference pin of
# the port budgets is found on extracted wires.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Outputs of spare cells are open and have no wire to annotate.
set open_outputs 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      incr open_outputs
    }
  }
}
set drivers [expr {[llength [get_pins -hierarchical * -filter "direction == output"]] - $open_outputs}]
with_output_to_variable parasitics {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $parasitics -> unannotated]} {
  fail "no count of unannotated drivers in the parasitic annotation report"
}
set unannotated [expr {$unannotated - $open_outputs}]
if {$unannotated > 0.01 * $drivers} {
  fail "$unannotated of $drivers drivers have no parasitics in $spef_file"
}

# ACTIVITY
# Sign-off writes one line per pin or port, with the density in toggles per
# second, under the name with dots for slashes and no escapes.
set in [open $activity_file]
set lines 0
while {[gets $in line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    set activity([subst -nocommands -novariables $name]) [list $density $duty]
    incr lines
  } elseif {[string match "set *" $line]} {
    close $in
    fail "$activity_file: unparsed line: $line"
  }
}
close $in
if {$lines == 0} {
  fail "$activity_file holds no activity"
}

# Pins that share a value are set in one command, which keeps the number
# of commands to some thousands.
set_cmd_units -time ns
set missing 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists activity($name)]} {
    lappend pins_of($activity($name)) $pin
  } elseif {[get_property $pin direction] eq "output"} {
    incr missing
  }
}
foreach value [array names pins_of] {
  lassign $value density duty
  set_power_activity -pins $pins_of($value) -density [expr {$density * 1e-9}] -duty $duty
}

# Clock ports take their activity from the clock definitions.
set ports [all_inputs -no_clocks]
foreach port $ports {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  } else {
    incr missing
  }
}

set nets [expr {$drivers + [llength $ports]}]
puts "activity: $missing of $nets nets have no activity"
if {$missing > 0.01 * $nets} {
  fail "$missing of $nets nets have no activity in $activity_file"
}

# SUMMARY
set summary $reports/6_final_power.rpt
report_power -digits 4 > $summary
set out [open $summary a]
puts $out ""
puts $out "activity: $activity_file"
puts $out "parasitics: $spef_file"
puts $out "nets without activity: $missing of $nets"
with_output_to_variable annotation {report_activity_annotation}
puts $out $annotation
puts $out $parasitics
close $out
puts [exec cat $summary]

# PER INSTANCE
# report_power lists the instances highest power first, names escaped.
set listing $reports/6_final_power_instances.txt
set cells [get_cells *]
report_power -instances $cells -digits 6 > $listing
foreach cell $cells {
  set plain [string map {\\ {}} [get_full_name $cell]]
  set master($plain) [get_property $cell ref_name]
  set cell_of($plain) $cell
}
set in [open $listing]
set out [open $reports/6_final_power.tsv w]
puts $out "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set rows 0
while {[gets $in line] >= 0} {
  set fields [regexp -inline -all {\S+} $line]
  if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 0]]} {
    continue
  }
  set name [string map {\\ {}} [lindex $fields 4]]
  if {![info exists master($name)]} {
    fail "$listing names an unknown instance $name"
  }
  puts $out [join [list $name $master($name) {*}[lrange $fields 0 3]] \t]
  incr rows
}
close $in
close $out
file delete $listing
if {$rows != [llength $cells]} {
  fail "report_power listed $rows of [llength $cells] instances"
}

# CLOCK NETWORK
# Registers, macros and every cell whose output carries a clock, with the
# nets at their clock inputs, from which the groups and the gated registers
# are found.
set registers [all_registers -cells]
foreach cell $registers {
  set register([get_full_name $cell]) 1
}
set listed $registers
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_property $pin clocks]]} {
    set cell [get_cells -of_objects $pin]
    set clock_out([get_full_name $cell]) [get_full_name $net]
    lappend listed $cell
  }
}
foreach inst [macro_instances] {
  set plain [string map {\\ {}} [$inst getName]]
  set macro($plain) 1
  lappend listed $cell_of($plain)
}
set out [open $reports/6_final_clock_cells.tsv w]
puts $out "instance\tmaster\tregister\tmacro\tclock_out\tclock_in"
foreach cell [lsort -unique $listed] {
  set name [get_full_name $cell]
  set plain [string map {\\ {}} $name]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      lappend inputs [string map {\\ {}} [get_full_name [get_nets -of_objects $pin]]]
    }
  }
  set output [expr {[info exists clock_out($name)] ? [string map {\\ {}} $clock_out($name)] : "-"}]
  puts $out [join [list $plain $master($plain) [info exists register($name)] [info exists macro($plain)] $output \
    [expr {[llength $inputs] ? [join [lsort -unique $inputs] ,] : "-"}]] \t]
}
close $out
puts "wrote $summary, $reports/6_final_power.tsv ($rows instances) and $reports/6_final_clock_cells.tsv"
