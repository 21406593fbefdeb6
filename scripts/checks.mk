# Own sign-off checks

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS_OUT ?= $(BUILD)/checks

ifndef SIM_RTL_RUN
include tools/sim.mk
endif

# Inputs of the scan shift simulation; empty names take the script's default
SCAN_NETLIST_stt_part ?=
SCAN_CHAINS_stt_part ?=
SCAN_NETLIST_anqing_stt ?=
SCAN_CHAINS_anqing_stt ?=
SCAN_MORE_anqing_stt ?= $(BUILD)/stt_part/final.v
SCAN_CLOCKS = core_clk fab_clk
SCAN_MACROS = macros/fakeram_256x64.v macros/fakeram7_128x64.v

RESET_LEVELS = stt_part anqing_stt
RESET_FAULT = tests/faults/reset_sweep_row.patch
RESET_NETLIST_stt_part ?= $(BUILD)/stt_part/final.v
RESET_NETLIST_anqing_stt ?= $(BUILD)/anqing_stt/final.v $(BUILD)/stt_part/final.v
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Reset command of a level's netlist, then those of its hardened blocks
define reset_netlist
SIM_NETLIST_RUN='$(SIM_NETLIST_RUN)' python3 scripts/reset_sim.py $(1) --out $(CHECKS_OUT)/reset-netlist/$(1) \
  $(addprefix --cells ,$(SIM_CELL_MODELS)) $(addprefix --netlist ,$(RESET_NETLIST_$(1)))
endef

# Scan shift command of a level, with its netlist and chain file
define scan_sim
SIM_NETLIST_RUN='$(SIM_NETLIST_RUN)' python3 scripts/scan_sim.py $(1) --build $(BUILD) \
  $(if $(2),--netlist $(2)) $(if $(SCAN_CHAINS_$(1)),--chains $(SCAN_CHAINS_$(1))) \
  $(addprefix --more ,$(SCAN_MORE_$(1))) $(addprefix --clock ,$(SCAN_CLOCKS)) \
  $(addprefix --cells ,$(SIM_CELL_MODELS)) $(addprefix --model ,$(SCAN_MACROS)) --out $(3)
endef

.PHONY: checks checks-fault reset-sim reset-sim-netlist reset-sim-fault check-targets check-targets-fault
.PHONY: stt_part-scan-sim stt_part-scan-sim-fault anqing_stt-scan-sim

# Every own check, for the sign-off run
checks:
	@status=0; \
	for target in reset-sim reset-sim-netlist stt_part-scan-sim anqing_stt-scan-sim check-targets; do \
	  $(CHECKS_MAKE) $$target || status=1; \
	done; \
	exit $$status

# Every fault run, each of which must be stopped by its check
checks-fault:
	@status=0; \
	for target in reset-sim-fault stt_part-scan-sim-fault check-targets-fault; do \
	  $(CHECKS_MAKE) $$target || status=1; \
	done; \
	exit $$status

# Four-state reset simulation of both levels
reset-sim:
	@status=0; \
	for level in $(RESET_LEVELS); do \
	  SIM_RTL_RUN='$(SIM_RTL_RUN)' python3 scripts/reset_sim.py $$level --out $(CHECKS_OUT)/reset/$$level \
	    $(addprefix --cells ,$(SIM_CELL_MODELS)) || status=1; \
	done; \
	exit $$status

# The same benches on the final netlists, which are as pessimistic about unknowns as the cells
reset-sim-netlist:
	@status=0; \
	$(call reset_netlist,stt_part) || status=1; \
	$(call reset_netlist,anqing_stt) || status=1; \
	exit $$status

# The same with one register's reset taken out, which must fail at both levels
reset-sim-fault:
	@for level in $(RESET_LEVELS); do \
	  if SIM_RTL_RUN='$(SIM_RTL_RUN)' python3 scripts/reset_sim.py $$level --out $(CHECKS_OUT)/reset-fault/$$level \
	    --patch $(RESET_FAULT) $(addprefix --cells ,$(SIM_CELL_MODELS)); then \
	    echo "fault: $$level passed without the reset of sweep_row"; exit 1; fi; \
	  grep -q '^reset: FAIL .*unknown' $(CHECKS_OUT)/reset-fault/$$level/$$level.log \
	    || { echo "fault: $$level failed, but not on an unknown control output"; exit 1; }; \
	  echo "fault: $$level stopped on an unknown control output"; \
	done

# Scan shift simulation of a level's stitched netlist
stt_part-scan-sim:
	@$(call scan_sim,stt_part,$(SCAN_NETLIST_stt_part),$(CHECKS_OUT)/scan/stt_part)

anqing_stt-scan-sim:
	@$(call scan_sim,anqing_stt,$(SCAN_NETLIST_anqing_stt),$(CHECKS_OUT)/scan/anqing_stt)

# The partition's netlist with two links of chain 0 swapped, which must fail
stt_part-scan-sim-fault:
	@python3 tests/faults/scan_swap.py stt_part --build $(BUILD) \
	  $(if $(SCAN_NETLIST_stt_part),--netlist $(SCAN_NETLIST_stt_part)) \
	  $(if $(SCAN_CHAINS_stt_part),--chains $(SCAN_CHAINS_stt_part)) \
	  --out $(CHECKS_OUT)/scan-fault/stt_part/netlist.v
	@if $(call scan_sim,stt_part,$(CHECKS_OUT)/scan-fault/stt_part/netlist.v,$(CHECKS_OUT)/scan-fault/stt_part); then \
	  echo "fault: the swapped chain passed"; exit 1; fi
	@grep -q '^scan: chain 0 .*: FAIL' $(CHECKS_OUT)/scan-fault/stt_part/scan_sim.log \
	  || { echo "fault: chain 0 was not flagged"; exit 1; }
	@echo "fault: the swapped chain was flagged"

# Targets that the sign-off command does not measure
check-targets:
	@PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_targets.py --build $(BUILD)

# A partition drop over its share, which must fail on that row alone
check-targets-fault:
	@mkdir -p $(CHECKS_OUT)
	@if PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_targets.py --build $(BUILD) --only ir \
	  --report stt_part=tests/faults/ir_share/stt_part.json --report anqing_stt=tests/faults/ir_share/anqing_stt.json \
	  > $(CHECKS_OUT)/targets-fault.log; then cat $(CHECKS_OUT)/targets-fault.log; \
	  echo "fault: a drop over its share passed"; exit 1; fi
	@cat $(CHECKS_OUT)/targets-fault.log
	@grep -q '^targets: 2 passed, 1 failed' $(CHECKS_OUT)/targets-fault.log \
	  && grep -q 'static IR drop *at most 0.75% *0.80 .*FAIL' $(CHECKS_OUT)/targets-fault.log \
	  || { echo "fault: not the partition's drop alone failed"; exit 1; }
	@echo "fault: the partition's drop over its share was flagged"

# The ECO revision's netlists through the same reset and scan shift simulations
.PHONY: eco-checks
ECO_PART_NETLIST = $(BUILD)/stt_part-eco/final.v
eco-checks:
	@status=0; \
	SIM_NETLIST_RUN='$(SIM_NETLIST_RUN)' python3 scripts/reset_sim.py stt_part --out $(CHECKS_OUT)/eco/reset-netlist/stt_part \
	  $(addprefix --cells ,$(SIM_CELL_MODELS)) --netlist $(ECO_PART_NETLIST) || status=1; \
	SIM_NETLIST_RUN='$(SIM_NETLIST_RUN)' python3 scripts/reset_sim.py anqing_stt --out $(CHECKS_OUT)/eco/reset-netlist/anqing_stt \
	  $(addprefix --cells ,$(SIM_CELL_MODELS)) --netlist $(BUILD)/anqing_stt-eco/final.v --netlist $(ECO_PART_NETLIST) || status=1; \
	$(CHECKS_MAKE) stt_part-scan-sim SCAN_NETLIST_stt_part=$(ECO_PART_NETLIST) \
	  SCAN_CHAINS_stt_part=$(BUILD)/stt_part-eco/scan_chains.txt CHECKS_OUT=$(CHECKS_OUT)/eco || status=1; \
	$(CHECKS_MAKE) anqing_stt-scan-sim SCAN_NETLIST_anqing_stt=$(BUILD)/anqing_stt-eco/final.v \
	  SCAN_CHAINS_anqing_stt=$(BUILD)/anqing_stt-eco/scan_chains.txt SCAN_MORE_anqing_stt=$(ECO_PART_NETLIST) \
	  CHECKS_OUT=$(CHECKS_OUT)/eco || status=1; \
	exit $$status
