source flow/util.tcl
load_stage 5_3_eco

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 5_4_fill
