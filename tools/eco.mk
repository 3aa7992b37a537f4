# ECO 1 layout recipes: laypnr runs the stage, openroad draws the picture, KLayout writes the GDS

ECO_DIR ?= build/eco1
ECO_SYNTH_DIR ?= $(ECO_DIR)/synth
ECO_PNR := $(ECO_DIR)/pnr
ECO_RESULTS := $(ECO_PNR)/results
ECO_REPORTS := $(ECO_PNR)/reports
ECO_LOGS := $(ECO_PNR)/logs
ECO_KEYS := $(ECO_PNR)/keys
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_PLAN := $(ECO_RESULTS)/eco1_plan.tcl
ECO_GDS := $(ECO_RESULTS)/$(TOP).gds
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_SCRIPTS := scripts/eco/find_changes.py scripts/eco/netlist.py

.PHONY: eco eco-layout eco-views eco-picture eco-equivalence

# the patched synthesis against the patched RTL
eco-equivalence: eco-src
	$(MAKE) --no-print-directory eqcheck-synth RTL_DIR=$(ECO_SRC)/rtl SYNTH_DIR=$(ECO_SYNTH_DIR)

# The synthesis of the patched copy is brought up to date first, so that the keys below hash the
# netlist that it leaves.
eco: eco-synth
	@$(MAKE) --no-print-directory eco-layout

eco-layout: $(ECO_GDS)
	@cat $(ECO_REPORTS)/eco1_changes.rpt | sed -n '1,/^pins rewired/p'
	@cat $(ECO_REPORTS)/eco1_timing.rpt $(ECO_REPORTS)/eco1_route.rpt $(ECO_REPORTS)/eco1_steps.rpt

# Keys hold the hashes of what each step reads, as tools/pnr.mk does, and are rewritten only when
# that text changes. The released layout enters by the key of its last stage.
$(ECO_KEYS)/plan.key: FORCE $(ECO_SCRIPTS) flow/config.mk | $(PNR_RESULTS)/9_eco.odb
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_SCRIPTS) $(SYNTH_NETLIST) $(ECO_NETLIST) $(PNR_KEYS)/eco.key $(PNR_LIBS); \
	   echo ECO_BIAS="$(ECO_BIAS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_KEYS)/layout.key: FORCE flow/eco1.tcl flow/common.tcl $(ECO_KEYS)/plan.key $(SDC_FILES) $(RCX_RULES_FILE)
	@mkdir -p $(@D)
	@{ sha256sum flow/eco1.tcl flow/common.tcl $(ECO_KEYS)/plan.key $(SDC_FILES) $(RCX_RULES_FILE); \
	   echo $(foreach setting,$(ROUTE_SETTINGS) SCAN_FLOP SCAN_CORE_CHAINS SCAN_CORE_CLOCK ECO_START_DB ECO_TAP_DISTANCE ECO_TAP_BUFFER ECO_STRONG_SPAN \
	       NUM_CORES \
	       CORNER_CAP_SCALE VIA_RESISTANCE,$(setting)="$($(setting))"); \
	   sha256sum $(PNR_LEFS) $(PNR_LIBS) $(PNR_LIBS_FAST); \
	   $(LAYOUT_TOOL) -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_KEYS)/gds.key: FORCE flow/gds.py $(ECO_KEYS)/layout.key
	@{ sha256sum flow/gds.py $(ECO_KEYS)/layout.key $(CELL_GDS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_KEYS)/views.key: FORCE flow/views.tcl $(ECO_KEYS)/layout.key $(SDC_FILES) $(SDC_SHIFT)
	@{ sha256sum flow/views.tcl $(ECO_KEYS)/layout.key $(SDC_FILES) $(SDC_SHIFT) $(PNR_LIBS_TYPICAL); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# changed logic and the plan
$(ECO_PLAN): $(ECO_KEYS)/plan.key
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@start=$$(date +%s); \
	$(PYTHON) scripts/eco/find_changes.py --old $(SYNTH_NETLIST) --new $(ECO_NETLIST) \
	    --routed $(PNR_RESULTS)/9_eco.v --liberty $(PNR_LIBS) --bias $(ECO_BIAS) \
	    --plan $@.new --report $(ECO_REPORTS)/eco1_changes.rpt > $(ECO_LOGS)/plan.log 2>&1 \
	    || { cat $(ECO_LOGS)/plan.log; rm -f $@.new; exit 1; }; \
	echo "eco plan: $$(( $$(date +%s) - start )) s" | tee $(ECO_REPORTS)/plan.time
	mv $@.new $@

# the layout stage
$(ECO_RESULTS)/eco1.odb: $(ECO_KEYS)/layout.key | $(ECO_PLAN) $(PNR_RESULTS)/9_eco.odb
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@echo "layout stage eco1"
	@start=$$(date +%s); $(PNR_ENV) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) ECO_PLAN=$(ECO_PLAN) \
	    $(LAYOUT_TOOL) -exit -no_init flow/eco1.tcl > $(ECO_LOGS)/eco1.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/eco1.log; echo "layout stage eco1 failed, log in $(ECO_LOGS)/eco1.log"; exit 1; }; \
	    echo "layout stage eco1: $$(( $$(date +%s) - start )) s" | tee $(ECO_REPORTS)/eco1.time

$(ECO_GDS): $(ECO_KEYS)/gds.key | $(ECO_RESULTS)/eco1.odb
	$(PYTHON) flow/gds.py --def $(ECO_RESULTS)/eco1.def --lef $(PNR_LEFS) --gds $(CELL_GDS) \
	    --map $(PLATFORM_DIR)/sg13g2.map --top $(TOP) --out $@.new > $(ECO_LOGS)/gds.log 2>&1 \
	    || { cat $(ECO_LOGS)/gds.log; rm -f $@.new; exit 1; }
	mv $@.new $@

# hand-off views of the ECO layout, each kind in a session of its own, as for the release
$(ECO_VIEWS_DIR)/%.done: $(ECO_KEYS)/views.key | $(ECO_RESULTS)/eco1.odb
	@mkdir -p $(ECO_VIEWS_DIR) $(ECO_LOGS)
	$(PNR_ENV) VIEW=$* VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_CORNERS="$(LIBERTY_CORNERS)" \
	    VIEWS_DB=$(ECO_RESULTS)/eco1.odb VIEWS_DEF=$(ECO_RESULTS)/eco1.def \
	    $(LAYOUT_TOOL) -exit -no_init flow/views.tcl > $(ECO_LOGS)/view_$*.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/view_$*.log; exit 1; }
	touch $@

# The SPEF comes from openroad's extractor on the DEF, as for the release's views.
$(ECO_VIEWS_DIR)/parasitics.done: $(ECO_KEYS)/views.key | $(ECO_RESULTS)/eco1.odb
	@mkdir -p $(ECO_VIEWS_DIR) $(ECO_LOGS)
	$(PNR_ENV) VIEW=parasitics VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_CORNERS="$(LIBERTY_CORNERS)" \
	    VIEWS_DB=$(ECO_RESULTS)/eco1.odb VIEWS_DEF=$(ECO_RESULTS)/eco1.def \
	    $(OPENROAD) -no_splash -exit -no_init flow/views.tcl > $(ECO_LOGS)/view_parasitics.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/view_parasitics.log; exit 1; }
	touch $@

$(addprefix $(ECO_VIEWS_DIR)/liberty_,$(addsuffix .done,$(LIBERTY_CORNERS))): $(ECO_VIEWS_DIR)/parasitics.done

$(ECO_VIEWS_DIR)/$(TOP).gds: $(ECO_GDS)
	@mkdir -p $(ECO_VIEWS_DIR)
	cp $< $@

eco-views: $(ECO_VIEWS_DIR)/$(TOP).gds $(addprefix $(ECO_VIEWS_DIR)/,$(addsuffix .done,$(VIEW_NAMES)))
	@ls -l $(ECO_VIEWS_DIR)

# the ECO's picture for the run record: the new cells highlighted on the routed layout
ECO_PICTURE ?= $(ECO_REPORTS)/eco1.png
ECO_PICTURE_WIDTH ?= 1600
eco-picture: $(ECO_RESULTS)/eco1.odb flow/eco1_image.tcl
	QT_QPA_PLATFORM=offscreen $(PNR_ENV) IMAGE_DEF=$(ECO_RESULTS)/eco1.def IMAGE_FILE=$(ECO_PICTURE) \
	    IMAGE_WIDTH=$(ECO_PICTURE_WIDTH) ECO_REPORT=$(ECO_REPORTS)/eco1.rpt \
	    $(OPENROAD) -gui -exit -no_init flow/eco1_image.tcl > $(ECO_LOGS)/picture.log 2>&1
	test -s $(ECO_PICTURE)
