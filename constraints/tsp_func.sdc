# tsp function mode

# The functional period is the speed grade's: 8.333 ns at 120 MHz, 7.143 ns
# at 140 MHz. Sign-off's modes pass it as TSP_PERIOD, and the build sets it in
# the environment (the layout's grade, or the one that a target names).
source constraints/tsp_grade.sdc
set ::tsp_scan_in_max 3.3
set ::tsp_scan_out_max 4.2
source constraints/tsp_clock.sdc

# Hold the test controls at their function values: scan muxes select
# functional data, clock gates follow their enables, the reset is synchronized.
set_case_analysis 0 [get_ports scan_en]
# test_mode low keeps the reset synchronizer in the reset path and its stages'
# test-mode clear off.
set_case_analysis 0 [get_ports test_mode]

source constraints/tsp_ports.sdc
