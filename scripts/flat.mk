# Flat timing across the hierarchy

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLAT_OUT ?= $(BUILD)/checks/flat
FLAT_THREADS ?= 4
FLAT_FAULT_BUDGET = tests/faults/spine_budget_tight.tcl

ifndef PNR_RUN
include tools/tools.mk
endif

FLAT_RUN = PNR_RUN='$(PNR_RUN)' PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/flat_timing.py --build $(BUILD) \
  --threads $(FLAT_THREADS)

.PHONY: flat-timing flat-timing-fault

# Time the top with its eight partitions from the sign-off runs, and check the port budget table
flat-timing:
	@$(FLAT_RUN) --out $(FLAT_OUT) $(FLAT_ARGS)

# Each fault must stop the check: the completion inputs cut to 20% of the period, then a missing SPEF
flat-timing-fault:
	@mkdir -p $(FLAT_OUT)-fault
	@if $(FLAT_RUN) --out $(FLAT_OUT)-fault $(FLAT_ARGS) --budget $(FLAT_FAULT_BUDGET) --modes func --corners slow \
	  > $(FLAT_OUT)-fault/budget.log 2>&1; then cat $(FLAT_OUT)-fault/budget.log; \
	  echo "fault: the cut completion budget passed"; exit 1; fi
	@grep '^flat: FAIL' $(FLAT_OUT)-fault/budget.log
	@grep -q '^flat: FAIL .*(walk_done_\* input) in func at slow' $(FLAT_OUT)-fault/budget.log \
	  || { echo "fault: the completion inputs were not flagged"; exit 1; }
	@echo "fault: the completion inputs over their cut budget were flagged"
	@if $(FLAT_RUN) --out $(FLAT_OUT)-fault $(FLAT_ARGS) --part-spef $(FLAT_OUT)-fault/missing_{corner}.spef \
	  > $(FLAT_OUT)-fault/missing.log 2>&1; then cat $(FLAT_OUT)-fault/missing.log; \
	  echo "fault: a missing SPEF passed"; exit 1; fi
	@grep -q '^flat: FAIL missing .*missing_slow.spef' $(FLAT_OUT)-fault/missing.log \
	  || { cat $(FLAT_OUT)-fault/missing.log; echo "fault: the missing SPEF was not named"; exit 1; }
	@echo "fault: the missing SPEF stopped the check"

# The ECO top with its eight ECO partitions, from their sign-off runs
.PHONY: flat-timing-eco
flat-timing-eco:
	@$(FLAT_RUN) --out $(FLAT_OUT)-eco $(FLAT_ARGS) \
	  --top-netlist $(BUILD)/signoff/anqing_stt-eco/layout/final.v \
	  --top-spef '$(BUILD)/signoff/anqing_stt-eco/parasitics/{kit}.spef' \
	  --top-report $(BUILD)/signoff/anqing_stt-eco/report.json \
	  --part-netlist $(BUILD)/signoff/stt_part-eco/layout/final.v \
	  --part-spef '$(BUILD)/signoff/stt_part-eco/parasitics/{kit}.spef' \
	  --part-report $(BUILD)/signoff/stt_part-eco/report.json
