# Top-level testbench in poppy, on the RTL and on a netlist

ifndef SIMULATOR
include tools/tools.mk
endif

.PHONY: bench-sim bench-sim-netlist bench-sim-selftest

# The bench's files, top and runs are read from design.json, as the Verilator
# script reads them, when a target below needs them.
BENCH_DESIGN := design.json
bench_read = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(BENCH_DESIGN)")); print($(1))')
BENCH_RTL = $(call bench_read,*design["files"])
BENCH_SOURCES = $(call bench_read,*design["bench"]["files"])
BENCH_TOP = $(call bench_read,design["bench"]["top"])
BENCH_TIMESCALE = $(call bench_read,design["bench"].get("timescale") or "1ns/1ps")
BENCH_OPTIONS = $(call bench_read,*["-D" + name for name in design["bench"].get("defines") or []]) \
    $(call bench_read,*["-I" + name for name in design["bench"].get("inc") or []])
BENCH_PERIOD_NS = $(call bench_read,design["clocks"][0]["period_ns"])

# The cell models come last. Their `timescale 1ns/10ps carries over into every
# file read after them, and the bench's clock edges would then round to 10 ps.
BENCH_MODELS := $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

BENCH_SIM_DIR := build/bench_sim
BENCH_SIM_JOBS := 4
# seconds a run may take; the longest netlist run took about 25
BENCH_SIM_TIMEOUT := 300
BENCH_SIM_OPTIONS = -DFUNCTIONAL -nospecify --timescale $(BENCH_TIMESCALE) $(BENCH_OPTIONS) --top $(BENCH_TOP) \
    --seed 1 --threads 1 --repeat --build-threads $(THREADS)

# poppy's batch compiles once and runs the rows side by side. A run passes when
# its simulation exits 0 and the bench's last line is BENCH PASS, as in the
# Verilator script. A run without a record, a time-out or a failed compile fails.
# $(1) folder, $(2) design files, $(3) text that selects runs (empty for all)
define bench_sim_run
	@rm -rf $(1) && mkdir -p $(1)
	@printf '%s\n' $(2) $(BENCH_SOURCES) $(BENCH_MODELS) > $(1)/files.f
	@$(PYTHON) -c 'import json; [print(words) for words in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"] if "$(3)" in words]' \
	    > $(1)/runs.txt
	@test -s $(1)/runs.txt || { echo "bench: no run selected"; exit 1; }
	@sed 's/$$/ +period_ns=$(BENCH_PERIOD_NS)/' $(1)/runs.txt > $(1)/rows.txt
	@start=$$(date +%s); \
	$(SIMULATOR) batch --plain -f $(1)/files.f $(BENCH_SIM_OPTIONS) --lanes $(1)/rows.txt --out $(1)/out \
	    -j $(BENCH_SIM_JOBS) --timeout $(BENCH_SIM_TIMEOUT) > $(1)/batch.log 2>&1; \
	echo "simulator exit $$?" >> $(1)/batch.log; \
	passed=0; failed=0; index=0; \
	while read -r words; do \
	    name=$$(echo "$$words" | sed 's/+//g; s/ /,/g'); \
	    record=$$(awk -v row=$$index '$$1 == row { $$1 = ""; print substr($$0, 2) }' $(1)/out/records.txt 2>/dev/null); \
	    output=$(1)/out/rows/$$index/stdout; \
	    last=$$(grep -v '^- ' $$output 2>/dev/null | grep -v '^\s*$$' | tail -1); \
	    if [ "$$record" = "V EXIT status=0" ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$output; then \
	        passed=$$((passed + 1)); verdict=PASS; else failed=$$((failed + 1)); verdict=FAIL; fi; \
	    printf '%-24s %s  %s\n' "$$name" $$verdict "$${record:-no record}"; \
	    grep -E '^FIGURE ' $$output 2>/dev/null | sed 's/^/    /'; \
	    grep -E '^ERROR' $$output 2>/dev/null | head -3 | sed 's/^/    /'; \
	    test $$verdict = PASS || grep -s -m 2 'error' $(1)/out/rows/$$index/stderr | sed 's/^/    /'; \
	    index=$$((index + 1)); \
	done < $(1)/runs.txt > $(1)/summary.txt; \
	grep -E '(error|rows,)' $(1)/batch.log | head -5 >> $(1)/summary.txt; \
	echo "runs take $$(( $$(date +%s) - start )) s with $(BENCH_SIM_JOBS) at a time; logs in $(1)/out/rows" >> $(1)/summary.txt; \
	echo "$$passed passed, $$failed failed" >> $(1)/summary.txt; \
	cat $(1)/summary.txt
endef

bench_sim_passed = grep -qE '^[0-9]+ passed, 0 failed$$' $(1)/summary.txt

# RTL, every run; BENCH_RUNS=TEXT keeps the runs whose plusargs contain TEXT
BENCH_RUNS ?=
bench-sim:
	$(call bench_sim_run,$(BENCH_SIM_DIR)/rtl,$(BENCH_RTL),$(BENCH_RUNS))
	@$(call bench_sim_passed,$(BENCH_SIM_DIR)/rtl)

# A netlist with the kit's cell models, from unknown flop states, every run by
# default. The netlist is copied first, so that a synthesis or layout run that
# rewrites it meanwhile can't change it under the simulation.
BENCH_NETLIST ?= $(SYNTH_NETLIST)
BENCH_NETLIST_DIR := $(BENCH_SIM_DIR)/netlist
bench-sim-netlist:
	@test -f "$(BENCH_NETLIST)" || { echo "bench: no netlist '$(BENCH_NETLIST)'"; exit 1; }
	rm -rf $(BENCH_NETLIST_DIR)_design && mkdir -p $(BENCH_NETLIST_DIR)_design
	cp $(BENCH_NETLIST) $(BENCH_NETLIST_DIR)_design/netlist.v
	$(call bench_sim_run,$(BENCH_NETLIST_DIR),$(RTL_PACKAGE) $(BENCH_NETLIST_DIR)_design/netlist.v,$(BENCH_RUNS))
	@echo "netlist: $(BENCH_NETLIST), sha256 $$(sha256sum < $(BENCH_NETLIST_DIR)_design/netlist.v | cut -c1-12)"
	@$(call bench_sim_passed,$(BENCH_NETLIST_DIR))

# The recipe is seen to fail on a copy of the RTL whose shift-right rounding adds
# a quarter instead of a half.
BENCH_BAD_DIR := $(BENCH_SIM_DIR)/selftest
bench-sim-selftest:
	rm -rf $(BENCH_BAD_DIR)_design && mkdir -p $(BENCH_BAD_DIR)_design/rtl
	cp $(BENCH_RTL) $(BENCH_BAD_DIR)_design/rtl/
	sed -i 's/((41'"'"'d1 << m_shift) >> 1)/((41'"'"'d1 << m_shift) >> 2)/' $(BENCH_BAD_DIR)_design/rtl/jura_mac_unit.sv
	test "$$(diff rtl/jura_mac_unit.sv $(BENCH_BAD_DIR)_design/rtl/jura_mac_unit.sv | grep -c '^>')" -eq 1
	$(call bench_sim_run,$(BENCH_BAD_DIR),$(addprefix $(BENCH_BAD_DIR)_design/,$(BENCH_RTL)),)
	grep -qE '^test=arith +FAIL' $(BENCH_BAD_DIR)/summary.txt
	! $(call bench_sim_passed,$(BENCH_BAD_DIR))
	@echo "bench recipe fails on the copy with the changed rounding, as it must"

# Mutants of the ECO's patched RTL, one patch each in tests/faults/, written against the copy in
# build/eco1/src. Each must fail some run of the patched bench, with the memory monitor bound, and
# the copy without a patch must pass every run. Runs under the simulator, about 20 s a mutant.
.PHONY: eco-faults
ECO_FAULT_PATCHES := $(sort $(wildcard tests/faults/*.patch))
ECO_FAULTS_DIR := build/eco_faults
ECO_FAULT_MONITOR := build/eco1/src/tb/jura_memory_check.sv

# one copy: ECO_FAULT_NAME, and ECO_FAULT_PATCH unless it is the clean copy
ECO_FAULT_NAME ?= clean
ECO_FAULT_PATCH ?=
ECO_FAULT_DIR = $(ECO_FAULTS_DIR)/$(ECO_FAULT_NAME)
.PHONY: eco-fault
eco-fault:
	rm -rf $(ECO_FAULT_DIR) && mkdir -p $(ECO_FAULT_DIR)/build/eco1/src
	rsync -a build/eco1/src/rtl build/eco1/src/tb $(ECO_FAULT_DIR)/build/eco1/src/
	$(if $(ECO_FAULT_PATCH),cd $(ECO_FAULT_DIR) && patch -p1 -s --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$(ECO_FAULT_PATCH))
	$(PYTHON) -c 'import json, sys; root, monitor = sys.argv[1], sys.argv[2]; \
	    design = json.load(open("eco/design.json")); \
	    moved = lambda name: name.replace("build/eco1/src", root + "/build/eco1/src"); \
	    design["files"] = [moved(name) for name in design["files"]]; \
	    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"] + [monitor]]; \
	    json.dump(design, open(root + "/design.json", "w"), indent=2)' $(ECO_FAULT_DIR) $(ECO_FAULT_MONITOR)
	-$(MAKE) --no-print-directory bench-sim BENCH_DESIGN=$(ECO_FAULT_DIR)/design.json \
	    BENCH_SIM_DIR=$(ECO_FAULT_DIR)/sim > $(ECO_FAULT_DIR)/summary.log 2>&1
	echo "$(ECO_FAULT_NAME): $$(tail -1 $(ECO_FAULT_DIR)/sim/rtl/summary.txt)" >> $(ECO_FAULTS_DIR)/verdicts.txt

eco-faults:
	@test -f $(ECO_FAULT_MONITOR) || { echo "eco faults: no patched copy, run make eco-src"; exit 1; }
	@mkdir -p $(ECO_FAULTS_DIR) && rm -f $(ECO_FAULTS_DIR)/verdicts.txt
	$(MAKE) --no-print-directory eco-fault ECO_FAULT_NAME=clean
	for patch in $(ECO_FAULT_PATCHES); do \
	    $(MAKE) --no-print-directory eco-fault ECO_FAULT_NAME=$$(basename $$patch .patch) ECO_FAULT_PATCH=$$patch || exit 1; \
	done
	@cat $(ECO_FAULTS_DIR)/verdicts.txt
	@grep -qx 'clean: 12 passed, 0 failed' $(ECO_FAULTS_DIR)/verdicts.txt || { echo "eco faults: the clean copy fails"; exit 1; }
	@test "$$(grep -v '^clean:' $(ECO_FAULTS_DIR)/verdicts.txt | grep -cE ' [1-9][0-9]* failed$$')" -eq $(words $(ECO_FAULT_PATCHES)) \
	    || { echo "eco faults: a mutant passes every run"; exit 1; }
	@echo "eco faults: all $(words $(ECO_FAULT_PATCHES)) mutants caught"
