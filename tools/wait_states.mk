# Wait states of single bus accesses against the phase of hclk, in poppy
#
# make wait-states           the sweep on release 1.1's RTL at 8.695 ns and on release 2.0's at 7.5 ns,
#                            on an idle core and on a busy one
# make wait-states-selftest  the 7.5 ns idle sweep given release 1.1's write minimum, the busy sweep
#                            with bounds that leave out the grant delay, the busy sweep with no
#                            traffic, and the busy sweep on a copy of release 2.0's RTL whose grant
#                            also waits out the deferred cycle; each must fail

ifndef SIMULATOR
include tools/tools.mk
endif

.PHONY: wait-states wait-states-selftest

WAIT_STATES_DIR := build/wait_states
WAIT_STATES_BENCH := tb/wait_states/jura_wait_states_tb.sv
WAIT_STATES_TOP := jura_wait_states_tb
WAIT_STATES_STEP_PS := 5

# Time limits of one run. A run simulates on one thread and is bound by the CPU:
# on a loaded machine its wall time grows with the load while its CPU time stays
# nearly the same, and the compile takes under a second of CPU (run p30). A
# run stops, and fails, when its CPU time passes its limit, which load does not
# reach, or when its wall time passes WAIT_STATES_TIMEOUT, a backstop for a run
# that stops using the CPU. The CPU limits are about five times the most that a
# run took (idle sweep 8.3 s, busy sweep 30.3 s), the wall limit four times the
# longest run under the heaviest load measured (453 s).
WAIT_STATES_CPU_LIMIT := 40
WAIT_STATES_BUSY_CPU_LIMIT := 150
WAIT_STATES_TIMEOUT := 1800

# release 1.1 is the patched copy, release 2.0 its own folder
WAIT_STATES_RTL_1_1 = $(ECO_SRC)/rtl
WAIT_STATES_RTL_2_0 := rtl_133mhz

# The figures that the interface document derives (section Release 2.0 (133 MHz
# grade)): fewest, most and mean (in thousandths) wait states of a bank write,
# a bank read and a SATURATION read.
WAIT_STATES_EXPECT_1_1 := +write_min=6 +write_max=6 +write_mean_milli=6000 \
    +read_min=6 +read_max=7 +read_mean_milli=6099 +saturation_min=6 +saturation_max=7 +saturation_mean_milli=6099
WAIT_STATES_EXPECT_2_0 := +write_min=5 +write_max=6 +write_mean_milli=5667 \
    +read_min=6 +read_max=6 +read_mean_milli=6000 +saturation_min=6 +saturation_max=6 +saturation_mean_milli=6000
WAIT_STATES_EXPECT_WRONG := $(subst +write_min=5,+write_min=6,$(WAIT_STATES_EXPECT_2_0))

# The cell models come last, as in the top-level bench, so that their timescale
# reaches no other file.
WAIT_STATES_MODELS := $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

WAIT_STATES_OPTIONS := -DFUNCTIONAL -nospecify --timescale 1ns/1ps --top $(WAIT_STATES_TOP) \
    --seed 1 --threads 1 --build-threads $(THREADS)

# $(1) run folder, $(2) CPU-time limit in s, $(3) the simulator's arguments.
# Leaves the exit code, the wall seconds and the CPU seconds (the shell's times
# of its children, user and system added; times writes to a file, since in a
# pipe it would run in a new shell with no children).
define wait_states_simulate
	@start=$$(date +%s); timeout $(WAIT_STATES_TIMEOUT) prlimit --cpu=$(2) $(SIMULATOR) sim $(3) \
	    > $(1)/sim.log 2>&1; echo $$? > $(1)/exit.txt; \
	    echo $$(( $$(date +%s) - start )) > $(1)/seconds.txt; \
	    times > $(1)/shell_times.txt; \
	    awk 'NR == 2 { split($$1, user_time, /[ms]/); split($$2, system_time, /[ms]/); \
	        printf "%.1f\n", 60 * (user_time[1] + system_time[1]) + user_time[2] + system_time[2] }' \
	        $(1)/shell_times.txt > $(1)/cpu_seconds.txt
	@echo "$$(cat $(1)/seconds.txt) s, $$(cat $(1)/cpu_seconds.txt) s of CPU" > $(1)/times.txt
endef

# $(1) run folder, $(2) CPU-time limit in s. Says which limit stopped a run.
# The kernel kills with SIGKILL (exit 137) at the CPU-time limit, and timeout
# exits 124 at the wall-clock limit.
define wait_states_limit_note
	@case "$$(cat $(1)/exit.txt)" in \
	    124) echo "    stopped at the wall-clock limit of $(WAIT_STATES_TIMEOUT) s";; \
	    137) echo "    killed after $$(cat $(1)/cpu_seconds.txt) s of CPU, against a CPU-time limit of $(2) s";; esac
endef

# $(1) run folder, $(2) RTL folder, $(3) clk period in ns, $(4) expected figures.
# The run leaves its log and exit code; a run passes when the simulator exits 0
# and the log's last line is BENCH PASS with no BENCH FAIL before it.
define wait_states_run
	@rm -rf $(1) && mkdir -p $(1)
	@test -f $(2)/jura_pkg.sv || { echo "wait states: no RTL in $(2)"; exit 1; }
	@{ echo $(2)/jura_pkg.sv; ls $(2)/*.sv | grep -v '/jura_pkg\.sv$$'; echo $(WAIT_STATES_BENCH); \
	    printf '%s\n' $(WAIT_STATES_MODELS); } > $(1)/files.f
	$(call wait_states_simulate,$(1),$(WAIT_STATES_CPU_LIMIT),-f $(1)/files.f $(WAIT_STATES_OPTIONS) --cache $(1)/cache \
	    +period_ns=$(3) +step_ps=$(WAIT_STATES_STEP_PS) $(4))
	@last=$$(grep -v '^\s*$$' $(1)/sim.log | grep -v '^poppy: warning' | tail -1); \
	if [ "$$(cat $(1)/exit.txt)" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/sim.log; then \
	    echo PASS > $(1)/verdict.txt; else echo FAIL > $(1)/verdict.txt; fi
	@echo "wait states at $(3) ns on $(2): $$(cat $(1)/verdict.txt) (exit $$(cat $(1)/exit.txt), $$(cat $(1)/times.txt), log $(1)/sim.log)"
	$(call wait_states_limit_note,$(1),$(WAIT_STATES_CPU_LIMIT))
	@grep -E '^(wait states:|ERROR)' $(1)/sim.log | head -20 | sed 's/^/    /'
endef

# Busy core: packets, samples and results flow while the bus sweeps, and each
# access is checked against bounds built from the crossing's stages (the
# bench's header gives the derivation), not against the interface document's
# formula. Each run took 13 to 30 s of CPU time at 5 ps steps (run p30).
WAIT_STATES_BUSY_DIR := build/wait_states_busy
WAIT_STATES_BUSY_BENCH := tb/wait_states/jura_wait_states_busy_tb.sv
WAIT_STATES_BUSY_TOP := jura_wait_states_busy_tb
WAIT_STATES_BUSY_OPTIONS := $(subst --top $(WAIT_STATES_TOP),--top $(WAIT_STATES_BUSY_TOP),$(WAIT_STATES_OPTIONS))
# the self-tests sweep in coarser steps
WAIT_STATES_SELFTEST_STEP_PS := 25

# $(1) run folder, $(2) RTL folder, $(3) clk period in ns, $(4) offset step in ps, $(5) more plusargs.
# Verdict as for the idle sweep.
define wait_states_busy_run
	@rm -rf $(1) && mkdir -p $(1)
	@test -f $(2)/jura_pkg.sv || { echo "wait states: no RTL in $(2)"; exit 1; }
	@{ echo $(2)/jura_pkg.sv; ls $(2)/*.sv | grep -v '/jura_pkg\.sv$$'; echo $(WAIT_STATES_BUSY_BENCH); \
	    printf '%s\n' $(WAIT_STATES_MODELS); } > $(1)/files.f
	$(call wait_states_simulate,$(1),$(WAIT_STATES_BUSY_CPU_LIMIT),-f $(1)/files.f $(WAIT_STATES_BUSY_OPTIONS) \
	    --cache $(1)/cache +period_ns=$(3) +step_ps=$(4) $(5))
	@last=$$(grep -v '^\s*$$' $(1)/sim.log | grep -v '^poppy: warning' | tail -1); \
	if [ "$$(cat $(1)/exit.txt)" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/sim.log; then \
	    echo PASS > $(1)/verdict.txt; else echo FAIL > $(1)/verdict.txt; fi
	@echo "wait states, busy core, at $(3) ns on $(2): $$(cat $(1)/verdict.txt) (exit $$(cat $(1)/exit.txt), $$(cat $(1)/times.txt), log $(1)/sim.log)"
	$(call wait_states_limit_note,$(1),$(WAIT_STATES_BUSY_CPU_LIMIT))
	@grep -E '^(wait states: busy, all|bounds|BENCH FAIL|ERROR)' $(1)/sim.log | head -12 | sed 's/^/    /'
endef

wait-states: eco-src
	$(call wait_states_run,$(WAIT_STATES_DIR)/release_1_1,$(WAIT_STATES_RTL_1_1),8.695,$(WAIT_STATES_EXPECT_1_1))
	$(call wait_states_run,$(WAIT_STATES_DIR)/release_2_0,$(WAIT_STATES_RTL_2_0),7.5,$(WAIT_STATES_EXPECT_2_0))
	$(call wait_states_busy_run,$(WAIT_STATES_BUSY_DIR)/release_1_1,$(WAIT_STATES_RTL_1_1),8.695,$(WAIT_STATES_STEP_PS))
	$(call wait_states_busy_run,$(WAIT_STATES_BUSY_DIR)/release_2_0,$(WAIT_STATES_RTL_2_0),7.5,$(WAIT_STATES_STEP_PS))
	@grep -qx PASS $(WAIT_STATES_DIR)/release_1_1/verdict.txt && grep -qx PASS $(WAIT_STATES_DIR)/release_2_0/verdict.txt \
	    && grep -qx PASS $(WAIT_STATES_BUSY_DIR)/release_1_1/verdict.txt && grep -qx PASS $(WAIT_STATES_BUSY_DIR)/release_2_0/verdict.txt

# The bench must fail on a wrong expectation, and say which figure was wrong.
# The busy bench must fail on bounds that leave out the grant delay (release
# 1.1, where a write with its grant delayed takes 7 at about one phase in ten),
# on a sweep with no traffic (no access meets a deferral), and on a copy of
# release 2.0's RTL whose grant also waits out the deferred cycle (the grant
# stage check).
WAIT_STATES_MUTANT_RTL := $(WAIT_STATES_BUSY_DIR)/selftest_mutant_rtl
WAIT_STATES_GRANT_LINE := ahb_grant <= core_request \&\& !ahb_grant \&\& !(advance \&\& conflict);
WAIT_STATES_GRANT_MUTANT := ahb_grant <= core_request \&\& !ahb_grant \&\& !(advance \&\& conflict) \&\& !deferred_valid;

wait-states-selftest: eco-src
	$(call wait_states_run,$(WAIT_STATES_DIR)/selftest,$(WAIT_STATES_RTL_2_0),7.5,$(WAIT_STATES_EXPECT_WRONG))
	@grep -qx FAIL $(WAIT_STATES_DIR)/selftest/verdict.txt \
	    && grep -q 'data bank write: 5 to 6 wait states, expected 6 to 6' $(WAIT_STATES_DIR)/selftest/sim.log \
	    && echo "wait states self-test: the wrong minimum fails, as it must" \
	    || { echo "wait states self-test: the wrong minimum was not caught"; exit 1; }
	$(call wait_states_busy_run,$(WAIT_STATES_BUSY_DIR)/selftest_bound,$(WAIT_STATES_RTL_1_1),8.695,$(WAIT_STATES_SELFTEST_STEP_PS),+bound_grant_delay=0)
	@grep -qx FAIL $(WAIT_STATES_BUSY_DIR)/selftest_bound/verdict.txt \
	    && grep -q 'write at .*, grant delay 1: 7 wait states, outside the bound 6 to 6' $(WAIT_STATES_BUSY_DIR)/selftest_bound/sim.log \
	    && echo "wait states self-test: the bound without the grant delay fails, as it must" \
	    || { echo "wait states self-test: the bound without the grant delay was not caught"; exit 1; }
	$(call wait_states_busy_run,$(WAIT_STATES_BUSY_DIR)/selftest_idle,$(WAIT_STATES_RTL_2_0),7.5,$(WAIT_STATES_SELFTEST_STEP_PS),+no_traffic)
	@grep -qx FAIL $(WAIT_STATES_BUSY_DIR)/selftest_idle/verdict.txt \
	    && grep -q 'no access met a deferred LS1 access' $(WAIT_STATES_BUSY_DIR)/selftest_idle/sim.log \
	    && echo "wait states self-test: the sweep with no traffic fails the contention check, as it must" \
	    || { echo "wait states self-test: the sweep with no traffic was not caught"; exit 1; }
	@rm -rf $(WAIT_STATES_MUTANT_RTL) && mkdir -p $(WAIT_STATES_MUTANT_RTL) && cp $(WAIT_STATES_RTL_2_0)/*.sv $(WAIT_STATES_MUTANT_RTL)/
	@sed -i 's/$(WAIT_STATES_GRANT_LINE)/$(WAIT_STATES_GRANT_MUTANT)/' $(WAIT_STATES_MUTANT_RTL)/jura_decode.sv
	@grep -q '!deferred_valid;' $(WAIT_STATES_MUTANT_RTL)/jura_decode.sv || { echo "wait states self-test: the grant mutant was not made"; exit 1; }
	$(call wait_states_busy_run,$(WAIT_STATES_BUSY_DIR)/selftest_mutant,$(WAIT_STATES_MUTANT_RTL),7.5,$(WAIT_STATES_SELFTEST_STEP_PS))
	@grep -qx FAIL $(WAIT_STATES_BUSY_DIR)/selftest_mutant/verdict.txt \
	    && grep -q 'grant [0-9]* clk edges after the copy, 1 to 2 allowed' $(WAIT_STATES_BUSY_DIR)/selftest_mutant/sim.log \
	    && echo "wait states self-test: the grant that waits out the deferred cycle fails the stage check, as it must" \
	    || { echo "wait states self-test: the grant that waits out the deferred cycle was not caught"; exit 1; }

# Release 2.2 adds RESERVED (AHB 0x300C), whose read crosses as a SATURATION
# read does, with the same wait states at 7.5 ns. Its RTL is the patched copy
# that make eco2-src writes. Both benches read it only with +reserved, so the
# runs of releases 1.1 and 2.0 above are unchanged.
WAIT_STATES_ECO2_DIR := build/wait_states_eco2
WAIT_STATES_RTL_2_2 = $(ECO2_SRC)/rtl
WAIT_STATES_EXPECT_2_2 := $(WAIT_STATES_EXPECT_2_0) +reserved +reserved_min=6 +reserved_max=6 +reserved_mean_milli=6000

.PHONY: wait-states-eco2 wait-states-eco2-selftest

wait-states-eco2: eco2-src
	$(call wait_states_run,$(WAIT_STATES_ECO2_DIR)/release_2_2,$(WAIT_STATES_RTL_2_2),7.5,$(WAIT_STATES_EXPECT_2_2))
	$(call wait_states_busy_run,$(WAIT_STATES_ECO2_DIR)/busy_release_2_2,$(WAIT_STATES_RTL_2_2),7.5,$(WAIT_STATES_STEP_PS),+reserved)
	@grep -qx PASS $(WAIT_STATES_ECO2_DIR)/release_2_2/verdict.txt \
	    && grep -qx PASS $(WAIT_STATES_ECO2_DIR)/busy_release_2_2/verdict.txt

# The idle bench must fail on a wrong RESERVED minimum and name it, and on
# release 2.0's RTL, where 0x300C is unmapped and the read ends with ERROR.
wait-states-eco2-selftest: eco2-src
	$(call wait_states_run,$(WAIT_STATES_ECO2_DIR)/selftest_minimum,$(WAIT_STATES_RTL_2_2),7.5,$(subst +reserved_min=6,+reserved_min=5,$(WAIT_STATES_EXPECT_2_2)))
	@grep -qx FAIL $(WAIT_STATES_ECO2_DIR)/selftest_minimum/verdict.txt \
	    && grep -q 'RESERVED read: 6 to 6 wait states, expected 5 to 6' $(WAIT_STATES_ECO2_DIR)/selftest_minimum/sim.log \
	    && echo "wait states self-test: the wrong RESERVED minimum fails, as it must" \
	    || { echo "wait states self-test: the wrong RESERVED minimum was not caught"; exit 1; }
	$(call wait_states_run,$(WAIT_STATES_ECO2_DIR)/selftest_unmapped,$(WAIT_STATES_RTL_2_0),7.5,$(WAIT_STATES_EXPECT_2_2))
	@grep -qx FAIL $(WAIT_STATES_ECO2_DIR)/selftest_unmapped/verdict.txt \
	    && grep -q 'RESERVED read at 300c, offset 0 ps: hresp 1' $(WAIT_STATES_ECO2_DIR)/selftest_unmapped/sim.log \
	    && echo "wait states self-test: the RESERVED read of release 2.0, where it is unmapped, fails, as it must" \
	    || { echo "wait states self-test: the RESERVED read of release 2.0 was not caught"; exit 1; }
