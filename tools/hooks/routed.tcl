# laypnr: no buffering against crosstalk, which no limit of the design asks for
set_signoff_parts -noise_cures 0
# laypnr: repair on extracted wires, then route and extract again
repair_routed_timing \
  -setup_margin $::env(ROUTED_SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -design_args [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)] \
  -extract_args [list -ext_model_file $::env(RCX_MAX_RULES)]
