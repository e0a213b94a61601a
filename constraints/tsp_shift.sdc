# tsp scan shift mode

set ::tsp_period 40.0
set ::tsp_scan_in_max 10.0
set ::tsp_scan_out_max 10.0
source constraints/tsp_clock.sdc

# Hold the chains in shift: every scan mux selects scan data and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# test_mode high bypasses the reset synchronizer and keeps the memories disabled.
set_case_analysis 1 [get_ports test_mode]

source constraints/tsp_ports.sdc
