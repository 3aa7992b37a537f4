#!/bin/bash
# The routed layout of release 2.0 timed in openroad at the slow corner: time_ends.sh NAME SPEF STYLE,
# STYLE flow or signoff (see time_ends.tcl). Outputs build/corr/NAME_*, log build/corr/NAME.log.
set -euo pipefail
name=$1 spef=$2 style=$3
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram
macros="RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"
export CORR_LIBS="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(for m in $macros; do echo -n "$sram/lib/${m}_slow_1p08V_125C.lib "; done)"
export CORR_LEFS="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $(for m in $macros; do echo -n "$sram/lef/$m.lef "; done)"
export CORR_DEF=${CORR_DEF:-build/grade_133mhz/pnr/results/9_eco.def}
export CORR_SDC=constraints/grade_133mhz/func.sdc CORR_PLAN=constraints/grade_133mhz/clock_plan.sdc
export CORR_SPEF=$spef CORR_STYLE=$style CORR_OUT=build/corr/$name
export CORR_ENDS=${CORR_ENDS:-'u_dmem.g_bank[3].u_bank.u_macro/A_DIN[16] u_ahb.read_data[12]$_DFF_P_/D u_stream_out.g_entry[2].data[3]$_DFF_P_/D'}
mkdir -p build/corr
openroad -no_splash -threads 4 -exit scripts/correlation/time_ends.tcl > build/corr/$name.log 2>&1 \
    || { tail -20 build/corr/$name.log; exit 1; }
grep '^corr: worst' build/corr/$name.log
