# Jura-DSP: synthesis, layout to GDS and the hand-off views, and the checks that CI runs

include tools/tools.mk
include tools/synth.mk
include tools/pnr.mk
include tools/checks.mk
include tools/scan.mk
include tools/sim.mk

.DEFAULT_GOAL := views
.DELETE_ON_ERROR:
.PHONY: check test-model test-scripts ci-signoff ci-early scan-shift-ci signoff signoff-checks feed-points-check \
    slack-comparison

SIGNOFF_CONFIG := signoff/$(TOP).toml

# what CI runs on every landing, each step counted
CHECK_STEPS := test-model ci-signoff bench-sim ci-flow ci-equivalence ci-early test-scripts gating xcheck scan-shift-ci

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

# the whole sign-off: every level to GDS and the views, the sign-off command, then the
# project's own checks on the routed layout
ROUTED_NETLIST := $(PNR_RESULTS)/9_eco.v
ROUTED_DB := $(PNR_RESULTS)/9_eco.odb
ROUTED_SPEF := build/views/$(TOP)_typ_1p20V_25C.spef
SIGNOFF_CHECKS := scan-shift xcheck gating power feed-points-check views-check timing-paths slack-comparison

signoff: views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	exit $$status

signoff-checks:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_CHECKS); do \
	    if $(MAKE) --no-print-directory $$step NETLIST=$(ROUTED_NETLIST) GATING_NETLIST=$(ROUTED_NETLIST) \
	        POWER_STAGE=route POWER_NETLIST=$(ROUTED_NETLIST) POWER_DB=$(ROUTED_DB) POWER_SPEF=$(ROUTED_SPEF); \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "sign-off check $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# capacitance of the decap cells that the flow's settings list
.PHONY: decap-capacitance
decap-capacitance:
	@mkdir -p build/decap
	cp scripts/decap/decap_capacitance.cir $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit build/decap/
	cd build/decap && PDK=ihp-sg13g2 PDK_ROOT=$(PDK_ROOT) ngspice -b decap_capacitance.cir > decap_capacitance.log 2>&1
	grep -E '^decap[48]_farad' build/decap/decap_capacitance.log

# the supply feed points of the sign-off configuration against the routed layout's stripes
feed-points-check: $(PNR_RESULTS)/9_eco.odb
	$(PYTHON) scripts/grid/feed_points.py --def $(PNR_RESULTS)/9_eco.def --check $(SIGNOFF_CONFIG)

# the flow's slack on the routed layout against that of a sign-off run, end by end
SLACK_SIGNOFF_DIR ?= build/signoff/$(TOP)
slack-comparison: $(PNR_RESULTS)/9_eco.odb
	$(PYTHON) scripts/correlation/compare_slack.py --flow $(PNR_REPORTS)/eco_slacks \
	    --signoff $(SLACK_SIGNOFF_DIR)/timing/func

# ECO 1 (release 1.1). The RTL, model and bench of release 1.0 stay as they are; the patches in eco/
# are applied to a copy, which synthesis, the bench and sign-off read through eco/design.json.
.PHONY: eco-src eco-synth eco-eqcheck-synth
ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_CONFIG := signoff/$(TOP)_eco1.toml

# The copy is refreshed by content, so unchanged files keep their dates.
eco-src:
	@rm -rf $(ECO_DIR)/src.new && mkdir -p $(ECO_DIR)/src.new $(ECO_SRC)
	@rsync -a --exclude __pycache__ rtl model tb $(ECO_DIR)/src.new/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR)/src.new < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; done
	@rsync -rc --delete $(ECO_DIR)/src.new/ $(ECO_SRC)/ && rm -rf $(ECO_DIR)/src.new
	@echo "eco: $(ECO_PATCHES) applied in $(ECO_SRC)"

eco-synth: eco-src
	$(MAKE) --no-print-directory synth RTL_DIR=$(ECO_SRC)/rtl SYNTH_DIR=$(ECO_SYNTH_DIR)

eco-eqcheck-synth: eco-src
	$(MAKE) --no-print-directory eqcheck-synth RTL_DIR=$(ECO_SRC)/rtl SYNTH_DIR=$(ECO_SYNTH_DIR)
