# Density analysis of the block's GDS: the kit's density rules on top of the
# main DRC rules. The block carries no fill, so this is an analysis for the
# chip's fill, not part of the block's sign-off.
include = "signoff/tsp.toml"
name = "tsp-density"

[decks]
density = true
extra_rules = false
