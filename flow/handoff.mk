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

.PHONY: handoff handoff-eco handoff-check handoff-check-eco handoff-check-fault handoff-readback handoff-readback-eco \
	handoff-readback-fault handoff-constraints handoff-constraints-eco handoff-constraints-fault handoff-facts handoff-facts-eco
.NOTINTERMEDIATE: $(addprefix $(HANDOFF)/%/,$(HANDOFF_VIEWS) work/anqing_stt_scan_segments.txt) \
	$(foreach pair,$(HANDOFF_PART_TAKEN) $(HANDOFF_TOP_TAKEN),$(HANDOFF)/%/work/$(call handoff_name,$(pair)).stamp)

handoff: $(HANDOFF)/base/MANIFEST.txt
handoff-eco: $(HANDOFF)/eco/MANIFEST.txt

# Take over a layout file whenever its content changes
# The layout's files are no prerequisites, so that no hand-off target can start
# a layout stage. A stamp of the file's checksum stands in for it, as in the
# flow's own stages, and a missing file stops the hand-off.
define handoff_take_rule
$(HANDOFF)/%/work/$(1).stamp: FORCE
	@mkdir -p $$(@D)
	@source=$$(HANDOFF_$(2)_$$*)/$(3); test -f $$$$source || { echo "handoff: the $$* revision lacks $$$$source"; exit 1; }; \
	  sha256sum $$$$source > $$@.new; if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(HANDOFF)/%/$(1): $(HANDOFF)/%/work/$(1).stamp
	@cp $$(HANDOFF_$(2)_$$*)/$(3) $$@
	@echo "handoff: took $$(HANDOFF_$(2)_$$*)/$(3)"
endef
$(foreach pair,$(HANDOFF_PART_TAKEN),$(eval $(call handoff_take_rule,$(call handoff_name,$(pair)),PART,$(call handoff_source,$(pair)))))
$(foreach pair,$(HANDOFF_TOP_TAKEN),$(eval $(call handoff_take_rule,$(call handoff_name,$(pair)),TOP,$(call handoff_source,$(pair)))))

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
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,anqing_stt,$(mode),$(HANDOFF_PART_VIEWS) flow/anqing_stt/setup.tcl)))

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

# Checks of a revision's views
HANDOFF_SIGNOFF_base ?= $(BUILD)/signoff/stt_part $(BUILD)/signoff/anqing_stt
HANDOFF_SIGNOFF_eco ?= $(BUILD)/signoff/stt_part-eco $(BUILD)/signoff/anqing_stt-eco
HANDOFF_READBACK = PNR_RUN='$(PNR_RUN)' PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/handoff_readback.py \
	--threads $(HANDOFF_THREADS)
HANDOFF_CONSTRAINTS = PNR_RUN='$(PNR_RUN)' PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOOKS=$(PNR_HOOKS) \
	python3 scripts/handoff_constraints.py --threads $(HANDOFF_THREADS)
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
HANDOFF_FAULT = $(HANDOFF)/fault

handoff-check:
	@status=0; for target in handoff-readback handoff-constraints; do $(HANDOFF_MAKE) $$target || status=1; done; exit $$status
handoff-check-eco:
	@status=0; for target in handoff-readback-eco handoff-constraints-eco; do $(HANDOFF_MAKE) $$target || status=1; done; \
	  exit $$status
handoff-check-fault:
	@status=0; for target in handoff-readback-fault handoff-constraints-fault; do $(HANDOFF_MAKE) $$target || status=1; done; \
	  exit $$status

# Read every view back in fresh sessions
handoff-readback: $(HANDOFF)/base/MANIFEST.txt
	@$(HANDOFF_READBACK) --views $(HANDOFF)/base --out $(HANDOFF)/base/work/readback
handoff-readback-eco: $(HANDOFF)/eco/MANIFEST.txt
	@$(HANDOFF_READBACK) --views $(HANDOFF)/eco --out $(HANDOFF)/eco/work/readback

# Compare each level's constraints with sign-off's, mode by mode and corner by corner
handoff-constraints: $(HANDOFF)/base/MANIFEST.txt
	@$(HANDOFF_CONSTRAINTS) --views $(HANDOFF)/base --signoff $(HANDOFF_SIGNOFF_base) --out $(HANDOFF)/base/work/constraints
handoff-constraints-eco: $(HANDOFF)/eco/MANIFEST.txt
	@$(HANDOFF_CONSTRAINTS) --views $(HANDOFF)/eco --signoff $(HANDOFF_SIGNOFF_eco) --out $(HANDOFF)/eco/work/constraints

# Figures for the integration notes
handoff-facts: $(HANDOFF)/base/MANIFEST.txt
	@python3 scripts/handoff_facts.py --views $(HANDOFF)/base > $(HANDOFF)/base/work/facts.txt; status=$$?; \
	  cat $(HANDOFF)/base/work/facts.txt; exit $$status
handoff-facts-eco: $(HANDOFF)/eco/MANIFEST.txt
	@python3 scripts/handoff_facts.py --views $(HANDOFF)/eco --bumps signoff/anqing_stt-eco.toml \
	  > $(HANDOFF)/eco/work/facts.txt; status=$$?; \
	  cat $(HANDOFF)/eco/work/facts.txt; exit $$status

# Base views with one constraint file damaged by a fragment
define handoff_fault_views
	@rm -rf $(HANDOFF_FAULT)/$(1) && mkdir -p $(HANDOFF_FAULT)/$(1)/views
	@for view in $(filter-out $(2),$(HANDOFF_VIEWS)); do \
	  ln -s $(abspath $(HANDOFF)/base)/$$view $(HANDOFF_FAULT)/$(1)/views/$$view; done
	@cat $(HANDOFF)/base/$(2) $(3) > $(HANDOFF_FAULT)/$(1)/views/$(2)
endef

# A partition constraint on a missing port must stop the read-back, by name
handoff-readback-fault: $(HANDOFF)/base/MANIFEST.txt tests/cases/handoff_missing_port.sdc
	$(call handoff_fault_views,readback,stt_part_func.sdc,tests/cases/handoff_missing_port.sdc)
	@if $(HANDOFF_READBACK) --views $(HANDOFF_FAULT)/readback/views --out $(HANDOFF_FAULT)/readback --contexts partition \
	  --corners slow > $(HANDOFF_FAULT)/readback.log 2>&1; then cat $(HANDOFF_FAULT)/readback.log; \
	  echo "fault: the read-back passed a constraint on a missing port"; exit 1; fi
	@grep '^  FAIL stt_part_func.sdc:.*req_w' $(HANDOFF_FAULT)/readback.log \
	  || { cat $(HANDOFF_FAULT)/readback.log; echo "fault: the missing port req_w was not named"; exit 1; }
	@echo "fault: the read-back stopped at the constraint on the missing port req_w"

# An exception that sign-off lacks must stop the comparison
handoff-constraints-fault: $(HANDOFF)/base/MANIFEST.txt tests/cases/handoff_extra_exception.sdc
	$(call handoff_fault_views,constraints,anqing_stt_func.sdc,tests/cases/handoff_extra_exception.sdc)
	@if $(HANDOFF_CONSTRAINTS) --views $(HANDOFF_FAULT)/constraints/views --signoff $(HANDOFF_SIGNOFF_base) \
	  --out $(HANDOFF_FAULT)/constraints --levels anqing_stt --modes func --corners slow \
	  > $(HANDOFF_FAULT)/constraints.log 2>&1; then cat $(HANDOFF_FAULT)/constraints.log; \
	  echo "fault: the comparison passed an exception that sign-off lacks"; exit 1; fi
	@grep 'FAIL .*only the hand-off has set_false_path -from \[get_ports {ahb_hsel}\]' $(HANDOFF_FAULT)/constraints.log \
	  || { cat $(HANDOFF_FAULT)/constraints.log; echo "fault: the extra exception was not named"; exit 1; }
	@echo "fault: the comparison stopped at the exception that sign-off lacks"
