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
