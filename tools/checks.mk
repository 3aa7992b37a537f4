# The project's own checks: power of the three workloads, clock-gated flops, control outputs after reset,
# worst paths and exception endpoints of a sign-off run

ifndef SIMULATOR
include tools/tools.mk
endif
ifndef PNR_LEFS
include tools/pnr.mk
endif

.PHONY: power power-selftest power-compare power-default-groups power-table gating xcheck xcheck-selftest FORCE

# kit simulation models, functional, without timing
KIT_MODELS := $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_OPTIONS := -DFUNCTIONAL -nospecify --seed 1 --threads 1 --repeat --build-threads $(THREADS)
# TB_DIR and POWER_PACKAGE name the patched copy of an ECO
TB_DIR ?= tb
POWER_PACKAGE ?= $(RTL_PACKAGE)
BENCH_FILES := $(filter-out $(TB_DIR)/jura_tb.sv,$(sort $(wildcard $(TB_DIR)/*.sv))) $(TB_DIR)/jura_tb.sv
CLK_PERIOD_NS := 8.695

# The layout's views, with the cells at the typical corner, where power is measured
CHECK_LEFS := $(PNR_LEFS)
CHECK_LIBS_TYPICAL := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIBS_TYPICAL)

# Power
# POWER_STAGE names the netlist: synth, place, or route with POWER_NETLIST,
# POWER_DB or POWER_DEF, and POWER_SPEF given. Without a layout or SPEF the
# wires are left out.
POWER_STAGE ?= synth
POWER_DIR := build/power/$(POWER_STAGE)
ifeq ($(POWER_STAGE),synth)
POWER_NETLIST ?= $(SYNTH_NETLIST)
else ifeq ($(POWER_STAGE),place)
POWER_NETLIST ?= build/pnr/results/6_repair_place.v
POWER_DB ?= build/pnr/results/6_repair_place.odb
endif
POWER_DB ?=
POWER_DEF ?=
POWER_SPEF ?=
POWER_RUNS := workload idle partial
# the commit that the figures are named after; give it for a run on an exported tree
POWER_COMMIT ?= $(shell git rev-parse --short HEAD)
POWER_SCRIPTS := scripts/power/vcd_window.py scripts/power/read_design.tcl scripts/power/power.tcl \
    scripts/power/power_summary.py
# bits that stay unknown in the window are taken as constant; more than this share fails
POWER_MAX_UNKNOWN := 0.10

# The netlist and layout are staged into the run's folder, so that a flow run
# that rewrites them meanwhile cannot mix two layouts in one measurement. The
# key holds the hashes of all that the runs read and is rewritten only when
# that text changes, so dates play no part.
POWER_DESIGN := $(POWER_DIR)/design
POWER_ENV = LEF_FILES="$(CHECK_LEFS)" LIB_FILES="$(CHECK_LIBS_TYPICAL)" DESIGN_TOP=$(TOP) \
    NETLIST=$(POWER_DESIGN)/netlist.v DB_FILE=$(if $(POWER_DB),$(POWER_DESIGN)/layout.odb) \
    DEF_FILE=$(if $(POWER_DEF),$(POWER_DESIGN)/layout.def) SPEF_FILE=$(if $(POWER_SPEF),$(POWER_DESIGN)/layout.spef) \
    SETRC_FILE=$(SETRC_FILE) SDC_FILE=$(SDC_FUNC) SAIF_SCOPE=jura_tb/dut

$(POWER_DIR)/inputs.key: FORCE
	@test -n "$(POWER_NETLIST)" && test -f "$(POWER_NETLIST)" || { echo "power: no netlist '$(POWER_NETLIST)'"; exit 1; }
	@rm -rf $(POWER_DIR)/staged && mkdir -p $(POWER_DIR)/staged
	@cp $(POWER_NETLIST) $(POWER_DIR)/staged/netlist.v
	@$(if $(POWER_DB),cp $(POWER_DB) $(POWER_DIR)/staged/layout.odb)
	@$(if $(POWER_DEF),cp $(POWER_DEF) $(POWER_DIR)/staged/layout.def)
	@$(if $(POWER_SPEF),cp $(POWER_SPEF) $(POWER_DIR)/staged/layout.spef)
	@{ sha256sum $(POWER_DIR)/staged/* $(POWER_PACKAGE) $(BENCH_FILES) \
	    $(wildcard $(foreach case,fir idle partial,tests/cases/$(case).*)) $(POWER_SCRIPTS) $(SDC_FUNC) \
	    /opt/signoff/sdc.tcl $(SETRC_FILE) $(KIT_MODELS) $(CHECK_LEFS) $(CHECK_LIBS_TYPICAL); \
	  echo "$(POWER_NETLIST) $(POWER_DB) $(POWER_DEF) $(POWER_SPEF) THREADS=$(THREADS)"; \
	  $(SIMULATOR) --version; $(LAYOUT_TOOL) -version; } > $@.new
	@if cmp -s $@.new $@; then rm -rf $@.new $(POWER_DIR)/staged; \
	else rm -rf $(POWER_DESIGN) && mv $(POWER_DIR)/staged $(POWER_DESIGN) && mv $@.new $@; fi

$(POWER_DIR)/files.f: $(POWER_DIR)/inputs.key
	printf '%s\n' $(KIT_MODELS) $(POWER_PACKAGE) $(POWER_DESIGN)/netlist.v $(BENCH_FILES) > $@

# The simulator dumps the whole design. Its exit code and the bench's verdict
# are kept in the log and judged by the summary, so that a failing run still
# shows its figures.
$(POWER_DIR)/%.log: $(POWER_DIR)/files.f
	$(SIMULATOR) sim -f $< $(SIM_OPTIONS) --top jura_tb +test=$* +period_ns=$(CLK_PERIOD_NS) \
	    -vcd $(POWER_DIR)/$*.vcd > $@.new 2>&1; echo "simulator exit $$?" >> $@.new
	mv $@.new $@

$(POWER_DIR)/%.saif: $(POWER_DIR)/%.log
	$(PYTHON) scripts/power/vcd_window.py --vcd $(POWER_DIR)/$*.vcd --log $< --window $* \
	    --scope jura_tb.dut --max-unknown $(POWER_MAX_UNKNOWN) --out $@

$(POWER_DIR)/%.power.rpt: $(POWER_DIR)/%.saif
	$(POWER_ENV) SAIF_FILE=$< INSTANCE_FILE=$(POWER_DIR)/$*.instances.tsv $(LAYOUT_TOOL) -threads $(THREADS) -no_init -exit scripts/power/power.tcl > $@.new 2>&1 \
	    || { tail -20 $@.new; exit 1; }
	mv $@.new $@

$(POWER_DIR)/summary.txt: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power.rpt)
	$(PYTHON) scripts/power/power_summary.py --dir $(POWER_DIR) --netlist $(POWER_NETLIST) \
	    --netlist-copy $(POWER_DESIGN)/netlist.v --commit $(POWER_COMMIT) \
	    $(if $(POWER_SPEF),--spef $(POWER_SPEF) --spef-copy $(POWER_DESIGN)/layout.spef) \
	    $(if $(POWER_IDLE_LIMIT),--idle-limit $(POWER_IDLE_LIMIT)) --out $@

power: $(POWER_DIR)/summary.txt

.PRECIOUS: $(POWER_DIR)/%.log $(POWER_DIR)/%.saif $(POWER_DIR)/%.power.rpt

# Full load against the sign-off run's power check on the same layout. Our
# power step is run once more with the sign-off run's own activity, so that
# the table parts the gap into activity and the power model.
SIGNOFF_DIR ?= build/signoff/$(TOP)
$(POWER_DIR)/signoff_activity.saif: $(POWER_DIR)/inputs.key FORCE
	$(PYTHON) scripts/power/activity_saif.py --activity $(SIGNOFF_DIR)/activity/activity.tcl \
	    --log $(SIGNOFF_DIR)/activity/run.log --window workload --scope jura_tb/dut --out $@

power-compare: $(POWER_DIR)/workload.power.rpt $(POWER_DIR)/signoff_activity.power.rpt
	$(PYTHON) scripts/power/compare_power.py --signoff $(SIGNOFF_DIR) --project $(POWER_DIR) \
	    > $(POWER_DIR)/compare.txt.new || { cat $(POWER_DIR)/compare.txt.new; exit 1; }
	mv $(POWER_DIR)/compare.txt.new $(POWER_DIR)/compare.txt
	cat $(POWER_DIR)/compare.txt

# The sign-off run's full-load figure recomputed by OpenROAD on that run's own
# layout, SPEF, constraints, SRAM views and activity, with the kit's cell
# Liberty as it is and with its unconditioned input-pin power groups limited
# to the states that no conditioned group covers, on the clock pins alone and
# on every input pin.
DEFAULT_GROUPS_DIR = $(POWER_DIR)/default_groups
power-default-groups: $(POWER_DIR)/signoff_activity.saif
	rm -rf $(DEFAULT_GROUPS_DIR) && mkdir -p $(DEFAULT_GROUPS_DIR)
	cp $(CELL_LIB_TYPICAL) $(DEFAULT_GROUPS_DIR)/as_is.lib
	$(PYTHON) scripts/power/default_groups.py --liberty $(CELL_LIB_TYPICAL) --pin CLK \
	    --out $(DEFAULT_GROUPS_DIR)/clock_pins.lib
	$(PYTHON) scripts/power/default_groups.py --liberty $(CELL_LIB_TYPICAL) \
	    --out $(DEFAULT_GROUPS_DIR)/input_pins.lib
	for liberty in as_is clock_pins input_pins; do \
	    LIB_FILES="$(DEFAULT_GROUPS_DIR)/$$liberty.lib $(wildcard $(SIGNOFF_DIR)/power/macro*.lib)" \
	    DESIGN_TOP=$(TOP) DB_FILE=$(SIGNOFF_DIR)/layout/final.odb SPEF_FILE=$(SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef \
	    SDC_FILE=$(SIGNOFF_DIR)/power/ports.sdc SAIF_FILE=$(POWER_DIR)/signoff_activity.saif SAIF_SCOPE=jura_tb/dut \
	    INSTANCE_FILE=$(DEFAULT_GROUPS_DIR)/$$liberty.instances.tsv \
	    $(OPENROAD) -no_splash -threads $(THREADS) -no_init -exit scripts/power/power.tcl \
	    > $(DEFAULT_GROUPS_DIR)/$$liberty.rpt 2>&1 || { tail -20 $(DEFAULT_GROUPS_DIR)/$$liberty.rpt; exit 1; }; \
	    grep -q '^unannotated *0$$' $(DEFAULT_GROUPS_DIR)/$$liberty.rpt || { echo "$$liberty: pins without activity"; exit 1; }; \
	    echo "$$liberty $$(grep '^Total ' $(DEFAULT_GROUPS_DIR)/$$liberty.rpt)"; \
	done

# The three workloads at the typical corner for the integration notes.
# POWER_RUN names the layout run.
POWER_RUN ?=
power-table: $(POWER_DIR)/summary.txt
	$(PYTHON) scripts/power/power_table.py --summary $< $(if $(POWER_RUN),--run $(POWER_RUN))

# The summary is seen to fail on doctored activity: the idle run is given
# the full load's activity file and must miss its limit.
POWER_BAD_DIR := $(POWER_DIR)/selftest
power-selftest: $(POWER_DIR)/workload.power.rpt $(POWER_DIR)/partial.power.rpt $(POWER_DIR)/idle.log
	rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)
	cp $(POWER_DIR)/workload.power.rpt $(POWER_DIR)/partial.power.rpt $(POWER_DIR)/*.log $(POWER_BAD_DIR)/
	$(POWER_ENV) SAIF_FILE=$(POWER_DIR)/workload.saif $(LAYOUT_TOOL) -threads $(THREADS) -no_init -exit \
	    scripts/power/power.tcl > $(POWER_BAD_DIR)/idle.power.rpt 2>&1
	$(PYTHON) scripts/power/power_summary.py --dir $(POWER_BAD_DIR) --netlist $(POWER_NETLIST) \
	    --netlist-copy $(POWER_DESIGN)/netlist.v --out $(POWER_BAD_DIR)/summary.txt; test $$? -eq 1
	grep -q '^miss: idle: .* above the limit of 15%' $(POWER_BAD_DIR)/summary.txt
	@echo "power summary fails on the doctored idle activity, as it must"

# Clock gating
GATING_NETLIST ?= $(SYNTH_NETLIST)
GATING_DIR ?= build/checks/gating
gating:
	@test -f "$(GATING_NETLIST)" || { echo "gating: no netlist '$(GATING_NETLIST)'"; exit 1; }
	mkdir -p $(GATING_DIR)
	LEF_FILES="$(CHECK_LEFS)" LIB_FILES="$(CHECK_LIBS_TYPICAL)" DESIGN_TOP=$(TOP) NETLIST=$(GATING_NETLIST) \
	    REPORT_FILE=$(GATING_DIR)/gating.txt $(LAYOUT_TOOL) -threads $(THREADS) -no_init -exit \
	    scripts/power/clock_gating.tcl > $(GATING_DIR)/gating.log 2>&1; \
	    status=$$?; grep -E '^(domain|flops|gated|unresolved|share|spare)' $(GATING_DIR)/gating.txt; \
	    tail -1 $(GATING_DIR)/gating.log; test $$status -eq 0

# Control outputs after reset, in four states, on the RTL or on XCHECK_NETLIST
XCHECK_NETLIST ?=
# XCHECK_RTL_DIR names an ECO's patched RTL
XCHECK_RTL_DIR ?= $(RTL_DIR)
XCHECK_RTL_FILES = $(XCHECK_RTL_DIR)/jura_pkg.sv $(filter-out %/jura_pkg.sv,$(sort $(wildcard $(XCHECK_RTL_DIR)/*.sv)))
XCHECK_DESIGN = $(if $(XCHECK_NETLIST),$(XCHECK_RTL_DIR)/jura_pkg.sv $(XCHECK_NETLIST),$(XCHECK_RTL_FILES))
XCHECK_DIR ?= build/checks/xcheck

# $(1) folder, $(2) design files
define run_xcheck
	mkdir -p $(1)
	$(SIMULATOR) sim $(SIM_OPTIONS) $(KIT_MODELS) $(2) scripts/xcheck/reset_xcheck_tb.sv --top reset_xcheck_tb \
	    > $(1)/xcheck.log 2>&1; echo "simulator exit $$?" >> $(1)/xcheck.log
	grep -E '(unknown in|XCHECK|simulator exit)' $(1)/xcheck.log
endef

xcheck:
	$(call run_xcheck,$(XCHECK_DIR),$(XCHECK_DESIGN))
	grep -qx 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log && grep -qx 'simulator exit 0' $(XCHECK_DIR)/xcheck.log

# The check is seen to fail on a copy of the RTL whose hresp flop resets to unknown.
XCHECK_BAD_DIR := build/checks/xcheck_selftest
xcheck-selftest:
	rm -rf $(XCHECK_BAD_DIR) && mkdir -p $(XCHECK_BAD_DIR)/rtl
	cp $(RTL_FILES) $(XCHECK_BAD_DIR)/rtl/
	sed -i "0,/hresp <= 1'b0;/s//hresp <= 1'bx;/" $(XCHECK_BAD_DIR)/rtl/jura_ahb.sv
	test "$$(diff rtl/jura_ahb.sv $(XCHECK_BAD_DIR)/rtl/jura_ahb.sv | grep -c '^>')" -eq 1
	$(call run_xcheck,$(XCHECK_BAD_DIR),$(addprefix $(XCHECK_BAD_DIR)/,$(RTL_FILES)))
	grep -qx 'simulator exit 1' $(XCHECK_BAD_DIR)/xcheck.log
	grep -qE '^hresp unknown in [1-9]' $(XCHECK_BAD_DIR)/xcheck.log
	@echo "reset check fails on the copy with an unknown hresp, as it must"

# Worst paths, clock-gate enables, exception endpoints and clock arrival of one
# sign-off run, from its own layout, parasitics and tables
# The sessions run in openroad, the timer that sign-off runs. On run p8,
# laypnr's timer gave the five worst setup slacks 0.1 to 1.2 ps away
# from sign-off's (0.1648, 0.1856, 0.1866, 0.1902 and 0.1929 ns against
# 0.1646, 0.1867, 0.1878, 0.1903 and 0.1931 ns), and the script asks for
# agreement within 0.5 ps. openroad gave sign-off's figures.
.PHONY: timing-paths
TIMING_PATHS_DIR ?= build/checks/timing_paths
timing-paths:
	$(PYTHON) scripts/timing/worst_paths.py $(SIGNOFF_DIR) --out $(TIMING_PATHS_DIR) --timer $(OPENROAD) \
	    --threads $(THREADS)
