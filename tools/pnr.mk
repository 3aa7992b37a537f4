# Layout recipes: each stage runs laypnr on its script in flow/, pictures come from openroad, the GDS from KLayout

ifndef LAYOUT_TOOL
include tools/tools.mk
endif
include flow/config.mk
# A derived grade names a file of its own settings, read after the release's.
FLOW_SETTINGS ?=
ifneq ($(FLOW_SETTINGS),)
include $(FLOW_SETTINGS)
endif

.PHONY: floorplan place cts route timing-eco gds views layout-picture ci-flow ci-equivalence groute-trial placement-picture layout-trial FORCE

PNR_DIR ?= build/pnr
PNR_RESULTS := $(PNR_DIR)/results
PNR_REPORTS := $(PNR_DIR)/reports
PNR_LOGS := $(PNR_DIR)/logs
PNR_KEYS := $(PNR_DIR)/keys

# the views of tools.mk, which sign-off reads too
PNR_TECH_LEF := $(TECH_LEF)
PNR_CELL_LEF := $(CELL_LEF)
PNR_LEFS := $(PNR_TECH_LEF) $(PNR_CELL_LEF) $(SRAM_LEFS)
PNR_LIBS := $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)
PNR_LIBS_FAST := $(CELL_LIB_FAST) $(SRAM_LIBS_FAST)
PNR_LIBS_TYPICAL := $(CELL_LIB_TYPICAL) $(SRAM_LIBS_TYPICAL)
# the kit's extraction rules, for the flow's own reports on routed wires
RCX_RULES_FILE := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Every setting of flow/config.mk reaches the scripts as an environment variable.
PNR_SETTINGS := $(sort $(shell sed -n 's/^\([A-Z_0-9]*\) *=.*/\1/p' flow/config.mk $(FLOW_SETTINGS)))
PNR_ENV = FLOW_DIR=flow DESIGN_NAME=$(TOP) TECH_LEF=$(PNR_TECH_LEF) SC_LEF=$(PNR_CELL_LEF) \
    ADDITIONAL_LEFS="$(SRAM_LEFS)" LIB_FILES="$(PNR_LIBS)" LIB_FILES_FAST="$(PNR_LIBS_FAST)" \
    LIB_FILES_TYPICAL="$(PNR_LIBS_TYPICAL)" SRAM_CELLS="$(MACROS)" SDC_SHIFT_FILE=$(SDC_SHIFT) RCX_RULES_FILE=$(RCX_RULES_FILE) \
    SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SDC_FUNC) RESULTS_DIR=$(PNR_RESULTS) REPORTS_DIR=$(PNR_REPORTS) OPENROAD=$(OPENROAD) \
    $(foreach setting,$(PNR_SETTINGS),$(setting)="$($(setting))")

# A stage runs again only when the content of what it reads changes: its key holds the hashes of
# its scripts and files, its settings, the kit views, the tool's version and the key of the stage
# before. The key file is rewritten only when that text changes, so dates play no part. A setting
# that names a script or constraint file (a hook, the clock plan) brings that file's hash in too.
# $(1) stage, $(2) stage before, $(3) files read, $(4) settings read
pnr_setting_files = $(strip $(foreach setting,$(1),$(filter %.tcl %.sdc %.txt,$($(setting)))))
define pnr_key
$(PNR_KEYS)/$(1).key: FORCE $(3) $(if $(2),$(PNR_KEYS)/$(2).key) $(call pnr_setting_files,$(4))
	@mkdir -p $$(@D)
	@{ sha256sum flow/common.tcl flow/$(1).tcl $(3) $(if $(2),$(PNR_KEYS)/$(2).key) $(call pnr_setting_files,$(4)); \
	   echo $(foreach setting,$(4) NUM_CORES CORNER_CAP_SCALE VIA_RESISTANCE,$(setting)="$$($(setting))"); \
	   sha256sum $(PNR_LEFS) $(PNR_LIBS) $(PNR_LIBS_FAST) $(PNR_LIBS_TYPICAL); \
	   $(LAYOUT_TOOL) -version; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(1) stage
define pnr_run
	@mkdir -p $(PNR_RESULTS) $(PNR_REPORTS) $(PNR_LOGS)
	@echo "layout stage $(1)"
	@start=$$(date +%s); $(PNR_ENV) $(LAYOUT_TOOL) -exit -no_init flow/$(1).tcl > $(PNR_LOGS)/$(1).log 2>&1 \
	    || { tail -20 $(PNR_LOGS)/$(1).log; echo "layout stage $(1) failed, log in $(PNR_LOGS)/$(1).log"; exit 1; }; \
	    echo "layout stage $(1): $$(( $$(date +%s) - start )) s" | tee $(PNR_REPORTS)/$(1).time
endef

FLOORPLAN_SETTINGS := SETRC_FILE PLACE_SITE CORE_UTILIZATION CORE_ASPECT_RATIO CORE_SIZE CORE_MARGIN_X CORE_MARGIN_Y \
    MACRO_PLACE_HALO MACRO_COLUMN_GAP MACRO_CHANNEL MACRO_ROW_GAP PIN_ORDER_FILE PIN_LAYERS PIN_EDGE_MARGIN \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_FLOP SCAN_FLOP_QN
SCAN_SETTINGS := SCAN_FLOP SCAN_FLOP_QN SCAN_CORE_CHAINS SCAN_CORE_CLOCK SCAN_FABRIC_CLOCK SCAN_SYNC_FIRST_STAGE \
    SCAN_BUFFER SCAN_ENABLE_FANOUT
PDN_SETTINGS := PDN_RAIL_WIDTH PDN_STRIPE_WIDTH PDN_STRIPE_PITCH PDN_MACRO_STRAP_WIDTH PDN_MACRO_STRAP_PITCH
SDC_FILES := $(SDC_FUNC) /opt/signoff/sdc.tcl

# Settings that only a derived grade gives: hooks at the end of a stage, and the planned clock
# arrivals that placement is judged with before the tree is built.
GRADE_PLACE_SETTINGS := $(filter CLOCK_PLAN_FILE CAPTURE_ROW_GAP CAPTURE_ROWS,$(PNR_SETTINGS))
$(eval $(call pnr_key,floorplan,,$(SYNTH_NETLIST) $(PIN_ORDER_FILE),$(FLOORPLAN_SETTINGS) $(filter POST_FLOORPLAN_TCL,$(PNR_SETTINGS))))
$(eval $(call pnr_key,scan_swap,floorplan,,SCAN_FLOP SCAN_FLOP_QN))
$(eval $(call pnr_key,pdn,scan_swap,,$(PDN_SETTINGS) $(filter POST_PDN_TCL CAPTURE_ROW_GAP CAPTURE_ROWS,$(PNR_SETTINGS))))
# Release 2.1 adds its spare islands at the end of global placement.
SPARE_PLACE_SETTINGS := $(filter POST_GLOBAL_PLACE_TCL SPARE_%,$(PNR_SETTINGS))
$(eval $(call pnr_key,place,pdn,,PLACE_DENSITY GROUTE_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER $(GRADE_PLACE_SETTINGS) \
    $(SPARE_PLACE_SETTINGS)))
$(eval $(call pnr_key,scan_stitch,place,,$(SCAN_SETTINGS) \
    $(filter SCAN_END_AVOID POST_SCAN_STITCH_TCL RESET_TREE_BUFFER RESET_TREE_INVERTER RESET_TREE_FANOUT RESET_TREE_MIN_LOADS,$(PNR_SETTINGS))))
$(eval $(call pnr_key,repair_place,scan_stitch,$(SDC_FILES),TIE_SEPARATION $(GRADE_PLACE_SETTINGS) \
    $(filter POST_REPAIR_PLACE_TCL SPARE_VERSION_BESIDE,$(PNR_SETTINGS))))
$(eval $(call pnr_key,ci_check,scan_stitch,$(SDC_FILES),$(GRADE_PLACE_SETTINGS)))
$(eval $(call pnr_key,groute_trial,repair_place,$(SDC_FILES),GROUTE_ADJUSTMENTS))
CTS_SETTINGS := CTS_CLUSTER_SIZE CTS_MAX_SKEW CTS_ROOT_BUFFER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
    GROUTE_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    $(filter CLOCK_PLAN_FILE POST_CLOCK_TREE_TCL CLOCK_DELAY_CELL POST_CTS_TCL HOLD_SETUP_MARGIN,$(PNR_SETTINGS))
$(eval $(call pnr_key,cts,repair_place,$(SDC_FILES),$(CTS_SETTINGS)))
ROUTE_SETTINGS := GROUTE_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
    ANTENNA_DIODE ANTENNA_RATIO_MARGIN FILL_CELLS DECAP_CELLS DECAP_TARGET_PF DECAP_CLOCK_DISTANCE \
    $(filter HOLD_SETUP_MARGIN PARASITICS_EXTRACTOR,$(PNR_SETTINGS))
$(eval $(call pnr_key,route,cts,$(SDC_FILES) $(RCX_RULES_FILE) flow/extract_def.tcl,$(ROUTE_SETTINGS)))
$(eval $(call pnr_key,eco,route,$(SDC_FILES) $(RCX_RULES_FILE) flow/extract_def.tcl,$(ROUTE_SETTINGS) ECO_SETUP_TARGET ECO_HOLD_TARGET \
    $(filter ECO_MINIMAL ECO_SETUP_MARGIN ECO_REPAIR_TCL,$(PNR_SETTINGS))))
$(eval $(call pnr_key,views,eco,$(SDC_FILES) $(SDC_SHIFT) $(RCX_RULES_FILE),))

# stages
$(PNR_RESULTS)/1_floorplan.odb: $(PNR_KEYS)/floorplan.key
	$(call pnr_run,floorplan)

$(PNR_RESULTS)/2_scan_swap.odb: $(PNR_KEYS)/scan_swap.key | $(PNR_RESULTS)/1_floorplan.odb
	$(call pnr_run,scan_swap)

$(PNR_RESULTS)/3_pdn.odb: $(PNR_KEYS)/pdn.key | $(PNR_RESULTS)/2_scan_swap.odb
	$(call pnr_run,pdn)

$(PNR_RESULTS)/4_place.odb: $(PNR_KEYS)/place.key | $(PNR_RESULTS)/3_pdn.odb
	$(call pnr_run,place)

$(PNR_RESULTS)/5_scan_stitch.odb: $(PNR_KEYS)/scan_stitch.key | $(PNR_RESULTS)/4_place.odb
	$(call pnr_run,scan_stitch)

$(PNR_RESULTS)/6_repair_place.odb: $(PNR_KEYS)/repair_place.key | $(PNR_RESULTS)/5_scan_stitch.odb
	$(call pnr_run,repair_place)

$(PNR_REPORTS)/groute_trial.done: $(PNR_KEYS)/groute_trial.key | $(PNR_RESULTS)/6_repair_place.odb
	$(call pnr_run,groute_trial)
	sed -n '/Final congestion report/,/Total wirelength/p' $(PNR_LOGS)/groute_trial.log > $(PNR_REPORTS)/groute_trial.rpt
	grep -q '^Total ' $(PNR_REPORTS)/groute_trial.rpt
	touch $@

$(PNR_RESULTS)/7_cts.odb: $(PNR_KEYS)/cts.key | $(PNR_RESULTS)/6_repair_place.odb
	$(call pnr_run,cts)

# The router takes an overflow above the adjusted capacity only where every edge still has free tracks.
$(PNR_RESULTS)/8_route.odb: $(PNR_KEYS)/route.key | $(PNR_RESULTS)/7_cts.odb
	$(call pnr_run,route)
	@if grep -E 'GRT-9010\].*' $(PNR_LOGS)/route.log | grep -v 'all have free tracks'; then \
	    echo "route: global route left edges short of tracks"; rm $@; exit 1; fi

$(PNR_RESULTS)/9_eco.odb: $(PNR_KEYS)/eco.key | $(PNR_RESULTS)/8_route.odb
	$(call pnr_run,eco)

# GDS of the final DEF, with the kit's layouts of the cells and SRAMs
LAYOUT_GDS := $(PNR_RESULTS)/$(TOP).gds
CELL_GDS := $(KIT_VIEWS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
$(LAYOUT_GDS): $(PNR_RESULTS)/9_eco.odb flow/gds.py
	$(PYTHON) flow/gds.py --def $(PNR_RESULTS)/9_eco.def --lef $(PNR_LEFS) --gds $(CELL_GDS) \
	    --map $(PLATFORM_DIR)/sg13g2.map --top $(TOP) --out $@.new > $(PNR_LOGS)/gds.log 2>&1 \
	    || { cat $(PNR_LOGS)/gds.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	@cat $(PNR_LOGS)/gds.log

# hand-off views, each kind in a session of its own
VIEWS_DIR := build/views
LIBERTY_CORNERS := slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
VIEW_NAMES := abstract parasitics sdc_func sdc_shift $(addprefix liberty_,$(LIBERTY_CORNERS))
$(VIEWS_DIR)/%.done: $(PNR_KEYS)/views.key flow/views.tcl | $(PNR_RESULTS)/9_eco.odb
	@mkdir -p $(VIEWS_DIR) $(PNR_LOGS)
	$(PNR_ENV) VIEW=$* VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNERS="$(LIBERTY_CORNERS)" \
	    $(LAYOUT_TOOL) -exit -no_init flow/views.tcl > $(PNR_LOGS)/view_$*.log 2>&1 \
	    || { tail -20 $(PNR_LOGS)/view_$*.log; exit 1; }
	touch $@

# The SPEF comes from openroad's extractor on the DEF, as sign-off's does. laypnr's own extractor gave
# 2.1% more capacitance than sign-off's with the same rules, cut resistances and settings.
$(VIEWS_DIR)/parasitics.done: $(PNR_KEYS)/views.key flow/views.tcl | $(PNR_RESULTS)/9_eco.odb
	@mkdir -p $(VIEWS_DIR) $(PNR_LOGS)
	$(PNR_ENV) VIEW=parasitics VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNERS="$(LIBERTY_CORNERS)" \
	    $(OPENROAD) -no_splash -exit -no_init flow/views.tcl > $(PNR_LOGS)/view_parasitics.log 2>&1 \
	    || { tail -20 $(PNR_LOGS)/view_parasitics.log; exit 1; }
	touch $@

# each corner's timing view is timed on that corner's SPEF
$(addprefix $(VIEWS_DIR)/liberty_,$(addsuffix .done,$(LIBERTY_CORNERS))): $(VIEWS_DIR)/parasitics.done

$(VIEWS_DIR)/$(TOP).gds: $(LAYOUT_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The views against the routed layout and the netlist against the RTL, every check run and counted.
# TopMetal2 belongs to the top level, so the abstract may hold nothing on it. An ECO's views give
# VIEWS_CHECK_DEF, VIEWS_CHECK_TARGET and the released LEF, whose pins and outline they must keep.
.PHONY: views-check
VIEWS_CHECK_DEF ?= $(PNR_RESULTS)/9_eco.def
VIEWS_CHECK_TARGET ?= views
VIEWS_REFERENCE_LEF ?=
VIEWS_EQUIVALENCE_DIR ?= build/eqcheck_views
# An ECO's RTL and synthesis folders reach the netlist's equivalence check only, so that no other
# step rebuilds release 1.0 from them. VIEWS_EQUIVALENCE_ELSEWHERE, a reason, leaves eqcheck out where
# it gives no answer and names the check that stands in.
VIEWS_EQUIVALENCE_VARS ?=
VIEWS_EQUIVALENCE_ELSEWHERE ?=
views-check: $(VIEWS_CHECK_TARGET)
	@failed=0; \
	$(PYTHON) scripts/views/check_abstract.py --lef $(VIEWS_DIR)/$(TOP).lef --def $(VIEWS_CHECK_DEF) \
	    $(if $(VIEWS_REFERENCE_LEF),--reference-lef $(VIEWS_REFERENCE_LEF)) \
	    --top $(TOP) --reserved-layer TopMetal2 || failed=$$((failed + 1)); \
	$(PYTHON) scripts/views/check_timing_views.py --views $(VIEWS_DIR) --top $(TOP) --corners $(LIBERTY_CORNERS) \
	    --sdc $(SDC_FUNC) $(SDC_SHIFT) --cap-scale "$(CORNER_CAP_SCALE)" || failed=$$((failed + 1)); \
	$(if $(VIEWS_EQUIVALENCE_ELSEWHERE),echo "views check: the netlist's equivalence is not run here: $(VIEWS_EQUIVALENCE_ELSEWHERE)"; \
	echo "views check: $$failed of 2 failed";,\
	$(MAKE) --no-print-directory eqcheck-layout LAYOUT_NETLIST=$(VIEWS_DIR)/$(TOP).v \
	    EQCHECK_LAYOUT_DIR=$(VIEWS_EQUIVALENCE_DIR) $(VIEWS_EQUIVALENCE_VARS) || failed=$$((failed + 1)); \
	echo "views check: $$failed of 3 failed";) \
	test $$failed -eq 0

# checks of the stitched placement
# An SDC line that matches nothing is only a warning of the timer: its log is searched for one.
$(PNR_REPORTS)/ci_check.passed: $(PNR_KEYS)/ci_check.key | $(PNR_RESULTS)/5_scan_stitch.odb
	$(call pnr_run,ci_check)
	@if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)' $(PNR_LOGS)/ci_check.log; then \
	    echo "constraints: a line of $(SDC_FUNC) matches nothing"; exit 1; fi
	touch $@

# A grade in the released outline gives its own bounds on utilization and region density.
FLOORPLAN_CHECK_OPTIONS := $(if $(FLOORPLAN_UTILIZATION_TOLERANCE),--utilization-tolerance $(FLOORPLAN_UTILIZATION_TOLERANCE)) \
    $(if $(FLOORPLAN_DENSITY_SPREAD),--density-spread $(FLOORPLAN_DENSITY_SPREAD)) \
    $(if $(FLOORPLAN_UTILIZATION_TOLERANCE_SPARES),--utilization-tolerance-spares $(FLOORPLAN_UTILIZATION_TOLERANCE_SPARES))
$(PNR_REPORTS)/check_floorplan.txt: scripts/check_floorplan.py flow/config.mk $(FLOW_SETTINGS) $(PIN_ORDER_FILE) \
        $(PNR_KEYS)/scan_stitch.key | $(PNR_RESULTS)/5_scan_stitch.odb
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_RESULTS)/5_scan_stitch.def \
	    --netlist-def $(PNR_RESULTS)/2_scan_swap.def --config flow/config.mk $(FLOW_SETTINGS) \
	    --lef $(PNR_LEFS) $(FLOORPLAN_CHECK_OPTIONS) > $@.new || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	cat $@

# the same checks on a routed layout, FLOORPLAN_CHECK_DEF; FLOORPLAN_SPLICED names the spare flops
# that a metal change splices into the chains (its patch file)
.PHONY: floorplan-check
FLOORPLAN_CHECK_DEF ?= $(PNR_RESULTS)/9_eco.def
floorplan-check:
	@test -f $(FLOORPLAN_CHECK_DEF) || { echo "floorplan check: no layout '$(FLOORPLAN_CHECK_DEF)'"; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_CHECK_DEF) \
	    --netlist-def $(PNR_RESULTS)/2_scan_swap.def --config flow/config.mk $(FLOW_SETTINGS) --lef $(PNR_LEFS) $(FLOORPLAN_CHECK_OPTIONS) \
	    $(if $(FLOORPLAN_SPLICED),--spliced $(FLOORPLAN_SPLICED))

$(PNR_REPORTS)/check_placement_repaired.txt: scripts/check_floorplan.py flow/config.mk $(FLOW_SETTINGS) $(PIN_ORDER_FILE) \
        $(PNR_KEYS)/repair_place.key | $(PNR_RESULTS)/6_repair_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_RESULTS)/6_repair_place.def \
	    --netlist-def $(PNR_RESULTS)/2_scan_swap.def --config flow/config.mk $(FLOW_SETTINGS) \
	    --lef $(PNR_LEFS) $(FLOORPLAN_CHECK_OPTIONS) > $@.new || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@

# pictures
# openroad draws them offscreen from the DEF, since the layout tool draws none.
$(PNR_REPORTS)/placement.png: $(PNR_KEYS)/repair_place.key flow/image.tcl | $(PNR_RESULTS)/6_repair_place.odb
	QT_QPA_PLATFORM=offscreen $(PNR_ENV) IMAGE_DEF=$(PNR_RESULTS)/6_repair_place.def IMAGE_FILE=$@ IMAGE_WIDTH=1600 \
	    IMAGE_DENSITY_FILE=$(PNR_REPORTS)/placement_density.png \
	    $(OPENROAD) -gui -exit -no_init flow/image.tcl > $(PNR_LOGS)/image.log 2>&1
	test -s $@ && test -s $(PNR_REPORTS)/placement_density.png

# the small picture of the documents, the density map of the last placement; its run is named where it is shown
placement-picture: $(PNR_RESULTS)/6_repair_place.odb
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen $(PNR_ENV) IMAGE_DEF=$(PNR_RESULTS)/6_repair_place.def \
	    IMAGE_DENSITY_FILE=doc/img/placement.png IMAGE_WIDTH=800 \
	    $(OPENROAD) -gui -exit -no_init flow/image.tcl > $(PNR_LOGS)/picture.log 2>&1
	test -s doc/img/placement.png

floorplan: $(PNR_RESULTS)/1_floorplan.odb

cts: $(PNR_RESULTS)/7_cts.odb
	@cat $(PNR_REPORTS)/cts_timing.rpt

route: $(PNR_RESULTS)/8_route.odb
	@cat $(PNR_REPORTS)/route_timing.rpt $(PNR_REPORTS)/8_route_route.rpt

timing-eco: $(PNR_RESULTS)/9_eco.odb
	@cat $(PNR_REPORTS)/eco.rpt $(PNR_REPORTS)/eco_timing.rpt $(PNR_REPORTS)/9_eco_route.rpt

gds: $(LAYOUT_GDS)

views: $(VIEWS_DIR)/$(TOP).gds $(addprefix $(VIEWS_DIR)/,$(addsuffix .done,$(VIEW_NAMES)))
	@ls -l $(VIEWS_DIR)

# the small picture of the documents, the routed layout; its run is named where it is shown
LAYOUT_PICTURE ?= doc/img/layout.png
LAYOUT_PICTURE_WIDTH ?= 480
IMAGE_HIGHLIGHT ?=
layout-picture: $(PNR_RESULTS)/9_eco.odb
	@mkdir -p $(dir $(LAYOUT_PICTURE))
	QT_QPA_PLATFORM=offscreen $(PNR_ENV) IMAGE_DEF=$(PNR_RESULTS)/9_eco.def IMAGE_ROUTED_FILE=$(LAYOUT_PICTURE) \
	    IMAGE_WIDTH=$(LAYOUT_PICTURE_WIDTH) IMAGE_HIGHLIGHT="$(IMAGE_HIGHLIGHT)" \
	    $(OPENROAD) -gui -exit -no_init flow/image.tcl > $(PNR_LOGS)/layout_picture.log 2>&1
	test -s $(LAYOUT_PICTURE)

place: $(PNR_RESULTS)/6_repair_place.odb $(PNR_REPORTS)/check_floorplan.txt \
        $(PNR_REPORTS)/check_placement_repaired.txt $(PNR_REPORTS)/placement.png
	@cat $(PNR_REPORTS)/floorplan.rpt $(PNR_REPORTS)/scan_chains.rpt $(PNR_REPORTS)/slack.rpt \
	    $(PNR_REPORTS)/area.rpt $(PNR_REPORTS)/check_placement_repaired.txt

groute-trial: $(PNR_REPORTS)/groute_trial.done
	@cat $(PNR_REPORTS)/groute_trial.rpt

# synthesis, floorplan, scan swap, grid, global placement and stitch, then their checks
ci-flow: $(PNR_REPORTS)/ci_check.passed $(PNR_REPORTS)/check_floorplan.txt

# the last netlist of that flow against the RTL
# in a folder of the layout's own, so that the releases' checks may run side by side
ci-equivalence: $(PNR_REPORTS)/ci_check.passed
	$(MAKE) eqcheck-layout LAYOUT_NETLIST=$(PNR_RESULTS)/5_scan_stitch.v EQCHECK_LAYOUT_DIR=$(PNR_DIR)/eqcheck_layout

# a trial script on the saved stages, its reports and log in a folder of its own
TRIAL_DIR ?= build/pnr_trial
layout-trial:
	@test -n "$(TRIAL_SCRIPT)" || { echo "layout-trial: set TRIAL_SCRIPT"; exit 1; }
	@mkdir -p $(TRIAL_DIR)
	$(PNR_ENV) REPORTS_DIR=$(TRIAL_DIR) $(LAYOUT_TOOL) -exit -no_init $(TRIAL_SCRIPT) > $(TRIAL_DIR)/trial.log 2>&1 \
	    || { tail -20 $(TRIAL_DIR)/trial.log; exit 1; }

# Clock window of the spare flops (review C4): every spare flop's clock arrival at the slow corner within
# the window of its clock's function flops, every spare branch held open, on a layout with its clock
# tree (CLOCK_WINDOW_DEF); the arrivals of every register are written beside the report. The self-test
# puts a delay cell in front of one island's clock gate and passes only if that island's flops fail.
.PHONY: clock-window clock-window-selftest
CLOCK_WINDOW_DEF ?= $(PNR_RESULTS)/7_cts.def
CLOCK_WINDOW_ISLAND ?= s05
CLOCK_WINDOW_THREADS ?= 4
CLOCK_WINDOW_OUT = $(PNR_REPORTS)/clock_window_$(basename $(notdir $(CLOCK_WINDOW_DEF)))
CLOCK_WINDOW_ENV = CLOCK_WINDOW_LAYOUT=$(CLOCK_WINDOW_DEF) CLOCK_WINDOW_LEFS="$(PNR_LEFS)" LIB_FILES="$(PNR_LIBS)" \
    SDC_FILE=$(SDC_FUNC) CLOCK_PLAN_FILE=$(CLOCK_PLAN_FILE) SETRC_FILE=$(SETRC_FILE) \
    VIA_RESISTANCE="$(VIA_RESISTANCE)" CORNER_CAP_SCALE="$(CORNER_CAP_SCALE)" NUM_CORES=$(CLOCK_WINDOW_THREADS) \
    CLOCK_WINDOW_SKEW=$(CTS_MAX_SKEW)

clock-window: $(CLOCK_WINDOW_DEF)
	@mkdir -p $(PNR_REPORTS); rm -f $(CLOCK_WINDOW_OUT).txt; \
	$(CLOCK_WINDOW_ENV) CLOCK_WINDOW_REPORT=$(CLOCK_WINDOW_OUT).txt CLOCK_WINDOW_ARRIVALS=$(CLOCK_WINDOW_OUT).tsv \
	    $(OPENROAD) -no_splash -exit scripts/spares/clock_window.tcl > $(CLOCK_WINDOW_OUT).log 2>&1; status=$$?; \
	if [ -f $(CLOCK_WINDOW_OUT).txt ]; then cat $(CLOCK_WINDOW_OUT).txt; \
	else tail -20 $(CLOCK_WINDOW_OUT).log; echo "clock window: FAIL (no report, log $(CLOCK_WINDOW_OUT).log)"; fi; \
	test $$status -eq 0 && grep -q '^clock window: PASS$$' $(CLOCK_WINDOW_OUT).txt

clock-window-selftest: $(CLOCK_WINDOW_DEF)
	@mkdir -p $(PNR_REPORTS)
	$(CLOCK_WINDOW_ENV) $(PYTHON) scripts/spares/clock_window_selftest.py --island $(CLOCK_WINDOW_ISLAND) \
	    --report $(CLOCK_WINDOW_OUT)_selftest.txt --log $(CLOCK_WINDOW_OUT)_selftest.log \
	    -- $(OPENROAD) -no_splash -exit scripts/spares/clock_window.tcl

# The tree stage saves a database only, which openroad's reader (an older schema) cannot open.
$(PNR_RESULTS)/7_cts.def: $(PNR_RESULTS)/7_cts.odb
	@mkdir -p $(PNR_LOGS)
	printf 'read_db %s\nwrite_def %s\n' $< $@.new > $(PNR_LOGS)/7_cts_def.tcl
	$(LAYOUT_TOOL) -exit -no_init $(PNR_LOGS)/7_cts_def.tcl > $(PNR_LOGS)/7_cts_def.log 2>&1 \
	    || { tail -20 $(PNR_LOGS)/7_cts_def.log; exit 1; }
	mv $@.new $@
