# tsp function mode with two constraint faults

source constraints/tsp_func.sdc

# A bound on a port that does not exist
set_max_delay 2.0 -from [get_ports afe_strobe]

# An east output left without its budget
unset_output_delay -clock clk_core [get_ports {tp_data[0]}]
