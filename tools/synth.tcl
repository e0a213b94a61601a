# tsp synthesis

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Read the kit at the slow corner, macros last
read_liberty $::env(STDCELL_SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(STDCELL_LEF)
read_lef -library $::env(SRAM_LEF)

# Keep clock gates, latches, scan flops and tristates for their own steps
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the RTL under its own name and polarity, so that
# the equivalence checker and sign-off pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
# The constraints take the speed grade's period from TSP_PERIOD, which the
# SDC reader sees as a variable of the script
set ::TSP_PERIOD $::env(TSP_PERIOD)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages
report_results
report_cell_usage
report_checks -path_count 5
write_netlist $out_dir/$::env(TOP).v
