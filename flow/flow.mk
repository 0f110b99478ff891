# Physical stages

NUM_THREADS ?= 4
BUILD ?= build
TECH_DIR ?= $(BUILD)/tech
OPENROAD ?= openroad
PHYSICAL_LEVELS = rob_slice rob_top
ABSTRACT_CORNERS = SS TT FF
# Placement holds the scan enable off in the functional constraints. The scan inputs of the flops are timed
# either way, and a free enable would time the top's tree of 23,000 loads from the north edge at the core clock.
# Stages that repair hold free the enable in their own session for that repair alone.
SCAN_ENABLE_FREE ?= 0
# Detailed routing and the routed ECO take more threads than the other stages.
ROUTE_THREADS ?= 8

# Stage inputs beside the previous stage's stamp
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/scan.tcl $(TECH_DIR)/tech.tcl
PDN_INPUTS = flow/pdn.tcl
PLACE_INPUTS = flow/place.tcl flow/scan.tcl
CTS_INPUTS = flow/cts.tcl flow/scan.tcl
ROUTE_INPUTS = flow/route.tcl flow/scan.tcl
ECO_INPUTS = flow/eco.tcl flow/scan.tcl
FINISH_INPUTS = flow/finish.tcl
GDS_INPUTS = flow/gds.py
ABSTRACT_INPUTS = flow/abstract.tcl
TOP_SLICE_VIEWS = $(BUILD)/rob_slice/abstract.stamp

# Environment of every physical script
stage_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) BUILD_ROOT=$(BUILD) TECH_DIR=$(TECH_DIR) FLOW_DIR=flow \
  NUM_THREADS=$(NUM_THREADS) SDC_FILE=constraints/$(1).sdc SIGNOFF_MODE=func SCAN_ENABLE_FREE=$(SCAN_ENABLE_FREE)

# Key a stage by the content of its inputs, so that a stage reruns only when one of them changes
# $(1) level, $(2) stage, $(3) input files
define stage_key
$(BUILD)/$(1)/$(2).key: $(3) FORCE
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	@{ echo "$(PNR_VERSION) SCAN_ENABLE_FREE=$(SCAN_ENABLE_FREE)"; sha256sum $(3) | sed 's| .*/| |'; } > $$@.new
	@if cmp -s $$@.new $$@ && test -f $(BUILD)/$(1)/$(2).stamp; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Run a stage script and stamp it with its key
# $(1) level, $(2) stage, $(3) script, $(4) extra environment
define stage_run
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$(2).key
	@echo "flow: $(1) $(2)"
	@rm -f $$@
	@env $(call stage_env,$(1)) $(4) $(PNR) -exit $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/$(2).log; echo "flow: $(1) $(2) failed, see $(BUILD)/$(1)/logs/$(2).log"; exit 1; }
	@cat $(BUILD)/$(1)/reports/$(2).rpt
	@cp $$< $$@
endef

# Merge the layouts of cells, SRAMs and slices into the final DEF
# The platform has no layout for the SRAMs, which keep their LEF view.
GDS_LEFS_rob_slice = $(SRAM_LEF)
GDS_LEFS_rob_top = $(BUILD)/rob_slice/abstract/rob_slice.lef
GDS_BLOCKS_rob_top = $(BUILD)/rob_slice/6_gds.stamp
GDS_BLOCK_FILES_rob_top = $(BUILD)/rob_slice/6_final.gds
define gds_run
$(BUILD)/$(1)/6_gds.stamp: $(BUILD)/$(1)/6_gds.key
	@echo "flow: $(1) gds"
	@rm -f $$@
	@python3 flow/gds.py --def $(BUILD)/$(1)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEF) $(GDS_LEFS_$(1)) --gds $(CELL_GDS) --blocks $(GDS_BLOCK_FILES_$(1)) --allow-empty 'fakeram.*' \
	  --top $(1) --out $(BUILD)/$(1)/6_final.gds > $(BUILD)/$(1)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/6_gds.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/logs/6_gds.log
	@cp $$< $$@
endef

define level_rules
$(eval $(call stage_key,$(1),2_floorplan,$(BUILD)/$(1)/1_synth.v flow/settings_$(1).tcl $(FLOORPLAN_INPUTS) $(if $(filter rob_top,$(1)),$(TOP_SLICE_VIEWS))))
$(eval $(call stage_run,$(1),2_floorplan,flow/floorplan.tcl))
$(eval $(call stage_key,$(1),3_pdn,$(BUILD)/$(1)/2_floorplan.stamp flow/settings_$(1).tcl $(PDN_INPUTS)))
$(eval $(call stage_run,$(1),3_pdn,flow/pdn.tcl))
$(eval $(call stage_key,$(1),4_1_global_place,$(BUILD)/$(1)/3_pdn.stamp flow/settings_$(1).tcl constraints/$(1).sdc $(PLACE_INPUTS)))
$(eval $(call stage_run,$(1),4_1_global_place,flow/place.tcl,PLACE_STEP=global))
$(eval $(call stage_key,$(1),4_2_detail_place,$(BUILD)/$(1)/4_1_global_place.stamp flow/settings_$(1).tcl constraints/$(1).sdc $(PLACE_INPUTS)))
$(eval $(call stage_run,$(1),4_2_detail_place,flow/place.tcl,PLACE_STEP=detail))
$(eval $(call stage_key,$(1),5_1_cts,$(BUILD)/$(1)/4_2_detail_place.stamp flow/settings_$(1).tcl constraints/$(1).sdc $(CTS_INPUTS)))
$(eval $(call stage_run,$(1),5_1_cts,flow/cts.tcl,CTS_STEP=tree))
$(eval $(call stage_key,$(1),5_2_post_cts,$(BUILD)/$(1)/5_1_cts.stamp flow/settings_$(1).tcl constraints/$(1).sdc $(CTS_INPUTS)))
$(eval $(call stage_run,$(1),5_2_post_cts,flow/cts.tcl,CTS_STEP=repair))
$(eval $(call stage_key,$(1),6_1_global_route,$(BUILD)/$(1)/5_2_post_cts.stamp flow/settings_$(1).tcl constraints/$(1).sdc $(ROUTE_INPUTS)))
$(eval $(call stage_run,$(1),6_1_global_route,flow/route.tcl,ROUTE_STEP=global))
$(eval $(call stage_key,$(1),6_2_detail_route,$(BUILD)/$(1)/6_1_global_route.stamp flow/settings_$(1).tcl constraints/$(1).sdc $(ROUTE_INPUTS)))
$(eval $(call stage_run,$(1),6_2_detail_route,flow/route.tcl,ROUTE_STEP=detail ROUTE_THREADS=$(ROUTE_THREADS)))
$(eval $(call stage_key,$(1),6_3_eco,$(BUILD)/$(1)/6_2_detail_route.stamp flow/settings_$(1).tcl constraints/$(1).sdc $(ECO_INPUTS)))
$(eval $(call stage_run,$(1),6_3_eco,flow/eco.tcl,ROUTE_THREADS=$(ROUTE_THREADS)))
$(eval $(call stage_key,$(1),6_final,$(BUILD)/$(1)/6_3_eco.stamp flow/settings_$(1).tcl constraints/$(1).sdc $(FINISH_INPUTS)))
$(eval $(call stage_run,$(1),6_final,flow/finish.tcl))
$(eval $(call stage_key,$(1),6_gds,$(BUILD)/$(1)/6_final.stamp $(GDS_INPUTS) $(GDS_BLOCKS_$(1))))
$(eval $(call gds_run,$(1)))

$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.stamp
$(1)-pdn: $(BUILD)/$(1)/3_pdn.stamp
$(1)-place: $(BUILD)/$(1)/4_2_detail_place.stamp
$(1)-cts: $(BUILD)/$(1)/5_2_post_cts.stamp
$(1)-global-route: $(BUILD)/$(1)/6_1_global_route.stamp
$(1)-route: $(BUILD)/$(1)/6_gds.stamp

# Draw the last placed layout
$(1)-picture: $(BUILD)/$(1)/4_2_detail_place.stamp
	@env $(call stage_env,$(1)) PICTURE_DEF=$(BUILD)/$(1)/4_2_detail_place.def QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }
	@echo "flow: $(BUILD)/$(1)/reports/layout.png"

# Hold the placed layout to the floorplan and scan targets
$(1)-check: $(BUILD)/$(1)/4_2_detail_place.stamp
	@env $(call stage_env,$(1)) CHECK_DB=$(BUILD)/$(1)/4_2_detail_place.odb $(PNR) -exit scripts/check_floorplan.tcl

# Check the unplaced floorplan checkpoint, which has no chains yet, and stop unless the check fails there
$(1)-check-bad: $(BUILD)/$(1)/2_floorplan.stamp
	@env $(call stage_env,$(1)) CHECK_DB=$(BUILD)/$(1)/2_floorplan.odb $(PNR) -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/$(1)/logs/check_bad.log 2>&1; status=$$$$?; grep check_floorplan: $(BUILD)/$(1)/logs/check_bad.log; \
	  tail -1 $(BUILD)/$(1)/logs/check_bad.log; \
	  if [ $$$$status -ne 0 ] && tail -1 $(BUILD)/$(1)/logs/check_bad.log | grep -q '^CHECK FAIL'; then \
	    echo "check_floorplan: failed on the unplaced floorplan, as it must"; \
	  else \
	    echo "check_floorplan: did not fail on the unplaced floorplan"; exit 1; \
	  fi

.PHONY: $(1)-floorplan $(1)-pdn $(1)-place $(1)-cts $(1)-global-route $(1)-route $(1)-picture $(1)-check $(1)-check-bad
endef

$(foreach level,$(PHYSICAL_LEVELS),$(eval $(call level_rules,$(level))))

# Timing views and LEF of a level, one session a corner
ABSTRACT_SOURCE ?= 6_final
define abstract_rules
$(eval $(call stage_key,$(1),abstract,$(BUILD)/$(1)/$(ABSTRACT_SOURCE).stamp flow/settings_$(1).tcl constraints/$(1).sdc $(ABSTRACT_INPUTS)))
$(BUILD)/$(1)/abstract.stamp: $(BUILD)/$(1)/abstract.key
	@rm -f $$@
	@for corner in $(ABSTRACT_CORNERS); do \
	  echo "flow: $(1) abstract $$$$corner"; \
	  env $(call stage_env,$(1)) CORNER=$$$$corner SDC_NO_DRIVERS=1 SCAN_ENABLE_FREE=0 \
	    ABSTRACT_SOURCE=$(BUILD)/$(1)/$(ABSTRACT_SOURCE).odb \
	    $(PNR) -exit flow/abstract.tcl > $(BUILD)/$(1)/logs/abstract_$$$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/abstract_$$$$corner.log; exit 1; }; \
	done
	@cp $$< $$@

$(1)-abstract: $(BUILD)/$(1)/abstract.stamp
.PHONY: $(1)-abstract
endef

$(foreach level,$(PHYSICAL_LEVELS),$(eval $(call abstract_rules,$(level))))

floorplan: $(foreach level,$(PHYSICAL_LEVELS),$(level)-floorplan)
place: $(foreach level,$(PHYSICAL_LEVELS),$(level)-place)
picture: $(foreach level,$(PHYSICAL_LEVELS),$(level)-picture)
check-floorplan: $(foreach level,$(PHYSICAL_LEVELS),$(level)-check)
check-floorplan-bad: rob_slice-check-bad

route: $(foreach level,$(PHYSICAL_LEVELS),$(level)-route)

.PHONY: floorplan place route picture check-floorplan check-floorplan-bad

# Hand-off views of each level
HANDOFF = $(BUILD)/handoff
define handoff_rules
$(HANDOFF)/$(1).stamp: $(BUILD)/$(1)/6_gds.stamp $(BUILD)/$(1)/abstract.stamp
	@mkdir -p $(HANDOFF)/$(1)
	@cp $(BUILD)/$(1)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	@cp $(BUILD)/$(1)/6_final.v $(HANDOFF)/$(1)/$(1).v
	@cp $(BUILD)/$(1)/6_final.sdc $(HANDOFF)/$(1)/$(1).sdc
	@cp $(BUILD)/$(1)/abstract/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	@for corner in $(ABSTRACT_CORNERS); do \
	  cp $(BUILD)/$(1)/abstract/$(1)_$$$$corner.lib $(HANDOFF)/$(1)/$(1)_$$$$corner.lib; \
	  cp $(BUILD)/$(1)/6_final_$$$$corner.spef $(HANDOFF)/$(1)/$(1)_$$$$corner.spef; \
	done
	@cat $(BUILD)/$(1)/6_gds.stamp $(BUILD)/$(1)/abstract.stamp > $$@
	@echo "flow: $(1) views in $(HANDOFF)/$(1)"

$(1)-handoff: $(HANDOFF)/$(1).stamp
.PHONY: $(1)-handoff
endef

$(foreach level,$(PHYSICAL_LEVELS),$(eval $(call handoff_rules,$(level))))

handoff: $(foreach level,$(PHYSICAL_LEVELS),$(level)-handoff)

.PHONY: handoff
