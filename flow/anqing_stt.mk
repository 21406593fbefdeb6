# anqing_stt flow rules

include tools/top.mk

TOP_BUILD = $(BUILD)/anqing_stt
TOP_THREADS := 4
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Partition views: the abstract from the partition flow, timing views written here
PART_LEF ?= $(BUILD)/stt_part/stt_part.lef
PART_DB ?= $(BUILD)/stt_part/4_place.odb
PART_VIEWS = $(TOP_BUILD)/views
PART_LIB ?= $(PART_VIEWS)/stt_part_slow.lib

TOP_ENV = FLOW_LEVEL=anqing_stt FLOW_BUILD=$(TOP_BUILD) FLOW_THREADS=$(TOP_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_HOOKS=$(PNR_HOOKS) PART_LEF=$(PART_LEF) PART_LIB=$(PART_LIB)
TOP_COMMON = flow/common/kit.tcl flow/common/setup.tcl flow/anqing_stt/setup.tcl $(wildcard $(PNR_HOOKS)/*.tcl) \
	tools/tools.mk tools/top.mk $(PART_LEF) $(PART_LIB)
TOP_SDC = sdc/anqing_stt_func.sdc sdc/anqing_stt_shift.sdc sdc/anqing_stt_ports.sdc sdc/stt_environment.sdc

# Run a layout stage script of the top
define top_stage
	@mkdir -p $(TOP_BUILD)/logs
	@echo "flow: anqing_stt $(1)"
	@$(TOP_ENV) $(PNR_RUN) $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	@grep '^flow:\|^scan:\|^floorplan:' $(TOP_BUILD)/logs/$(1).log || true
endef

# Partition timing views, one corner a session
$(PART_VIEWS)/views.stamp: $(PART_DB) flow/anqing_stt/views.tcl flow/common/kit.tcl flow/common/setup.tcl \
		flow/stt_part/setup.tcl sdc/stt_part_func.sdc sdc/stt_part_ports.sdc sdc/stt_environment.sdc FORCE
	$(call write_stamp)
$(PART_VIEWS)/stt_part_%.lib: $(PART_VIEWS)/views.stamp
	@mkdir -p $(@D)/logs
	@echo "flow: stt_part $* timing view"
	@FLOW_LEVEL=stt_part FLOW_BUILD=$(PART_VIEWS) FLOW_THREADS=$(TOP_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  PART_DB=$(PART_DB) VIEW_CORNER=$* VIEW_FILE=$@ $(PNR_RUN) flow/anqing_stt/views.tcl > $(@D)/logs/$*.log 2>&1 \
	  || { tail -40 $(@D)/logs/$*.log; exit 1; }

# Synthesis, with the partition as a cell of its slow view
$(TOP_BUILD)/synth.stamp: $(RTL_anqing_stt) $(TOP_SDC) flow/common/kit.tcl flow/anqing_stt/setup.tcl \
		tools/synth_top.tcl $(PART_LIB) FORCE
	$(call write_stamp,$(INC_anqing_stt) $(PART_LIB))
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	@mkdir -p $(@D)/logs
	@echo "flow: anqing_stt synthesis"
	@$(TOP_ENV) SYNTH_RTL="$(RTL_anqing_stt)" SYNTH_INCLUDE="$(INC_anqing_stt)" $(SYNTH_TOP_RUN) \
	  > $(TOP_BUILD)/logs/synth.log 2>&1 || { tail -40 $(TOP_BUILD)/logs/synth.log; exit 1; }
	@grep -A3 '^cells' $(TOP_BUILD)/logs/synth.log || true

# Floorplan, scan swap, power grid, placement and global route
$(TOP_BUILD)/1_floorplan.stamp: $(TOP_BUILD)/synth.v flow/common/floorplan.tcl flow/anqing_stt/floorplan.tcl \
		$(TOP_COMMON) $(TOP_SDC) FORCE
	$(call write_stamp)
$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/1_floorplan.stamp
	$(call top_stage,floorplan,flow/common/floorplan.tcl)

$(TOP_BUILD)/2_scan.stamp: $(TOP_BUILD)/1_floorplan.odb flow/common/scan.tcl $(TOP_COMMON) FORCE
	$(call write_stamp)
$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/2_scan.stamp
	$(call top_stage,scan,flow/common/scan.tcl)

$(TOP_BUILD)/3_grid.stamp: $(TOP_BUILD)/2_scan.odb flow/common/grid.tcl flow/anqing_stt/grid.tcl $(TOP_COMMON) FORCE
	$(call write_stamp)
$(TOP_BUILD)/3_grid.odb: $(TOP_BUILD)/3_grid.stamp
	$(call top_stage,grid,flow/common/grid.tcl)

$(TOP_BUILD)/4_place.stamp: $(TOP_BUILD)/3_grid.odb flow/anqing_stt/place.tcl flow/anqing_stt/report.tcl \
		$(TOP_COMMON) $(TOP_SDC) FORCE
	$(call write_stamp)
$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_place.stamp
	$(call top_stage,place,flow/anqing_stt/place.tcl)

$(TOP_BUILD)/5_groute.stamp: $(TOP_BUILD)/4_place.odb flow/anqing_stt/route.tcl flow/anqing_stt/report.tcl \
		$(TOP_COMMON) $(TOP_SDC) FORCE
	$(call write_stamp)
$(TOP_BUILD)/5_groute.odb: $(TOP_BUILD)/5_groute.stamp
	$(call top_stage,route,flow/anqing_stt/route.tcl)

# Pictures of the placed layout and of the global route's congestion
$(TOP_BUILD)/layout.png $(TOP_BUILD)/congestion.png &: $(TOP_BUILD)/5_groute.odb flow/anqing_stt/picture.tcl
	@echo "flow: anqing_stt pictures"
	@PLATFORM_DIR=$(PLATFORM_DIR) PART_LEF=$(PART_LEF) PICTURE_DEF=$(TOP_BUILD)/4_place.def PICTURE_LAYERS=M1-M7 \
	  PICTURE_LAYOUT=$(TOP_BUILD)/layout.png PICTURE_CONGESTION=$(TOP_BUILD)/congestion.png \
	  PICTURE_CONGESTION_TABLE=$(TOP_BUILD)/reports/congestion_map.csv $(PICTURE_RUN) flow/anqing_stt/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/picture.log; exit 1; }

# Partition views of the stages after placement
# The routed partition's views are the default. Until the partition flow has
# written them, TOP_VIEWS=placed takes the placed views that this file writes.
TOP_VIEWS ?= routed
ifeq ($(TOP_VIEWS),routed)
LATE_VIEWS = $(BUILD)/stt_part
else
LATE_VIEWS = $(PART_VIEWS)
endif
LATE_VIEW_FILES = $(foreach corner,slow typical fast,$(LATE_VIEWS)/stt_part_$(corner).lib)
LATE_ENV = $(TOP_ENV) PART_VIEWS=$(LATE_VIEWS) PART_VIEW_KIND=$(TOP_VIEWS) PART_LIB=$(LATE_VIEWS)/stt_part_slow.lib
LATE_COMMON = $(TOP_COMMON) flow/anqing_stt/report.tcl flow/anqing_stt/stage.tcl $(LATE_VIEW_FILES)
PART_GDS ?= $(BUILD)/stt_part/final.gds
PART_CHAINS ?= $(BUILD)/stt_part/scan_chains.txt

# Run a stage of the top after placement
define late_stage
	@mkdir -p $(TOP_BUILD)/logs
	@echo "flow: anqing_stt $(1) ($(TOP_VIEWS) partition views)"
	@$(LATE_ENV) $(PNR_RUN) $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	@grep '^flow:\|^scan:' $(TOP_BUILD)/logs/$(1).log || true
endef

# Scan stitching, clock tree, routing and the final layout
$(TOP_BUILD)/6_stitch.stamp: $(TOP_BUILD)/4_place.odb flow/anqing_stt/stitch.tcl $(LATE_COMMON) $(TOP_SDC) FORCE
	$(call write_stamp,$(TOP_VIEWS))
$(TOP_BUILD)/6_stitch.odb: $(TOP_BUILD)/6_stitch.stamp
	$(call late_stage,stitch,flow/anqing_stt/stitch.tcl)

$(TOP_BUILD)/7_cts.stamp: $(TOP_BUILD)/6_stitch.odb flow/anqing_stt/cts.tcl $(LATE_COMMON) $(TOP_SDC) FORCE
	$(call write_stamp,$(TOP_VIEWS))
$(TOP_BUILD)/7_cts.odb: $(TOP_BUILD)/7_cts.stamp
	$(call late_stage,cts,flow/anqing_stt/cts.tcl)

$(TOP_BUILD)/8_route.stamp: $(TOP_BUILD)/7_cts.odb flow/common/droute.tcl $(LATE_COMMON) $(TOP_SDC) FORCE
	$(call write_stamp,$(TOP_VIEWS))
$(TOP_BUILD)/8_route.odb: $(TOP_BUILD)/8_route.stamp
	$(call late_stage,droute,flow/common/droute.tcl)

$(TOP_BUILD)/9_eco.stamp: $(TOP_BUILD)/8_route.odb flow/anqing_stt/eco.tcl $(LATE_COMMON) $(TOP_SDC) FORCE
	$(call write_stamp,$(TOP_VIEWS))
$(TOP_BUILD)/9_eco.odb: $(TOP_BUILD)/9_eco.stamp
	$(call late_stage,eco,flow/anqing_stt/eco.tcl)

$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/9_eco.odb flow/common/final.tcl $(LATE_COMMON) $(TOP_SDC) FORCE
	$(call write_stamp,$(TOP_VIEWS))
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.stamp
	$(call late_stage,final,flow/common/final.tcl)

# Scan chains through the partitions, for the scan shift simulation
$(TOP_BUILD)/scan_chains.txt: $(TOP_BUILD)/final.odb $(PART_CHAINS) flow/anqing_stt/chains.py
	@python3 flow/anqing_stt/chains.py --segments $(TOP_BUILD)/scan_segments.txt --partition $(PART_CHAINS) --out $@

# Layout stream with the kit's cells and the partitions' layout
MACRO_LEF_anqing_stt = $(PART_LEF)
BLOCKS_anqing_stt = stt_part=$(PART_GDS)
BLACK_BOXES_anqing_stt = fakeram.*
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(PART_GDS) $(PART_LEF) flow/common/gds.py
	$(call write_gds,anqing_stt)

# Picture of the routed top, without the supply grid
runs/pictures/anqing_stt.png: $(TOP_BUILD)/final.odb flow/anqing_stt/picture.tcl
	@echo "flow: anqing_stt routed picture"
	@PLATFORM_DIR=$(PLATFORM_DIR) PART_LEF=$(PART_LEF) PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_LAYOUT=$@ \
	  PICTURE_WIDTH=1100 $(PICTURE_RUN) flow/anqing_stt/picture.tcl > $(TOP_BUILD)/logs/final_picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/final_picture.log; exit 1; }

# Bump feed points of the supply mesh in the sign-off configuration
anqing_stt-bumps: $(TOP_BUILD)/3_grid.odb flow/anqing_stt/bumps.py
	@python3 flow/anqing_stt/bumps.py --def $(TOP_BUILD)/3_grid.def --toml signoff/anqing_stt.toml \
	  --height $$(awk '/^DIEAREA/ {print $$8 / 1000}' $(TOP_BUILD)/3_grid.def)

# Full sign-off of the routed top
anqing_stt-signoff: $(TOP_BUILD)/final.gds $(TOP_BUILD)/scan_chains.txt
	signoff run signoff/anqing_stt.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/anqing_stt

# Early sign-off on the placed top
anqing_stt-early: $(TOP_BUILD)/4_place.odb anqing_stt-part-views
	signoff run signoff/anqing_stt.toml --early $(TOP_BUILD)/4_place.def -D part_views=$(PART_VIEWS) --out $(BUILD)/signoff-early-top

.PHONY: anqing_stt-part-views anqing_stt-synth anqing_stt-floorplan anqing_stt-scan anqing_stt-grid anqing_stt-place \
	anqing_stt-route anqing_stt-pictures anqing_stt-early anqing_stt-stitch anqing_stt-cts anqing_stt-droute anqing_stt-eco anqing_stt-final \
	anqing_stt-gds anqing_stt-chains anqing_stt-picture anqing_stt-bumps anqing_stt-signoff
anqing_stt-part-views: $(PART_VIEWS)/stt_part_slow.lib $(PART_VIEWS)/stt_part_typical.lib $(PART_VIEWS)/stt_part_fast.lib
anqing_stt-synth: $(TOP_BUILD)/synth.v
anqing_stt-floorplan: $(TOP_BUILD)/1_floorplan.odb
anqing_stt-scan: $(TOP_BUILD)/2_scan.odb
anqing_stt-grid: $(TOP_BUILD)/3_grid.odb
anqing_stt-place: $(TOP_BUILD)/4_place.odb
anqing_stt-route: $(TOP_BUILD)/5_groute.odb
anqing_stt-pictures: $(TOP_BUILD)/layout.png $(TOP_BUILD)/congestion.png
anqing_stt-stitch: $(TOP_BUILD)/6_stitch.odb
anqing_stt-cts: $(TOP_BUILD)/7_cts.odb
anqing_stt-droute: $(TOP_BUILD)/8_route.odb
anqing_stt-eco: $(TOP_BUILD)/9_eco.odb
anqing_stt-final: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TOP_BUILD)/scan_chains.txt
anqing_stt-gds: $(TOP_BUILD)/final.gds
anqing_stt-chains: $(TOP_BUILD)/scan_chains.txt
anqing_stt-picture: runs/pictures/anqing_stt.png
