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

# release 1.0, then ECO 1 on its layouts: a failure in the release still lets the ECO run, and fails at the end
signoff: check-packages
	status=0; \
	$(MAKE) -k signoff-hpm_slice signoff-hpm_copy signoff-hpm_top checks flat-timing clock-report ir-grid || status=1; \
	$(MAKE) eco1-layout && $(MAKE) -k signoff-eco1-hpm_slice signoff-eco1-hpm_top eco1-checks eco1-flat-timing \
		eco1-clock-report eco1-ir-grid eco1-handoff || status=1; \
	exit $$status
