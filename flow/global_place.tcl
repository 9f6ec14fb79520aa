source flow/util.tcl
load_stage 2_3_pdn
read_constraints

# NETWORK PADDING
# The Benes network's wires run mostly across, and packed at the common
# density it needed more horizontal tracks than its area has. Its cells keep
# free sites beside them, so that it spreads over more rows.
set network_cells [get_cells $::env(NETWORK_CELLS)]
if {[llength $network_cells] == 0} {
  error "no cell matches $::env(NETWORK_CELLS)"
}
set_placement_padding -instances $network_cells -left $::env(NETWORK_PADDING) -right $::env(NETWORK_PADDING)

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY)

save_stage 3_1_global_place
