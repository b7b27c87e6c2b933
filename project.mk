SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

.PHONY: model test-model bench ci signoff signoff-1.0 signoff-1.1

# protocol models, outside CI
model:
	$(PYTHON) proto/run_models.py

test-model:
	$(PYTHON) -m pytest -q model/tests

# testbench on the RTL
bench:
	$(SIGNOFF) run signoff/hpm_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/bench/hpm_top

ci:
	scripts/ci.sh

# whole sign-off and checks
signoff-%: %-final
	$(SIGNOFF) run signoff/$*.toml -j 8 --record --out $(BUILD)/signoff/$*

# release 1.2, the newest: the layouts of releases 1.0 and 1.1 that it starts from, held to their records'
# digests, then the spare stage, its whole sign-off runs and the project's checks; a failure in one sign-off run
# still lets the others run, and fails at the end
signoff: check-packages
	$(MAKE) release-layouts
	$(MAKE) spare-layout
	status=0; \
	$(MAKE) -k signoff-spare-hpm_slice signoff-spare-hpm_copy || status=1; \
	$(MAKE) -k signoff-spare-hpm_top spare-checks spare-flat-timing spare-clock-report spare-ir-grid spare-inventory \
		spare-layout-figures spare-pictures spare-handoff-compare || status=1; \
	exit $$status

# release 1.0 in full
signoff-1.0: check-packages
	$(MAKE) -k signoff-hpm_slice signoff-hpm_copy signoff-hpm_top checks flat-timing clock-report ir-grid \
		release-handoff-compare

# release 1.1 in full: ECO 1 on release 1.0's layouts, with release 1.0's copy engine
signoff-1.1: check-packages
	$(MAKE) eco1-layout
	$(MAKE) -k signoff-hpm_copy signoff-eco1-hpm_slice signoff-eco1-hpm_top eco1-checks eco1-flat-timing \
		eco1-clock-report eco1-ir-grid eco1-layout-figures eco1-handoff-compare

# the layouts of releases 1.0 and 1.1, which must equal their records' final GDS
RELEASE_1.0_RECORD := runs/2026-12-22-release.rst
RELEASE_1.1_RECORD := runs/2026-12-22-release-1.1.rst
.PHONY: release-layouts
release-layouts:
	$(MAKE) hpm_slice hpm_copy hpm_top eco1-layout
	$(PYTHON) scripts/release_digests.py $(RELEASE_1.0_RECORD) hpm_slice.gds=$(BUILD)/hpm_slice/final/hpm_slice.gds \
		hpm_copy.gds=$(BUILD)/hpm_copy/final/hpm_copy.gds hpm_top.gds=$(BUILD)/hpm_top/final/hpm_top.gds
	$(PYTHON) scripts/release_digests.py $(RELEASE_1.1_RECORD) hpm_slice.gds=$(ECO1)/hpm_slice/final/hpm_slice.gds \
		hpm_copy.gds=$(BUILD)/hpm_copy/final/hpm_copy.gds hpm_top.gds=$(ECO1)/hpm_top/final/hpm_top.gds
