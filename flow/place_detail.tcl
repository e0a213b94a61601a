# tsp detailed placement and timing repair

source flow/setup.tcl
load_stage 4_global
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Buffer every port, so that no port pin meets a flop's pin directly,
# then repair slew, load and fanout and legalize
buffer_ports -inputs -outputs

# Keep each port's net on its own buffer: repairs may otherwise split it and
# hang flops straight on the port again
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
estimate_parasitics -placement
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
detailed_placement

# Repair setup at the slow corner; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_place
save_stage 5_place
write_verilog $build_dir/5_place.v
