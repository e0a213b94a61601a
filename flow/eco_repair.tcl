# tsp timing ECO after the functional patch

source flow/setup.tcl
source flow/repair.tcl
source flow/hold.tcl
load_stage 9_patch
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Time on extracted wires
extract_routed 9_patch
report_stage 9_patch

remove_fillers
global_route -start_incremental
set before [net_pins]

# Repair with every cell held in place, so that the repairs can only add
# buffers beside the cells that stand. Setup is repaired only where the
# patch broke it, since setup repair would also resize cells. Hold is
# repaired by class, which pads only the endpoints under their margins, and
# the release's endpoints meet them on the same extraction.
set block [ord::get_db_block]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# Repair the clock slew only on the clock nets that the patch changed: the
# rest of the network is the signed-off release's
set stream [open $build_dir/9_patch.nets]
set patched [split [string trim [read $stream]] \n]
close $stream
repair_clock_slew $patched
if {[sta::worst_slack -max] < 0} { repair_timing -setup }
repair_hold_by_class
detailed_placement

dict for {inst status} $start_status { $inst setPlacementStatus $status }
check_placement -verbose
foreach inst [$block getInsts] {
  if {[dict exists $start_status $inst]} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
  }
  puts "eco: repair added [$inst getName] ([[$inst getMaster] getName]) on [join $nets {, }]"
}

# Route the nets whose pins changed
puts "eco: [llength [unroute_changed $before]] nets touched"
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/10_repair_drc.rpt

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage 10_repair
write_verilog $build_dir/10_repair.v
