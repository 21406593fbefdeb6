# ECO revision rules

ECO_THREADS := 4
ECO_BUILD = $(BUILD)/stt_part-eco
ECO_TOP_BUILD = $(BUILD)/anqing_stt-eco
ECO_ENV = FLOW_LEVEL=stt_part FLOW_BUILD=$(ECO_BUILD) FLOW_THREADS=$(ECO_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_HOOKS=$(PNR_HOOKS)

# Files that the base's final stages write beside their databases
$(BUILD)/stt_part/final.spef $(BUILD)/stt_part/scan_chains.txt: $(BUILD)/stt_part/final.odb ;
$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(TOP_BUILD)/scan_segments.txt: $(TOP_BUILD)/final.odb ;

# ECO stage of the partition, on its base's final layout
# A base built earlier is kept as it is when make is told that its databases
# are old (make -o build/stt_part/final.odb -o build/stt_part/stt_part.lef).
$(ECO_BUILD)/final.stamp: $(BUILD)/stt_part/final.odb $(BUILD)/stt_part/final.spef $(BUILD)/stt_part/scan_chains.txt \
		flow/common/eco.tcl flow/stt_part/eco.tcl flow/stt_part/setup.tcl $(FLOW_COMMON) $(call level_sdc,stt_part) FORCE
	$(call write_stamp,eco $(ECO_THREADS))
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp
	@mkdir -p $(@D)/logs
	@echo "flow: stt_part ECO"
	@$(ECO_ENV) ECO_BASE=$(BUILD)/stt_part $(PNR_RUN) flow/common/eco.tcl > $(@D)/logs/eco.log 2>&1 \
	  || { tail -40 $(@D)/logs/eco.log; exit 1; }
	@grep '^flow:\|^scan:' $(@D)/logs/eco.log || true

# Layout stream of the ECO partition, as the base's is made
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/common/gds.py
	@echo "flow: stt_part ECO layout stream"
	@python3 flow/common/gds.py --def $(ECO_BUILD)/final.def --top stt_part --tech $(KIT_TECH) \
	  $(addprefix --lef ,$(KIT_LEF) $(MACRO_LEF_stt_part)) $(addprefix --gds ,$(KIT_GDS)) \
	  --black-box '$(BLACK_BOXES_stt_part)' --out $@ > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	@grep '^gds:' $(ECO_BUILD)/logs/gds.log

# Timing views, one corner a session, and the routed abstract
$(ECO_BUILD)/stt_part_%.lib: $(ECO_BUILD)/final.odb flow/common/views.tcl $(FLOW_COMMON) $(call level_sdc,stt_part)
	@echo "flow: stt_part ECO $* timing view"
	@VIEW_CORNER=$* $(ECO_ENV) $(PNR_RUN) flow/common/views.tcl > $(ECO_BUILD)/logs/view_$*.log 2>&1 \
	  || { tail -40 $(ECO_BUILD)/logs/view_$*.log; exit 1; }
$(ECO_BUILD)/final.lef: $(ECO_BUILD)/final.odb flow/common/abstract.tcl
	@echo "flow: stt_part ECO abstract of the routed layout"
	@ABSTRACT_STAGE=final $(ECO_ENV) $(PNR_RUN) flow/common/abstract.tcl > $(ECO_BUILD)/logs/abstract_final.log 2>&1 \
	  || { tail -40 $(ECO_BUILD)/logs/abstract_final.log; exit 1; }

# The ECO must leave the abstract that the top was built with as it is
$(ECO_BUILD)/stt_part.lef: $(ECO_BUILD)/final.lef $(PART_LEF)
	@if diff -q -I '^#' $< $(PART_LEF) > /dev/null; then \
	  echo "flow: the ECO partition's abstract equals $(PART_LEF)"; \
	else echo "flow: the ECO partition's abstract differs from $(PART_LEF)"; exit 1; fi
	@cp $< $@

# The base top's final layout, unchanged
$(ECO_TOP_BUILD)/final.stamp: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v \
		$(TOP_BUILD)/final.spef $(TOP_BUILD)/scan_segments.txt FORCE
	$(call write_stamp)
$(ECO_TOP_BUILD)/final.odb: $(ECO_TOP_BUILD)/final.stamp
	@mkdir -p $(@D)/logs
	@echo "flow: anqing_stt ECO, the base top's final layout"
	@cp $(foreach file,final.odb final.def final.v final.spef scan_segments.txt,$(TOP_BUILD)/$(file)) $(@D)/

# Scan chains through the ECO partitions, which must run as the base's
$(ECO_TOP_BUILD)/scan_chains.txt: $(ECO_TOP_BUILD)/final.odb $(ECO_BUILD)/final.odb $(TOP_BUILD)/scan_chains.txt \
		flow/anqing_stt/chains.py
	@python3 flow/anqing_stt/chains.py --segments $(ECO_TOP_BUILD)/scan_segments.txt \
	  --partition $(ECO_BUILD)/scan_chains.txt --out $@.new
	@if cmp -s $@.new $(TOP_BUILD)/scan_chains.txt; then mv $@.new $@; \
	  echo "scan: the ECO top's chains equal the base's"; \
	else echo "scan: the ECO top's chains differ from $(TOP_BUILD)/scan_chains.txt"; exit 1; fi

# Layout stream of the ECO top, with the ECO partition's layout
$(ECO_TOP_BUILD)/final.gds: $(ECO_TOP_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_BUILD)/stt_part.lef flow/common/gds.py
	@echo "flow: anqing_stt ECO layout stream"
	@python3 flow/common/gds.py --def $(ECO_TOP_BUILD)/final.def --top anqing_stt --tech $(KIT_TECH) \
	  $(addprefix --lef ,$(KIT_LEF) $(ECO_BUILD)/stt_part.lef) $(addprefix --gds ,$(KIT_GDS)) \
	  --block stt_part=$(ECO_BUILD)/final.gds --black-box 'fakeram.*' --out $@ > $(ECO_TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP_BUILD)/logs/gds.log; exit 1; }
	@grep '^gds:' $(ECO_TOP_BUILD)/logs/gds.log

.PHONY: stt_part-eco-final stt_part-eco-views anqing_stt-eco-final stt_part-eco-signoff anqing_stt-eco-signoff
stt_part-eco-final: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds
stt_part-eco-views: $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/stt_part_$(corner).lib) $(ECO_BUILD)/stt_part.lef
anqing_stt-eco-final: $(ECO_TOP_BUILD)/final.odb $(ECO_TOP_BUILD)/final.gds $(ECO_TOP_BUILD)/scan_chains.txt

# Sign-off of the ECO revision at both levels
# Both read the patched copy of the RTL and bench
stt_part-eco-signoff: stt_part-eco-final stt_part-eco-views eco-rtl
	signoff run signoff/stt_part-eco.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/stt_part-eco
anqing_stt-eco-signoff: anqing_stt-eco-final stt_part-eco-views eco-rtl
	signoff run signoff/anqing_stt-eco.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/anqing_stt-eco
