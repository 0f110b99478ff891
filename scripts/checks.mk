# Project checks

include tools/checks.mk

CHECKS_DIR = $(BUILD)/checks
STA ?= sta -no_init -exit
OPENROAD ?= openroad
ROUTED ?= 6_final
SLICE_ABSTRACT_LEF = $(BUILD)/rob_slice/abstract/rob_slice.lef

# Activity of the testbench's sustained workload and of its idle window, as VCD
WORKLOAD_ACTIVITY ?= $(CHECKS_DIR)/activity/workload.vcd
IDLE_ACTIVITY ?= $(CHECKS_DIR)/activity/idle.vcd
ACTIVITY_SCOPE ?= rob_activity/bench/dut

# Newest placed or routed layout of a level, else its netlist
level_layout = $(or $(lastword $(sort $(wildcard $(BUILD)/$(1)/[4-6]_*.def))),$(BUILD)/$(1)/1_synth.v)

# Newest layout with stitched chains
scan_layout = $(or $(lastword $(sort $(wildcard $(BUILD)/$(1)/[4-6]_*.def))),$(BUILD)/$(1)/4_1_global_place.def)

# Run a check on its failing input and stop unless it fails there
# $(1) command, $(2) name
define expect_fail
	@mkdir -p $(CHECKS_DIR)
	@$(1) > $(CHECKS_DIR)/$(2).log 2>&1; status=$$?; cat $(CHECKS_DIR)/$(2).log; \
	if [ $$status -ne 0 ] && tail -1 $(CHECKS_DIR)/$(2).log | grep -q '^CHECK FAIL'; then \
	  echo "$(2): the check failed on its failing input, as it must"; \
	else \
	  echo "$(2): the check did not fail on its failing input"; exit 1; \
	fi
endef

.PHONY: checks checks-bad check-xprop check-slvt check-stage-slack check-scan-shift check-rc check-idle-power \
  check-flat-timing check-xprop-bad check-slvt-bad check-stage-slack-bad check-scan-shift-bad check-rc-bad \
  check-idle-power-bad check-flat-timing-bad

checks: check-xprop check-slvt check-stage-slack check-scan-shift check-rc check-idle-power check-flat-timing
checks-bad: check-xprop-bad check-slvt-bad check-stage-slack-bad check-scan-shift-bad check-rc-bad \
  check-idle-power-bad check-flat-timing-bad

# Unknown control outputs in a four-state run of the RTL
check-xprop:
	scripts/check_xprop --sim '$(XPROP_SIM)' --work $(CHECKS_DIR)/xprop

check-xprop-bad:
	$(call expect_fail,scripts/check_xprop --sim '$(XPROP_SIM)' --work $(CHECKS_DIR)/xprop_bad \
	  --patch tests/cases/check_xprop_fifo_count.patch,check-xprop-bad)

# SLVT share at each level
check-slvt:
	scripts/check_slvt $(foreach level,$(LEVELS),$(level)=$(call level_layout,$(level)))

check-slvt-bad:
	$(call expect_fail,scripts/check_slvt case=tests/cases/check_slvt_heavy.v,check-slvt-bad)

# Stage slack against the post-route figure
check-stage-slack:
	scripts/check_stage_slack --build $(BUILD) --flow flow --final $(ROUTED).rpt $(LEVELS)

check-stage-slack-bad:
	$(call expect_fail,scripts/check_stage_slack --build tests/cases/check_stage_slack/levels \
	  --flow tests/cases/check_stage_slack rob_case,check-stage-slack-bad)

# Shift through every scan chain, the top with its slices' netlists
check-scan-shift: check-scan-shift-rob_slice check-scan-shift-rob_top

check-scan-shift-rob_slice:
	scripts/check_scan_shift --level rob_slice --layout $(call scan_layout,rob_slice) --sim '$(SCAN_SIM)' \
	  --openroad '$(OPENROAD) -no_init -no_splash -exit' --tech $(TECH_DIR) --work $(CHECKS_DIR)/scan/rob_slice

check-scan-shift-rob_top:
	scripts/check_scan_shift --level rob_top --layout $(call scan_layout,rob_top) \
	  --macro rob_slice=$(call scan_layout,rob_slice):$(SLICE_ABSTRACT_LEF) --sim '$(SCAN_SIM)' \
	  --openroad '$(OPENROAD) -no_init -no_splash -exit' --tech $(TECH_DIR) --work $(CHECKS_DIR)/scan/rob_top

check-scan-shift-bad:
	$(call expect_fail,scripts/check_scan_shift --level check_scan_shift_tied_enable \
	  --layout tests/cases/check_scan_shift_tied_enable.v --sim '$(SCAN_SIM)' \
	  --work $(CHECKS_DIR)/scan_bad,check-scan-shift-bad)

# Pre-route layer RC against extraction, at each level
check-rc: $(foreach level,$(LEVELS),check-rc-$(level))

check-rc-%:
	scripts/check_rc --def $(BUILD)/$*/$(ROUTED).def --spef $(BUILD)/$*/$(ROUTED).spef --tech $(TECH_DIR)

check-rc-bad:
	@python3 tests/cases/check_rc_case.py $$(sed -n 's/^set platform_dir //p' $(TECH_DIR)/tech.tcl)/setRC.tcl \
	  $(CHECKS_DIR)/rc_bad
	$(call expect_fail,scripts/check_rc --def $(CHECKS_DIR)/rc_bad/case.def --spef $(CHECKS_DIR)/rc_bad/case.spef \
	  --tech $(TECH_DIR),check-rc-bad)

# Whole hierarchy with each slice copy's parasitics
hierarchy_inputs = --top rob_top --netlist $(BUILD)/rob_top/$(ROUTED).v --spef $(BUILD)/rob_top/$(ROUTED).spef \
  --child rob_slice=$(BUILD)/rob_slice/$(ROUTED).v:$(BUILD)/rob_slice/$(ROUTED).spef --sdc constraints/rob_top.sdc \
  --tech $(TECH_DIR) --sta '$(STA)'
case_hierarchy = --top case_top --netlist tests/cases/check_flat_timing/case_top.v \
  --spef tests/cases/check_flat_timing/case_top.spef \
  --child case_child=tests/cases/check_flat_timing/case_child.v:tests/cases/check_flat_timing/case_child.spef \
  --sdc tests/cases/check_flat_timing/case.sdc --tech $(TECH_DIR) --sta '$(STA)'

check-flat-timing:
	scripts/check_flat_timing $(hierarchy_inputs) --work $(CHECKS_DIR)/flat_timing

check-flat-timing-bad:
	$(call expect_fail,scripts/check_flat_timing $(case_hierarchy) --work $(CHECKS_DIR)/flat_timing_bad,check-flat-timing-bad)

# Dump a window of the sustained workload and one of the idle time after it, from the routed netlists
ACTIVITY_NETLISTS = $(BUILD)/rob_slice/$(ROUTED).v $(BUILD)/rob_top/$(ROUTED).v

.PHONY: activity
activity: $(WORKLOAD_ACTIVITY) $(IDLE_ACTIVITY)

$(WORKLOAD_ACTIVITY) $(IDLE_ACTIVITY) &: $(ACTIVITY_NETLISTS) $(wildcard tb/*.sv) sim/write_activity \
  sim/rob_activity.sv sim/rob_activity.cpp sim/fakeram_256x64.sv sim/fakeram7_256x32.sv
	sim/write_activity --build '$(ACTIVITY_BUILD)' --run '$(ACTIVITY_RUN)' --liberty '$(LIB_TT)' \
	  $(foreach netlist,$(ACTIVITY_NETLISTS),--netlist $(netlist)) --workload $(WORKLOAD_ACTIVITY) \
	  --idle $(IDLE_ACTIVITY) --work $(CHECKS_DIR)/activity/work

# Idle standard-cell power against the sustained workload
check-idle-power: $(WORKLOAD_ACTIVITY) $(IDLE_ACTIVITY)
	scripts/check_idle_power $(hierarchy_inputs) --workload $(WORKLOAD_ACTIVITY) --idle $(IDLE_ACTIVITY) \
	  --scope $(ACTIVITY_SCOPE) --work $(CHECKS_DIR)/idle_power

# The failing input must fail on its figure, not on a report that could not be read
check-idle-power-bad:
	$(call expect_fail,scripts/check_idle_power $(case_hierarchy) \
	  --workload tests/cases/check_idle_power/case_busy.vcd --idle tests/cases/check_idle_power/case_busy.vcd \
	  --scope tb/dut --work $(CHECKS_DIR)/idle_power_bad,check-idle-power-bad)
	@tail -1 $(CHECKS_DIR)/check-idle-power-bad.log | grep -q 'idle_power_percent [0-9]' \
	  || { echo "check-idle-power-bad: the check failed without a figure"; exit 1; }
