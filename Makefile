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
# A top's sign-off reads its partition's finished sign-off run (the levels
# check, and each partition's power), so the partitions are signed off first,
# while the tops are built, and the two tops after them. A failure stops none
# of the others, and each run renews its row of runs/signoff.csv. Each run
# gets its share of the cores, so that the runs together neither oversubscribe
# the machine nor run it out of memory; the two tops take 7 cores each, of 15.
SIGNOFF_CORES ?= 3
SIGNOFF_TOP_CORES ?= 7
signoff:
	@status=0; \
	$(MAKE) -k -j 4 SIGNOFF_FLAGS="--record -j $(SIGNOFF_CORES)" signoff-partitions || status=1; \
	$(MAKE) -k -j 2 SIGNOFF_FLAGS="--record -j $(SIGNOFF_TOP_CORES)" signoff-tops || status=1; \
	for target in checks eco-checks flat-timing flat-timing-eco; do \
	  $(MAKE) $$target || status=1; \
	done; \
	exit $$status

# The partitions' sign-off and views, with both tops built beside them
signoff-partitions: stt_part-signoff stt_part-eco-signoff stt_part-views stt_part-eco-views anqing_stt-final anqing_stt-eco-final
signoff-tops: anqing_stt-signoff anqing_stt-eco-signoff

.PHONY: signoff-partitions signoff-tops

# the release bars on each configuration, after make signoff
# A release run compares its figures with the record, so it runs on make
# signoff's build and builds nothing, each configuration in a folder of its
# own. A top's run reads its partition's finished sign-off run. Run it after
# make signoff, not beside it: six sign-off runs at once, four of them tops,
# ran the machine's 47 GB out and lost a top's run (run S02).
RELEASE_CONFIGS = stt_part stt_part-eco anqing_stt anqing_stt-eco
RELEASE_CORES ?= $(SIGNOFF_CORES)
RELEASE_TOP_CORES ?= $(SIGNOFF_TOP_CORES)
release:
	@status=0; \
	$(MAKE) -k -j 2 release-stt_part release-stt_part-eco || status=1; \
	$(MAKE) -k -j 2 RELEASE_CORES=$(RELEASE_TOP_CORES) release-anqing_stt release-anqing_stt-eco || status=1; \
	exit $$status
$(addprefix release-,$(RELEASE_CONFIGS)): release-%:
	signoff run signoff/$*.toml --release -j $(RELEASE_CORES) --out $(BUILD)/signoff/release-$*

.PHONY: release $(addprefix release-,$(RELEASE_CONFIGS))
