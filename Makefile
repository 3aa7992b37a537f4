# Jura-DSP: synthesis, layout to GDS and the hand-off views, and the checks that CI runs

include tools/tools.mk
include tools/synth.mk
include tools/mutant.mk
include tools/pnr.mk
include tools/checks.mk
include tools/scan.mk
include tools/sim.mk

.DEFAULT_GOAL := views
.DELETE_ON_ERROR:
.PHONY: check test-model test-model-eco1 test-scripts ci-signoff ci-signoff-eco1 ci-early scan-shift-ci signoff signoff-checks feed-points-check \
    slack-comparison

SIGNOFF_CONFIG := signoff/$(TOP).toml

# ECO 1 (release 1.1). The RTL, model and bench of release 1.0 stay as they are; the patches in eco/
# are applied to a copy, which synthesis, the bench and sign-off read through eco/design.json.
.PHONY: eco-src eco-synth
ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_CONFIG := signoff/$(TOP)_eco1.toml

# What CI runs on every landing, each step counted. The steps run in seven groups side by side, each
# group's steps in turn: the groups share no build folder (release 1.0's layout, release 2.0's,
# release 2.1's with release 2.2's patch on it, release 3.0's, and the benches in three). Each step's output is in
# build/check/STEP.log; a failing step's last lines are printed.
CHECK_GROUPS := CHECK_RELEASE CHECK_GRADE CHECK_SPARES CHECK_BENCH CHECK_BENCH_GRADE CHECK_COMPACT CHECK_BENCH_COMPACT
CHECK_RELEASE := ci-flow ci-equivalence ci-early scan-shift-ci test-scripts gating xcheck
CHECK_GRADE := grade-ci-flow grade-ci-equivalence ci-early-133mhz ci-signoff-eco2
CHECK_SPARES := ci-spare-check spares-ci-equivalence ci-early-spares eco2-ci-equivalence eco2-ci-equivalence-selftest
CHECK_BENCH := test-model test-model-eco1 test-model-eco2 ci-signoff ci-signoff-eco1 eco-equivalence
CHECK_BENCH_GRADE := bench-sim ci-signoff-133mhz ci-signoff-spares wait-states wait-states-eco2
CHECK_COMPACT := ci-early-compact compact-ci-equivalence ci-spare-check-compact
CHECK_BENCH_COMPACT := ci-signoff-compact
CHECK_STEPS := $(foreach group,$(CHECK_GROUPS),$($(group)))

# $(1) the steps of one group
define check_group
( for step in $(1); do \
    start=$$(date +%s); \
    if $(MAKE) --no-print-directory $$step > build/check/$$step.log 2>&1; then result=passed; else result=failed; fi; \
    echo $$result > build/check/$$step.result; \
    echo "check step $$step $$result in $$(( $$(date +%s) - start )) s"; \
  done ) &
endef

check:
	@rm -rf build/check && mkdir -p build/check; start=$$(date +%s); \
	$(MAKE) --no-print-directory eco2-src > build/check/eco-src.log 2>&1 || { cat build/check/eco-src.log; exit 1; }; \
	$(foreach group,$(CHECK_GROUPS),$(call check_group,$($(group)))) \
	wait; \
	passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	    if [ "$$(cat build/check/$$step.result 2>/dev/null)" = passed ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "check step $$step failed; the end of build/check/$$step.log:"; \
	        tail -40 build/check/$$step.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed, in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

test-model:
	$(PYTHON) -m pytest -q model

# the patched model's tests, in the ECO's copy
test-model-eco1: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# the patched bench through the ECO's configuration
ci-signoff-eco1: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco1

scan-shift-ci: $(PNR_REPORTS)/ci_check.passed
	$(MAKE) --no-print-directory scan-shift NETLIST=$(PNR_RESULTS)/5_scan_stitch.v

ci-early: $(PNR_REPORTS)/ci_check.passed
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_RESULTS)/5_scan_stitch.def --out build/signoff/early

test-scripts: $(PNR_REPORTS)/ci_check.passed
	LAYOUT_LEFS="$(PNR_LEFS)" LAYOUT_TOOL=$(LAYOUT_TOOL) $(PYTHON) -m pytest -q scripts

# The whole sign-off: release 1.0, the ECO of release 1.1, the 133 MHz grade of release 2.0, its
# base-layer revision with spares, release 2.1, the metal change of release 2.2 and the compact
# derivative, release 3.0, to GDS and their views, the six sign-off configurations in two waves, and
# meanwhile the project's own checks on each routed layout (releases 2.1, 2.2 and 3.0 with the spare
# check, 3.0 with the clock window) and the committed placement patch of release 2.2 against the one
# the routed layout gives. The setup reserve of releases 2.1 and 3.0 is read from their sign-off
# timing once those runs have ended; release 2.2's, which the change may spend, is reported.
# The worst-path tables and the flow-to-sign-off slack comparison follow as reports and
# are not counted.
SIGNOFF_CHECKS := scan-shift xcheck gating power floorplan-check feed-points-check views-check
SIGNOFF_REPORTS := timing-paths slack-comparison
# The six runs go in two waves, releases 1.0, 1.1 and 2.0 with the own checks and then 2.1, 2.2 and 3.0:
# all five side by side took the build machine's 47 GB, at 8 threads each and at 4, and the kernel's
# out-of-memory killer stopped a check of release 2.1 and the whole run of 2.2 (run p28).
SIGNOFF_THREADS := 8

ROUTED_NETLIST := $(PNR_RESULTS)/9_eco.v
ROUTED_DB := $(PNR_RESULTS)/9_eco.odb
ROUTED_DEF := $(PNR_RESULTS)/9_eco.def
ROUTED_SPEF := build/views/$(TOP)_typ_1p20V_25C.spef
RELEASE_CHECK_VARS := NETLIST=$(ROUTED_NETLIST) GATING_NETLIST=$(ROUTED_NETLIST) POWER_STAGE=route \
    POWER_NETLIST=$(ROUTED_NETLIST) POWER_DB=$(ROUTED_DB) POWER_SPEF=$(ROUTED_SPEF) FEED_DEF=$(ROUTED_DEF) \
    FEED_CONFIG=$(SIGNOFF_CONFIG) FLOORPLAN_CHECK_DEF=$(ROUTED_DEF) SIGNOFF_DIR=build/signoff/$(TOP)

ECO_RESULTS := $(ECO_DIR)/pnr/results
ECO_ROUTED_NETLIST := $(ECO_RESULTS)/eco1.v
ECO_DEF := $(ECO_RESULTS)/eco1.def
# The ECO's RTL and synthesis folders are passed to the steps that read them and never as RTL_DIR or
# SYNTH_DIR, which would make release 1.0's layout rebuild from the patched netlist. Its views are
# built before the checks.
ECO_CHECK_VARS := XCHECK_RTL_DIR=$(ECO_SRC)/rtl TB_DIR=$(ECO_SRC)/tb POWER_PACKAGE=$(ECO_SRC)/rtl/jura_pkg.sv \
    VIEWS_EQUIVALENCE_VARS="RTL_DIR=$(ECO_SRC)/rtl SYNTH_DIR=$(ECO_SYNTH_DIR)" NETLIST=$(ECO_ROUTED_NETLIST) \
    GATING_NETLIST=$(ECO_ROUTED_NETLIST) GATING_DIR=build/checks/gating_eco1 XCHECK_DIR=build/checks/xcheck_eco1 \
    POWER_STAGE=eco1_route POWER_NETLIST=$(ECO_ROUTED_NETLIST) POWER_DB=$(ECO_RESULTS)/eco1.odb \
    POWER_SPEF=$(ECO_DIR)/views/$(TOP)_typ_1p20V_25C.spef FEED_DEF=$(ECO_DEF) FEED_CONFIG=$(ECO_CONFIG) \
    FLOORPLAN_CHECK_DEF=$(ECO_DEF) VIEWS_DIR=$(ECO_DIR)/views VIEWS_CHECK_DEF=$(ECO_DEF) VIEWS_CHECK_TARGET= \
    VIEWS_REFERENCE_LEF=build/views/$(TOP).lef VIEWS_EQUIVALENCE_DIR=build/equivalence_views_eco1 \
    SIGNOFF_DIR=build/signoff/$(TOP)_eco1 SLACK_FLOW=$(ECO_DIR)/pnr/reports/eco1_slacks

.PHONY: signoff-checks-eco1 signoff-reports signoff-reports-eco1
# Release 2.2's stage, with its patched sources and their synthesis that its sign-off reads, is built in
# the recipe, so that a failure of it leaves the other four releases' sign-off running; it then counts
# as a failure of the whole run.
signoff: views eco eco-views grade-views spares-views compact-views
	@mkdir -p build/signoff; status=0; \
	if $(MAKE) --no-print-directory eco2-views eco2-synth > build/signoff/eco2_views.log 2>&1; then eco2_built=1; \
	else eco2_built=0; status=1; echo "release 2.2's layout or views failed: build/signoff/eco2_views.log"; fi; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) > build/signoff/release.log 2>&1 & release=$$!; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) > build/signoff/eco1.log 2>&1 & eco=$$!; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_THREADS) > build/signoff/133mhz.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	$(MAKE) --no-print-directory signoff-checks-eco1 || status=1; \
	$(MAKE) --no-print-directory signoff-checks-133mhz || status=1; \
	$(MAKE) --no-print-directory signoff-checks-spares || status=1; \
	if [ $$eco2_built = 1 ]; then $(MAKE) --no-print-directory signoff-checks-eco2 || status=1; fi; \
	$(MAKE) --no-print-directory eco2-placement-patch-check || status=1; \
	$(MAKE) --no-print-directory signoff-checks-compact || status=1; \
	wait $$release || status=1; wait $$eco || status=1; wait $$grade || status=1; \
	signoff run $(SPARES_CONFIG) -j $(SIGNOFF_THREADS) > build/signoff/spares.log 2>&1 & spares=$$!; \
	if [ $$eco2_built = 1 ]; then signoff run $(ECO2_CONFIG) -j $(SIGNOFF_THREADS) > build/signoff/eco2.log 2>&1 & eco2=$$!; \
	else echo "release 2.2 not signed off: its layout failed" > build/signoff/eco2.log; eco2=; fi; \
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_THREADS) > build/signoff/compact.log 2>&1 & compact=$$!; \
	wait $$spares || status=1; \
	if [ -n "$$eco2" ]; then wait $$eco2 || status=1; fi; \
	wait $$compact || status=1; \
	$(MAKE) --no-print-directory setup-reserve SIGNOFF_DIR=build/signoff/$(TOP)_133mhz_spares || status=1; \
	$(MAKE) --no-print-directory setup-reserve SIGNOFF_DIR=build/signoff/$(TOP)_133mhz_compact || status=1; \
	cat build/signoff/release.log build/signoff/eco1.log build/signoff/133mhz.log build/signoff/spares.log \
	    build/signoff/eco2.log build/signoff/compact.log; \
	$(MAKE) --no-print-directory signoff-reports signoff-reports-eco1 signoff-reports-133mhz signoff-reports-spares \
	    signoff-reports-eco2 signoff-reports-compact; \
	exit $$status

# $(1) variables of the layout, $(2) the checks if not the release's
define own_checks
	@passed=0; failed=0; \
	for step in $(or $(2),$(SIGNOFF_CHECKS)); do \
	    if $(MAKE) --no-print-directory $$step $(1); \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "sign-off check $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

signoff-checks:
	$(call own_checks,$(RELEASE_CHECK_VARS))

signoff-checks-eco1:
	$(call own_checks,$(ECO_CHECK_VARS))

signoff-reports:
	-$(MAKE) --no-print-directory $(SIGNOFF_REPORTS) $(RELEASE_CHECK_VARS)

signoff-reports-eco1:
	-$(MAKE) --no-print-directory $(SIGNOFF_REPORTS) $(ECO_CHECK_VARS) TIMING_PATHS_DIR=build/checks/timing_paths_eco1

# capacitance of the decap cells that the flow's settings list
.PHONY: decap-capacitance
decap-capacitance:
	@mkdir -p build/decap
	cp scripts/decap/decap_capacitance.cir $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit build/decap/
	cd build/decap && PDK=ihp-sg13g2 PDK_ROOT=$(PDK_ROOT) ngspice -b decap_capacitance.cir > decap_capacitance.log 2>&1
	grep -E '^decap[48]_farad' build/decap/decap_capacitance.log

# the supply feed points of the sign-off configuration against the routed layout's stripes
FEED_DEF ?= $(PNR_RESULTS)/9_eco.def
FEED_CONFIG ?= $(SIGNOFF_CONFIG)
feed-points-check:
	@test -f $(FEED_DEF) || { echo "feed points: no layout '$(FEED_DEF)'"; exit 1; }
	$(PYTHON) scripts/grid/feed_points.py --def $(FEED_DEF) --check $(FEED_CONFIG)

# the flow's slack on the routed layout against that of a sign-off run, end by end
SLACK_SIGNOFF_DIR ?= $(or $(SIGNOFF_DIR),build/signoff/$(TOP))
SLACK_FLOW ?= $(PNR_REPORTS)/eco_slacks
slack-comparison:
	$(PYTHON) scripts/correlation/compare_slack.py --flow $(SLACK_FLOW) --signoff $(SLACK_SIGNOFF_DIR)/timing/func

# ECO 1: the patched copy and its synthesis
# The copy is refreshed by content, so unchanged files keep their dates.
# Each run patches a folder of its own, so that runs side by side (make check) do not meet.
eco-src:
	@mkdir -p $(ECO_SRC) && new=$$(mktemp -d $(ECO_DIR)/src.new.XXXXXX) && \
	rsync -a --exclude __pycache__ rtl model tb $$new/ && \
	rsync -aR tests/cases $$new/ && \
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $$new < $$patch \
	    || { echo "eco: $$patch does not apply"; rm -rf $$new; exit 1; }; done && \
	rsync -rc --delete $$new/ $(ECO_SRC)/ && rm -rf $$new
	@echo "eco: $(ECO_PATCHES) applied in $(ECO_SRC)"

eco-synth: eco-src
	$(MAKE) --no-print-directory synth RTL_DIR=$(ECO_SRC)/rtl SYNTH_DIR=$(ECO_SYNTH_DIR)


# ECO 1: its layout from release 1.0's routed database, its views and picture
include tools/eco.mk

# wait states of single bus accesses against the hclk phase, at 8.695 ns and 7.5 ns
include tools/wait_states.mk
include tools/eco2.mk

# Release 2.0, the 133 MHz grade: its own RTL, constraints and settings through the same flow, in a
# folder of its own. Any target runs for the grade as grade-TARGET, such as grade-place or grade-views.
GRADE_DIR := build/grade_133mhz
GRADE_CONFIG := signoff/$(TOP)_133mhz.toml
GRADE_VARS := RTL_DIR=rtl_133mhz SYNTH_DIR=$(GRADE_DIR)/synth SDC_FUNC=constraints/grade_133mhz/func.sdc \
    SDC_SHIFT=constraints/grade_133mhz/shift.sdc PNR_DIR=$(GRADE_DIR)/pnr VIEWS_DIR=$(GRADE_DIR)/views \
    FLOW_SETTINGS=flow/config_133mhz.mk
.PHONY: grade
grade: grade-views

grade-%:
	$(MAKE) --no-print-directory $* $(GRADE_VARS)

# the grade's own checks read its routed layout, its views and the patched bench of release 1.1
GRADE_RESULTS := $(GRADE_DIR)/pnr/results
GRADE_ROUTED_NETLIST := $(GRADE_RESULTS)/9_eco.v
GRADE_DEF := $(GRADE_RESULTS)/9_eco.def
GRADE_CHECK_VARS := $(GRADE_VARS) TB_DIR=$(ECO_SRC)/tb NETLIST=$(GRADE_ROUTED_NETLIST) SCAN_DIR=build/scan/grade_133mhz \
    GATING_NETLIST=$(GRADE_ROUTED_NETLIST) GATING_DIR=build/checks/gating_133mhz XCHECK_DIR=build/checks/xcheck_133mhz \
    POWER_STAGE=grade_133mhz_route POWER_NETLIST=$(GRADE_ROUTED_NETLIST) POWER_DB=$(GRADE_RESULTS)/9_eco.odb \
    POWER_SPEF=$(GRADE_DIR)/views/$(TOP)_typ_1p20V_25C.spef CLK_PERIOD_NS=7.48 FEED_DEF=$(GRADE_DEF) \
    FEED_CONFIG=$(GRADE_CONFIG) FLOORPLAN_CHECK_DEF=$(GRADE_DEF) VIEWS_CHECK_DEF=$(GRADE_DEF) \
    VIEWS_REFERENCE_LEF=build/views/$(TOP).lef VIEWS_EQUIVALENCE_DIR=build/equivalence_views_133mhz \
    SIGNOFF_DIR=build/signoff/$(TOP)_133mhz SLACK_FLOW=$(GRADE_DIR)/pnr/reports/eco_slacks \
    TIMING_PATHS_DIR=build/checks/timing_paths_133mhz

.PHONY: signoff-checks-133mhz signoff-reports-133mhz ci-signoff-133mhz ci-early-133mhz
signoff-checks-133mhz: eco-src
	$(call own_checks,$(GRADE_CHECK_VARS))

signoff-reports-133mhz:
	-$(MAKE) --no-print-directory $(SIGNOFF_REPORTS) $(GRADE_CHECK_VARS)

# the grade's RTL through the patched bench of release 1.1
ci-signoff-133mhz: eco-src
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_133mhz

ci-early-133mhz:
	$(MAKE) --no-print-directory ci-flow $(GRADE_VARS)
	signoff run $(GRADE_CONFIG) --early $(GRADE_RESULTS)/5_scan_stitch.def --out build/signoff/early_133mhz

# Release 2.1: the grade with spare-cell islands and a metal-programmable version field in its base
# layers; its own RTL, the grade's settings and then its own, and a folder of its own. Any target runs
# for it as spares-TARGET, such as spares-place or spares-views.
SPARES_DIR := build/spares
SPARES_CONFIG := signoff/$(TOP)_133mhz_spares.toml
SPARES_VARS := RTL_DIR=rtl_133mhz_spares SYNTH_DIR=$(SPARES_DIR)/synth SDC_FUNC=constraints/grade_133mhz/func.sdc \
    SDC_SHIFT=constraints/grade_133mhz/shift.sdc PNR_DIR=$(SPARES_DIR)/pnr VIEWS_DIR=$(SPARES_DIR)/views \
    FLOW_SETTINGS="flow/config_133mhz.mk flow/config_spares.mk"
.PHONY: spares
spares: spares-views

spares-%:
	$(MAKE) --no-print-directory $* $(SPARES_VARS)

# The spare check of a layout, SPARE_CHECK_DEF, against the spare map of its global placement and the
# specification's table; its report beside the layout's reports
.PHONY: spare-check
SPARE_CHECK_DEF ?= $(PNR_RESULTS)/9_eco.def
spare-check:
	@test -f $(SPARE_CHECK_DEF) || { echo "spare check: no layout '$(SPARE_CHECK_DEF)'"; exit 1; }
	$(PYTHON) scripts/spares/check_spares.py --def $(SPARE_CHECK_DEF) --lef $(PNR_LEFS) \
	    --targets flow/spare_targets.txt --map $(PNR_REPORTS)/spare_map.tsv \
	    --report $(PNR_REPORTS)/spare_check_$(basename $(notdir $(SPARE_CHECK_DEF))).txt $(SPARE_CHECK_OPTIONS)

# The spare map of release 2.1's routed layout for the integration notes, written by the spare check
.PHONY: spare-map-doc
SPARE_MAP_DOC := doc/spare_map_release_2_1.tsv
spare-map-doc:
	$(MAKE) --no-print-directory spares-spare-check SPARE_CHECK_DEF=$(SPARES_DEF) \
	    SPARE_CHECK_OPTIONS="--write-map $(SPARES_DIR)/spare_map_routed.tsv"
	{ echo "# Spare map of release 2.1, generated by make spare-map-doc (scripts/spares/check_spares.py"; \
	  echo "# --write-map) from the routed DEF: island, clock, centre of its cells in um, cells as name:cell"; \
	  cat $(SPARES_DIR)/spare_map_routed.tsv; } > $(SPARE_MAP_DOC)

# Every max-delay end of a sign-off run keeps the setup reserve (release 2.1: 0.3 ns)
.PHONY: setup-reserve
SETUP_RESERVE_NS ?= 0.3
setup-reserve:
	$(PYTHON) scripts/timing/setup_reserve.py --timing $(SIGNOFF_DIR)/timing --reserve $(SETUP_RESERVE_NS) --classes 12

# Release 2.1's own checks read its routed layout, its views and the patched bench of release 1.1,
# and add the spare check and the setup reserve to the release's.
SPARES_RESULTS := $(SPARES_DIR)/pnr/results
SPARES_ROUTED_NETLIST := $(SPARES_RESULTS)/9_eco.v
SPARES_DEF := $(SPARES_RESULTS)/9_eco.def
SPARES_CHECK_VARS := $(SPARES_VARS) TB_DIR=$(ECO_SRC)/tb NETLIST=$(SPARES_ROUTED_NETLIST) SCAN_DIR=build/scan/spares \
    GATING_NETLIST=$(SPARES_ROUTED_NETLIST) GATING_DIR=build/checks/gating_spares XCHECK_DIR=build/checks/xcheck_spares \
    POWER_STAGE=spares_route POWER_NETLIST=$(SPARES_ROUTED_NETLIST) POWER_DB=$(SPARES_RESULTS)/9_eco.odb \
    POWER_SPEF=$(SPARES_DIR)/views/$(TOP)_typ_1p20V_25C.spef CLK_PERIOD_NS=7.48 FEED_DEF=$(SPARES_DEF) \
    FEED_CONFIG=$(SPARES_CONFIG) FLOORPLAN_CHECK_DEF=$(SPARES_DEF) VIEWS_CHECK_DEF=$(SPARES_DEF) \
    VIEWS_REFERENCE_LEF=$(GRADE_DIR)/views/$(TOP).lef VIEWS_EQUIVALENCE_DIR=build/equivalence_views_spares \
    SIGNOFF_DIR=build/signoff/$(TOP)_133mhz_spares SLACK_FLOW=$(SPARES_DIR)/pnr/reports/eco_slacks \
    TIMING_PATHS_DIR=build/checks/timing_paths_spares SPARE_CHECK_DEF=$(SPARES_DEF)
SPARES_SIGNOFF_CHECKS := $(SIGNOFF_CHECKS) spare-check

.PHONY: signoff-checks-spares signoff-reports-spares ci-signoff-spares ci-early-spares ci-spare-check
signoff-checks-spares: eco-src
	$(call own_checks,$(SPARES_CHECK_VARS),$(SPARES_SIGNOFF_CHECKS))

signoff-reports-spares:
	-$(MAKE) --no-print-directory $(SIGNOFF_REPORTS) $(SPARES_CHECK_VARS)
	-$(MAKE) --no-print-directory power-groups-spares

# Idle power of release 2.1 against release 2.0 by group of instances: where the spares' power goes.
# It reads the idle runs of both releases' power checks.
.PHONY: power-groups-spares
power-groups-spares:
	$(PYTHON) scripts/power/power_groups.py --before build/power/grade_133mhz_route/idle.instances.tsv \
	    --after build/power/spares_route/idle.instances.tsv

# In CI release 2.1 runs what differs from release 2.0: its RTL (the version field) through the bench,
# and its flow with the islands through the stitched placement, the spare and floorplan checks, the
# equivalence of the placed netlist and the early sign-off.
ci-signoff-spares: eco-src
	signoff run $(SPARES_CONFIG) --only lock,design,bench --out build/signoff/ci_spares

ci-spare-check:
	$(MAKE) --no-print-directory spares-ci-flow
	$(MAKE) --no-print-directory spares-spare-check SPARE_CHECK_DEF=$(SPARES_RESULTS)/5_scan_stitch.def

ci-early-spares:
	$(MAKE) --no-print-directory ci-flow $(SPARES_VARS)
	signoff run $(SPARES_CONFIG) --early $(SPARES_RESULTS)/5_scan_stitch.def --out build/signoff/early_spares

# Release 1.1's routed layout timed at the grade's period, its failing ends by class
.PHONY: probe-133mhz
probe-133mhz: eco
	PROBE_DB=$(ECO_RESULTS)/eco1.odb $(MAKE) --no-print-directory layout-trial TRIAL_SCRIPT=flow/probe_period.tcl \
	    TRIAL_DIR=$(GRADE_DIR)/probe SDC_FUNC=constraints/grade_133mhz/func.sdc
	$(PYTHON) scripts/timing/end_classes.py $(GRADE_DIR)/probe/probe_slacks_slow.tsv | tee $(GRADE_DIR)/probe/end_classes.txt

# Release 2.2 (ECO 2): reserved-opcode status, made in metal only on release 2.1's routed database.
# Its RTL is release 2.1's with eco2/rtl.patch, its model and bench release 1.1's patched copy (from
# eco-src) with eco2/model.patch and eco2/tb.patch; each run patches a folder of its own.
.PHONY: eco2-src eco2-synth
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco2/*.patch))
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_CONFIG := signoff/$(TOP)_133mhz_eco2.toml
ECO2_VARS := RTL_DIR=$(ECO2_SRC)/rtl SYNTH_DIR=$(ECO2_SYNTH_DIR) SDC_FUNC=constraints/grade_133mhz/func.sdc \
    SDC_SHIFT=constraints/grade_133mhz/shift.sdc

eco2-src: eco-src
	@mkdir -p $(ECO2_SRC) && new=$$(mktemp -d $(ECO2_DIR)/src.new.XXXXXX) && \
	mkdir -p $$new/rtl && rsync -a rtl_133mhz_spares/ $$new/rtl/ && \
	rsync -a --exclude __pycache__ $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $$new/ && \
	for patch in $(ECO2_PATCHES); do \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $$new < $$patch \
	    || { echo "eco2: $$patch does not apply"; rm -rf $$new; exit 1; }; done && \
	rsync -rc --delete $$new/ $(ECO2_SRC)/ && rm -rf $$new
	@echo "eco2: $(ECO2_PATCHES) applied in $(ECO2_SRC)"

eco2-synth: eco2-src
	$(MAKE) --no-print-directory synth $(ECO2_VARS)

# the patch on release 2.1's placement and its proof ahead of routing
include tools/eco2_patch.mk

# Release 2.2's own checks read its layout (release 2.1's with the metal change), its views and its
# bench, take the patch's spliced spares, hold every spare to the patch and the version to 0x03. The
# netlist's equivalence is sign-off's equiv and rtl, since eqcheck gives no answer on it.
ECO2_LAYOUT_RESULTS := $(ECO2_DIR)/pnr/results
ECO2_ROUTED_NETLIST := $(ECO2_LAYOUT_RESULTS)/eco2.v
ECO2_DEF := $(ECO2_LAYOUT_RESULTS)/eco2.def
ECO2_CHECK_VARS := $(SPARES_VARS) XCHECK_RTL_DIR=$(ECO2_SRC)/rtl TB_DIR=$(ECO2_SRC)/tb POWER_PACKAGE=$(ECO2_SRC)/rtl/jura_pkg.sv \
    NETLIST=$(ECO2_ROUTED_NETLIST) SCAN_DIR=build/scan/eco2 SCAN_SPLICED=$(ECO2_PATCH) FLOORPLAN_SPLICED=$(ECO2_PATCH) \
    GATING_NETLIST=$(ECO2_ROUTED_NETLIST) GATING_DIR=build/checks/gating_eco2 XCHECK_DIR=build/checks/xcheck_eco2 \
    POWER_STAGE=eco2_route POWER_NETLIST=$(ECO2_ROUTED_NETLIST) POWER_DB=$(ECO2_LAYOUT_RESULTS)/eco2.odb \
    POWER_SPEF=$(ECO2_DIR)/views/$(TOP)_typ_1p20V_25C.spef CLK_PERIOD_NS=7.48 FEED_DEF=$(ECO2_DEF) \
    FEED_CONFIG=$(ECO2_CONFIG) FLOORPLAN_CHECK_DEF=$(ECO2_DEF) VIEWS_DIR=$(ECO2_DIR)/views VIEWS_CHECK_DEF=$(ECO2_DEF) \
    VIEWS_CHECK_TARGET= VIEWS_REFERENCE_LEF=$(GRADE_DIR)/views/$(TOP).lef \
    VIEWS_EQUIVALENCE_ELSEWHERE="sign-off's equiv and rtl checks of release 2.2 prove this netlist" \
    SIGNOFF_DIR=build/signoff/$(TOP)_133mhz_eco2 SLACK_FLOW=$(ECO2_DIR)/pnr/reports/eco2_func_slacks \
    TIMING_PATHS_DIR=build/checks/timing_paths_eco2 SPARE_CHECK_DEF=$(ECO2_DEF) \
    SPARE_CHECK_OPTIONS="--patch $(ECO2_PATCH) --expect-version 0x03"
ECO2_SIGNOFF_CHECKS := $(SIGNOFF_CHECKS) spare-check

.PHONY: signoff-checks-eco2 signoff-reports-eco2 ci-signoff-eco2 test-model-eco2
signoff-checks-eco2: eco2-src
	$(call own_checks,$(ECO2_CHECK_VARS),$(ECO2_SIGNOFF_CHECKS))

signoff-reports-eco2:
	-$(MAKE) --no-print-directory $(SIGNOFF_REPORTS) setup-reserve $(ECO2_CHECK_VARS)

# the patched model's tests, in release 2.2's copy
test-model-eco2: eco2-src
	cd $(ECO2_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

# release 2.2's RTL through its bench, coverage and mutants
ci-signoff-eco2: eco2-src
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco2

# Release 3.0: the compact derivative, release 2.2's function at the grade's clock on an outline 8% smaller,
# with spares, the version field and idle power rebuilt in its base layers. Its own RTL, the grade's and
# release 2.1's settings and then its own, and a folder of its own: any target runs as compact-TARGET.
COMPACT_DIR := build/compact
COMPACT_CONFIG := signoff/$(TOP)_133mhz_compact.toml
COMPACT_VARS := RTL_DIR=rtl_compact SYNTH_DIR=$(COMPACT_DIR)/synth SDC_FUNC=constraints/grade_133mhz/func.sdc \
    SDC_SHIFT=constraints/grade_133mhz/shift.sdc PNR_DIR=$(COMPACT_DIR)/pnr VIEWS_DIR=$(COMPACT_DIR)/views \
    FLOW_SETTINGS="flow/config_133mhz.mk flow/config_spares.mk flow/config_compact.mk"
.PHONY: compact
compact: compact-views

compact-%:
	$(MAKE) --no-print-directory $* $(COMPACT_VARS)

# Release 3.0's own checks read its routed layout, its views and release 2.2's bench, and add the
# spare check with the narrower exemption, the version pairs beside their register, the regional gates
# and the idle limit of 7.5%. Its outline is new, so no released LEF stands as the views' reference.
COMPACT_RESULTS := $(COMPACT_DIR)/pnr/results
COMPACT_ROUTED_NETLIST := $(COMPACT_RESULTS)/9_eco.v
COMPACT_DEF := $(COMPACT_RESULTS)/9_eco.def
COMPACT_SPARE_OPTIONS := --exempt '*captured*' --version-pair-max 10 --version-beside 'u_ahb.hrdata[{bit}]*' \
    --version-beside-max 20 --regions --expect-version 0x03
COMPACT_CHECK_VARS := $(COMPACT_VARS) TB_DIR=$(ECO2_SRC)/tb NETLIST=$(COMPACT_ROUTED_NETLIST) SCAN_DIR=build/scan/compact \
    GATING_NETLIST=$(COMPACT_ROUTED_NETLIST) GATING_DIR=build/checks/gating_compact XCHECK_DIR=build/checks/xcheck_compact \
    POWER_STAGE=compact_route POWER_NETLIST=$(COMPACT_ROUTED_NETLIST) POWER_DB=$(COMPACT_RESULTS)/9_eco.odb \
    POWER_SPEF=$(COMPACT_DIR)/views/$(TOP)_typ_1p20V_25C.spef POWER_IDLE_LIMIT=0.075 CLK_PERIOD_NS=7.48 \
    FEED_DEF=$(COMPACT_DEF) FEED_CONFIG=$(COMPACT_CONFIG) FLOORPLAN_CHECK_DEF=$(COMPACT_DEF) VIEWS_CHECK_DEF=$(COMPACT_DEF) \
    VIEWS_EQUIVALENCE_DIR=build/equivalence_views_compact SIGNOFF_DIR=build/signoff/$(TOP)_133mhz_compact \
    SLACK_FLOW=$(COMPACT_DIR)/pnr/reports/eco_slacks TIMING_PATHS_DIR=build/checks/timing_paths_compact \
    SPARE_CHECK_DEF=$(COMPACT_DEF) SPARE_CHECK_OPTIONS="$(COMPACT_SPARE_OPTIONS)" CLOCK_WINDOW_DEF=$(COMPACT_DEF)
COMPACT_SIGNOFF_CHECKS := $(SIGNOFF_CHECKS) spare-check clock-window clock-window-selftest

.PHONY: signoff-checks-compact signoff-reports-compact ci-signoff-compact ci-early-compact ci-spare-check-compact
signoff-checks-compact: eco2-src
	$(call own_checks,$(COMPACT_CHECK_VARS),$(COMPACT_SIGNOFF_CHECKS))

signoff-reports-compact:
	-$(MAKE) --no-print-directory $(SIGNOFF_REPORTS) setup-reserve $(COMPACT_CHECK_VARS)

# In CI release 3.0 runs its RTL through release 2.2's bench with coverage and mutants, its flow through
# the repaired placement with the early sign-off, and the spare check on that placement.
ci-signoff-compact: eco2-src
	signoff run $(COMPACT_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_compact

ci-spare-check-compact:
	$(MAKE) --no-print-directory compact-place
	$(MAKE) --no-print-directory compact-spare-check SPARE_CHECK_DEF=$(COMPACT_RESULTS)/6_repair_place.def \
	    SPARE_CHECK_OPTIONS="$(COMPACT_SPARE_OPTIONS)"

ci-early-compact:
	$(MAKE) --no-print-directory ci-flow $(COMPACT_VARS)
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_RESULTS)/5_scan_stitch.def --out build/signoff/early_compact
