# tsp global placement

source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
load_stage 3_pdn
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep the revision ties and their bit nets out of every repair, tie
# splitting and buffer removal
foreach pair [revision_ties] {
  lassign $pair bit high low used net reader
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  $net setDoNotTouch 1
}

# Take out the synthesis buffers, which repair builds again from places
remove_buffers

# Place once by wire length to find where the flops lie
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Stitch the chains by clock branch and location, then remove the ties
# they replace
scan_stitch
remove_idle_drivers
global_connect

# Place again with timing, the chains in place
global_placement -skip_initial_place -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Move each clock gate to the centre of the flops that it clocks, so that
# its gated net and the subtree built on it stay short. Detailed placement
# legalizes the gates with the rest.
set block [ord::get_db_block]
set moved 0
set total_distance 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  if {$sinks == 0} {
    continue
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x [expr {round($sum_x / $sinks - [$master getWidth] / 2.0)}]
  set y [expr {round($sum_y / $sinks - [$master getHeight] / 2.0)}]
  set total_distance [expr {$total_distance + abs($x - [$box xMin]) + abs($y - [$box yMin])}]
  $inst setLocation $x $y
  incr moved
}
puts [format "clock gates: %d moved to their flops' centre, by %.0f um on average" $moved \
  [expr {$moved ? $total_distance / $moved / [$block getDbUnitsPerMicron] : 0}]]

# Fix each revision pair beside its reader, so that the bit's net stays on
# the lower metals and a new revision changes no layer above Metal3
place_revision_ties

estimate_parasitics -placement
report_stage 4_global
save_stage 4_global
write_verilog $build_dir/4_global.v
