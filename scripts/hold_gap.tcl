# tsp hold slack per endpoint on the flow's extraction

source flow/setup.tcl
load_stage final
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $::build_dir/final.spef

# Write the worst hold slack of every endpoint at each corner
foreach corner {fast slow} {
  report_checks -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -format end \
    -digits 4 > $::env(GAP_DIR)/flow_$corner.txt
}
