source flow/util.tcl
load_stage 4_1_cts both
set ::clock_tree_built 1
read_constraints
source_hooks cts_repair
estimate_parasitics -placement
set reports $::env(LAYOUT_DIR)/reports
write_slack_report $reports/4_2_cts_repair.before.rpt

# HOLD INTO THE SRAMS
# Hold into the SRAMs needs more margin than the flops get, so their clock
# pins carry extra hold uncertainty in this session only.
set sram_clock_pins [get_pins -of_objects [get_nets *_clock_tap_net] -filter "direction == input"]
set expected_pins [expr {2 * [llength [macro_instances]]}]
if {[llength $sram_clock_pins] != $expected_pins} {
  error "found [llength $sram_clock_pins] SRAM clock pins on the taps, not $expected_pins"
}
set_clock_uncertainty -hold [expr {$::env(CORE_HOLD_UNCERTAINTY) + $::env(SRAM_HOLD_MARGIN)}] $sram_clock_pins

# REPAIR
# The SRAMs' data outputs may drive 0.06 pF and their inputs take 0.6 ns of
# slew; margins leave room for the routed wires. Registers stay where the
# tree reached them: moved by repair, one went 270 um round an SRAM from
# its leaf, whose slew then broke the limit at its clock pin.
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isSequential] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend registers $inst
  }
}
# The tree's cells are held through the legalization as well. A hold buffer
# took the place of a leaf beside a mirror SRAM's read registers, and the
# legalizer moved the leaf 230 to 270 um out of the full map channel to the
# far side of the SRAM.
set tree_cells {}
if {[info exists ::env(CTS_REPAIR_HOLD_TREE)]} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port ne "NULL"} {
        lappend nets [$port getNet]
      }
    }
  }
  # The tree is walked from the clock ports, since the pads that
  # insert_buffer made drive nets of no clock type.
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal] || [dict exists $seen [$inst getName]] || [$master isBlock]
          || ([$master isSequential] && [$master getName] ne $::env(CTS_GATE_CELL))} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend tree_cells $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  puts "clock tree cells held through the repair: [llength $tree_cells] of [dict size $seen]"
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach inst $registers {
  $inst setPlacementStatus PLACED
}

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
foreach inst $tree_cells {
  $inst setPlacementStatus PLACED
}
check_synchronizers
estimate_parasitics -placement

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} > $reports/4_2_cts_repair.paths
report_checks -path_delay min -corner fast -group_path_count 5 >> $reports/4_2_cts_repair.paths
set sram_inputs [get_pins -of_objects [get_cells -of_objects $sram_clock_pins] -filter "direction == input"]
report_checks -path_delay min -corner fast -to $sram_inputs >> $reports/4_2_cts_repair.paths
set_clock_uncertainty -hold $::env(CORE_HOLD_UNCERTAINTY) $sram_clock_pins
write_slack_report $reports/4_2_cts_repair.rpt

save_stage 4_2_cts_repair
