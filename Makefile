# Piapiac-ROB build

SHELL = bash
.DELETE_ON_ERROR:
.SHELLFLAGS = -o pipefail -c
.DEFAULT_GOAL = synth

BUILD = build
LEVELS = rob_slice rob_top
NUM_THREADS ?= 4
export NUM_THREADS

include tools/tools.mk
-include tools/checks.mk

# Sources
RTL = rtl/rob_pkg.sv $(filter-out rtl/rob_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Technology set-up
TECH_DIR = $(BUILD)/tech
TECH_MK = $(TECH_DIR)/tech.mk
TECH_TCL = $(TECH_DIR)/tech.tcl
export TECH_DIR

$(TECH_MK) $(TECH_TCL) &: flow/tech.py $(wildcard rtl/rob_sram_*.sv)
	python3 flow/tech.py --rtl rtl --out $(TECH_DIR)

include $(TECH_MK)

# Write a stamp of the inputs' content, touched only when that content changes, so that a stage whose
# inputs are only newer is not run again
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: FORCE
FORCE:

# Physical stages
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif

# Project checks
include scripts/checks.mk

# Synthesis
# Synthesis aims this far inside each clock (ps), for the wires, hold buffers and scan muxes that layout adds.
SYNTH_SETUP_MARGIN = 45
export SYNTH_SETUP_MARGIN

SLICE_LIB ?= $(wildcard $(BUILD)/rob_slice/abstract/rob_slice_SS.lib)
SLICE_LEF ?= $(wildcard $(BUILD)/rob_slice/abstract/rob_slice.lef)

$(BUILD)/rob_slice/1_synth.stamp: $(RTL) constraints/rob_slice.sdc $(SYNTH_SCRIPT) tools/synth_slack.sh $(TECH_MK) Makefile FORCE
	$(content_stamp)

$(BUILD)/rob_top/1_synth.stamp: $(RTL) constraints/rob_top.sdc $(SYNTH_SCRIPT) tools/synth_slack.sh $(TECH_MK) Makefile $(SLICE_LIB) $(SLICE_LEF) FORCE
	$(content_stamp)

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	@mkdir -p $(@D)/logs
	@echo "synth: $* from $(words $(RTL)) sources"
	SLICE_LIB=$(if $(filter rob_top,$*),$(SLICE_LIB)) SLICE_LEF=$(if $(filter rob_top,$*),$(SLICE_LEF)) \
	  $(call synth_command,$*,$(@D),constraints/$*.sdc,$(RTL)) 2>&1 | tee $(@D)/logs/1_synth.log
	$(call synth_slack,$(@D)/logs/1_synth.log) >> $(@D)/reports/1_synth.txt
	@cat $(@D)/reports/1_synth.txt

.PHONY: synth
synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)

# Equivalence of the synthesized netlists with the RTL
$(BUILD)/%/1_synth.equiv: $(BUILD)/%/1_synth.v tools/equiv.sh
	$(call equiv_command,$*,$<,$(BUILD)/$*/1_synth_hints,$(BUILD)/$*/1_synth_equiv,$(RTL))
	touch $@

.PHONY: equiv-synth
equiv-synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.equiv)

# Layout stages, whose rules come with the physical stages
.PHONY: floorplan place
ifeq ($(wildcard flow/flow.mk),)
floorplan place:
	@echo "$@: flow/flow.mk is missing"; exit 1
endif

# Reference models
.PHONY: model
model:
	$(MAKE) -C model

# Testbench
BENCH_LIST ?= tb/files.f
BENCH_TOP ?= rob_tb
BENCH_SEED ?= 1
BENCH_ARGS ?=

.PHONY: bench
bench:
	@test -f $(BENCH_LIST) || { echo "bench: $(BENCH_LIST) is missing"; exit 1; }
	$(call sim_command,$(BENCH_LIST),$(BENCH_TOP),$(BENCH_SEED),$(BENCH_ARGS))

# Early sign-off on the placed layout, else on the synthesized netlist
early_input = $(firstword $(wildcard $(BUILD)/$(1)/4_2_detail_place.def) $(BUILD)/$(1)/1_synth.v)

.PHONY: signoff-early
signoff-early: synth
	@for level in $(LEVELS); do test -f signoff/$$level.toml || { echo "signoff-early: signoff/$$level.toml is missing"; exit 1; }; done
	$(foreach level,$(LEVELS),signoff run signoff/$(level).toml --early $(call early_input,$(level)) &&) true

# Test command of every landing: sign-off's function checks on both levels, then the flow
SIGNOFF_CI_CHECKS ?= lock,design,bench
.PHONY: test
test:
	$(foreach level,$(LEVELS),signoff run signoff/$(level).toml --only $(SIGNOFF_CI_CHECKS) &&) true
	$(MAKE) ci-flow

# Flow as run on every landing
.PHONY: ci-flow
ci-flow: synth place
	$(MAKE) check-floorplan
	python3 scripts/check_slvt $(foreach level,$(LEVELS),$(level)=$(call early_input,$(level)))
	$(MAKE) signoff-early

.PHONY: clean
clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(TECH_DIR)
