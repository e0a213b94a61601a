# Pontoise-TSP: the specification's limits for the block tsp at its 140 MHz grade

kind = "block"
kit = "ihp-sg13g2"

# Planned size 31,000 cells; the ceiling is twice that
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clk_core: 140 MHz in function (sixteen times an AFE converting at
# 8.75 MS/s), 25 MHz in scan shift
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.143
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Clock port driver
[[timing.port]]
name = "clk_core"
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

# Port budgets as at 120 MHz: the AFE's and the touch processor's delays
# do not scale with the clock
# West link: AFE adjacent
[[timing.port]]
name = "afe_ready"
modes = ["func", "shift"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "afe_*"
modes = ["func", "shift"]
input_ns = [0.1, 3.3]

# East link: touch processor across the die
[[timing.port]]
name = "tp_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.2]
load_ff = 20

# Scan ports: functional clock in func, 25 MHz in shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.1, 3.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.1, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# Every port that no entry above names: drivers, loads and reference
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

# Throughput: a 256-instant burst takes 1,024 cycles at 8 lanes and 2,048 at 4
[[goal]]
figure = "burst_lane_cycles"
value = "bench_burst_cycles * bench_lanes"
max = 8192

# Row latency: at most 48 cycles, the same for every row of every run
[[goal]]
figure = "bench_max_row_latency_max"
max = 48

[[goal]]
figure = "row_latency_spread"
value = "bench_max_row_latency_max - bench_min_row_latency_min"
max = 0

# Outline at RTL freeze: 53% starting utilization gives a die of about
# 2,192 x 1,108 um
[[goal]]
figure = "die_area_um2"
max = 2430000

# Power on the workload at 140 MHz: the 120 MHz grade's 32 mW scaled with
# the clock (37.3 mW), rounded down
[[goal]]
figure = "power_mw"
max = 37
