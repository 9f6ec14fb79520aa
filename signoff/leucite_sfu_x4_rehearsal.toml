# A rehearsal of a metal-only change on the derivative's final layout, which
# is not its sign-off: it runs the frozen and goals checks alone. The locked
# limits are left out, since their goals on the bench and the die area name
# figures that those two checks do not measure.
kind = "block"
kit = "ihp-sg13g2"
design = "designs/leucite_sfu_x4.json"

# The final layout and the rehearsal's copy, as make SFU_LANES=4
# id-rehearsal gives them
[vars]
layout = "build/x4/layout"
rehearsal = "build/x4/rehearsal"

[files]
synth = "build/x4/synth/leucite_sfu_x4.v"
def = "$rehearsal/6_final.def"

[[mode]]
name = "func"
sdc = ["constraints/leucite_sfu_func.sdc"]
vars = { SFU_GRADE = "117.5", SFU_LANES = "4" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# FROZEN LAYOUT
# ID bit 4 moves from its tie to the partner tie beside it: the two ties
# trade output nets and every cell keeps its master and place. The netlist
# counts a change only at the gates that read the bit. make id-rehearsal
# writes a copy of this file with READERS replaced by those gates.
[frozen]
start = "$layout/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "netlist"]
except = ["READERS"]
reason = "an ID bit moves from its tie to the partner tie beside it on the metal layers, and the gates that read it see the partner"

# CHANGE TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The two ties' output nets alone are routed again.
[[goal]]
figure = "nets_rerouted"
max = 2
