# Functional ECO on the routed release, release 1.6. It waits for a
# functional change: the frozen exceptions and the targets below are release
# 1.2's change (the clip flag on release 1.1), and a change states its own,
# with a sign-off at the 140 MHz grade beside this one at 120 MHz. Release
# 1.7's metal-only change is signed off by signoff/tsp_metal.toml and
# signoff/tsp_metal_140.toml.
include = ["signoff/tsp.limits.toml", "signoff/tsp.common.toml"]
design = "$eco/design.json"

[vars]
build = "build/tsp"
eco = "build/eco"

# The equivalence check compares the patched layout with the patched RTL's
# netlist, and the RTL check with the patched RTL
[files]
synth = "$eco/synth/tsp.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

[frozen]
start = "$build/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_reint.result_clipped*", "eco_clock_leaf*"]
reason = "the new flag register and the leaf buffer that clocks it join the release's clock tree, since every leaf of the result clock already drives eight registers"

# The ECO's own targets (specification, Release 1.2 ECO)
[[goal]]
figure = "cells_added"
max = 8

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
max = 40

# The change is signed off at the 120 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/tsp_func.sdc"]
vars = { TSP_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/tsp_shift.sdc"]
