# tsp extraction of the routed block

source flow/config.tcl
set platform $::env(FLOW_HOME)/platforms/$::env(PLATFORM)
set_thread_count $::env(THREADS)

# Read the routed block from its DEF
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF)

# Extract at the nominal corner of the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
