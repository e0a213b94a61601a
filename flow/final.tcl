# tsp final reports

source flow/setup.tcl

# The last repaired stage: the timing ECO's, or an ECO's of its own
set from [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "8_eco"}]
load_stage $from
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Check the layout
check_placement
check_antennas -report_file $build_dir/reports/final_antenna.rpt
drt::check_drc -output_file $build_dir/reports/final_drc.rpt

# Save before extraction, which leaves out the router's patches
save_stage final
write_verilog $build_dir/final.v

# Time on extracted wires
extract_routed final
report_stage final
report_clock_skew
report_power -scene slow
