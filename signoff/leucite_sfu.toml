include = "signoff/leucite_sfu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/leucite_sfu.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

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
# Release 1.2 recovers clock-tree and register power from release 1.1's
# 33.73 mW on the bench workload.
[[goal]]
figure = "power_mw"
max = 30.0

# MARGINS
# Release 1.3 left setup at +0.279 ns and hold in shift mode at +0.017 ns.
[[goal]]
figure = "setup_slack_ns"
min = 0.40

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# HAND-OFF VIEWS
# Written by make views, copied to views/1.5 by make views-commit

[[rebuilt]]
committed = "views/1.5/leucite_sfu.lef"
built = "build/views/leucite_sfu.lef"

[[rebuilt]]
committed = "views/1.5/leucite_sfu_*.lib"
built = "build/views/leucite_sfu_*.lib"

[[rebuilt]]
committed = "views/1.5/pin_order.csv"
built = "build/views/pin_order.csv"

# The final layout's manifest, the start that a later metal-only change
# must match
[[rebuilt]]
committed = "views/1.5/manifest.txt"
built = "build/views/manifest.txt"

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
from = ["u_ring_ctrl.shadow_run", "u_ring_ctrl.shadow_overrun_clear", "u_ring_ctrl.shadow_saturated_clear", "u_ring_route.route_low_q", "u_ring_route.route_high_q", "g_ring_lane[*].u_ring_lane.g_slot[*].grating_q", "g_ring_lane[*].u_ring_lane.g_slot[*].mirror_q", "g_ring_lane[*].u_ring_lane.g_pair[*].alpha_q", "g_ring_lane[*].u_ring_lane.g_pair[*].gain_q"]
reason = "shadow configuration, held while the commit request is up; the core loads it as the commit token passes, and the token follows from the synchronized request"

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

# FAULTS OF THE SATURATION FLAG (release 1.1)
# Each damages the RTL in sign-off's copy of the project, and the bench must fail.
[[fault]]
name = "saturated_cleared_by_any_commit"
build = "sed -i 's/saturated_clear_q & (|output_token)/(|output_token)/' rtl/sfu_frame_ctrl.sv"
fails = "bench"

[[fault]]
name = "saturated_set_at_the_upper_limit"
build = "sed -i 's/assign out_clip  = o_valid & ~sum_fits;/assign out_clip  = o_valid \\& (~sum_fits | (h3_sum[39:0] == 40'\\''h7f_ffff_ffff));/' rtl/sfu_lane_handover.sv"
fails = "bench"

[[fault]]
name = "saturated_not_set_by_lane_1"
build = "sed -i 's/end else if (|output_clip) begin/end else if (output_clip[0]) begin/' rtl/sfu_frame_ctrl.sv"
fails = "bench"

[[fault]]
name = "saturated_kept_through_core_reset"
build = "sed -i 's/^      saturated <= 1.b0;/      saturated <= saturated;/' rtl/sfu_frame_ctrl.sv"
fails = "bench"

# FAULTS OF SATURATED_CLEAR (release 1.4)
[[fault]]
name = "saturated_clear_clears_overrun"
build = "sed -i 's/end else if (token_enter & shadow_overrun_clear) begin/end else if (token_enter \\& (shadow_overrun_clear | shadow_saturated_clear)) begin/' rtl/sfu_frame_ctrl.sv"
fails = "bench"

[[fault]]
name = "saturated_clear_ignored"
build = "sed -i 's/saturated_clear_q <= shadow_overrun_clear | shadow_saturated_clear;/saturated_clear_q <= shadow_overrun_clear;/' rtl/sfu_frame_ctrl.sv"
fails = "bench"

[[fault]]
name = "control_bit_2_not_read_back"
build = "sed -i 's/read_value = {29.b0, shadow_saturated_clear, shadow_overrun_clear, shadow_run};/read_value = {30'\\''b0, shadow_overrun_clear, shadow_run};/' rtl/sfu_ring_ctrl.sv"
fails = "bench"

# The ID of release 1.4, one release back
[[fault]]
name = "release_1_4_id"
build = "sed -i 's/16.h5F30 + 16/16'\\''h5F20 + 16/' rtl/sfu_ring_ctrl.sv"
fails = "bench"

# A CONTROL write of bit 2 is taken while a commit or a map access is
# outstanding.
[[fault]]
name = "saturated_clear_write_not_refused"
build = "sed -i 's/^      shadow_saturated_clear <= ring_data_in\\[2\\];/    end\\n    if (write \\& control_hit) begin\\n      shadow_saturated_clear <= ring_data_in[2];/' rtl/sfu_ring_ctrl.sv"
fails = "bench"

# saturated_clear alone clears the flag as the token enters, and no longer
# travels with the token to stage O.
[[fault]]
name = "saturated_clear_at_token_entry"
build = "sed -i -e 's/saturated_clear_q <= shadow_overrun_clear | shadow_saturated_clear;/saturated_clear_q <= shadow_overrun_clear;/' -e 's/end else if (saturated_clear_q & (|output_token)) begin/end else if (token_enter \\& shadow_saturated_clear) begin\\n      saturated <= 1'\\''b0;\\n    end else if (saturated_clear_q \\& (|output_token)) begin/' rtl/sfu_frame_ctrl.sv"
fails = "bench"
