# SHARED PART OF BOTH SPEED GRADES' CONFIGURATIONS
# Included by signoff/leucite_sfu.toml (117.5 MHz, the specification's grade) and by
# signoff/leucite_sfu_140.toml (140 MHz). Both judge the same files and the same layout;
# only the grade's limits, the modes' grade variable and the goals differ.

[files]
synth = "build/synth/leucite_sfu.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# HAND-OFF VIEWS
# Written by make views, copied to views/1.7 by make views-commit

[[rebuilt]]
committed = "views/1.7/leucite_sfu.lef"
built = "build/views/leucite_sfu.lef"

[[rebuilt]]
committed = "views/1.7/leucite_sfu_*.lib"
built = "build/views/leucite_sfu_*.lib"

[[rebuilt]]
committed = "views/1.7/pin_order.csv"
built = "build/views/pin_order.csv"

# The final layout's manifest, the start that a later metal-only change
# must match
[[rebuilt]]
committed = "views/1.7/manifest.txt"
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

# POWER
# Power and the static IR drop are taken over the workload's sustained
# full-rate traffic, which the testbench marks with two FIGURE lines, and not
# over the map and ring set-up before it. Each grade's goal is in its own
# configuration.
[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# DECKS
# The kit's extra rules are left out, as at a release of a block over
# 10,000 cells; with them the deck took an hour on this die.
[decks]
extra_rules = false
