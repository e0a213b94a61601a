# Function mode with the advance enables relaxed to two cycles

source constraints/tsp_func.sdc

# Gives the enables a second cycle, which the global advance must never need
set_multicycle_path 2 -setup -from [get_cells {u_demod_ctrl.demod_advance*}]
set_multicycle_path 1 -hold -from [get_cells {u_demod_ctrl.demod_advance*}]
