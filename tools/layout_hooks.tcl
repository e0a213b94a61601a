# Layout hooks for laypnr

# Bound the skew, which laypnr's tree builder otherwise spends on timing
# (about 1.07 ns of skew without a bound on this block)
proc clock_tree_bounds {} {
  return [list -max_skew $::env(CTS_MAX_SKEW)]
}
