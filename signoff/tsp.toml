# tsp at its 120 MHz grade: the layout, which is built for the 140 MHz
# grade, signed off at 8.333 ns
include = ["signoff/tsp.limits.toml", "signoff/tsp.common.toml"]
design = "design.json"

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
vars = { TSP_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/tsp_shift.sdc"]

# The 120 MHz grade's own targets at release 1.6 (specification, Speed
# grades), tighter than the locked limits
[[goal]]
figure = "power_mw"
max = 29.5

[[goal]]
figure = "hold_slack_ns"
min = 0.03

# The function mode must be timed at this grade's own period
[[goal]]
figure = "period_ns"
min = 8.333
