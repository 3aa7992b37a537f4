# Release 2.2: the metal-change patch on release 2.1's placement, and the proof of the patched netlist
# against the release 2.2 RTL ahead of any routing of the change. eqcheck gave no answer on the patched
# netlist (1,800 s, twice, where release 2.1's netlist takes 40 s), so sign-off's equiv check proves it.

ECO2_PATCH ?= eco2/metal_change.txt
ECO2_PLACEMENT_PATCH := eco2/metal_change_placement.txt
ECO2_CI_DIR := $(ECO2_DIR)/ci
ECO2_CI_DEF := $(ECO2_CI_DIR)/patched_placement.def

.PHONY: eco2-placement-patch eco2-placement-patch-check eco2-ci-equivalence

# The patch as it applies to release 2.1's stitched placement: nets that only the routed layout holds
# (buffers of repair and hold) are traced back to their sources. Generated from the routed netlist,
# committed, and compared by make signoff, which builds the routed layout.
eco2-placement-patch:
	$(MAKE) --no-print-directory spares-timing-eco
	@mkdir -p $(ECO2_CI_DIR)
	$(PYTHON) scripts/eco2/patch_netlist.py --netlist $(SPARES_RESULTS)/5_scan_stitch.v \
	    --source $(SPARES_RESULTS)/9_eco.v --patch $(ECO2_PATCH) --liberty $(CELL_LIB_SLOW) \
	    --out $(ECO2_CI_DIR)/patched_placement.v --translated $(ECO2_PLACEMENT_PATCH)

eco2-placement-patch-check:
	cp $(ECO2_PLACEMENT_PATCH) $(ECO2_DIR)/placement_patch_committed.txt
	$(MAKE) --no-print-directory eco2-placement-patch
	diff $(ECO2_DIR)/placement_patch_committed.txt $(ECO2_PLACEMENT_PATCH) \
	    || { cp $(ECO2_DIR)/placement_patch_committed.txt $(ECO2_PLACEMENT_PATCH); \
	         echo "eco2: $(ECO2_PLACEMENT_PATCH) is not the one the routed layout gives"; exit 1; }

# In CI: release 2.1's flow to the stitched placement, the committed placement patch on its DEF, and
# sign-off's equiv and rtl checks of that netlist against the synthesized 2.2 RTL and the 2.2 RTL
eco2-ci-equivalence: eco2-synth
	$(MAKE) --no-print-directory spares-ci-flow
	@mkdir -p $(ECO2_CI_DIR)
	PATCH_LEFS="$(PNR_LEFS)" PATCH_DEF_IN=$(SPARES_RESULTS)/5_scan_stitch.def PATCH_FILE=$(ECO2_PLACEMENT_PATCH) \
	    PATCH_DEF_OUT=$(ECO2_CI_DEF) $(OPENROAD) -python -exit scripts/eco2/apply_patch_def.py \
	    > $(ECO2_CI_DIR)/apply.log 2>&1 || { cat $(ECO2_CI_DIR)/apply.log; exit 1; }
	tail -1 $(ECO2_CI_DIR)/apply.log
	signoff run $(ECO2_CONFIG) -D eco2_def=$(ECO2_CI_DEF) --only equiv,rtl --out build/signoff/ci_eco2_equiv

# Seen to fail once on a bad input: the placement patch with the two inputs of RESERVED bit 0's scan
# mux swapped, which gives read_data[0] its chain neighbour on a read of 0xC03, must fail sign-off's
# equiv check.
.PHONY: eco2-ci-equivalence-selftest
eco2-ci-equivalence-selftest: eco2-synth
	$(MAKE) --no-print-directory spares-ci-flow
	@mkdir -p $(ECO2_CI_DIR)
	sed -e 's/^pin spare_s10_mux20 A0 eco2_reserved0$$/pin spare_s10_mux20 A0 u_dmem.g_capture[3].g_unit[1].captured[29]/' \
	    -e 's/^pin spare_s10_mux20 A1 u_dmem.g_capture\[3\].g_unit\[1\].captured\[29\]$$/pin spare_s10_mux20 A1 eco2_reserved0/' \
	    $(ECO2_PLACEMENT_PATCH) > $(ECO2_CI_DIR)/bad_patch.txt
	test $$(diff $(ECO2_PLACEMENT_PATCH) $(ECO2_CI_DIR)/bad_patch.txt | grep -c '^>') -eq 2
	PATCH_LEFS="$(PNR_LEFS)" PATCH_DEF_IN=$(SPARES_RESULTS)/5_scan_stitch.def PATCH_FILE=$(ECO2_CI_DIR)/bad_patch.txt \
	    PATCH_DEF_OUT=$(ECO2_CI_DIR)/bad_placement.def $(OPENROAD) -python -exit scripts/eco2/apply_patch_def.py \
	    > $(ECO2_CI_DIR)/bad_apply.log 2>&1 || { cat $(ECO2_CI_DIR)/bad_apply.log; exit 1; }
	! signoff run $(ECO2_CONFIG) -D eco2_def=$(ECO2_CI_DIR)/bad_placement.def --only equiv \
	    --out build/signoff/ci_eco2_equiv_bad
	@echo "eco2: the swapped patch fails the equiv check, as it must"
