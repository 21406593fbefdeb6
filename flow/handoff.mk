# Hand-off views of the base and ECO revisions

HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_THREADS ?= 4
EXTRACT_RUN = openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit

# Layout results of each revision
HANDOFF_PART_base ?= $(BUILD)/stt_part
HANDOFF_TOP_base ?= $(BUILD)/anqing_stt
HANDOFF_PART_eco ?= $(BUILD)/stt_part-eco
HANDOFF_TOP_eco ?= $(BUILD)/anqing_stt-eco

# Files taken over as they are, each as hand-off name and layout name
HANDOFF_PART_TAKEN = stt_part.odb:final.odb stt_part.def:final.def stt_part.v:final.v stt_part.gds:final.gds \
	stt_part.lef:final.lef stt_part_scan_chains.txt:scan_chains.txt \
	$(foreach corner,$(HANDOFF_CORNERS),stt_part_$(corner).lib:stt_part_$(corner).lib)
HANDOFF_TOP_TAKEN = anqing_stt.odb:final.odb anqing_stt.def:final.def anqing_stt.v:final.v anqing_stt.gds:final.gds \
	work/anqing_stt_scan_segments.txt:scan_segments.txt
handoff_name = $(firstword $(subst :, ,$(1)))
handoff_source = $(lastword $(subst :, ,$(1)))

# Every file of a revision's hand-off
HANDOFF_VIEWS = $(foreach pair,$(HANDOFF_PART_TAKEN),$(call handoff_name,$(pair))) \
	anqing_stt.odb anqing_stt.def anqing_stt.v anqing_stt.gds anqing_stt_scan_chains.txt \
	$(foreach level,stt_part anqing_stt,$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef)) \
	$(foreach level,stt_part anqing_stt,$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc))

.PHONY: handoff handoff-eco handoff-check handoff-check-eco handoff-check-fault
.NOTINTERMEDIATE: $(addprefix $(HANDOFF)/%/,$(HANDOFF_VIEWS) work/anqing_stt_scan_segments.txt)

handoff: $(HANDOFF)/base/MANIFEST.txt
handoff-eco: $(HANDOFF)/eco/MANIFEST.txt

# Take over the layout's files, and replace a copy only when its content changed
# The layout's files are no prerequisites, so that no hand-off target can start
# a layout stage. A missing file stops the hand-off.
$(addprefix $(HANDOFF)/%/,$(foreach pair,$(HANDOFF_PART_TAKEN) $(HANDOFF_TOP_TAKEN),$(call handoff_name,$(pair)))): FORCE
	@mkdir -p $(HANDOFF)/$*/work
	@take() { test -f $$1 || { echo "handoff: $* lacks $$1"; exit 1; }; \
	  cmp -s $$1 $$2 || { cp $$1 $$2; echo "handoff: took $$1"; }; }; \
	  $(foreach pair,$(HANDOFF_PART_TAKEN),take $(HANDOFF_PART_$*)/$(call handoff_source,$(pair)) $(HANDOFF)/$*/$(call handoff_name,$(pair)) &&) \
	  $(foreach pair,$(HANDOFF_TOP_TAKEN),take $(HANDOFF_TOP_$*)/$(call handoff_source,$(pair)) $(HANDOFF)/$*/$(call handoff_name,$(pair)) &&) true

# Extract a level's routed layout, once for all three corners
define handoff_extract
	@echo "handoff: $* $(1) parasitics"
	@HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(HANDOFF)/$* HANDOFF_WORK=$(HANDOFF)/$*/work HANDOFF_LEFS="$(2)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(EXTRACT_RUN) flow/handoff/extract.tcl > $(HANDOFF)/$*/work/$(1)_extract.log 2>&1 \
	  || { tail -30 $(HANDOFF)/$*/work/$(1)_extract.log; exit 1; }
	@grep '^handoff: wrote' $(HANDOFF)/$*/work/$(1)_extract.log
endef

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/%/stt_part_$(corner).spef): $(HANDOFF)/%/stt_part.def flow/handoff/extract.tcl
	$(call handoff_extract,stt_part,$(KIT_LEF) $(MACRO_LEF_stt_part))

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/%/anqing_stt_$(corner).spef): $(HANDOFF)/%/anqing_stt.def \
		$(HANDOFF)/%/stt_part.lef flow/handoff/extract.tcl
	$(call handoff_extract,anqing_stt,$(KIT_LEF) $(HANDOFF)/$*/stt_part.lef)

# Constraints of a level and mode, written after the clock tree
HANDOFF_PART_VIEWS = $(HANDOFF)/%/stt_part.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/%/stt_part_$(corner).lib)
define handoff_sdc_rule
$(HANDOFF)/%/$(1)_$(2).sdc: $(HANDOFF)/%/$(1).odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/%/$(1)_$(corner).spef) \
		$(3) $(call level_sdc,$(1)) flow/handoff/constraints.tcl flow/common/setup.tcl flow/common/kit.tcl
	@echo "handoff: $$* $(1) $(2) constraints"
	@FLOW_LEVEL=$(1) FLOW_BUILD=$(HANDOFF)/$$*/work FLOW_THREADS=$(HANDOFF_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_HOOKS=$(PNR_HOOKS) PART_LEF=$(HANDOFF)/$$*/stt_part.lef PART_VIEWS=$(HANDOFF)/$$* PART_VIEW_KIND=hand-off \
	  HANDOFF_MODE=$(2) HANDOFF_DIR=$(HANDOFF)/$$* $(PNR_RUN) flow/handoff/constraints.tcl \
	  > $(HANDOFF)/$$*/work/$(1)_$(2).log 2>&1 || { tail -30 $(HANDOFF)/$$*/work/$(1)_$(2).log; exit 1; }
	@grep '^handoff: wrote\|^handoff: reference' $(HANDOFF)/$$*/work/$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,stt_part,$(mode),)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,anqing_stt,$(mode),$(HANDOFF_PART_VIEWS) flow/anqing_stt/stage.tcl)))

# Whole scan chains, the top's segments joined with the revision's partition chains
$(HANDOFF)/%/anqing_stt_scan_chains.txt: $(HANDOFF)/%/work/anqing_stt_scan_segments.txt $(HANDOFF)/%/stt_part_scan_chains.txt \
		flow/anqing_stt/chains.py
	@python3 flow/anqing_stt/chains.py --segments $< --partition $(HANDOFF)/$*/stt_part_scan_chains.txt --out $@ \
	  > $(HANDOFF)/$*/work/chains.log || { cat $(HANDOFF)/$*/work/chains.log; exit 1; }
	@tail -1 $(HANDOFF)/$*/work/chains.log

# Checksums of every view, last
$(HANDOFF)/%/MANIFEST.txt: $(addprefix $(HANDOFF)/%/,$(HANDOFF_VIEWS))
	@cd $(HANDOFF)/$* && sha256sum $(HANDOFF_VIEWS) > MANIFEST.txt
	@echo "handoff: $* holds $(words $(HANDOFF_VIEWS)) views, listed in $@"

# Read every view of a revision back in fresh sessions
HANDOFF_READBACK = PNR_RUN='$(PNR_RUN)' PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/handoff_readback.py \
	--threads $(HANDOFF_THREADS)
HANDOFF_FAULT = $(HANDOFF)/fault
HANDOFF_FAULT_SDC = tests/cases/handoff_missing_port.sdc

.PHONY: handoff-readback handoff-readback-eco
handoff-readback: $(HANDOFF)/base/MANIFEST.txt
	@$(HANDOFF_READBACK) --views $(HANDOFF)/base --out $(HANDOFF)/base/work/readback
handoff-readback-eco: $(HANDOFF)/eco/MANIFEST.txt
	@$(HANDOFF_READBACK) --views $(HANDOFF)/eco --out $(HANDOFF)/eco/work/readback

# A partition constraint on a missing port must stop the read-back, by name
handoff-check-fault: $(HANDOFF)/base/MANIFEST.txt $(HANDOFF_FAULT_SDC)
	@rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)/views
	@for view in $(filter-out stt_part_func.sdc,$(HANDOFF_VIEWS)); do \
	  ln -s $(abspath $(HANDOFF)/base)/$$view $(HANDOFF_FAULT)/views/$$view; done
	@cat $(HANDOFF)/base/stt_part_func.sdc $(HANDOFF_FAULT_SDC) > $(HANDOFF_FAULT)/views/stt_part_func.sdc
	@if $(HANDOFF_READBACK) --views $(HANDOFF_FAULT)/views --out $(HANDOFF_FAULT)/readback --contexts partition \
	  --corners slow > $(HANDOFF_FAULT)/readback.log 2>&1; then cat $(HANDOFF_FAULT)/readback.log; \
	  echo "fault: the read-back passed a constraint on a missing port"; exit 1; fi
	@grep '^  FAIL stt_part_func.sdc:.*req_w' $(HANDOFF_FAULT)/readback.log \
	  || { cat $(HANDOFF_FAULT)/readback.log; echo "fault: the missing port req_w was not named"; exit 1; }
	@echo "fault: the read-back stopped at the constraint on the missing port req_w"
