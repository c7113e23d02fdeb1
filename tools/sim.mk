# Simulator behind the project's own checks: poppy
# The calling script fills in {top}, {files} (a file list) and {plusargs}.
SIM_THREADS ?= 4

# RTL and small designs, four states from an unknown start
SIM_FOUR_STATE = poppy sim --threads $(SIM_THREADS) --top {top} -f {files} {plusargs}

# Netlists with the kit's cell models, which run without their specify blocks and so with no delay
SIM_NETLIST = poppy sim -nospecify --threads $(SIM_THREADS) --top {top} -f {files} {plusargs}
