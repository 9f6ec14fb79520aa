# laypnr: hold alone, since shift mode's setup and the limits were met before
repair_routed_timing \
  -skip_design \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_MIN_RULES)]
