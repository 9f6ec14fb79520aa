# laypnr: hold in shift mode, where the new chain links are timed
if {[worst_slack -min] < 0} {
  repair_routed_timing -skip_design -skip_layers \
    -extract_args [list -ext_model_file $::env(RCX_MIN_RULES)]
}
