# laypnr: hold alone in shift mode after the full route, on wires with the
# fast corner's capacitance; nothing is inserted while hold holds
repair_routed_timing \
  -skip_design \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_MIN_RULES)]
