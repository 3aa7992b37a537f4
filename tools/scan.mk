# Scan shift simulation through every chain of a layout netlist

ifndef SIMULATOR
include tools/tools.mk
endif
ifndef PNR_LEFS
include tools/pnr.mk
endif

.PHONY: scan-shift scan-shift-selftest

# NETLIST names the netlist, the repaired placement by default, which make place builds.
SCAN_DEFAULT_NETLIST := $(PNR_RESULTS)/6_repair_place.v
SCAN_NETLIST ?= $(or $(NETLIST),$(SCAN_DEFAULT_NETLIST))
SCAN_PLACEMENT := $(if $(filter $(SCAN_DEFAULT_NETLIST),$(SCAN_NETLIST)),$(PNR_RESULTS)/6_repair_place.odb)
SCAN_DIR ?= build/scan/$(basename $(notdir $(SCAN_NETLIST)))
SCAN_SEED ?= 1
# SCAN_SPLICED names the spare flops that a metal change splices into the chains: its patch file, whose
# splice lines are read, or a list of INSTANCE CHAIN lines.
SCAN_SPLICED ?=

# Chains 0 to 6 hold the core domain and chain 7 the fabric domain, as the interface
# specification's test mode section gives them.
SCAN_DOMAINS := clk:0-6 hclk:7

SCAN_MODELS := $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_SIM_OPTIONS := -DFUNCTIONAL -nospecify --seed 1 --threads 1 --repeat --build-threads $(THREADS)
SCAN_SCRIPT := scripts/scan/scan_shift.py

# The netlist is copied into the run's folder first, so that a layout run that rewrites it
# meanwhile cannot give the trace and the simulation two netlists. The judge's exit status
# is kept in the folder for the targets below.
# $(1) folder, $(2) netlist, $(3) list of spliced spare flops, if any
define scan_shift_run
	@test -f $(2) || { echo "scan shift: no netlist '$(2)'"; exit 1; }
	$(if $(3),@test -f $(3) || { echo "scan shift: no list of spliced flops '$(3)'"; exit 1; })
	rm -rf $(1) && mkdir -p $(1)
	cp $(2) $(1)/netlist.v
	$(if $(3),cp $(3) $(1)/spliced.txt)
	@start=$$(date +%s); \
	$(PYTHON) $(SCAN_SCRIPT) expect --netlist $(1)/netlist.v --source $(2) --models $(SCAN_MODELS) \
	    $(foreach domain,$(SCAN_DOMAINS),--domain $(domain)) --seed $(SCAN_SEED) --out $(1) \
	    $(if $(3),--spliced $(1)/spliced.txt) \
	    && { $(SIMULATOR) sim $(SCAN_SIM_OPTIONS) -f $(1)/plusargs.f $(SCAN_MODELS) $(1)/netlist.v \
	    scripts/scan/scan_shift_tb.sv --top scan_shift_tb > $(1)/shift.log 2>&1; \
	    echo "simulator exit $$?" >> $(1)/shift.log; }; \
	$(PYTHON) $(SCAN_SCRIPT) judge --dir $(1) > $(1)/summary.txt; echo $$? > $(1)/judge.status; \
	echo "scan shift run: $$(( $$(date +%s) - start )) s" >> $(1)/summary.txt; \
	cat $(1)/summary.txt
endef

scan-shift: | $(SCAN_PLACEMENT)
	$(call scan_shift_run,$(SCAN_DIR),$(SCAN_NETLIST),$(SCAN_SPLICED))
	@test "$$(cat $(SCAN_DIR)/judge.status)" = 0

# Two copies of the netlist with one fault each must fail: in one, two neighbouring flops of
# chain 2 trade scan inputs, so that the first loops on itself and the chain is one flop
# short; in the other, the scan input of a flop of chain 2 is tied low.
SCAN_SELFTEST_DIR := build/scan/selftest
scan-shift-selftest: | $(SCAN_PLACEMENT)
	rm -rf $(SCAN_SELFTEST_DIR) && mkdir -p $(SCAN_SELFTEST_DIR)
	$(PYTHON) $(SCAN_SCRIPT) doctor --netlist $(SCAN_NETLIST) --models $(SCAN_MODELS) --fault swap \
	    --chain 2 --position 300 --out $(SCAN_SELFTEST_DIR)/swap.v
	$(PYTHON) $(SCAN_SCRIPT) doctor --netlist $(SCAN_NETLIST) --models $(SCAN_MODELS) --fault tie-low \
	    --chain 2 --position 300 --out $(SCAN_SELFTEST_DIR)/tie_low.v
	$(call scan_shift_run,$(SCAN_SELFTEST_DIR)/swap,$(SCAN_SELFTEST_DIR)/swap.v)
	test "$$(cat $(SCAN_SELFTEST_DIR)/swap/judge.status)" = 1
	grep -q '^fault: clk chains hold' $(SCAN_SELFTEST_DIR)/swap/summary.txt
	$(call scan_shift_run,$(SCAN_SELFTEST_DIR)/tie_low,$(SCAN_SELFTEST_DIR)/tie_low.v)
	test "$$(cat $(SCAN_SELFTEST_DIR)/tie_low/judge.status)" = 1
	grep -q '^SCAN chain 2 length none' $(SCAN_SELFTEST_DIR)/tie_low/shift.log
	grep -qx 'simulator exit 1' $(SCAN_SELFTEST_DIR)/tie_low/shift.log
	@echo "scan shift fails on both doctored netlists, as it must"
