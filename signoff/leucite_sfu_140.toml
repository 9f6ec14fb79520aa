include = ["signoff/leucite_sfu_140.limits.toml", "signoff/leucite_sfu_common.toml"]
# design.json with core_clk at the grade's period, written by make build/design_140.json
# (scripts/grade_design.py), so that the bench and the power workload run at 7.14 ns
design = "build/design_140.json"

# SPEED GRADE
# The 140 MHz grade of the same layout: core_clk at 7.14 ns, port budgets scaled with the period
# (constraints/leucite_sfu_grade.tcl).
[[mode]]
name = "func"
sdc = ["constraints/leucite_sfu_func.sdc"]
vars = { SFU_GRADE = "140" }

[[mode]]
name = "shift"
sdc = ["constraints/leucite_sfu_shift.sdc"]
vars = { SFU_GRADE = "140" }

# POWER
# Over the sustained window of the bench workload run at 7.14 ns (plan,
# section Speed grade, Power).
[[goal]]
figure = "power_mw"
max = 165.2

# MARGINS
[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# The faults of the function are in signoff/leucite_sfu.toml: they damage the RTL, which both grades
# share, and are judged by the bench once.
