# Jura-DSP: synthesis, layout to GDS and the hand-off views, and the checks that CI runs

include tools/tools.mk
include tools/synth.mk
include tools/pnr.mk
include tools/checks.mk
include tools/scan.mk

.DEFAULT_GOAL := views
.DELETE_ON_ERROR:
.PHONY: check test-model test-scripts ci-signoff ci-early scan-shift-ci

SIGNOFF_CONFIG := signoff/$(TOP).toml

# what CI runs on every landing, each step counted
CHECK_STEPS := test-model ci-signoff ci-flow ci-equivalence ci-early test-scripts gating xcheck scan-shift-ci

check:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "check step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

test-model:
	$(PYTHON) -m pytest -q model

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

scan-shift-ci: $(PNR_REPORTS)/ci_check.passed
	$(MAKE) --no-print-directory scan-shift NETLIST=$(PNR_RESULTS)/5_scan_stitch.v

ci-early: $(PNR_REPORTS)/ci_check.passed
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_RESULTS)/5_scan_stitch.def --out build/signoff/early

test-scripts: $(PNR_REPORTS)/ci_check.passed
	LAYOUT_LEFS="$(PNR_LEFS)" $(PYTHON) -m pytest -q scripts
