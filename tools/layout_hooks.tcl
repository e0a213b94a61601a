# Layout hooks for laypnr

# Bound the skew, which laypnr's tree builder otherwise spends on timing
# (about 1.07 ns of skew without a bound on this block)
proc clock_tree_bounds {} {
  return [list -max_skew $::env(CTS_MAX_SKEW)]
}

# Pad only the endpoints under the margin: by default the router's hold
# repair also pads endpoints that meet it narrowly
proc hold_repair_options {} {
  return [list -hold_missed_only]
}
