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

# every level to GDS, its sign-off, then the project's own checks
signoff:
	$(MAKE) stt_part-signoff
	$(MAKE) anqing_stt-signoff
	$(MAKE) stt_part-eco-signoff
	$(MAKE) anqing_stt-eco-signoff
	$(MAKE) checks
	$(MAKE) flat-timing
