# Simulator and timer of the project's own checks

# Four-state runs from an all-X start: {top} is the testbench, {files} its
# sources and cell models, {args} its plusargs
CHECK_SIM_RTL = poppy sim --threads 1 --seed 1 --top {top} +define+FUNCTIONAL {files} {args}

# Netlists run with the kit's cell models, timing checks and delays off
CHECK_SIM_NETLIST = poppy sim --threads 1 --seed 1 --top {top} -nospecify +define+FUNCTIONAL {files} {args}

# Timing sessions take OpenROAD's Tcl, one thread each
CHECK_TIMER = laypnr -exit -no_init -threads 1
