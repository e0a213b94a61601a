# tsp function mode

set ::tsp_period 8.333
set ::tsp_scan_in_max 3.3
set ::tsp_scan_out_max 4.2
source constraints/tsp_clock.sdc

# Hold the test controls at their function values: scan muxes select
# functional data, clock gates follow their enables, the reset is synchronized.
set_case_analysis 0 [get_ports scan_en]
# test_mode low keeps the reset synchronizer in the reset path.
set_case_analysis 0 [get_ports test_mode]

source constraints/tsp_ports.sdc
