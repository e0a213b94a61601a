# tsp at its 140 MHz grade: the same layout, GDS and netlist as signoff/tsp.toml,
# signed off at 7.143 ns. The bench and the power workload run at that period
# (design_140.json, made from design.json by scripts/design_grade.py).
include = ["signoff/tsp_140.limits.toml", "signoff/tsp.common.toml"]
design = "design_140.json"

[vars]
build = "build/tsp"

[files]
synth = "$build/synth/tsp.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The function mode's constraints take the grade's period
[[mode]]
name = "func"
sdc = ["constraints/tsp_func.sdc"]
vars = { TSP_PERIOD = "7.143" }

[[mode]]
name = "shift"
sdc = ["constraints/tsp_shift.sdc"]

# The 140 MHz grade's setup and hold targets (specification, Speed grades)
[[goal]]
figure = "setup_slack_ns"
min = 0.05

[[goal]]
figure = "hold_slack_ns"
min = 0.03

# The function mode must be timed at this grade's own period
[[goal]]
figure = "period_ns"
min = 7.143
