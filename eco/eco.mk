# ECO revision build

ECO_RTL_BUILD = $(BUILD)/eco
ECO_SOURCES = rtl tb
ECO_PATCHES = eco/overflow_group.patch eco/overflow_bench.patch

.PHONY: eco-rtl

# Copy the base RTL and bench, then patch the copy
# A patch that needs fuzz or leaves a reject stops the build and removes the
# copy, so that no run takes a partly patched mix.
eco-rtl: $(ECO_PATCHES)
	@rm -rf $(ECO_RTL_BUILD)
	@mkdir -p $(ECO_RTL_BUILD)
	@cp -r $(ECO_SOURCES) $(ECO_RTL_BUILD)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_RTL_BUILD) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	  || { echo "eco: $$patch does not apply to the base files"; rm -rf $(ECO_RTL_BUILD); exit 1; }; \
	done
	@echo "eco: patched copy in $(ECO_RTL_BUILD)"

.PHONY: eco-bench eco-coverage eco-mutants eco-bumps

# Check the ECO revision's RTL and bench at both levels
eco-bench: eco-rtl
	signoff run signoff/stt_part-eco.toml --only lock,design,bench --out $(BUILD)/signoff/eco-bench-part
	signoff run signoff/anqing_stt-eco.toml --only lock,design,bench --out $(BUILD)/signoff/eco-bench-top

eco-coverage: eco-rtl
	signoff run signoff/stt_part-eco.toml --only coverage --out $(BUILD)/signoff/eco-coverage-part
	signoff run signoff/anqing_stt-eco.toml --only coverage --out $(BUILD)/signoff/eco-coverage-top

eco-mutants: eco-rtl
	signoff run signoff/stt_part-eco.toml --only mutants --out $(BUILD)/signoff/eco-mutants-part
	signoff run signoff/anqing_stt-eco.toml --only mutants --out $(BUILD)/signoff/eco-mutants-top

# Write the ECO top's bump sources from the base top's supply mesh, which the ECO keeps
eco-bumps: $(BUILD)/anqing_stt/3_grid.odb flow/anqing_stt/bumps.py
	@python3 flow/anqing_stt/bumps.py --def $(BUILD)/anqing_stt/3_grid.def --toml signoff/anqing_stt-eco.toml \
	  --height $$(awk '/^DIEAREA/ {print $$8 / 1000}' $(BUILD)/anqing_stt/3_grid.def)
