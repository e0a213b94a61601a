# tsp timing ECO on the routed design

source flow/setup.tcl
source flow/repair.tcl
source flow/hold.tcl
load_stage 7_route
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Time on extracted wires
extract_routed 7_route
report_stage 8_eco_before

# Repair setup, then hold by endpoint class, on the extracted wires
remove_fillers
global_route -start_incremental
set before [net_pins]

# Bring the clock network's slews under the flow's aim
repair_clock_slew
repair_timing -setup
repair_hold_by_class
detailed_placement
check_placement -verbose

# Unroute the nets whose pins changed or moved, and route them again
puts "eco: [llength [unroute_changed $before]] nets touched"
global_route -end_incremental
route_detail $build_dir/reports/8_eco_drc.rpt

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage 8_eco
write_verilog $build_dir/8_eco.v
