# Jura-DSP

Jura-DSP is the execution partition of a clustered VLIW fixed-point DSP core:
two load/store units with post-increment, modulo and bit-reverse addressing,
two ALU/MAC units with dual 16x16 signed-fraction multipliers and 40-bit
accumulators, four ring register banks behind a 4x4 switch, four interleaved
512x32 data banks and two 256x32 coefficient banks. It takes one decoded
four-slot packet per cycle from the program sequencer, streams samples in
and results out on AXI4-Stream, and is loaded over AHB-Lite on its own
clock. The block `jura_dsp` is hardened on IHP SG13G2 at 115 MHz.

<img src="doc/img/layout.png" width="480" alt="jura_dsp as the top level sees it: six SRAMs in a block on the south edge, standard-cell rows around them, the TopMetal1 supply stripes, and the span of the 288 signal pins on the north edge">

The picture shows the routed layout of release 1.0 (run p11) without its
signal wires: the six SRAMs (red, the two coefficient banks on top), the
standard-cell rows (grey), the VDD and VSS stripes on TopMetal1 (blue) and the
span of the signal pins on the north edge. Release 1.1 looks the same at this
scale; its 118 new cells are shown in `runs/p13_eco1_saturation.rst`.

## Status

**Release 1.1** adds the SATURATION register (AHB 0x3008: which MAC unit
saturated a write-back since the last read, cleared by the read) as a
functional ECO on the routed layout of release 1.0. Its layout is built by
`make eco` at commit 197e944 from release 1.0's routed database; the RTL,
model and bench changes are patches in `eco/`, and its sign-off configuration
is `signoff/jura_dsp_eco1.toml`. `make signoff` from a clean checkout, with the lock folder beside it (run
p15, `runs/p15_release_signoff.rst`: built at 3582b3c, run at e232d71, which
adds only the sign-off record), gave **SIGNOFF PASS** for both configurations:
32 checks for release 1.1, record compared with run p14's figures, and 30 for
release 1.0. The project's own checks passed on both layouts, 7 of 7 each.
The commits after e232d71 change documents, records, this README and the
names of make targets and variables (CI ran on the final tree).

**Release 1.0** is unchanged: its RTL, scripts and layout (commit 18db639, run
p12) are rebuilt by `make` as before, and `signoff/jura_dsp.toml` still passes
on it (run p15, with this release's bench fixes; every recorded figure
within 2% of p12's).

Closed in release 1.1:

- SATURATION, specified in the interface document with its clearing rules,
  the stall and memory-enable rows and both revisions; the review findings
  E1 to E4 are fixed and covered (`doc/design_review.rst`).
- The bench checks it against the model in the same twelve runs: saturations
  between reads, a packet swept edge by edge across the read's clearing edge,
  reads in mid-traffic, each reset alone with a read in the first cycle after
  it, ignored writes, the ID value, the frozen cycle and no bank enable. All
  13 mutants of the new logic are caught (`make eco-faults`, three of them
  also as sign-off faults). Lines 100%, branches 99.1%, mutants 29 of 30 and
  20 of 20.
- The ECO layout: the changed logic found by function (37 endpoints of
  11,658), 65 gates and 2 scan registers copied in with every kept cell
  locked, 118 cells added against a ceiling of 134, 8 removed, none moved,
  277 nets rerouted, no decap removed; chains 3 and 5 hold 723 flops (run p13).
- Hand-off views of 1.1, whose LEF pins and outline equal 1.0's.
- Findings on release 1.0: the worst-path tables and the flow-to-sign-off
  comparison are reports, no longer counted; the SPEF views are sign-off's
  extraction net for net (they carried 2.1% more capacitance); the memory
  monitor counts per bank; the bench sets its time unit; mutant 5 was tried
  with the equivalence checker.

Open, none of them a miss of a target:

| Item | Figure | Reason |
|---|---|---|
| Sign-off's power figure | 45.38 mW for 1.0 (30.34 mW of standard cells) against the project's 24.65 mW on the same inputs; 45.41 mW for 1.1 against 24.68 + 15.04 mW (p15) | The command's timer counts the flops' unconditioned internal-power groups in every state. It stands in `signoff/pending` as a fault of the command (tried again with signoff 1.6d: the same figure), and the project's figures are the hand-off's. |
| Worst setup path of 1.1 | +0.066 ns against +0.126 ns in 1.0 (run p13) | The bank read into `u_dmem.ahb_read_data` is untouched, but new wires beside its Metal3 route add coupling; the ECO keeps no new wire away from it. |
| One mutant survives | 29 of 30 caught, in both releases | The W-stage rotation register without its reset. The equivalence checker gave no answer in 1,353 s (`make mutant-proof`), so it stays argued in writing. |
| ECO logic comparison | about 1,219 matches a round rest on random patterns | Their cones are too large for the solver; the equivalence check of the finished netlist (sign-off equiv) passed. |
| Global route overflow | 131 tracks over the capacity held back for the detailed router (1.0) | Every edge keeps free tracks, and the detailed route has no violation. |
| Flow slack away from the critical ends | a median of 67 ps below sign-off's at slow setup (run p12) | Cause not found. The flow is the pessimistic side, and the worst ends agree within 22 ps. |
| Memory monitor | runs as an extra bench on RTL only; counts compared only between resets | It binds inside the SRAM macros; the bench alone catches 27 of 30 mutants. |
| Feed points | IR drop computed with the stripes fed at their ends | The top level's real TopMetal2 straps are not known; any denser feed lowers the drop. |
| Macro power | 15.04 mW at full load | The SRAMs have typical-only views, so the figure is an estimate. |

## Targets and results

Every figure is from run p15, the sign-off of both releases from a clean
checkout, unless the row names another source; the ECO's cell counts are
from its frozen check (runs p13 to p15). Release 1.0's power now uses the SPEF
view that equals sign-off's extraction. Records of every run are in `runs/`.

| Target (specification) | Limit | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|---|
| core clock, setup at slow_1p08V_125C, 5% OCV, 3% uncertainty | 8.695 ns, slack >= 0 | +0.126 ns | +0.066 ns | sign-off slack |
| hold at slow and fast corners, 50 ps uncertainty | slack >= 0 | +0.071 ns (fast) | +0.080 ns (fast) | sign-off slack |
| fabric clock, scan shift clock | 20 ns, 40 ns | met in both modes | met in both modes | sign-off slack |
| port budgets (packet 3.5 ns, streams 4.3 ns, AHB 9 ns, test 40%) | as given | met | met | sign-off sdc and clocks |
| size | about 30,000 cells | 30,033 synthesized (28,335 without buffers and ties) | 30,110 synthesized (28,369) | sign-off size |
| throughput | 4 MACs per cycle | 4.000 | 4.000 | bench `test=workload` |
| outline | rectangle 1.6:1, long edge north, frozen | die 1,551.36 x 971.46 um (1,507,084 um2, goal at most 1,507,100) | the same | sign-off goals, frozen |
| pins | every interface on the north edge | 288 on the north edge in the pin order | the same pins and shapes | views check, floorplan check, sign-off frozen |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | signals Metal2 to Metal5, nothing on TopMetal2 | the same | sign-off routing; views check |
| static IR drop | 2% per rail, 1% of it the block's | 0.30% VDD, 0.32% VSS | 0.30% VDD, 0.33% VSS | sign-off ir |
| idle power | at most 15% of full load | 6.5% (1.595 of 24.647 mW) | 6.5% (1.607 of 24.676 mW) | `make power` on the routed layout |
| partial-load power | at most 60% of full load | 27.4% (6.765 of 24.647 mW) | 27.5% (6.779 of 24.676 mW) | `make power` on the routed layout |
| flops behind clock gates | at least 90% | 99.0% (5,100 of 5,154) | 98.9% (5,100 of 5,156) | `make gating` |
| full scan | eight chains, core chains balanced | 7 x 722 and 100, shift passes | 723, 723, 5 x 722 and 100, shift passes | `make scan-shift` |
| control outputs after reset | never unknown | none unknown | none unknown | `make xcheck` |
| DRC, LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | sign-off drc, lvs, antenna |
| testbench | every run passes, coverage 90%, mutants 85% and 70% | 12 runs pass; 100% and 99.1%; 29 of 30 and 20 of 20 | 12 runs pass; 100% and 99.1%; 29 of 30 and 20 of 20 | sign-off bench, coverage, mutants |
| ECO targets | no kept cell moved; at most 134 cells added | | 0 moved, 118 added, 8 removed | sign-off frozen and goals |

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking, timing
  budgets and exceptions, and the register-entries decision.
- `doc/interface.rst`: what is seen at the ports and registers, fully enough
  to verify from.
- `doc/design_review.rst`: the review table, each finding with its fix and
  the run that covers it.
- `doc/integration.rst`: notes for chip integration: views, supply and IR,
  power, clocks as built, resets, scan and memory test.
- `doc/power.rst`: power and clock-gating figures, how they are measured, and
  the sign-off power figure taken apart.
- `runs/README.rst`: the table of layout runs and a record of each run that
  decided something.

## Building

The tools that run each step, and their versions, are listed in
`tools/README.rst`. The sign-off command `signoff` is a tool the project needs
and is installed on the build machine.

| Command | Result |
|---|---|
| `make check` | the test command of CI: model tests, the bench with coverage and mutants for both releases, the patched synthesis's equivalence, the bench in the simulator, the flow through stitched global placement, equivalence of its netlist, early sign-off, the floorplan, scan, gating and reset checks, the scripts' own tests |
| `make synth` | synthesized netlist and cell counts in `build/synth/` |
| `make place` | floorplan to detailed placement in `build/pnr/` |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlist and the SDC of each mode in `build/views/` |
| `make eco`, `make eco-views` | release 1.1 from release 1.0's routed database, and its views in `build/eco1/views/` |
| `make signoff` | both releases from a clean checkout to GDS and views, both sign-off configurations and the project's own checks on both layouts |
| `python3 model/gen_cases.py` | the bench's cases in `tests/cases/`, from the reference model |

`build/` can be a link to a cache folder; everything in it is rebuilt from
the committed files.
