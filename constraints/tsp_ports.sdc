# tsp ports

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_core]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {tp_valid tp_kind tp_tag[*] tp_data[*]}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# West link
set west_inputs [get_ports {afe_valid afe_cfg afe_data[*]}]
set_input_delay {*}$outside -max 3.3 $west_inputs
set_input_delay {*}$outside -min 0.1 $west_inputs
set_output_delay {*}$outside -max 3.75 [get_ports afe_ready]
set_output_delay {*}$outside -min 0.0 [get_ports afe_ready]

# East link
set east_outputs [get_ports {tp_valid tp_kind tp_tag[*] tp_data[*]}]
set_output_delay {*}$outside -max 4.2 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# Scan data
set_input_delay {*}$outside -max $::tsp_scan_in_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $::tsp_scan_out_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Reset
# rst_core_n is asynchronous to clk_core. In func it reaches only the first
# stage of tsp_reset_sync, which takes its fall and its rise at clock edges;
# in shift test_mode bypasses the synchronizer, and the tester changes it only
# while clk_core is stopped. Both are bounded here.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_core_n]
# No hold check on the asynchronous reset, which the synchronizer retimes.
set_false_path -hold -from [get_ports rst_core_n]
