# Tool commands

NUM_THREADS ?= 4

# Synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# Run synthesis of level $(1) into folder $(2) with constraints $(3) and sources $(4)
synth_command = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(TECH_TCL) $(3) $(4)

# Read the worst slack against the clock from synthesis log $(1)
synth_slack = tools/synth_slack.sh $(1)

# Place and route, timing and views
PNR = laypnr -no_init -no_splash -threads $(NUM_THREADS)
PNR_VERSION := $(shell laypnr -version 2>/dev/null)

# Simulation
SIM = poppy
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)

# Run the simulator on file list $(1) with top $(2), seed $(3) and plusargs $(4)
sim_command = $(SIM) sim -f $(1) --top $(2) --seed $(3) $(4)

# Equivalence
EQUIV = eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# Prove netlist $(2) of level $(1) equal to sources $(5), with hints $(3), working in folder $(4)
equiv_command = tools/equiv.sh $(1) $(2) $(3) $(4) $(TECH_MK) $(5)

TOOL_VERSIONS = $(SYNTH_VERSION) / $(PNR_VERSION) / $(SIM_VERSION) / $(EQUIV_VERSION)
