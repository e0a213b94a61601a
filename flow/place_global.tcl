# tsp global placement

source flow/setup.tcl
source flow/scan.tcl
load_stage 3_pdn
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Take out the synthesis buffers, which repair builds again from places
remove_buffers

# Place once by wire length to find where the flops lie
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Stitch the chains by location, then remove the ties they replace
scan_stitch 20
remove_idle_drivers
global_connect

# Place again with timing, the chains in place
global_placement -skip_initial_place -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_stage 4_global
save_stage 4_global
write_verilog $build_dir/4_global.v
