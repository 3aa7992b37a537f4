# Release 2.2 layout recipes: laypnr applies the metal change and times it, openroad routes the changed
# nets with every other wire held and extracts, Python splices and compares the DEF, KLayout writes the GDS

# A trial names a folder of its own under build/eco2.
ECO2_PNR ?= build/eco2/pnr
ECO2_RESULTS := $(ECO2_PNR)/results
ECO2_REPORTS := $(ECO2_PNR)/reports
ECO2_LOGS := $(ECO2_PNR)/logs
ECO2_KEYS := $(ECO2_PNR)/keys
ECO2_VIEWS_DIR ?= build/eco2/views
ECO2_GDS := $(ECO2_RESULTS)/$(TOP).gds
ECO2_REFERENCE_LEF := build/spares/views/$(TOP).lef
ECO2_SCRIPTS := scripts/eco2/wires.py scripts/eco2/splice.py scripts/eco2/compare.py
# Release 2.1's settings and then the change's own; release 2.1 is built by its own variables
# beforehand, so that these settings never reach its stages. The steps name their own folders.
ECO2_LAYOUT_VARS := SDC_FUNC=constraints/grade_133mhz/func.sdc SDC_SHIFT=constraints/grade_133mhz/shift.sdc \
    FLOW_SETTINGS="flow/config_133mhz.mk flow/config_spares.mk flow/config_eco2.mk"
ECO2_ENV = $(PNR_ENV) RESULTS_DIR=$(ECO2_RESULTS) REPORTS_DIR=$(ECO2_REPORTS)

.PHONY: eco2-layout eco2-views eco2-start eco2-layout-stage eco2-views-stage

# The patch step's test (make test-scripts) runs it in the layout tool that tools.mk names.
export LAYOUT_TOOL

eco2-layout: eco2-start
	@$(MAKE) --no-print-directory eco2-layout-stage $(ECO2_LAYOUT_VARS)

# The views' abstract is held to release 2.1's, which is built first.
eco2-views: eco2-start
	@$(MAKE) --no-print-directory $(SPARES_DIR)/views/abstract.done $(SPARES_VARS)
	@$(MAKE) --no-print-directory eco2-views-stage $(ECO2_LAYOUT_VARS)

eco2-start:
	@$(MAKE) --no-print-directory $(SPARES_DIR)/pnr/results/9_eco.odb $(SPARES_VARS)

eco2-layout-stage: $(ECO2_RESULTS)/eco2.odb $(ECO2_GDS) $(ECO2_REPORTS)/eco2_timing.rpt
	@cat $(ECO2_REPORTS)/eco2_patch.rpt $(ECO2_REPORTS)/eco2_layers.rpt $(ECO2_REPORTS)/eco2_route.rpt \
	    $(ECO2_REPORTS)/eco2_taps.rpt
	@sha256sum $(ECO2_RESULTS)/eco2.def
	@cat $(ECO2_REPORTS)/*.time

ifneq ($(ECO2_START),)
# Keys hold the hashes of what each step reads, its settings and its tool's version, as tools/pnr.mk
# does, and are rewritten only when that text changes. Release 2.1's routed layout enters by its content.
# $(1) step, $(2) files read, $(3) settings, $(4) commands that print a tool's version
define eco2_key
$(ECO2_KEYS)/$(1).key: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo $(foreach setting,$(3),$(setting)="$$($(setting))"); $(if $(4),$(4);) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

ECO2_START_FILES := $(ECO2_START).odb $(ECO2_START).def
ECO2_TIMING_FILES := flow/eco2_timing.tcl flow/common.tcl flow/extract_def.tcl $(SDC_FILES) $(SDC_SHIFT) \
    $(CLOCK_PLAN_FILE) $(RCX_RULES_FILE) $(SETRC_FILE) $(PNR_LEFS) $(PNR_LIBS) $(PNR_LIBS_FAST)
ECO2_TIMING_SETTINGS := NUM_CORES CORNER_CAP_SCALE VIA_RESISTANCE PARASITICS_EXTRACTOR ECO2_WIRE_NETS
ECO2_VERSIONS := $(LAYOUT_TOOL) -version; $(OPENROAD) -version
ECO2_RELEASE_TIMING := $(patsubst %/results/,%/reports/,$(dir $(ECO2_START)))eco_timing.rpt

$(ECO2_START_FILES):
	@echo "eco2: release 2.1's routed layout $@ is missing; make eco2-layout builds it first"; exit 1

$(ECO2_PATCH):
	@echo "eco2: no patch file $@"; exit 1

$(eval $(call eco2_key,apply,flow/eco2_apply.tcl flow/common.tcl $(ECO2_PATCH) $(ECO2_START_FILES) $(PNR_LIBS),\
    NUM_CORES,$(LAYOUT_TOOL) -version))
$(eval $(call eco2_key,route,$(ECO2_KEYS)/apply.key $(ECO2_ROUTE_SCRIPT) scripts/eco2/apply_patch_def.py \
    scripts/eco2/wires.py scripts/eco2/splice.py $(ECO2_START).def $(PNR_LEFS),\
    NUM_CORES ECO2_MIN_ROUTING_LAYER ECO2_MAX_ROUTING_LAYER ECO2_ROUTE_ITERATIONS ECO2_MOVED_NETS,$(OPENROAD) -version))
$(eval $(call eco2_key,layout,$(ECO2_KEYS)/route.key $(ECO2_SCRIPTS) $(ECO2_START).def $(TECH_LEF),ECO2_HELD_LAYERS ECO2_GOAL_LAYERS,))
$(eval $(call eco2_key,check,$(ECO2_KEYS)/layout.key flow/eco2_check.tcl flow/common.tcl $(PNR_LEFS) $(PNR_LIBS),\
    NUM_CORES,$(LAYOUT_TOOL) -version))
$(eval $(call eco2_key,base_timing,$(ECO2_KEYS)/apply.key $(ECO2_START).def $(ECO2_TIMING_FILES),$(ECO2_TIMING_SETTINGS),$(ECO2_VERSIONS)))
$(eval $(call eco2_key,timing,$(ECO2_KEYS)/layout.key $(ECO2_KEYS)/base_timing.key $(ECO2_TIMING_FILES) \
    scripts/eco2/timing_summary.py scripts/eco2/tap_table.py $(ECO2_RELEASE_TIMING),$(ECO2_TIMING_SETTINGS),$(ECO2_VERSIONS)))
$(eval $(call eco2_key,gds,$(ECO2_KEYS)/layout.key flow/gds.py $(CELL_GDS) $(PNR_LEFS) $(PLATFORM_DIR)/sg13g2.map,,))
$(eval $(call eco2_key,views,$(ECO2_KEYS)/check.key flow/views.tcl flow/common.tcl $(SDC_FILES) $(SDC_SHIFT) \
    $(RCX_RULES_FILE) $(PNR_LIBS) $(PNR_LIBS_FAST) $(PNR_LIBS_TYPICAL),NUM_CORES CORNER_CAP_SCALE VIA_RESISTANCE,$(ECO2_VERSIONS)))
endif

# $(1) step, $(2) command, $(3) log
define eco2_step
	@mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS)
	@echo "eco2 step $(1)"
	@start=$$(date +%s); $(2) > $(ECO2_LOGS)/$(3).log 2>&1 \
	    || { tail -20 $(ECO2_LOGS)/$(3).log; echo "eco2 step $(1) failed, log in $(ECO2_LOGS)/$(3).log"; exit 1; }; \
	    echo "eco2 step $(1): $$(( $$(date +%s) - start )) s" | tee $(ECO2_REPORTS)/$(1).time
endef

# the patch on release 2.1's database: the patched DEF, the netlist and the changed nets
$(ECO2_RESULTS)/eco2_patched.def: $(ECO2_KEYS)/apply.key
	@rm -f $@ $(ECO2_RESULTS)/eco2_patched.odb $(ECO2_RESULTS)/eco2.v $(ECO2_RESULTS)/eco2_changed_nets.txt
	$(call eco2_step,apply,$(ECO2_ENV) ECO2_START_DB=$(ECO2_START).odb $(LAYOUT_TOOL) -exit -no_init flow/eco2_apply.tcl,eco2_apply)

# The changed nets routed whole with the rest held, in openroad, from the patch applied by openroad to
# release 2.1's DEF; the held nets that ECO2_MOVED_NETS names are routed again beside them. Where the
# router leaves a violation, its DEF stays beside as .new.
$(ECO2_RESULTS)/eco2_routed.def: $(ECO2_KEYS)/route.key | $(ECO2_RESULTS)/eco2_patched.def
	@rm -f $@
	$(call eco2_step,route_input,PATCH_LEFS="$(PNR_LEFS)" PATCH_DEF_IN=$(ECO2_START).def PATCH_FILE=$(ECO2_PATCH) \
	    PATCH_DEF_OUT=$(ECO2_RESULTS)/eco2_route_input.def PATCH_CHANGED_OUT=$(ECO2_RESULTS)/eco2_route_changed.txt \
	    $(OPENROAD) -python -exit scripts/eco2/apply_patch_def.py,eco2_route_input)
	$(call eco2_step,route,$(ECO2_ENV) ECO2_PATCHED_DEF=$(ECO2_RESULTS)/eco2_route_input.def \
	    ECO2_CHANGED_NETS=$(ECO2_RESULTS)/eco2_route_changed.txt ECO2_ROUTED_NETS=$(ECO2_RESULTS)/eco2_routed_nets.txt \
	    ECO2_MOVED_NETS="$(ECO2_MOVED_NETS)" ECO2_ROUTE_ITERATIONS=$(ECO2_ROUTE_ITERATIONS) ECO2_ROUTED_DEF=$@.new \
	    $(OPENROAD) -python -no_splash -exit -threads $(NUM_CORES) $(ECO2_ROUTE_SCRIPT),eco2_route)
	mv $@.new $@

# their wiring spliced into the patched DEF, which is then held to release 2.1's
$(ECO2_RESULTS)/eco2.def: $(ECO2_KEYS)/layout.key | $(ECO2_RESULTS)/eco2_routed.def
	@rm -f $@
	$(call eco2_step,splice,$(PYTHON) scripts/eco2/splice.py --patched $(ECO2_RESULTS)/eco2_patched.def \
	    --routed $(ECO2_RESULTS)/eco2_routed.def --changed $(ECO2_RESULTS)/eco2_routed_nets.txt --out $@.new,eco2_splice)
	$(call eco2_step,compare,$(PYTHON) scripts/eco2/compare.py --base $(ECO2_START).def --new $@.new \
	    --lef $(TECH_LEF) --changed $(ECO2_RESULTS)/eco2_route_changed.txt --moved $(ECO2_MOVED_NETS) \
	    --held-layers $(ECO2_HELD_LAYERS) --goal-layers $(ECO2_GOAL_LAYERS) --report $(ECO2_REPORTS)/eco2_layers.rpt,eco2_compare)
	mv $@.new $@

# the final DEF read back: the database for the views, router violations and antennas
$(ECO2_RESULTS)/eco2.odb: $(ECO2_KEYS)/check.key | $(ECO2_RESULTS)/eco2.def
	@rm -f $@
	$(call eco2_step,check,$(ECO2_ENV) ECO2_DEF=$(ECO2_RESULTS)/eco2.def $(LAYOUT_TOOL) -exit -no_init flow/eco2_check.tcl,eco2_check)

# Each DEF is extracted once by openroad, as sign-off extracts, and timed one corner and mode a session.
# $(1) stage, $(2) DEF
define eco2_timing
	$(call eco2_step,$(1)_extract,$(ECO2_ENV) EXTRACT_DEF=$(2) EXTRACT_SPEF=$(ECO2_RESULTS)/$(1).spef \
	    $(OPENROAD) -no_splash -exit -no_init -threads $(NUM_CORES) flow/extract_def.tcl,$(1)_extract)
	@for mode in func shift; do for corner in slow fast; do \
	    step=$(1)_timing_$${mode}_$${corner}; echo "eco2 step $$step"; start=$$(date +%s); \
	    $(ECO2_ENV) ECO2_STAGE=$(1) ECO2_MODE=$$mode ECO2_CORNER=$$corner ECO2_TIMING_DEF=$(2) \
	        ECO2_TIMING_SPEF=$(ECO2_RESULTS)/$(1).spef ECO2_TAPPED_NETS=$(ECO2_RESULTS)/eco2_changed_nets.txt \
	        ECO2_WIRE_NETS="$(ECO2_WIRE_NETS)" \
	        $(LAYOUT_TOOL) -exit -no_init flow/eco2_timing.tcl \
	        > $(ECO2_LOGS)/$$step.log 2>&1 \
	    || { tail -20 $(ECO2_LOGS)/$$step.log; echo "eco2 step $$step failed, log in $(ECO2_LOGS)/$$step.log"; exit 1; }; \
	    echo "eco2 step $$step: $$(( $$(date +%s) - start )) s" | tee $(ECO2_REPORTS)/$$step.time; \
	done; done
endef

# release 2.1 timed the same way, the reference of the comparison, with the nets that the patch changes
$(ECO2_REPORTS)/base_timing.done: $(ECO2_KEYS)/base_timing.key | $(ECO2_RESULTS)/eco2_patched.def
	@rm -f $@
	$(call eco2_timing,base,$(ECO2_START).def)
	touch $@

$(ECO2_REPORTS)/eco2_timing.rpt: $(ECO2_KEYS)/timing.key | $(ECO2_RESULTS)/eco2.def $(ECO2_REPORTS)/base_timing.done
	@rm -f $@
	$(call eco2_timing,eco2,$(ECO2_RESULTS)/eco2.def)
	$(PYTHON) scripts/eco2/timing_summary.py --reports $(ECO2_REPORTS) \
	    --release $(ECO2_RELEASE_TIMING) --out $@.new || { rm -f $@.new; exit 1; }
	$(PYTHON) scripts/eco2/tap_table.py --reports $(ECO2_REPORTS) --out $(ECO2_REPORTS)/eco2_taps.rpt
	mv $@.new $@

$(ECO2_GDS): $(ECO2_KEYS)/gds.key | $(ECO2_RESULTS)/eco2.def
	$(call eco2_step,gds,$(PYTHON) flow/gds.py --def $(ECO2_RESULTS)/eco2.def --lef $(PNR_LEFS) --gds $(CELL_GDS) \
	    --map $(PLATFORM_DIR)/sg13g2.map --top $(TOP) --out $@.new,eco2_gds)
	mv $@.new $@

# hand-off views, each kind in a session of its own, as for release 2.1
ECO2_VIEWS_ENV = $(ECO2_ENV) VIEWS_DIR=$(ECO2_VIEWS_DIR) VIEW_CORNERS="$(LIBERTY_CORNERS)" \
    VIEWS_DB=$(ECO2_RESULTS)/eco2.odb VIEWS_DEF=$(ECO2_RESULTS)/eco2.def
$(ECO2_VIEWS_DIR)/%.done: $(ECO2_KEYS)/views.key | $(ECO2_RESULTS)/eco2.odb
	@mkdir -p $(ECO2_VIEWS_DIR) $(ECO2_LOGS)
	@echo "eco2 view $*"
	@$(ECO2_VIEWS_ENV) VIEW=$* $(LAYOUT_TOOL) -exit -no_init flow/views.tcl > $(ECO2_LOGS)/view_$*.log 2>&1 \
	    || { tail -20 $(ECO2_LOGS)/view_$*.log; exit 1; }
	@touch $@

# The SPEF comes from openroad's extractor on the DEF, as for release 2.1's views.
$(ECO2_VIEWS_DIR)/parasitics.done: $(ECO2_KEYS)/views.key | $(ECO2_RESULTS)/eco2.odb
	@mkdir -p $(ECO2_VIEWS_DIR) $(ECO2_LOGS)
	@echo "eco2 view parasitics"
	@$(ECO2_VIEWS_ENV) VIEW=parasitics $(OPENROAD) -no_splash -exit -no_init flow/views.tcl > $(ECO2_LOGS)/view_parasitics.log 2>&1 \
	    || { tail -20 $(ECO2_LOGS)/view_parasitics.log; exit 1; }
	@touch $@

$(addprefix $(ECO2_VIEWS_DIR)/liberty_,$(addsuffix .done,$(LIBERTY_CORNERS))): $(ECO2_VIEWS_DIR)/parasitics.done

$(ECO2_VIEWS_DIR)/$(TOP).gds: $(ECO2_GDS)
	@mkdir -p $(ECO2_VIEWS_DIR)
	cp $< $@

# A change in metal keeps the abstract that the top level placed: pins, outline and blockages.
eco2-views-stage: $(ECO2_VIEWS_DIR)/$(TOP).gds $(addprefix $(ECO2_VIEWS_DIR)/,$(addsuffix .done,$(VIEW_NAMES)))
	@cmp $(ECO2_VIEWS_DIR)/$(TOP).lef $(ECO2_REFERENCE_LEF) \
	    || { echo "eco2 views: the LEF differs from release 2.1's $(ECO2_REFERENCE_LEF)"; exit 1; }
	@echo "eco2 views: the LEF equals release 2.1's"
	@ls -l $(ECO2_VIEWS_DIR)

# the change's picture for the run record: its routed nets and the spares it took, on the whole block
ECO2_PICTURE ?= $(ECO2_REPORTS)/eco2.png
ECO2_PICTURE_WIDTH ?= 1600
.PHONY: eco2-picture eco2-picture-stage
eco2-picture: eco2-start
	@$(MAKE) --no-print-directory eco2-picture-stage $(ECO2_LAYOUT_VARS)

eco2-picture-stage: $(ECO2_RESULTS)/eco2.odb flow/eco2_image.tcl
	QT_QPA_PLATFORM=offscreen $(ECO2_ENV) IMAGE_DEF=$(ECO2_RESULTS)/eco2.def IMAGE_FILE=$(ECO2_PICTURE) \
	    IMAGE_WIDTH=$(ECO2_PICTURE_WIDTH) IMAGE_NETS=$(ECO2_RESULTS)/eco2_routed_nets.txt IMAGE_PATCH=$(ECO2_PATCH) \
	    $(OPENROAD) -gui -exit -no_init flow/eco2_image.tcl > $(ECO2_LOGS)/picture.log 2>&1
	test -s $(ECO2_PICTURE)
