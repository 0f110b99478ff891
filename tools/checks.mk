# Simulator commands of the project's checks
# The checks fill in {files} with a file list and {top} with the testbench module.

# Four-state run of the RTL
XPROP_SIM = $(SIM) sim --threads $(NUM_THREADS) --seed 1 -f {files} --top {top}

# Gate-level shift run from the unknown state, without timing
SCAN_SIM = $(SIM) sim --threads $(NUM_THREADS) --seed 1 -nospecify -f {files} --top {top}

# Gate-level workload run that dumps the activity windows
# The simulator slows to about a cycle a second on the routed top as soon as it records activity, so this run
# is built with Verilator. Debian's 5.032 is named because 5.046 stops with an internal error (V3Localize) on
# the testbench once tracing is on. Signals below instances named with a leading underscore, as most cells
# are, are traced only with --trace-underscore.
ACTIVITY_BUILD = /usr/bin/verilator --cc --exe --build --timing --trace --trace-underscore -j $(NUM_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique --MAKEFLAGS OPT_FAST=-O1 --Mdir {work} \
  --top-module {top} -o {program} -f {files} {main}
ACTIVITY_RUN = {program} +verilator+seed+1 +verilator+rand+reset+2 {plusargs}
