# Memories, scan and crossings of tsp, shared by both speed grades and by
# the block's ECOs. The modes come with each grade's configuration, since
# they pass the grade's period to the function-mode constraints.

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan flops, chains and their ports are added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 8 chains after the first global placement"

# Reset assertion and release through tsp_reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous, asserted and released through the two-flop reset synchronizer, which takes rst_core_n at clock edges only"

# Shift bypasses the synchronizer
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer in shift, and the tester changes rst_core_n only while clk_core is stopped"
