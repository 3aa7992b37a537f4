#!/bin/bash
# Builds the smoke test with the kit's cell and SRAM models and runs it at several gap and stall settings
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SMOKE_OUT:-$root/build/rtl_core/smoke}
rtl=${SMOKE_RTL:-$root/rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -DFUNCTIONAL --top-module smoke_tb -Mdir "$out/obj" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$rtl"/jura_pkg.sv $(ls "$rtl"/*.sv | grep -v jura_pkg.sv) \
    "$root/tests/smoke/smoke_tb.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

status=0
for run in "seed=1 +gap=0 +stall=0" "seed=2 +gap=30 +stall=0" "seed=3 +gap=0 +stall=60" "seed=4 +gap=40 +stall=40"; do
    "$out/obj/Vsmoke_tb" +$run | tee "$out/run.log" | grep -E "SMOKE|ERROR" || status=1
    grep -q "SMOKE PASS" "$out/run.log" || status=1
done
exit $status
