source flow/util.tcl

# One corner a session: with both loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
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

# The views are written without the driving cell of the slow library, so
# that the chip's own drivers time the inputs.
set ::skip_driving_cell 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SETRC_FILE)
read_spef $::env(LAYOUT_DIR)/6_final_$corner.spef

# LIBERTY
# The timing model holds the functional mode alone. Scan shift is left out:
# scan_out is held low here and has no arc, and scan_in keeps only its
# functional budget. Shift is timed on the block's netlist with the shift
# constraints.
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
# The constraints are written as the layout resolved them, with each budget
# counted from its reference register, so they need no script of their own.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -include_pwr_gnd $views/${design}_supply.v
  write_sdc -no_timestamp $views/${design}_func.sdc
  set_mode shift
  read_sdc $::env(SHIFT_SDC_FILE)
  write_sdc -no_timestamp $views/${design}_shift.sdc
}
