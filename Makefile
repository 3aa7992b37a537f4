# Jura-DSP: synthesis, layout through placement, and the checks that CI runs

include tools/tools.mk
include tools/synth.mk
include tools/pnr.mk
include tools/checks.mk
include tools/scan.mk

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: check test-scripts ci-signoff ci-early

SIGNOFF_CONFIG := signoff/$(TOP).toml

# what CI runs on every landing
check: ci-signoff ci-flow ci-equivalence ci-early test-scripts

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

ci-early: $(PNR_REPORTS)/ci_check.passed
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_RESULTS)/5_scan_stitch.def

test-scripts: $(PNR_REPORTS)/ci_check.passed
	LAYOUT_LEFS="$(PNR_LEFS)" $(PYTHON) -m pytest -q scripts
