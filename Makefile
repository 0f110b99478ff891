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

# The top is synthesized against the slice's SS timing view and LEF, so its synthesis waits for them. A
# wildcard here was read when make started, so a build from an empty folder synthesized the top without them.
SLICE_LIB = $(BUILD)/rob_slice/abstract/rob_slice_SS.lib
SLICE_LEF = $(BUILD)/rob_slice/abstract/rob_slice.lef

$(BUILD)/rob_slice/1_synth.stamp: $(RTL) constraints/rob_slice.sdc $(SYNTH_SCRIPT) tools/synth_slack.sh $(TECH_MK) Makefile FORCE
	$(content_stamp)

$(BUILD)/rob_top/1_synth.stamp: $(RTL) constraints/rob_top.sdc $(SYNTH_SCRIPT) tools/synth_slack.sh $(TECH_MK) Makefile \
  $(SLICE_LIB) $(SLICE_LEF) FORCE
	$(content_stamp)

$(SLICE_LIB) $(SLICE_LEF): $(BUILD)/rob_slice/abstract.stamp ;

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

.PHONY: signoff-early $(foreach level,$(LEVELS),signoff-early-$(level))
signoff-early: $(foreach level,$(LEVELS),signoff-early-$(level))

signoff_early = signoff run signoff/$(1).toml --early $(call early_input,$(1)) --out $(BUILD)/signoff/$(1).early \
  -j $(NUM_THREADS)

$(foreach level,$(LEVELS),signoff-early-$(level)): signoff-early-%: $(BUILD)/%/1_synth.v
	@test -f signoff/$*.toml || { echo "signoff-early: signoff/$*.toml is missing"; exit 1; }
	$(call signoff_early,$*)

# Equivalence of each level's last netlist with the RTL, with the scan chains held in functional mode
# A level whose flow stops before the final netlist is proved on the netlist of its placed layout.
EQUIV_FINAL_BUDGET_S ?= 1800
equiv_hold_rob_slice = scan_en=0
equiv_hold_rob_top = scan_en=0 test_mode=0
equiv_netlist = $(if $(wildcard $(BUILD)/$(1)/6_final.stamp),$(BUILD)/$(1)/6_final.v,$(BUILD)/$(1)/equiv_final/placed.v)

# Take no prerequisites, so that CI can run these beside a flow, and let the last layout name the netlist
$(foreach level,$(LEVELS),equiv-final-$(level)): equiv-final-%:
	@mkdir -p $(BUILD)/$*/equiv_final
	$(if $(wildcard $(BUILD)/$*/6_final.stamp),,env TECH_DIR=$(TECH_DIR) \
	  LAYOUT_DEF=$(BUILD)/$*/4_2_detail_place.def NETLIST=$(BUILD)/$*/equiv_final/placed.v \
	  EXTRA_LEFS='$(if $(filter rob_top,$*),$(SLICE_ABSTRACT_LEF))' $(OPENROAD) -no_init -no_splash -exit \
	  scripts/write_netlist.tcl > $(BUILD)/$*/equiv_final/placed.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/equiv_final/placed.log; exit 1; })
	EQUIV_HOLD='$(equiv_hold_$*)' EQUIV_REMOVE_PORTS=scan_out EQUIV_BUDGET_S=$(EQUIV_FINAL_BUDGET_S) \
	  $(call equiv_command,$*,$(call equiv_netlist,$*),$(BUILD)/$*/1_synth_hints,$(BUILD)/$*/equiv_final,$(RTL))

.PHONY: equiv-final equiv-final-bad $(foreach level,$(LEVELS),equiv-final-$(level))
equiv-final: $(foreach level,$(LEVELS),equiv-final-$(level))

# Prove the slice's final netlist with its first AND2 made an OR2, and stop unless the proof fails
EQUIV_BAD = $(BUILD)/rob_slice/equiv_final/bad
equiv-final-bad:
	@test -f $(BUILD)/rob_slice/6_final.stamp || { echo "equiv-final-bad: the slice has no final netlist"; exit 1; }
	@mkdir -p $(EQUIV_BAD)
	sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(BUILD)/rob_slice/6_final.v > $(EQUIV_BAD).v
	@if cmp -s $(BUILD)/rob_slice/6_final.v $(EQUIV_BAD).v; then echo "equiv-final-bad: no AND2 to change"; exit 1; fi
	@EQUIV_HOLD='$(equiv_hold_rob_slice)' EQUIV_REMOVE_PORTS=scan_out EQUIV_BUDGET_S=$(EQUIV_FINAL_BUDGET_S) \
	  $(call equiv_command,rob_slice,$(EQUIV_BAD).v,$(BUILD)/rob_slice/1_synth_hints,$(EQUIV_BAD),$(RTL)) \
	  | tee $(EQUIV_BAD).log; \
	if grep -q 'not proved (exit 1)' $(EQUIV_BAD).log; then \
	  echo "equiv-final-bad: the changed netlist was found unequal, as it must"; \
	else \
	  echo "equiv-final-bad: the changed netlist was not found unequal"; exit 1; \
	fi

# Routed layouts against the open items, which sign-off takes from one of two places
PENDING_LISTS = signoff/pending tb/pending
CI_DIR = $(BUILD)/ci
CHECK_FLOW_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit

.PHONY: check-flow check-flow-bad $(foreach level,$(LEVELS),check-flow-$(level))
check-flow: $(foreach level,$(LEVELS),check-flow-$(level))

$(foreach level,$(LEVELS),check-flow-$(level)): check-flow-%:
	scripts/check_flow --build $(BUILD) --tech $(TECH_DIR) --pending $(PENDING_LISTS) \
	  --openroad '$(CHECK_FLOW_OPENROAD)' --work $(CI_DIR)/check_flow $*

check-flow-bad:
	$(call expect_fail,scripts/check_flow --build tests/cases/check_flow/levels --tech $(TECH_DIR) \
	  --flow tests/cases/check_flow --constraints tests/cases/check_flow --pending tests/cases/check_flow/pending \
	  --openroad '$(CHECK_FLOW_OPENROAD)' --work $(CI_DIR)/check_flow_bad rob_case,check-flow-bad)

# Run a step of CI, print its time and add it to the record of the run
# $(1) step, $(2) command
define ci_step
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); echo "ci: $(1)"; $(2); status=$$?; elapsed=$$(( $$(date +%s) - start )); \
	echo "$(1) $$elapsed s, exit $$status" >> $(CI_DIR)/times.txt; \
	echo "ci: $(1) took $$elapsed s, exit $$status"; exit $$status
endef

# Test command of every landing: sign-off's function checks on both levels, then the flow
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants
ci_signoff = signoff run signoff/$(1).toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/$(1).ci -j $(NUM_THREADS)
.PHONY: test
test:
	@mkdir -p $(CI_DIR)
	@echo "commit $$(git rev-parse --short HEAD 2>/dev/null), $$(date -u '+%F %T') UTC" > $(CI_DIR)/times.txt
	$(call ci_step,rob_slice sign-off checks,$(call ci_signoff,rob_slice))
	$(call ci_step,rob_top sign-off checks,$(call ci_signoff,rob_top))
	$(MAKE) ci-flow
	@cat $(CI_DIR)/times.txt

# Take a level's flow through routing, or as far as it goes while the open items list it as not yet routed
ci_layout = $(MAKE) $(1)-route $(2) ROUTE_THREADS=$(NUM_THREADS) \
  || { cat $(wildcard $(PENDING_LISTS)) /dev/null | grep -q '^flow_$(1)_routed ' \
  && echo "ci: $(1) stops short of routing, as the open items list under flow_$(1)_routed"; }

# Flow as run on every landing
# The top is synthesized in a make of its own once the slice's views exist. Its flow runs beside the slice's
# checks, which take no prerequisites and so never touch the stamps that the flow's make reads.
CI_JOBS ?= 3
CI_CHECKS = floorplan slvt flow equiv early

.PHONY: ci-flow ci-rob_top-route
ci-flow:
	$(call ci_step,rob_slice synthesis,$(MAKE) $(BUILD)/rob_slice/1_synth.v)
	$(call ci_step,rob_slice layout,$(call ci_layout,rob_slice,rob_slice-abstract))
	$(MAKE) -j$(CI_JOBS) ci-rob_top-route $(foreach check,$(CI_CHECKS),ci-$(check)-rob_slice)
	$(MAKE) -j$(CI_JOBS) $(foreach check,$(CI_CHECKS),ci-$(check)-rob_top) ci-check-flow-bad

ci-rob_top-route:
	$(call ci_step,rob_top synthesis,$(MAKE) $(BUILD)/rob_top/1_synth.v)
	$(call ci_step,rob_top layout,$(call ci_layout,rob_top))

# Checks of each level
define ci_checks
.PHONY: $(foreach check,$(CI_CHECKS),ci-$(check)-$(1))
ci-floorplan-$(1):
	$$(call ci_step,$(1) floorplan check,env $$(call stage_env,$(1)) \
	  CHECK_DB=$(BUILD)/$(1)/4_2_detail_place.odb $$(PNR) -exit scripts/check_floorplan.tcl)
ci-slvt-$(1):
	$$(call ci_step,$(1) SLVT check,python3 scripts/check_slvt $(1)=$$(call level_layout,$(1)))
ci-flow-$(1):
	$$(call ci_step,$(1) flow check,$(MAKE) check-flow-$(1))
ci-equiv-$(1):
	$$(call ci_step,$(1) equivalence,$(MAKE) equiv-final-$(1))
ci-early-$(1):
	$$(call ci_step,$(1) early sign-off,$$(call signoff_early,$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call ci_checks,$(level))))

.PHONY: ci-check-flow-bad
ci-check-flow-bad:
	$(call ci_step,check-flow-bad,$(MAKE) check-flow-bad)

.PHONY: clean
clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(TECH_DIR)

# Whole sign-off: every level rebuilt from an empty build folder to GDS, the sign-off command at each level
# (the slice first, since the top's run reads its verdict), then the project's own checks; every step runs,
# and the target fails if any of them did. SIGNOFF_ARGS=--record also writes the run's figures to runs/signoff.csv.
SIGNOFF_THREADS ?= 8
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(TECH_DIR)
	$(MAKE) route handoff
	status=0; \
	for level in $(LEVELS); do signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; done; \
	$(MAKE) -k checks || status=1; \
	exit $$status
