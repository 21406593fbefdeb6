# ECO revision build

ECO_BUILD = $(BUILD)/eco
ECO_SOURCES = rtl tb
ECO_PATCHES = eco/overflow_group.patch eco/overflow_bench.patch

.PHONY: eco-rtl

# Copy the base RTL and bench, then patch the copy
# A patch that needs fuzz or leaves a reject stops the build and removes the
# copy, so that no run takes a partly patched mix.
eco-rtl: $(ECO_PATCHES)
	@rm -rf $(ECO_BUILD)
	@mkdir -p $(ECO_BUILD)
	@cp -r $(ECO_SOURCES) $(ECO_BUILD)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_BUILD) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	  || { echo "eco: $$patch does not apply to the base files"; rm -rf $(ECO_BUILD); exit 1; }; \
	done
	@echo "eco: patched copy in $(ECO_BUILD)"
