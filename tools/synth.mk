# Synthesis, cell counts and equivalence

ifndef SYNTHESIS_TOOL
include tools/tools.mk
endif

.PHONY: synth eqcheck-synth eqcheck-layout eqcheck-selftest entries-trial FORCE

synth: $(SYNTH_NETLIST)

# A trial size of the register banks is synthesized from a copy of the
# package with REG_ENTRIES changed; the edit must hit exactly one line.
ifneq ($(REG_ENTRIES),)
SYNTH_PACKAGE := $(SYNTH_DIR)/rtl/jura_pkg.sv
$(SYNTH_PACKAGE): $(SYNTH_DIR)/inputs.sha256
	mkdir -p $(@D)
	sed -E 's/^(\s*localparam\s+int\s+REG_ENTRIES\s*=\s*)[0-9]+;/\1$(REG_ENTRIES);/' $(RTL_PACKAGE) > $@
	test "$$(diff $(RTL_PACKAGE) $@ | grep -c '^>')" -le 1
	test "$$(grep -cE '^\s*localparam\s+int\s+REG_ENTRIES\s*=\s*$(REG_ENTRIES);' $@)" -eq 1
else
SYNTH_PACKAGE := $(RTL_PACKAGE)
endif
SYNTH_RTL := $(SYNTH_PACKAGE) $(filter-out $(RTL_PACKAGE),$(RTL_FILES))

# Content hash of everything that synthesis reads. The file is rewritten only
# when the hash changes, so a fresh checkout's dates rebuild nothing twice.
SYNTH_INPUTS := tools/synth.tcl $(RTL_FILES) $(SDC_FUNC) /opt/signoff/sdc.tcl
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); \
	   echo REG_ENTRIES=$(REG_ENTRIES) THREADS=$(THREADS); \
	   echo $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS); \
	   $(SYNTHESIS_TOOL) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256 $(SYNTH_PACKAGE)
	rm -rf $(SYNTH_DIR)/stages $@
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_CELL_LIB="$(CELL_LIB_SLOW)" SYNTH_MACRO_LIBS="$(SRAM_LIBS_SLOW)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	SYNTH_RTL="$(SYNTH_RTL)" SYNTH_SDC=$(SDC_FUNC) \
	$(SYNTHESIS_TOOL) tools/synth.tcl > $(SYNTH_DIR)/report.txt 2> $(SYNTH_DIR)/synth.log \
	    || { rm -f $@; tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/cell_counts.txt

# trial syntheses for the size of the register banks, three at a time
ENTRIES_TRIAL := 6 8 10 12
entries-trial:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j 3 $(addprefix entries-,$(ENTRIES_TRIAL))
	for entries in $(ENTRIES_TRIAL); do \
	    echo "REG_ENTRIES $$entries"; cat build/synth_entries$$entries/cell_counts.txt; \
	done > build/synth_entries.txt
	cat build/synth_entries.txt

entries-%:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth REG_ENTRIES=$*

# Equivalence against the RTL. The checker refuses a path through a link and
# inputs in its working folder, so it runs in the real folder behind build/,
# with its inputs one folder below. Only its exit code 0 is a pass.
comma := ,
EQCHECK_LIBS := $(subst ' ','$(comma) ',$(patsubst %,'%',$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)))
EQCHECK_BUDGET_S := 3600

# $(1) folder, $(2) options of the reference, $(3) job template
define run_equivalence
	$(SYNTHESIS_TOOL) ref --top $(TOP) $(foreach library,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW),--lib $(library)) \
	    $(2) -o $(1)/in/reference.v --findings $(1)/in/reference.findings $(SYNTH_RTL) 2> $(1)/reference.log
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBS@|$(EQCHECK_LIBS)|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@BUDGET@|$(EQCHECK_BUDGET_S)|" $(3) > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; echo "equivalence exit $$status"; test $$status -eq 0
endef

EQCHECK_SYNTH_DIR := $(SYNTH_DIR)/eqcheck
eqcheck-synth: $(EQCHECK_SYNTH_DIR)/passed

$(EQCHECK_SYNTH_DIR)/passed: $(SYNTH_NETLIST) tools/eqcheck_synth.yaml.in
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp $(SYNTH_NETLIST) $(@D)/in/netlist.v
	$(call run_equivalence,$(@D),,tools/eqcheck_synth.yaml.in)
	touch $@

# The layout netlist has scan flops and stitched chains. It is compared in
# functional use, with the scan outputs taken off both designs.
LAYOUT_NETLIST ?=
EQCHECK_LAYOUT_DIR := build/eqcheck_layout
eqcheck-layout: $(SYNTH_NETLIST)
	test -n "$(LAYOUT_NETLIST)" && test -f "$(LAYOUT_NETLIST)"
	rm -rf $(EQCHECK_LAYOUT_DIR) && mkdir -p $(EQCHECK_LAYOUT_DIR)/in
	$(PYTHON) tools/remove_output.py $(TOP) scan_out $(LAYOUT_NETLIST) $(EQCHECK_LAYOUT_DIR)/in/netlist.v
	$(call run_equivalence,$(EQCHECK_LAYOUT_DIR),--remove-port scan_out,tools/eqcheck_layout.yaml.in)

# The recipe is seen to fail once on a bad input: the synthesized netlist
# with its first NAND2 turned into a NOR2 must be found not equivalent (1).
EQCHECK_BAD_DIR := $(SYNTH_DIR)/eqcheck_bad
eqcheck-selftest: $(EQCHECK_SYNTH_DIR)/passed
	rm -rf $(EQCHECK_BAD_DIR) && cp -r $(EQCHECK_SYNTH_DIR) $(EQCHECK_BAD_DIR) && rm $(EQCHECK_BAD_DIR)/passed
	grep -q 'sg13g2_nand2_1 ' $(EQCHECK_BAD_DIR)/in/netlist.v
	sed -i '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' $(EQCHECK_BAD_DIR)/in/netlist.v
	cd $$(realpath $(EQCHECK_BAD_DIR)) && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -3 eqcheck.log; echo "equivalence exit $$status on the changed netlist"; test $$status -eq 1
