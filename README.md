# Jura-DSP

Jura-DSP is the execution partition of a clustered VLIW fixed-point DSP core:
two load/store units with post-increment, modulo and bit-reverse addressing,
two ALU/MAC units with dual 16x16 signed-fraction multipliers and 40-bit
accumulators, four ring register banks behind a 4x4 switch, four interleaved
512x32 data banks and two 256x32 coefficient banks. It takes one decoded
four-slot packet per cycle from the program sequencer, streams samples in
and results out on AXI4-Stream, and is loaded over AHB-Lite on its own
clock. The block `jura_dsp` is hardened on IHP SG13G2 at 115 MHz.

<img src="doc/img/layout.png" width="480" alt="routed layout of jura_dsp">

## Status

Every check of the sign-off command passed in its whole run on the frozen
layout (run p8, `runs/p8_frozen_signoff.rst`), in both modes at the slow and
fast corners, and so did the project's own checks on the routed layout. The
run's only failure was a stale pending row, which was removed, so no item
is pending. `make signoff` from a clean checkout of commit 44ef32f then
rebuilt everything and gave **SIGNOFF PASS** (the lock compare, which
needs the lock folder beside the checkout, was not applicable in that clone
and passed in run p8), and all four of the project's
own checks passed on its routed layout (run p9,
`runs/p9_clean_signoff.rst`). The block is signed off.

Open items, none of which is a miss of a target:

- The trial global route before detailed routing left 10 tracks of overflow
  against the capacity held back for the detailed router, with free tracks
  on every edge. The detailed route finished with no violation (runs p5, p8).
- Static IR drop is computed with the supply fed over the whole length of
  the TopMetal1 stripes. The top level's real feed points are not known yet.
- Three of the 30 drawn mutants survive. By reasoning none of them can
  reach an output (a W-stage register that loses its reset, a coefficient
  bank's enable stuck on, a read enable stuck on during writes), but this
  is not proved.

The RTL, the pin order (`flow/pin_order.txt`) and the outline (core 1,526.40
x 956.34 um, die 1,551.36 x 971.46 um, `CORE_SIZE` in `flow/config.mk`) are
frozen. A later RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

Figures are from the whole sign-off run p8 on layout run p5, rebuilt
unchanged with the frozen outline at commit f581de1, and from the
project's own checks on the same routed layout (`make signoff-checks` at
commit e937988, on the identical netlist).
Records of every run are in `runs/`.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| core clock, setup at slow_1p08V_125C, 5% OCV, 3% uncertainty | 8.695 ns, slack >= 0 | +0.165 ns (`func`), +3.83 ns (`shift`) | sign-off slack |
| hold at slow and fast corners, 50 ps uncertainty | slack >= 0 | +0.058 ns (fast), +0.245 ns (slow) | sign-off slack |
| fabric clock, scan shift clock | 20 ns, 40 ns | met in both modes | sign-off slack |
| port budgets (packet 3.5 ns, streams 4.3 ns, AHB 9 ns, test 40%) | as given | met; port registers 0.068 ns from the mean arrival | sign-off sdc, clocks |
| size | about 30,000 cells, at most 60,000 | 29,904 synthesized (28,304 without buffers and ties), `REG_ENTRIES` = 12 | sign-off size |
| throughput | 4 MACs per cycle | 4.000 in the FIR window | bench `test=workload` |
| load to ring register, MAC to accumulator | within 5 and 6 cycles | 4 and 4 | specification, checked by every bench run against the model |
| outline | rectangle 1.6:1, long edge north | die 1,551.36 x 971.46 um (1.597:1) | layout run p5 |
| starting utilization | 53% | 52.8% | floorplan check |
| pins | every interface on the north edge | 288 on the north edge in the pin order | floorplan check |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5 | sign-off routing |
| static IR drop | 2% per rail | 0.13% (fed over all TopMetal1 pins) | sign-off ir |
| idle power | at most 15% of full load | 6.6% (1.64 of 24.8 mW) | `make power`, routed, extracted |
| partial-load power | at most 60% of full load | 28.2% (7.00 of 24.8 mW) | `make power`, routed, extracted |
| flops behind clock gates | at least 90% | 99.0% (5,100 of 5,154) | `make gating`, routed |
| full scan | eight chains, core chains balanced | 7 x 722 (`clk`) and 100 (`hclk`), shift simulation passes | `make scan-shift`, routed |
| control outputs after reset | never unknown | none unknown in four states | `make xcheck` |
| DRC, LVS, antennas | clean | 0 violations, LVS clean, 0 antenna violations | sign-off drc, lvs, antenna |
| testbench | every run passes, coverage 90%, mutants 85% and 70% | 12 runs pass; lines 100%, branches 99.1%; mutants 27 of 30 and 20 of 20 | sign-off bench, coverage, mutants |

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking, budgets
  and the register-entries decision.
- `doc/interface.rst`: what is seen at the ports and registers, fully enough
  to verify from.
- `doc/design_review.rst`: the review table, each finding with its fix and
  the run that covers it.
- `doc/integration.rst`: notes for chip integration.
- `doc/power.rst`: power and clock-gating figures and how they are measured.
- `runs/README.rst`: the table of layout runs and a record of each run that
  decided something.

## Building

The tools that run each step, and their versions, are listed in
`tools/README.rst`. The sign-off command `signoff` is a tool the project needs
and is installed on the build machine.

| Command | Result |
|---|---|
| `make check` | the test command of CI: model tests, the bench with coverage and mutants, the flow through stitched global placement, equivalence of its netlist, early sign-off, the floorplan, scan, gating and reset checks |
| `make synth` | synthesized netlist and cell counts in `build/synth/` |
| `make place` | floorplan to detailed placement in `build/pnr/` |
| `make views` | GDS, LEF, Liberty for each corner, netlist, SPEF and the SDC of each mode in `build/views/` |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run and the project's own checks |
| `python3 model/gen_cases.py` | the bench's cases in `tests/cases/`, from the reference model |

`build/` can be a link to a cache folder; everything in it is rebuilt from
the committed files.
