# Metal-only ECO on the routed release, release 1.6. No change on release
# 1.6 is planned yet, so this file waits for one: the frozen exceptions and
# the targets below are release 1.4's change (STATUS.ROW_CLIPPED from spare
# cells and the revision field stepped, on release 1.3), and a change on
# release 1.6 states its own, with a sign-off at the 140 MHz
# grade beside this one at 120 MHz.
include = ["signoff/tsp.limits.toml", "signoff/tsp.common.toml"]
design = "$eco/design.json"

[vars]
build = "build/tsp"
eco = "build/eco"

# The equivalence check compares the rewired layout with the changed RTL's
# netlist, and the RTL check with the changed RTL
[files]
synth = "$eco/synth/tsp.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

[frozen]
start = "$build/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The layers that stay as released. Metal1 to Metal3 and their vias may
# change, since the changed nets are routed on Metal2 and Metal3 and reach
# the cells' pins on Metal1.
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change wires spare cells into the design for STATUS.ROW_CLIPPED, moves each changed revision bit's net to the other tie cell of its pair, and routes only the changed nets on Metal1 to Metal3"

# The change's own targets (specification, Metal-only ECO)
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

# The change is signed off at the 120 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/tsp_func.sdc"]
vars = { TSP_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/tsp_shift.sdc"]
