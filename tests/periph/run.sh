#!/bin/sh
# Builds the periphery tests in Verilator and runs them; arguments are seeds
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${PERIPH_BUILD:-$root/build/periph/tests}
seeds=${*:-1 2 3}
mkdir -p "$out"

rtl=$root/rtl
here=$root/tests/periph
cells=$here/sg13g2_slgcp_1.sv

build() {
    name=$1
    shift
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --Mdir "$out/$name" -o "$name" "$@" > "$out/$name.build.log" 2>&1
}

# the slave with the design's synchronizer, and with one that resolves late
build ahb --top-module ahb_tb $cells $rtl/jura_pkg.sv $rtl/jura_sync.sv $rtl/jura_clock_gate.sv \
    $rtl/jura_reset_sync.sv $rtl/jura_ahb.sv $here/ahb_tb.sv
build ahb_late --top-module ahb_tb $cells $rtl/jura_pkg.sv $here/jura_sync_late.sv $rtl/jura_clock_gate.sv \
    $rtl/jura_reset_sync.sv $rtl/jura_ahb.sv $here/ahb_tb.sv
build stream --top-module stream_tb $cells $rtl/jura_pkg.sv $rtl/jura_sync.sv $rtl/jura_clock_gate.sv \
    $rtl/jura_reset_sync.sv $rtl/jura_stream_in.sv $rtl/jura_stream_out.sv $here/stream_tb.sv

status=0
total_passed=0
total_failed=0
for seed in $seeds; do
    for test in ahb ahb_late stream; do
        log=$out/$test.$seed.log
        if "$out/$test/$test" +seed=$seed > "$log" 2>&1 && grep -q '^TEST PASS' "$log"; then
            result=pass
        else
            result=FAIL
            status=1
        fi
        summary=$(grep -E '^[a-z]+: [0-9]+ passed, [0-9]+ failed' "$log" || echo 'x: 0 passed, 1 failed')
        echo "$test seed $seed: $result ($summary)"
        total_passed=$((total_passed + $(echo "$summary" | sed -E 's/.*: ([0-9]+) passed.*/\1/')))
        total_failed=$((total_failed + $(echo "$summary" | sed -E 's/.* ([0-9]+) failed.*/\1/')))
    done
done
echo "periph: $total_passed passed, $total_failed failed"
exit $status
