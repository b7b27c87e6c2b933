# Release 1.3: release 1.1's RTL, testbench and model patches, release 1.2's testbench patch and this
# release's own, on the frozen sources; the levels are laid out anew from them and get release 1.2's spare stage
SOURCE_FILES := $(sort $(shell find rtl tb model -type f -not -path '*/__pycache__/*' -not -name '*.pyc'))
SOURCE_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch eco/eco1/model.patch eco/spare/tb.patch \
	$(wildcard eco/release13/rtl.patch eco/release13/tb.patch eco/release13/model.patch)
SPARE := $(BUILD)/spare

.PHONY: src mutant-proofs memory-derate

# patched sources, with no fuzz, so that a hunk which no longer matches fails
src: $(SRC)/patched
$(SRC)/inputs.sha: FORCE
	@mkdir -p $(SRC)
	@$(STAMP) $@ $(SOURCE_PATCHES) $(SOURCE_FILES)
$(SRC)/patched: $(SRC)/inputs.sha
	rm -rf $(SRC)/rtl $(SRC)/tb $(SRC)/model $@
	cp --parents $(SOURCE_FILES) $(SRC)/
	$(foreach patch,$(SOURCE_PATCHES),patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(SRC) < $(patch) && ) true
	touch $@

# proofs that two mutants of the draw cannot be shown at an output (README, Known weaknesses); each proof is
# also run on a mutant that an output shows, and must fail there
mutant-proofs: src
	$(PYTHON) tools/mutant_proofs.py $(SRC)/rtl --out $(BUILD)/proofs

# the memories' derates in every level's constraints and in flat timing, against the kit's corner scaling
MEMORY_DERATE_SDC := $(foreach mode,func shift,constraints/hpm_slice_$(mode).sdc=fakeregfile_64x64 \
	constraints/hpm_copy_$(mode).sdc=fakeregfile_128x64 constraints/hpm_top_$(mode).sdc=fakeram_256x128,fakeram_256x64)
memory-derate:
	$(PYTHON) scripts/memory_derate.py --lib-dir $(PLATFORM_DIR)/lib/NLDM --sdc $(MEMORY_DERATE_SDC) \
		--flat flow/flat_timing.tcl=fakeregfile_64x64,fakeregfile_128x64,fakeram_256x128,fakeram_256x64

# spare stage on the routed levels, and the release's checks
include eco/spare/layout.mk
