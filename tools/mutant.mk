# Sequential proof of mutant 5 of sign-off's draw: u_ring.w_rotation without its reset

ifndef EQCHECK_LIBS
include tools/synth.mk
endif

.PHONY: mutant-proof mutant-proof-selftest

MUTANT_DIR := build/mutant_proof
MUTANT_BUDGET_S := 1800

# Each mutant is a copy of rtl/ with one line removed or changed by one sed, and the recipe fails
# unless exactly one line of rtl/ differs.
# $(1) folder, $(2) file in rtl/, $(3) sed expression
define mutant_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r $(RTL_DIR)/. $(1)/
	sed -i -e $(3) $(1)/$(2)
	test "$$(diff -r $(RTL_DIR) $(1) | grep -c '^<')" -eq 1
	test "$$(diff -r $(RTL_DIR) $(1) | grep -c '^>')" -le 1
	diff -r $(RTL_DIR) $(1) || true
endef

# The reference is the unchanged RTL, the candidate the mutant's synthesized netlist. Both designs
# are reset together (rst_n and hresetn low for four core and fabric clocks) and compared at the
# ports from then on, with scan_en and test_mode free. Only exit code 0 is a proof.
# $(1) folder of the proof, $(2) synthesis folder of the mutant
define mutant_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTHESIS_TOOL) ref --top $(TOP) $(foreach library,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW),--lib $(library)) \
	    -o $(1)/in/reference.v --findings $(1)/in/reference.findings $(SYNTH_RTL) 2> $(1)/reference.log
	cp $(2)/$(TOP).v $(1)/in/netlist.v
	cp -r $(2)/stages $(1)/in/stages
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBS@|$(EQCHECK_LIBS)|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@BUDGET@|$(MUTANT_BUDGET_S)|" -e "s|^mode: replace$$|mode: reset|" tools/eqcheck_synth.yaml.in > $(1)/job.yaml
	grep -q '^mode: reset$$' $(1)/job.yaml
	printf 'reset: {rst_n: 0, hresetn: 0}\nreset_cycles: 4\n' >> $(1)/job.yaml
	folder=$$(realpath $(1)); cd $$folder && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	    echo $$? > $$folder/exit_code; grep -h 'Verdict' $$folder/eqcheck.log || tail -3 $$folder/eqcheck.log
	@echo "equivalence exit $$(cat $(1)/exit_code)"
endef

# mutant 5
$(MUTANT_DIR)/rtl/jura_ring.sv: $(RTL_FILES) tools/mutant.mk
	$(call mutant_copy,$(MUTANT_DIR)/rtl,jura_ring.sv,"/^\s*w_rotation <= '0;$$/d")

# The netlist is first proved equal to the mutant's own RTL, so that the proof against the unchanged
# RTL speaks for the mutant.
mutant-proof: $(MUTANT_DIR)/rtl/jura_ring.sv
	$(MAKE) --no-print-directory eqcheck-synth RTL_DIR=$(MUTANT_DIR)/rtl SYNTH_DIR=$(MUTANT_DIR)/synth
	$(call mutant_equivalence,$(MUTANT_DIR)/proof,$(MUTANT_DIR)/synth)
	test "$$(cat $(MUTANT_DIR)/proof/exit_code)" -eq 0

# The same recipe on a mutant that the ports show at once: pkt_flags leaves reset as 01, not 00.
# It must be found not equivalent (1).
$(MUTANT_DIR)/bad_rtl/jura_port.sv: $(RTL_FILES) tools/mutant.mk
	$(call mutant_copy,$(MUTANT_DIR)/bad_rtl,jura_port.sv,"s/^\(\s*\)pkt_flags <= '0;$$/\1pkt_flags <= 8'h01;/")

mutant-proof-selftest: $(MUTANT_DIR)/bad_rtl/jura_port.sv
	$(MAKE) --no-print-directory synth RTL_DIR=$(MUTANT_DIR)/bad_rtl SYNTH_DIR=$(MUTANT_DIR)/bad_synth
	$(call mutant_equivalence,$(MUTANT_DIR)/bad_proof,$(MUTANT_DIR)/bad_synth)
	test "$$(cat $(MUTANT_DIR)/bad_proof/exit_code)" -eq 1
