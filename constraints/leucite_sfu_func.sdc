# SPEED GRADE
# The grade's period, uncertainty and port budgets (see the file for the selection).
source [file join [file dirname [info script]] leucite_sfu_grade.tcl]

# CLOCKS
set core_period [dict get $grade period]
set ring_period 50.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [dict get $grade setup_uncertainty] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# MODE
# Functional mode holds scan_mode low, so the ring clock mux passes ring_clk and both reset synchronizers
# stay in the reset paths.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low outside shift, so every clock gate follows its functional enable and the stitched flops
# take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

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
# Budgets count from the mean clock arrival at the registers. Before the tree that is the clock edge, and
# once ::clock_tree_built is set it is a reference pin near the mean.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# sensor capture
set_input_delay {*}$core_outside -max [dict get $grade sensor_in] [get_ports sns_*]
set_input_delay {*}$core_outside -min 0.1 [get_ports sns_*]

# fused outputs
set_output_delay {*}$core_outside -max [dict get $grade fused_out] [get_ports fus_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports fus_*]

# actuator bus
set_input_delay {*}$core_outside -max [dict get $grade actuator] [get_ports act_in*]
set_input_delay {*}$core_outside -min 0.1 [get_ports act_in*]
set_output_delay {*}$core_outside -max [dict get $grade actuator] [get_ports act_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports act_out*]

# BIST port
set bist_inputs [get_ports bist_* -filter "direction == input"]
set bist_outputs [get_ports bist_* -filter "direction == output"]
set_input_delay {*}$core_outside -max [dict get $grade bist] $bist_inputs
set_input_delay {*}$core_outside -min 0.1 $bist_inputs
set_output_delay {*}$core_outside -max [dict get $grade bist] $bist_outputs
set_output_delay {*}$core_outside -min 0.0 $bist_outputs

# ring port
set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports ring_in*]
set_input_delay {*}$ring_outside -min [expr {0.002 * $ring_period}] [get_ports ring_in*]
set_output_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out*]

# scan port
# Once the chains are stitched, scan_out follows the last flop of its chain in this mode too, so both scan
# ports keep the shift budgets, here against core_clk.
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core_outside -min [expr {0.002 * $core_period}] [get_ports scan_in*]
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# RESETS
# core_rst_n and ring_rst_n are asynchronous and reach the flops only through the reset synchronizers.
# Their paths into the first stages are bounded to one core period, measured without clock latency.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n ring_rst_n}]
# A reset from outside has no clock to hold against, and the synchronizers time its release.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CROSSINGS
# core_clk and ring_clk are asynchronous. Each crossing ends in a synchronizer or in a register that a
# synchronized signal qualifies, so its path keeps a bound of one core period, without clock latency, in
# place of a setup check between the two clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The same bound for the ring words and toggles that core_clk samples.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no fixed edge to check against.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Likewise from the ring domain into core_clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
