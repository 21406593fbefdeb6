# Anqing-STT build

SHELL := /bin/bash
BUILD ?= build
export BUILD

.PHONY: all ci bench mutants model model-test signoff

all: ci

-include tools/tools.mk
-include flow/flow.mk
-include flow/anqing_stt.mk
-include flow/eco.mk
-include scripts/checks.mk
-include scripts/flat.mk
-include eco/eco.mk
-include flow/handoff.mk

# check the RTL and bench against the locked limits, at both levels
# The partition's mutants take as long as the top's, so they run in the
# full sign-off only.
bench:
	signoff run signoff/anqing_stt.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench
	signoff run signoff/stt_part.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/bench-part

mutants:
	signoff run signoff/anqing_stt.toml --only mutants --out $(BUILD)/signoff/mutants

# run the protocol models (outside CI)
model:
	bash model/murphi/run.sh

# run the reference model's own tests
model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# everything that continuous integration runs
ci:
	bash scripts/ci.sh

# every level of both revisions to GDS, its sign-off, then the project's own checks
# The four sign-off runs go side by side where their layouts allow, and each
# renews its row of runs/signoff.csv. A failure stops none of the others.
# Each run gets its share of the cores, so that the four together neither
# oversubscribe the machine nor run it out of memory.
SIGNOFF_JOBS ?= 4
SIGNOFF_CORES ?= 3
signoff:
	@status=0; \
	$(MAKE) -k -j $(SIGNOFF_JOBS) SIGNOFF_FLAGS="--record -j $(SIGNOFF_CORES)" signoff-levels || status=1; \
	for target in checks eco-checks flat-timing flat-timing-eco; do \
	  $(MAKE) $$target || status=1; \
	done; \
	exit $$status

signoff-levels: stt_part-signoff anqing_stt-signoff stt_part-eco-signoff anqing_stt-eco-signoff

.PHONY: signoff-levels
