include = ["signoff/leucite_sfu_x4.limits.toml"]
design = "designs/leucite_sfu_x4.json"

[files]
synth = "build/x4/synth/leucite_sfu_x4.v"
def = "build/x4/layout/6_final.def"
gds = "build/x4/layout/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# HAND-OFF VIEWS
# Written by make SFU_LANES=4 views, copied to views/x4-1.1 by make
# SFU_LANES=4 views-commit

[[rebuilt]]
committed = "views/x4-1.1/leucite_sfu_x4.lef"
built = "build/x4/views/leucite_sfu_x4.lef"

[[rebuilt]]
committed = "views/x4-1.1/leucite_sfu_x4_*.lib"
built = "build/x4/views/leucite_sfu_x4_*.lib"

[[rebuilt]]
committed = "views/x4-1.1/pin_order.csv"
built = "build/x4/views/pin_order.csv"

# The final layout's manifest, the start that a later metal-only change
# must match
[[rebuilt]]
committed = "views/x4-1.1/manifest.txt"
built = "build/x4/views/manifest.txt"

[[rebuilt]]
committed = "views/x4-1.1/leucite_sfu_x4_*.sdc"
built = "build/x4/views/leucite_sfu_x4_*.sdc"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/leucite_sfu_func.sdc"]
vars = { SFU_GRADE = "117.5", SFU_LANES = "4" }

[[mode]]
name = "shift"
sdc = ["constraints/leucite_sfu_shift.sdc"]
vars = { SFU_GRADE = "117.5", SFU_LANES = "4" }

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
from = ["u_sfu.u_ring_ctrl.commit_req", "u_sfu.u_ring_map.map_req", "u_sfu.u_frame.commit_ack", "u_sfu.u_frame.commit_busy", "u_sfu.u_frame.core_idle", "u_sfu.u_frame.overrun", "u_sfu.u_frame.saturated", "u_sfu.u_bist.mode_q", "u_sfu.g_lane[*].u_map.map_ack", "u_sfu.g_lane[*].u_map.map_busy"]
reason = "four-phase request and acknowledge lines and status flags, each into a two-flop sfu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_sfu.u_ring_ctrl.shadow_run", "u_sfu.u_ring_ctrl.shadow_overrun_clear", "u_sfu.u_ring_ctrl.shadow_saturated_clear", "u_sfu.u_ring_route.route_low_q", "u_sfu.u_ring_route.route_high_q", "u_sfu.g_ring_lane[*].u_ring_lane.g_slot[*].grating_q", "u_sfu.g_ring_lane[*].u_ring_lane.g_slot[*].mirror_q", "u_sfu.g_ring_lane[*].u_ring_lane.g_pair[*].alpha_q", "u_sfu.g_ring_lane[*].u_ring_lane.g_pair[*].gain_q"]
reason = "shadow configuration, held while the commit request is up; the core loads it as the commit token passes, and the token follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_sfu.u_ring_map.map_addr", "u_sfu.u_ring_map.map_mirror", "u_sfu.u_ring_map.map_write", "u_sfu.u_ring_map.wdata_low_q", "u_sfu.u_ring_map.wdata_high_q"]
reason = "map address and data, held while the map request is up; the core's map access uses them only after it has seen the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_sfu.g_lane[*].u_map.map_rdata", "u_sfu.g_lane[*].u_map.map_refused"]
reason = "map read data and the refused flag, held by the core while its acknowledge is up; the ring copies them after it has seen the synchronized acknowledge rise"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the functional mode is compared"

# DECKS
# The kit's extra rules are left out, as for the two-lane block.
[decks]
extra_rules = false

# POWER
# Power is averaged over the workload's sustained full-rate traffic, which
# the testbench marks with two FIGURE lines, and not over the map and ring
# set-up before it. The goal is the plan's budget (plan, section Four-lane
# derivative, Power).
[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

[[goal]]
figure = "power_mw"
max = 255.3

# MARGINS
# The derivative is the 117.5 MHz grade and keeps the two-lane block's
# margins. x4-pass-1 left setup at +0.410 ns and hold at +0.065 ns.
[[goal]]
figure = "setup_slack_ns"
min = 0.40

[[goal]]
figure = "hold_slack_ns"
min = 0.05
