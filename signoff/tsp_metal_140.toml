# Metal-only ECO on release 1.6 at the 140 MHz grade: the layout of
# signoff/tsp_metal.toml, signed off at 7.143 ns. The bench and the power
# workload run at that period ($eco/design_140.json).
include = ["signoff/tsp_140.limits.toml", "signoff/tsp.common.toml"]
design = "$eco/design_140.json"

[vars]
build = "build/tsp"
eco = "build/eco"

# The equivalence check compares the rewired layout with the changed RTL's
# netlist, and the RTL check with the changed RTL
[files]
synth = "$eco/synth/tsp.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# The start is release 1.6's final DEF (SHA-256 0e987833be8d), rebuilt from
# its sources. Only Metal1 to Metal3 and Via1 and Via2 may change.
[frozen]
start = "$build/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change wires spare cells of groups 11 and 24 into the design for STATUS.QUEUE_STALL, moves each changed revision bit's net to the other tie cell of its pair, and routes only the changed nets on Metal1 to Metal3"

# The change's own targets (specification, Release 1.7)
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

[[goal]]
figure = "nets_rerouted"
max = 30

# The function mode's constraints take the grade's period
[[mode]]
name = "func"
sdc = ["constraints/tsp_func.sdc"]
vars = { TSP_PERIOD = "7.143" }

[[mode]]
name = "shift"
sdc = ["constraints/tsp_shift.sdc"]

# The 140 MHz grade's targets
[[goal]]
figure = "setup_slack_ns"
min = 0.05

[[goal]]
figure = "hold_slack_ns"
min = 0.03

[[goal]]
figure = "period_ns"
min = 7.143
