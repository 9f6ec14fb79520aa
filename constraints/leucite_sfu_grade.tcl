# SPEED GRADES OF LEUCITE-SFU
# Sourced by the functional and the shift mode constraints, so that both modes read one table.
# The specification's grade runs core_clk at 117.5 MHz. The 140 MHz grade is selected by SFU_GRADE = 140, set
# as a Tcl or an environment variable; the layout flow builds under it. Each grade gives the period, its setup
# uncertainty (3 % of the period) and the port budgets: sensor input 45 %, fused output 40 %, actuator and
# BIST ports 50 % of the period, rounded to the harder side (Speed grade section of the design plan).
set sfu_grades {
    117.5 {period 8.51 setup_uncertainty 0.2553 sensor_in 3.83 fused_out 3.40 actuator 4.26 bist 4.26}
    140   {period 7.14 setup_uncertainty 0.2142 sensor_in 3.22 fused_out 2.86 actuator 3.58 bist 3.58}
}
if {[info exists ::SFU_GRADE]} {
    set sfu_grade $::SFU_GRADE
} elseif {[info exists ::env(SFU_GRADE)] && $::env(SFU_GRADE) ne ""} {
    set sfu_grade $::env(SFU_GRADE)
} else {
    set sfu_grade 117.5
}
if {![dict exists $sfu_grades $sfu_grade]} {
    error "SFU_GRADE '$sfu_grade' is not one of [dict keys $sfu_grades]"
}
set grade [dict get $sfu_grades $sfu_grade]
