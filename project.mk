SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

.PHONY: model test-model bench ci signoff

# protocol models, outside CI
model:
	$(PYTHON) proto/run_models.py

test-model: src
	$(PYTHON) -m pytest -q $(SRC)/model/tests

# testbench on the patched RTL
bench: src
	$(SIGNOFF) run signoff/hpm_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/bench/hpm_top

ci:
	scripts/ci.sh

# whole sign-off of a level's final layout, spare groups included
signoff-%: spare-% src
	$(SIGNOFF) run signoff/$*.toml -j 8 --record --out $(BUILD)/signoff/$*

# the release: every level laid out from the patched sources, the spare stage, the three whole sign-off runs
# and the project's checks; a failure in one sign-off run still lets the others run, and fails at the end
signoff: check-packages
	$(MAKE) spare-layout
	status=0; \
	$(MAKE) -k signoff-hpm_slice signoff-hpm_copy || status=1; \
	$(MAKE) -k signoff-hpm_top memory-derate spare-checks spare-flat-timing spare-clock-report spare-ir-grid \
		spare-inventory spare-layout-figures spare-pictures spare-handoff-compare || status=1; \
	exit $$status
