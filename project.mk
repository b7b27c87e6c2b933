SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

.PHONY: model test-model bench ci signoff signoff-%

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

signoff:
	$(MAKE) -k signoff-hpm_slice signoff-hpm_copy signoff-hpm_top checks flat-timing clock-report ir-grid
