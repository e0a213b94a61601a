# STATUS.ROW_CLIPPED on spare cells

# Set term, beside the east port's registers
eco_connect spare_g28_nand2_1_0 A net6049
eco_connect spare_g28_nand2_1_0 B net5488
eco_connect spare_g28_nand2_1_0 Y eco_row_clipped_word_n
eco_connect spare_g28_nor2_1_1 A net6042
eco_connect spare_g28_nor2_1_1 B eco_row_clipped_word_n
eco_connect spare_g28_nor2_1_1 Y eco_row_clipped_set

# Register with its clear and hold terms
eco_connect spare_g12_nand2_1_0 A _06353_
eco_connect spare_g12_nand2_1_0 B _06396_
eco_connect spare_g12_nand2_1_0 Y eco_row_clipped_keep
eco_connect spare_g12_a21o_1_0 A1 spare_g12_sdfrbpq_1_0_scan_q
eco_connect spare_g12_a21o_1_0 A2 eco_row_clipped_keep
eco_connect spare_g12_a21o_1_0 B1 eco_row_clipped_set
eco_connect spare_g12_a21o_1_0 X eco_row_clipped_next
eco_connect spare_g12_sdfrbpq_1_0 D eco_row_clipped_next
eco_connect spare_g12_sdfrbpq_1_0 RESET_B net7103

# Readback term, in front of the request queue's data bit 5
eco_connect spare_g12_and2_1_0 A _06064_
eco_connect spare_g12_and2_1_0 B net2739
eco_connect spare_g12_and2_1_0 X eco_row_clipped_read
eco_connect spare_g12_mux2_1_0 A0 _06401_
eco_connect spare_g12_mux2_1_0 A1 spare_g12_sdfrbpq_1_0_scan_q
eco_connect spare_g12_mux2_1_0 S eco_row_clipped_read
eco_connect spare_g12_mux2_1_0 X eco_row_clipped_status
for {set entry 0} {$entry < 4} {incr entry} {
  eco_connect "u_config.g_entry\[$entry\].entry\[5\]\$_SDFF_PP0_" D eco_row_clipped_status
}
