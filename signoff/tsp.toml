include = "signoff/tsp.common.toml"
design = "design.json"

[vars]
build = "build/tsp"

[files]
synth = "$build/synth/tsp.v"
def = "$build/final.def"
gds = "$build/final.gds"
