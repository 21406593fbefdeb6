# Flow rules

ifndef PNR_RUN
include tools/tools.mk
endif

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 8
LEVELS ?= stt_part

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
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/1_floorplan.odb
$(1)-scan: $(BUILD)/$(1)/2_scan.odb
$(1)-grid: $(BUILD)/$(1)/3_grid.odb
$(1)-place: $(BUILD)/$(1)/4_place.odb
$(1)-route: $(BUILD)/$(1)/5_groute.odb
$(1)-abstract: $(BUILD)/$(1)/$(1).lef
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
