# laypnr: repair on extracted wires of what the ECO broke, with no margin
# asked beyond sign-off's; nothing runs while timing and the limits hold
set_signoff_parts -noise_cures 0
set eco_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
if {[worst_slack -max] < 0 || [worst_slack -min] < 0 || $eco_violations > 0} {
  repair_routed_timing -skip_layers \
    -extract_args [list -ext_model_file $::env(RCX_MAX_RULES)]
}
