# STATUS.QUEUE_STALL on spare cells

# Cause register: queue_hold of the cycle before
eco_connect spare_g11_mux2_1_0 A0 _22354_
eco_connect spare_g11_mux2_1_0 A1 spare_g11_high
eco_connect spare_g11_mux2_1_0 S _22363_
eco_connect spare_g11_mux2_1_0 X eco_queue_full
eco_connect spare_g11_mux2_1_1 A0 spare_g11_high
eco_connect spare_g11_mux2_1_1 A1 eco_queue_full
eco_connect spare_g11_mux2_1_1 S _22571_
eco_connect spare_g11_mux2_1_1 X eco_queue_hold
eco_connect spare_g11_sdfrbpq_1_0 D eco_queue_hold

# Set and hold terms of the sticky bit
eco_connect spare_g11_nand2_1_0 A net7001
eco_connect spare_g11_nand2_1_0 B spare_g11_sdfrbpq_1_0_scan_q
eco_connect spare_g11_nand2_1_0 Y eco_queue_stall_set_n
eco_connect spare_g11_o21ai_1_0 A1 _07611_
eco_connect spare_g11_o21ai_1_0 A2 net6487
eco_connect spare_g11_o21ai_1_0 B1 spare_g24_sdfrbpq_1_0_scan_q
eco_connect spare_g11_o21ai_1_0 Y eco_queue_stall_keep_n
eco_connect spare_g11_nand2_1_1 A eco_queue_stall_keep_n
eco_connect spare_g11_nand2_1_1 B eco_queue_stall_set_n
eco_connect spare_g11_nand2_1_1 Y eco_queue_stall_next

# Sticky register
eco_connect spare_g24_sdfrbpq_1_0 RESET_B net6008
eco_connect spare_g24_sdfrbpq_1_0 D eco_queue_stall_next

# Readback term, among the STATUS read's register terms of data bit 6
eco_connect spare_g11_inv_1_0 A _06973_
eco_connect spare_g11_inv_1_0 Y eco_nco_step_read
eco_connect spare_g11_a21o_1_0 A1 spare_g24_sdfrbpq_1_0_scan_q
eco_connect spare_g11_a21o_1_0 A2 _06698_
eco_connect spare_g11_a21o_1_0 B1 eco_nco_step_read
eco_connect spare_g11_a21o_1_0 X eco_queue_stall_read
eco_connect spare_g11_inv_1_1 A eco_queue_stall_read
eco_connect spare_g11_inv_1_1 Y eco_queue_stall_read_n
eco_connect _29180_ C eco_queue_stall_read_n
