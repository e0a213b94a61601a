# tsp layout constraints

source constraints/tsp_grade.sdc
set ::tsp_scan_in_max 3.3
set ::tsp_scan_out_max 4.2
source constraints/tsp_clock.sdc

# The flow repairs setup against 0.10 ns more uncertainty than sign-off's,
# which covers the gap between its extraction and sign-off's (0.03 ns on the
# SRAM reads of the first 140 MHz layout) with room to spare
set_clock_uncertainty -setup 0.35 [get_clocks clk_core]
source constraints/tsp_ports.sdc

# Test controls
# The flow times scan_en and test_mode as data at the function period, so that
# shift paths get hold repair and the enable gets a buffer tree.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 3.3 $test_controls
set_input_delay {*}$outside -min 0.1 $test_controls
