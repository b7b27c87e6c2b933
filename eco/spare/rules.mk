SPARE := $(BUILD)/spare
SPARE_SRC := $(SPARE)/src
# release 1.1's patches, then release 1.2's testbench patch on them
SPARE_PATCHES := $(ECO1_PATCHES) $(wildcard eco/spare/tb.patch)

.PHONY: spare-src spare-bench

# patched sources
spare-src: $(SPARE_SRC)/patched
$(SPARE_SRC)/inputs.sha: FORCE
	@mkdir -p $(SPARE_SRC)
	@$(STAMP) $@ $(SPARE_PATCHES) $(ECO1_SOURCES)
# no fuzz, so that a hunk which no longer matches fails
$(SPARE_SRC)/patched: $(SPARE_SRC)/inputs.sha
	rm -rf $(SPARE_SRC)/rtl $(SPARE_SRC)/tb $(SPARE_SRC)/model $@
	cp --parents $(ECO1_SOURCES) $(SPARE_SRC)/
	$(foreach patch,$(SPARE_PATCHES),patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(SPARE_SRC) < $(patch) && ) true
	touch $@

# testbench of release 1.2 on release 1.1's RTL
spare-bench: spare-src
	$(SIGNOFF) run signoff/hpm_top_spare.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/bench/hpm_top_spare

# layout stages and checks
include eco/spare/layout.mk
