# tsp routing

source flow/setup.tcl
source flow/spares.tcl
load_stage 6_cts
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep the open pins of the spares and revision ties clear
keep_open_pins_clear

# Global route, with Metal2 and Metal3 eased for the cells' pins
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose -congestion_report_file $build_dir/reports/7_congestion.rpt

# Repair setup on global routes, then route again where cells changed.
# Hold waits for the extracted wires.
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Detailed route and fill
route_detail $build_dir/reports/7_route_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage 7_route
write_verilog $build_dir/7_route.v
