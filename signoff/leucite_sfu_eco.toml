include = "signoff/leucite_sfu.limits.toml"
design = "build/eco/src/design.json"

# The synthesis of the patched RTL maps the lane filters anew, and against
# it this check left 50 registers of lane 0's filter undecided (run
# meco-logic-1). The compared netlist is therefore release 1.3's synthesis
# with the changed cones of the new synthesis copied in, which make
# eco-cones proves equal to the new synthesis register by register; make
# eco-equivalence proves the final netlist equal to the new synthesis too.
[files]
synth = "build/eco/cones/eco_synth.v"
def = "build/eco/layout/6_final.def"
gds = "build/eco/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/leucite_sfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/leucite_sfu_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# POWER
# Release 1.3's goal holds for the change.
[[goal]]
figure = "power_mw"
max = 30.0

# HAND-OFF VIEWS
# Written by make eco-views, copied to views/1.4 by make eco-views-commit

[[rebuilt]]
committed = "views/1.4/leucite_sfu.lef"
built = "build/eco/views/leucite_sfu.lef"

[[rebuilt]]
committed = "views/1.4/leucite_sfu_*.lib"
built = "build/eco/views/leucite_sfu_*.lib"

[[rebuilt]]
committed = "views/1.4/pin_order.csv"
built = "build/eco/views/pin_order.csv"

# SCAN PORTS IN FUNCTIONAL MODE
# The chains end on scan_out and start at scan_in in every mode, so the
# functional mode keeps the shift budgets against core_clk.

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.2, 50]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 50]

# CLOCK-DOMAIN CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each synchronized in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan_mode the reset synchronizers are bypassed and the ports drive the resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_ctrl.commit_req", "u_ring_map.map_req", "u_frame.commit_ack", "u_frame.commit_busy", "u_frame.core_idle", "u_frame.overrun", "u_frame.saturated", "u_bist.mode_q", "g_lane[*].u_map.map_ack", "g_lane[*].u_map.map_busy"]
reason = "four-phase request and acknowledge lines and status flags, each into a two-flop sfu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_ctrl.shadow_run", "u_ring_ctrl.shadow_overrun_clear", "u_ring_route.route_low_q", "u_ring_route.route_high_q", "g_ring_lane[*].u_ring_lane.g_slot[*].grating_q", "g_ring_lane[*].u_ring_lane.g_slot[*].mirror_q", "g_ring_lane[*].u_ring_lane.g_pair[*].alpha_q", "g_ring_lane[*].u_ring_lane.g_pair[*].gain_q"]
reason = "shadow configuration, held while the commit request is up; the core loads it as the commit token passes, and the token follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_ctrl.shadow_saturated_clear"]
reason = "CONTROL bit 2 of release 1.4, a shadow setting held while the commit request is up like overrun_clear; the core loads it into saturated_clear_q only as the commit token enters, and the token follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_map.map_addr", "u_ring_map.map_mirror", "u_ring_map.map_write", "u_ring_map.wdata_low_q", "u_ring_map.wdata_high_q"]
reason = "map address and data, held while the map request is up; the core's map access uses them only after it has seen the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_map.map_rdata", "g_lane[*].u_map.map_refused"]
reason = "map read data and the refused flag, held by the core while its acknowledge is up; the ring copies them after it has seen the synchronized acknowledge rise"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the functional mode is compared"

# DECKS
# The kit's extra rules are left out, as at a release of a block over
# 10,000 cells; with them the deck took an hour on this die.
[decks]
extra_rules = false

# FROZEN LAYOUT
# Release 1.3's final layout, rebuilt and checked against its manifest, is
# the start. The change is made on the metal layers alone: the cells, fill
# included, keep their masters and places, and only these cells connect
# anew:
#   spare_09_07_0, _3, _7, _8   register, hold mux, read-back nand2 and and2
#   spare_10_08_6               o21ai of saturated_clear_q's load term
#   u_ring_ctrl._277_           read-back term of ring_data_out[2]
#   u_frame._168_               load term of saturated_clear_q
#   u_ring_ctrl.u_id.g_bit[4].g_high.u_cell, spare_id_4,
#   u_ring_ctrl.u_id.g_bit[5].g_low.u_cell, spare_id_5
#                               ID bits 4 and 5 move to their partner ties
#   u_ring_ctrl._246_, u_ring_ctrl._275_
#                               read ID bits 4 and 5 from the partners
[frozen]
start = "build/layout/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "netlist"]
except = ["spare_09_07_0", "spare_09_07_3", "spare_09_07_7", "spare_09_07_8", "spare_10_08_6",
  "u_ring_ctrl._277_", "u_frame._168_",
  "u_ring_ctrl.u_id.g_bit[4].g_high.u_cell", "spare_id_4", "u_ring_ctrl.u_id.g_bit[5].g_low.u_cell", "spare_id_5",
  "u_ring_ctrl._246_", "u_ring_ctrl._275_"]
reason = "the spares that release 1.4 uses, the two gates that take its new terms and the ties of ID bits 4 and 5 with their partners connect anew on the metal layers; every cell keeps its master and place"

# CHANGE TARGETS
# A metal-only change adds, removes, resizes and moves no cell of the base
# layers; the frozen check's base_layers and placement items hold that.
# cells_added and cells_removed count the netlist, which holds no cell
# without a connection. Release 1.3 placed the ID partner ties with open
# outputs, so moving ID bits 4 and 5 onto them is counted as exactly this
# swap, and nothing else may be added or removed:
#   added    spare_id_4, spare_id_5 (the partner ties, now driving the
#            ID nets of bits 4 and 5)
#   removed  u_ring_ctrl.u_id.g_bit[4].g_high.u_cell,
#            u_ring_ctrl.u_id.g_bit[5].g_low.u_cell (the former ties, whose
#            outputs are now open; both stay placed in the base layers)
# The change connects 24 pins on 20 nets (the plan, section Release 1.4 on
# the spares); the router may move a neighbour's wires too, so half as
# many again are allowed.
[[goal]]
figure = "cells_added"
min = 2
max = 2

[[goal]]
figure = "cells_removed"
min = 2
max = 2

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30

# FAULTS OF THE SATURATION FLAG (release 1.1)
# Each damages the patched RTL in the build's copy, and the bench must fail.
[[fault]]
name = "saturated_cleared_by_any_commit"
build = "sed -i 's/saturated_clear_q & (|output_token)/(|output_token)/' build/eco/src/rtl/sfu_frame_ctrl.sv"
fails = "bench"

[[fault]]
name = "saturated_set_at_the_upper_limit"
build = "sed -i 's/assign out_clip  = o_valid & ~sum_fits;/assign out_clip  = o_valid \\& (~sum_fits | (h3_sum[39:0] == 40'\\''h7f_ffff_ffff));/' build/eco/src/rtl/sfu_lane_handover.sv"
fails = "bench"

[[fault]]
name = "saturated_not_set_by_lane_1"
build = "sed -i 's/end else if (|output_clip) begin/end else if (output_clip[0]) begin/' build/eco/src/rtl/sfu_frame_ctrl.sv"
fails = "bench"

[[fault]]
name = "saturated_kept_through_core_reset"
build = "sed -i 's/^      saturated <= 1.b0;/      saturated <= saturated;/' build/eco/src/rtl/sfu_frame_ctrl.sv"
fails = "bench"

# FAULTS OF SATURATED_CLEAR (release 1.4)
[[fault]]
name = "saturated_clear_clears_overrun"
build = "sed -i 's/end else if (token_enter & shadow_overrun_clear) begin/end else if (token_enter \\& (shadow_overrun_clear | shadow_saturated_clear)) begin/' build/eco/src/rtl/sfu_frame_ctrl.sv"
fails = "bench"

[[fault]]
name = "saturated_clear_ignored"
build = "sed -i 's/saturated_clear_q <= shadow_overrun_clear | shadow_saturated_clear;/saturated_clear_q <= shadow_overrun_clear;/' build/eco/src/rtl/sfu_frame_ctrl.sv"
fails = "bench"

[[fault]]
name = "control_bit_2_not_read_back"
build = "sed -i 's/read_value = {29.b0, shadow_saturated_clear, shadow_overrun_clear, shadow_run};/read_value = {30'\\''b0, shadow_overrun_clear, shadow_run};/' build/eco/src/rtl/sfu_ring_ctrl.sv"
fails = "bench"

[[fault]]
name = "release_1_3_id"
build = "sed -i 's/16.h5F20 + 16/16'\\''h5F10 + 16/' build/eco/src/rtl/sfu_ring_ctrl.sv"
fails = "bench"

# A CONTROL write of bit 2 is taken while a commit or a map access is
# outstanding.
[[fault]]
name = "saturated_clear_write_not_refused"
build = "sed -i 's/^      shadow_saturated_clear <= ring_data_in\\[2\\];/    end\\n    if (write \\& control_hit) begin\\n      shadow_saturated_clear <= ring_data_in[2];/' build/eco/src/rtl/sfu_ring_ctrl.sv"
fails = "bench"

# saturated_clear alone clears the flag as the token enters, and no longer
# travels with the token to stage O.
[[fault]]
name = "saturated_clear_at_token_entry"
build = "sed -i -e 's/saturated_clear_q <= shadow_overrun_clear | shadow_saturated_clear;/saturated_clear_q <= shadow_overrun_clear;/' -e 's/end else if (saturated_clear_q & (|output_token)) begin/end else if (token_enter \\& shadow_saturated_clear) begin\\n      saturated <= 1'\\''b0;\\n    end else if (saturated_clear_q \\& (|output_token)) begin/' build/eco/src/rtl/sfu_frame_ctrl.sv"
fails = "bench"
