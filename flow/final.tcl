# tsp final reports and views

source flow/setup.tcl
load_stage 7_route
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Check the layout
check_placement
check_antennas -report_file $build_dir/reports/8_antenna.rpt
detailed_route -check_only -output_drc $build_dir/reports/8_drc.rpt

# Write the views before extraction, which drops the router's patches
save_stage final
write_verilog $build_dir/final.v

# Time on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage 8_final
report_clock_skew
report_power -scene slow
