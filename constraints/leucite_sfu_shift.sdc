# CLOCKS
set shift_period 50.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# Shift mode holds scan_mode high, so the ring clock mux feeds core_clk to the ring domain (ring_clk gets
# no clock here) and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is high for the whole shift, so every clock gate is open and the stitched flops take their
# scan inputs.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# Set ::skip_driving_cell to 1 before reading this file when Liberty views are written, because a view made
# with the slow library's buffer on its inputs would carry that buffer into every corner.
if {![info exists ::skip_driving_cell] || !$::skip_driving_cell} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set input_max [expr {0.5 * $shift_period}]
set input_min [expr {0.002 * $shift_period}]
set output_max [expr {0.5 * $shift_period}]

# scan chains
set_input_delay {*}$core_outside -max $input_max [get_ports scan_in*]
set_input_delay {*}$core_outside -min $input_min [get_ports scan_in*]
set_output_delay {*}$core_outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# functional ports
# The functional period of the selected grade.
source [file join [file dirname [info script]] leucite_sfu_grade.tcl]
set core_period [dict get $grade period]

# The tester holds the functional inputs still and ignores the functional outputs while the chains
# shift. Their paths keep the functional bound of one core period in place of a budget.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {sns_* act_in* ring_in* bist_*} -filter "direction == input"]
# Outputs that follow toggling flops during shift get the same bound for the same reason.
set_max_delay -ignore_clock_latency $core_period -to [get_ports {fus_* act_out* ring_out* bist_*} -filter "direction == output"]

# RESETS
# In scan_mode core_rst_n and ring_rst_n drive the flop clears directly. They are still asynchronous, so
# their paths keep the functional bound of one core period, measured without clock latency.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n ring_rst_n}]
# A reset from outside has no clock to hold against.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
