# Tools and kit views shared by every makefile

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck
TIMER := sta
OPENROAD := openroad
PYTHON ?= python3

# Runs repeat exactly only at a fixed thread count.
THREADS ?= 4

# kit views
PDK_ROOT ?= /opt/pdk
KIT_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# The standard cells' Liberty and LEF are the flow platform's (Liberty revision 0.1.3), which sign-off
# reads too; the kit's own (0.1.4) differ in timing and via rules. Cell models for simulation and the
# SRAM views are the kit's.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_LIB_DIR := $(PLATFORM_DIR)/lib
SRAM_DIR := $(KIT_VIEWS)/sg13g2_sram
MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

CELL_LIB_SLOW := $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYPICAL := $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST := $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIBS_SLOW := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_LIBS_TYPICAL := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
# The SRAM's fast view is characterized at -55 C and pairs with the -40 C cells.
SRAM_LIBS_FAST := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# design
TOP := jura_dsp
# RTL_DIR names the patched copy of an ECO
RTL_DIR ?= rtl
RTL_PACKAGE := $(RTL_DIR)/jura_pkg.sv
RTL_FILES := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard $(RTL_DIR)/*.sv)))
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

# Empty takes the package's value; 6 to 12 for the trial syntheses.
REG_ENTRIES ?=
SYNTH_DIR := build/synth$(if $(REG_ENTRIES),_entries$(REG_ENTRIES))
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
