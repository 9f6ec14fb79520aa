source flow/util.tcl
source flow/sram_pins.tcl
load_stage 5_4_fill both
set ::clock_tree_built 1
read_constraints
source_hooks final
set reports $::env(LAYOUT_DIR)/reports

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_verilog $::env(LAYOUT_DIR)/6_final.v

# TIMING ON EXTRACTED WIRES
extract_corners 6_final
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} > $reports/6_final.paths
report_checks -path_delay min -corner fast -group_path_count 5 >> $reports/6_final.paths
report_clock_skew -corner slow >> $reports/6_final.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final.limits
write_slack_report $reports/6_final.rpt
file delete -force $reports/6_final.slews
write_sram_slews $reports/6_final.slews func
write_sram_masters $reports/6_final.srams

# SHIFT MODE
# The functional constraints are dropped from here on.
set_mode shift
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(SETRC_FILE)
read_corner_parasitics 6_final
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/6_final_shift.paths
write_slack_report $reports/6_final_shift.rpt
write_sram_slews $reports/6_final.slews shift
