# tsp timing ECO on the routed design

source flow/setup.tcl
load_stage final
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_extraction_rules_file $platform/rcx_patterns.rules

# Repair setup and hold on extracted wires; each round routes and extracts
# again, and a round that loses is taken back
repair_routed_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -extract_args {-for_timing}
remove_fillers
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -check_only -output_drc $build_dir/reports/9_eco_drc.rpt

save_stage eco
write_verilog $build_dir/eco.v
extract_parasitics -for_timing
report_stage 9_eco
