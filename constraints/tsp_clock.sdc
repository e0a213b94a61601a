# clk_core

create_clock -name clk_core -period $::tsp_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Clock transition at the slow corner, derived in the specification's
# clocking section from the typical-corner bar on clock pins
set_max_transition 0.18 -clock_path [get_clocks clk_core]
