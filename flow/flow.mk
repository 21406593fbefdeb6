# Flow rules

ifndef PNR_RUN
include tools/tools.mk
endif

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 8
LEVELS ?= stt_part
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Kit files of the layout stream
KIT_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
MACRO_LEF_stt_part = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
BLACK_BOXES_stt_part = fakeram.*
VIEW_CORNERS = slow typical fast

FORCE:
.PHONY: FORCE

# RTL of a level, from its design description
design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' designs/$(1).json $(2))
RTL_stt_part ?= $(call design_field,stt_part,files)
INC_stt_part ?= $(call design_field,stt_part,inc)
RTL_anqing_stt ?= $(call design_field,anqing_stt,files)
INC_anqing_stt ?= $(call design_field,anqing_stt,inc)

# Folder names of the early sign-off runs
EARLY_NAME_stt_part = part
EARLY_NAME_anqing_stt = top

# Scripts every stage reads
FLOW_COMMON = flow/common/kit.tcl flow/common/setup.tcl $(wildcard $(PNR_HOOKS)/*.tcl) tools/tools.mk
level_sdc = sdc/stt_environment.sdc $(wildcard sdc/$(1)_*.sdc)

# Write a stamp that changes only when the content of its inputs does
define write_stamp
	@mkdir -p $(@D)
	@{ echo "$(FLOW_THREADS) $(PLATFORM_DIR) $(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@F) changed"; fi
endef

# Write the layout stream of a level's final layout, with the kit's cells as
# instances and each hardened block's own layout
define write_gds
	@echo "flow: $(1) layout stream"
	@python3 flow/common/gds.py --def $(BUILD)/$(1)/final.def --top $(1) --tech $(KIT_TECH) \
	  $(addprefix --lef ,$(KIT_LEF) $(MACRO_LEF_$(1))) $(addprefix --gds ,$(KIT_GDS)) $(addprefix --block ,$(BLOCKS_$(1))) \
	  --black-box '$(BLACK_BOXES_$(1))' --out $@ > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@grep '^gds:' $(BUILD)/$(1)/logs/gds.log
endef

# Run a layout stage script
define run_stage
	@mkdir -p $(@D)/logs
	@echo "flow: $(1) $(2)"
	@FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_HOOKS=$(PNR_HOOKS) $(PNR_RUN) flow/common/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep '^flow:\|^scan:\|^floorplan:' $(BUILD)/$(1)/logs/$(2).log || true
endef

define level_rules
# Synthesis
$(BUILD)/$(1)/synth.stamp: $(RTL_$(1)) $(call level_sdc,$(1)) flow/common/kit.tcl flow/$(1)/setup.tcl tools/synth.tcl FORCE
	$$(call write_stamp,$(INC_$(1)))
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	@mkdir -p $$(@D)/logs
	@echo "flow: $(1) synthesis"
	@FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SYNTH_RTL="$(RTL_$(1))" SYNTH_INCLUDE="$(INC_$(1))" $(SYNTH_RUN) > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@grep -A3 '^cells' $(BUILD)/$(1)/logs/synth.log || true

# Floorplan, scan swap, power grid, placement and global route
$(BUILD)/$(1)/1_floorplan.stamp: $(BUILD)/$(1)/synth.v flow/common/floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(FLOW_COMMON) $(call level_sdc,$(1)) FORCE
	$$(call write_stamp)
$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/1_floorplan.stamp
	$$(call run_stage,$(1),floorplan)

$(BUILD)/$(1)/2_scan.stamp: $(BUILD)/$(1)/1_floorplan.odb flow/common/scan.tcl flow/$(1)/setup.tcl $(FLOW_COMMON) FORCE
	$$(call write_stamp)
$(BUILD)/$(1)/2_scan.odb: $(BUILD)/$(1)/2_scan.stamp
	$$(call run_stage,$(1),scan)

$(BUILD)/$(1)/3_grid.stamp: $(BUILD)/$(1)/2_scan.odb flow/common/grid.tcl flow/$(1)/setup.tcl flow/$(1)/grid.tcl $(FLOW_COMMON) FORCE
	$$(call write_stamp)
$(BUILD)/$(1)/3_grid.odb: $(BUILD)/$(1)/3_grid.stamp
	$$(call run_stage,$(1),grid)

$(BUILD)/$(1)/4_place.stamp: $(BUILD)/$(1)/3_grid.odb flow/common/place.tcl flow/$(1)/setup.tcl $(FLOW_COMMON) $(call level_sdc,$(1)) FORCE
	$$(call write_stamp)
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.stamp
	$$(call run_stage,$(1),place)

$(BUILD)/$(1)/5_groute.stamp: $(BUILD)/$(1)/4_place.odb flow/common/route.tcl flow/$(1)/setup.tcl $(FLOW_COMMON) $(call level_sdc,$(1)) FORCE
	$$(call write_stamp)
$(BUILD)/$(1)/5_groute.odb: $(BUILD)/$(1)/5_groute.stamp
	$$(call run_stage,$(1),route)

$(BUILD)/$(1)/abstract.stamp: $(BUILD)/$(1)/4_place.odb flow/common/abstract.tcl $(FLOW_COMMON) FORCE
	$$(call write_stamp)
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/abstract.stamp
	$$(call run_stage,$(1),abstract)

# Scan chains, clock tree, routing and the final layout
$(BUILD)/$(1)/6_stitch.stamp: $(BUILD)/$(1)/4_place.odb flow/common/stitch.tcl flow/$(1)/setup.tcl $(FLOW_COMMON) $(call level_sdc,$(1)) FORCE
	$$(call write_stamp)
$(BUILD)/$(1)/6_stitch.odb: $(BUILD)/$(1)/6_stitch.stamp
	$$(call run_stage,$(1),stitch)

$(BUILD)/$(1)/7_cts.stamp: $(BUILD)/$(1)/6_stitch.odb flow/common/cts.tcl flow/$(1)/setup.tcl $(FLOW_COMMON) $(call level_sdc,$(1)) FORCE
	$$(call write_stamp)
$(BUILD)/$(1)/7_cts.odb: $(BUILD)/$(1)/7_cts.stamp
	$$(call run_stage,$(1),cts)

$(BUILD)/$(1)/8_route.stamp: $(BUILD)/$(1)/7_cts.odb flow/common/droute.tcl flow/$(1)/setup.tcl $(wildcard flow/$(1)/stage.tcl) \
		$(FLOW_COMMON) $(call level_sdc,$(1)) FORCE
	$$(call write_stamp)
$(BUILD)/$(1)/8_route.odb: $(BUILD)/$(1)/8_route.stamp
	$$(call run_stage,$(1),droute)

$(BUILD)/$(1)/final.stamp: $(BUILD)/$(1)/8_route.odb flow/common/final.tcl flow/$(1)/setup.tcl $(wildcard flow/$(1)/stage.tcl) \
		$(FLOW_COMMON) $(call level_sdc,$(1)) FORCE
	$$(call write_stamp)
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.stamp
	$$(call run_stage,$(1),final)

# Layout stream of the final layout
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/common/gds.py
	$$(call write_gds,$(1))

# Timing views, one corner a session, and the abstract of the routed layout
$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/final.odb flow/common/views.tcl $(FLOW_COMMON) $(call level_sdc,$(1))
	@echo "flow: $(1) $$* timing view"
	@VIEW_CORNER=$$* FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_HOOKS=$(PNR_HOOKS) $(PNR_RUN) flow/common/views.tcl > $(BUILD)/$(1)/logs/view_$$*.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/view_$$*.log; exit 1; }
$(BUILD)/$(1)/final.lef: $(BUILD)/$(1)/final.odb flow/common/abstract.tcl
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "flow: $(1) abstract of the routed layout"
	@ABSTRACT_STAGE=final FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) flow/common/abstract.tcl > $(BUILD)/$(1)/logs/abstract_final.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/abstract_final.log; exit 1; }

# Hand the top level the placed abstract only if the routed one is the same
$(1)-views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib) $(BUILD)/$(1)/final.lef $(BUILD)/$(1)/$(1).lef
	@if diff -q -I '^#' $(BUILD)/$(1)/final.lef $(BUILD)/$(1)/$(1).lef > /dev/null; then \
	  echo "flow: the routed abstract equals $(BUILD)/$(1)/$(1).lef"; \
	else echo "flow: the routed abstract differs from $(BUILD)/$(1)/$(1).lef"; exit 1; fi

# Picture of the routed layout
runs/pictures/$(1).png: $(BUILD)/$(1)/final.odb flow/common/picture.tcl
	@mkdir -p $$(@D)
	@echo "flow: $(1) picture"
	@FLOW_LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BUILD)/$(1)/final.def PICTURE_FILE=$$@ PICTURE_WIDTH=480 \
	  $(IMAGE_RUN) flow/common/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }

# Sign-off of the level, in full
$(1)-signoff: $(BUILD)/$(1)/final.gds
	signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1)

# Floorplan and scan target check, and its run on a damaged copy that must fail
$(1)-check-floorplan: $(BUILD)/$(1)/4_place.odb
	@CHECK_DEF=$(BUILD)/$(1)/4_place.def FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_THREADS=$(FLOW_THREADS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/$(1)/logs/check_floorplan.log 2>&1; \
	  status=$$$$?; grep '^check:' $(BUILD)/$(1)/logs/check_floorplan.log; exit $$$$status
$(1)-check-floorplan-fault: $(BUILD)/$(1)/4_place.odb
	@mkdir -p $(BUILD)/$(1)/fault
	@FAULT_DEF=$(BUILD)/$(1)/fault/4_place.def FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_THREADS=$(FLOW_THREADS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) tests/cases/floorplan_fault.tcl > $(BUILD)/$(1)/logs/floorplan_fault.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/floorplan_fault.log; exit 1; }
	@grep '^fault:' $(BUILD)/$(1)/logs/floorplan_fault.log
	@if CHECK_DEF=$(BUILD)/$(1)/fault/4_place.def FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1)/fault FLOW_THREADS=$(FLOW_THREADS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/$(1)/logs/check_floorplan_fault.log 2>&1; \
	  then echo "fault: the check passed a damaged floorplan"; exit 1; fi
	@grep '^check:' $(BUILD)/$(1)/logs/check_floorplan_fault.log
	@for name in lane-pins macros scan-flops; do \
	  grep -q "^check: $$$$name *FAIL" $(BUILD)/$(1)/logs/check_floorplan_fault.log \
	  || { echo "fault: $$$$name was not flagged"; exit 1; }; done
	@echo "fault: every damage was flagged"

# Stage checks on a damaged copy, which must stop each fault
$(1)-check-stage-fault: $(BUILD)/$(1)/4_place.odb
	@FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) tests/cases/stage_fault.tcl > $(BUILD)/$(1)/logs/stage_fault.log 2>&1; \
	  status=$$$$?; grep '^fault:' $(BUILD)/$(1)/logs/stage_fault.log; exit $$$$status

# Equivalence of the placed netlist against the RTL
$(1)-equiv: $(BUILD)/$(1)/4_place.odb
	@FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_RTL="$(RTL_$(1))" \
	  SYNTH_INCLUDE_FLAGS="$(addprefix -I ,$(INC_$(1)))" STAGES=$(BUILD)/$(1)/synth_stages \
	  $(EQUIV_RUN) $(1) $(BUILD)/$(1)/4_place.v $(BUILD)/$(1)/equiv

# Early sign-off of the constraints and taps on the placed design
$(1)-early: $(BUILD)/$(1)/4_place.odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/4_place.def --out $(BUILD)/signoff-early-$(EARLY_NAME_$(1))

.PHONY: $(1)-check-floorplan $(1)-check-floorplan-fault $(1)-check-stage-fault $(1)-equiv $(1)-early
.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-grid $(1)-place $(1)-route $(1)-abstract
.PHONY: $(1)-stitch $(1)-cts $(1)-droute $(1)-final $(1)-gds $(1)-views $(1)-picture $(1)-signoff
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/1_floorplan.odb
$(1)-scan: $(BUILD)/$(1)/2_scan.odb
$(1)-grid: $(BUILD)/$(1)/3_grid.odb
$(1)-place: $(BUILD)/$(1)/4_place.odb
$(1)-route: $(BUILD)/$(1)/5_groute.odb
$(1)-abstract: $(BUILD)/$(1)/$(1).lef
$(1)-stitch: $(BUILD)/$(1)/6_stitch.odb
$(1)-cts: $(BUILD)/$(1)/7_cts.odb
$(1)-droute: $(BUILD)/$(1)/8_route.odb
$(1)-final: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds
$(1)-gds: $(BUILD)/$(1)/final.gds
$(1)-picture: runs/pictures/$(1).png
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
