source flow/util.tcl
load_stage 2_3_pdn
read_constraints

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY)

save_stage 3_1_global_place
