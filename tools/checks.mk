# Simulator commands of the project's checks
# The checks fill in {files} with a file list and {top} with the testbench module.

# Four-state run of the RTL
XPROP_SIM = $(SIM) sim --threads $(NUM_THREADS) --seed 1 -f {files} --top {top}

# Gate-level shift run from the unknown state, without timing
SCAN_SIM = $(SIM) sim --threads $(NUM_THREADS) --seed 1 -nospecify -f {files} --top {top}
