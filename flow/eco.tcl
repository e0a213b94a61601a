# tsp timing ECO on the routed design

source flow/setup.tcl
load_stage 7_route
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Time on extracted wires
extract_routed 7_route
report_stage 8_eco_before

# Note each net's pins and places, to find the nets that the repair touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

# Repair setup, then hold with the flow's margin, on the extracted wires
remove_fillers
global_route -start_incremental
set before [net_pins]
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# Unroute the nets whose pins changed or moved, and route them again
set touched 0
set block [ord::get_db_block]
dict for {name members} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $members} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr touched
}
puts "eco: $touched nets touched"
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/8_eco_drc.rpt

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage 8_eco
write_verilog $build_dir/8_eco.v
