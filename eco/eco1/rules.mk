ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(foreach part,rtl tb model,$(wildcard eco/eco1/$(part).patch))
ECO1_SOURCES := $(sort $(shell find rtl tb model -type f -not -path '*/__pycache__/*' -not -name '*.pyc'))
ECO1_LEVELS := hpm_slice hpm_top

.PHONY: eco1-src eco1-synth eco1-bench $(foreach level,$(ECO1_LEVELS),eco1-$(level)-synth)

# patched sources
eco1-src: $(ECO1_SRC)/patched
$(ECO1_SRC)/inputs.sha: FORCE
	@$(STAMP) $@ $(ECO1_PATCHES) $(ECO1_SOURCES)
# no fuzz, so that a hunk which no longer matches the locked sources fails
$(ECO1_SRC)/patched: $(ECO1_SRC)/inputs.sha
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $@
	cp --parents $(ECO1_SOURCES) $(ECO1_SRC)/
	$(foreach patch,$(ECO1_PATCHES),patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SRC) < $(patch) && ) true
	touch $@

# synthesis of the patched RTL, with the release's script, macros and boxes
define eco1_synth_rules

ECO1_$(1)_RTL := $$(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$$($(1)_RTL))

eco1-$(1)-synth: $(ECO1)/$(1)/synth/$(1).v
$(ECO1)/$(1)/synth/inputs.sha: $(ECO1_SRC)/patched FORCE
	@$(STAMP) $$@ $$(ECO1_$(1)_RTL) tools/synth.tcl constraints/$(1)_func.sdc -- "$$($(1)_MACROS)" "$$($(1)_BOXES)"
# the synthesis call reads the level's RTL list by name, so the patched list stands in for it on this
# target alone; private keeps it from reaching the release stages through prerequisites
$(ECO1)/$(1)/synth/$(1).v: private $(1)_RTL = $$(ECO1_$(1)_RTL)
$(ECO1)/$(1)/synth/$(1).v: $(ECO1)/$(1)/synth/inputs.sha
	$$(call synthesize,$(1),$(ECO1)/$(1)/synth)

endef
$(foreach level,$(ECO1_LEVELS),$(eval $(call eco1_synth_rules,$(level))))

eco1-synth: $(foreach level,$(ECO1_LEVELS),eco1-$(level)-synth)

# testbench on the patched RTL
eco1-bench: eco1-src
	$(SIGNOFF) run signoff/hpm_top_eco1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/bench/hpm_top_eco1

# proofs that two mutants of release 1.1's draw cannot be shown at an output (README, Known weaknesses);
# each proof is also run on a mutant that an output shows, and must fail there
.PHONY: mutant-proofs
mutant-proofs: eco1-src
	$(PYTHON) tools/mutant_proofs.py $(ECO1_SRC)/rtl --out $(BUILD)/proofs

# whole sign-off of a level's layout after the ECO
signoff-eco1-%: eco1-%
	$(SIGNOFF) run signoff/$*_eco1.toml -j 8 --record --out $(BUILD)/signoff/$*_eco1

# layout stages and checks
include eco/eco1/layout.mk
