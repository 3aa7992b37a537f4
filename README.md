# Jura-DSP

Jura-DSP is the execution partition of a clustered VLIW fixed-point DSP core:
two load/store units with post-increment, modulo and bit-reverse addressing,
two ALU/MAC units with dual 16x16 signed-fraction multipliers and 40-bit
accumulators, four ring register banks behind a 4x4 switch, four interleaved
512x32 data banks and two 256x32 coefficient banks. It takes one decoded
four-slot packet per cycle from the program sequencer, streams samples in
and results out on AXI4-Stream, and is loaded over AHB-Lite on its own
clock. The block `jura_dsp` is hardened on IHP SG13G2 at 115 MHz (releases
1.0 and 1.1) and at 133 MHz (release 2.0, the speed grade, and release 2.1,
the grade with spare cells in its base layers), release 2.2 is a change
in metal only on release 2.1 that adds a status register, and release 3.0 is
release 2.2's function on an outline 8% smaller, laid out anew.

<img src="doc/img/layout_compact.png" width="480" alt="jura_dsp release 3.0 as the top level sees it: six SRAMs in a block on the south edge, standard-cell rows around them, the TopMetal1 supply stripes, and the span of the 288 signal pins on the north edge">

The picture shows the routed layout of release 3.0 (run p34) without its
signal wires: the six SRAMs (red, the two coefficient banks on top), the
standard-cell rows (grey), the VDD and VSS stripes on TopMetal1 (blue) and
the span of the signal pins on the north edge. Releases 1.0 to 2.2 have the
larger outline of the same arrangement; their pictures are
`doc/img/layout.png` (1.0), `doc/img/layout_133mhz.png` (2.0) and
`doc/img/layout_spares.png` (2.1), release 1.1's 118 new cells are shown in
`runs/p13_eco1_saturation.rst`, release 2.1's spare islands in
`doc/img/islands_spares.png` and release 2.2's changed nets in
`doc/img/eco2.png`.

## Status

**Release 3.0** is the compact derivative: release 2.2's function (RESERVED
at 0x300C, ID 0x4A44_030C) at the grade's 7.5 ns on a die of 1,488.00 x
929.88 µm, 1,383,661 µm² against the goal of 1,386,500 µm² (8.2% less than
release 2.2's 1,507,084 µm²), laid out anew from its own RTL
(`rtl_compact/`) with the spares, version field and idle power rebuilt in its
base layers. Its settings are `flow/config_compact.mk` after the grade's and
release 2.1's, its configuration `signoff/jura_dsp_133mhz_compact.toml`
(the locked compact limits, release 2.2's locked bench, ports and pin order
frozen against release 2.2's routed layout); `make compact-views` builds it
in `build/compact/`. Its layout of commit b38ec44 (DEF sha256 277eeb90...,
rebuilt bit for bit) gave **SIGNOFF PASS** for jura_dsp_133mhz_compact, 30
checks, its record written by that run (run p34): setup +0.338 ns with every end at least
0.3 ns inside its limit, hold +0.093 ns, DRC, LVS and antennas clean. The own
checks passed 10 of 10 on it, among them idle power at 7.4% of full load
against 7.5%, the spare check with the narrower exemption, the version pairs
and the regional gates, and the clock window of the spare flops. CI (31
steps) passed on a clean clone of 7b42af3 in 1,075 s while a sign-off ran
beside it. `make signoff` from a clean checkout of 4e3d2c7 with the lock
folder beside it (run p35, `runs/p35_release_signoff.rst`) then gave
**SIGNOFF PASS** for all six configurations, each with the lock and the
record compared: jura_dsp (30 checks), jura_dsp_eco1 (32), jura_dsp_133mhz
(31), jura_dsp_133mhz_spares (31), jura_dsp_133mhz_eco2 (31) and
jura_dsp_133mhz_compact (31). The own checks passed on each layout (10 of 10
on 3.0), the setup reserve held on 2.1 and 3.0, and the six DEFs equal the
working tree's bit for bit, in 7,965 s. The commits after 4e3d2c7 change
documents, the worst-path report script (run p35) and comments.

Closed in release 3.0:

- Specification section "Release 3.0", the interface document's outline, pin
  positions (pin k at x = 55.20 + 4.80 k µm), chains and spare regions, the
  integration notes for the top level, and review rows C1 to C7 in
  `doc/design_review.rst`, each with the run or test that covers it.
- RTL in complete files: RESERVED as ordinary logic beside SATURATION, the
  version field reading 0x03. Release 2.2's locked bench passes in its twelve
  runs at 7.48 ns, with coverage 100% of lines and 99.1% of branches and the
  mutants at 90.0% (all) and 100% (control), a RESERVED mutant among those
  caught; the survivor is the known `u_ring.w_rotation`.
- Area budget before the first trial: growth by class and region
  (`scripts/layout/cell_growth.py`), placement density 0.70 and a decap
  target of 195 pF from the new outline's free rows. Utilization 61.6% by the
  netlist, 64.8% with the spares, 76.3% routed (release 2.1: 68.3%).
- Trials at the goal outline (runs p32 to p34), judged on the density map by
  region, overflow by region (the floorplan check's `--congestion`), the
  picture and the placed slack; the goal closed on its first routed trial.
- Spares: only the read capture's registers are apart from the table, a row
  of islands runs along the channel's middle, 69 islands behind 9 regional
  clock gates with tied-off enables (8 on `clk` from the idle budget, 1 on
  `hclk`), every spare held in place against the repair's new placement,
  buffers in front of early island gates in the closing stage, and a clock
  window check of the spare flops with both enables held at 1 and a
  self-test that fails on a skewed branch. The version pairs stand abutted
  beside `u_ahb.hrdata[8]` to `[15]`, 1.9 µm apart; the spare check fails a
  pair more than 10 µm apart (seen to fail on release 2.1's layout).
- Findings of the review of release 2.2: the 23 ps at `u_ahb.read_data[9]`
  traced (run p31) and the method for a later metal change written in the
  specification; the integration notes' Test section gives every release's
  chain lengths and release 2.2's scan-input path of `read_data[3:0]`; the
  specification says what the next metal change does with Metal5 and Via4;
  CI's wait-state steps limit each run by its CPU time (run p30).

Open in release 3.0:

| Item | Figure | Reason |
|---|---|---|
| Idle power margin | 7.4% of full load (2.229 of 30.086 mW), limit 7.5% | The free-running tree costs 0.154 mW more than release 2.0's; run p33's layout with the same spares had 0.305 mW more (7.8%), so the figure moves by about 0.15 mW between placements. The cause was not traced. |
| Timing of the closing stage | flow setup +0.338 ns on the taken layout; +0.094 ns after a placement change of 15 buffers (run p34) | The minimal closing stage does not always reach its 0.35 ns aim when the routes move. |
| Spare flops timed only with their enables held | the clock window check holds both gates open | Sign-off times the spare flops in no mode, as in release 2.1. |

**Release 2.2** adds the RESERVED register (AHB 0x300C: one bit a slot, set
as a packet with a reserved opcode leaves R, read to clear like SATURATION)
and sets the ID version to 0x03 (0x4A44_030C), made in metal only on release
2.1's routed database: the same cells in the same places, and the same
ports, pins, outline, supply and LEF. Its RTL, model and bench are patches in
`eco2/` (`make eco2-src`), its change is the hand-written
`eco2/metal_change.txt` (61 spares of 15 islands, 186 pins, with the tap
table at its end), its stage `make eco2-layout` (settings
`flow/config_eco2.mk`), its views `make eco2-views`, its sign-off
configuration `signoff/jura_dsp_133mhz_eco2.toml`. Its layout of commit
05b48ef (DEF sha256 e5e20a8f..., rebuilt bit for bit from a clean checkout)
gave **SIGNOFF PASS** for jura_dsp_133mhz_eco2, 31 checks, with the record
compared (23 of 23), in a run of its own in the working tree (run p28,
`runs/p28_release_signoff.rst`): setup +0.336 ns (release 2.1: +0.360),
hold +0.073 ns, DRC, LVS and antennas clean, and the 0.3 ns reserve kept at
every end. `make signoff` from a clean checkout of d584064 with the lock
folder beside it (run p29, `runs/p29_release_signoff.rst`) then gave
**SIGNOFF PASS** for all five configurations, each with the lock and the
record compared: jura_dsp (30 checks), jura_dsp_eco1 (32), jura_dsp_133mhz
(31), jura_dsp_133mhz_spares (31) and jura_dsp_133mhz_eco2 (31). The own
checks passed 7 of 7 on releases 1.0 to 2.0 and 8 of 8 on 2.1 and 2.2, the
setup reserve held on 2.1, and the five DEFs equal the working tree's
(51c9ccdc..., aef456f4..., e5ee982d..., 66eec3ad..., e5e20a8f...), in 7,772
s. The commits after d584064 change only documents and run records.
The sign-off before the last mend (run p27, `runs/p27_eco2_final_layout.rst`,
layout of commit d0b9c28) had failed only DRC, on 2 markers of the
wide-metal spacing rule M1.e where a new Metal1 wire ran 0.20 µm from an
SRAM's edge; the route session now closes Metal1 over the SRAMs, which moved
that wire and changed no figure of the flow. The own checks passed 8 of 8 on
both layouts. The nets that the change routed
are drawn in `doc/img/eco2.png`.


Closed in release 2.2:

- Specification section "Release 2.2" and the interface document's RESERVED
  register (counting edge, stalls, skid register and gaps, reads racing sets,
  both resets, the flush, writes, wait states, chain lengths); review rows M1
  to M6 in `doc/design_review.rst`, each with the run or test that covers it.
- RTL, model and bench as patches. The bench's `test=reserved` (in place of
  `random` with seed 2, since sign-off takes twelve runs; it runs the random
  program first) checks every opcode boundary in every slot, stalls, the
  deferred cycle, the skid register and gaps, sets at the clearing edge, both
  registers read in both orders, each reset alone, writes to 0x300C and ERROR
  at 0x3010; RESERVED reads also run in `random`, `stress`, `ahb` and the
  reset runs. Bench, coverage (100% lines, 99.1% branches) and mutants (29 of
  30, the known survivor) pass. The wait-state sweep takes a RESERVED read:
  6 idle, 6 to 7 with a busy core (`make wait-states-eco2`).
- The patch (M1 to M4): no gate on the SATURATION compare or its select nets
  (its bit-0 literal moves to a tie-high, so it covers words 0xC02 and
  0xC03), RESERVED joins the read word through the read registers' scan
  inputs, so their D paths keep their cells and wires, every tapped net keeps
  the fanout limit of 8, and the four flops join chains 3, 4, 5 and 6. The
  tap table gives each tapped net's pins and the worst slack through it in
  both releases. The worst end, `u_ahb.read_data[9]`, keeps its cells and
  pins; it lost 23 ps to new wires on the tracks beside its nets (run p31):
  17 ps at the launch register's output net, 4 ps at the last gate's, and 3
  ps in the clock's two branches, while the shared part of the tree, 19 ps
  later at launch and 17 ps at capture, cancels.
  The select nets and the read word's last gates carry the loads of release
  2.1 (the `sg13g2_a22oi_1` and `sg13g2_nand3_1` before `read_data[9]` still
  drive 0.123 and 0.101 pF at slews of 1.60 and 1.53 ns, limits 0.3 pF and
  2.51 ns; run p27).
- The stage routes only the changed nets, with every other net held as
  special wiring: 141 nets (137 changed, 4 held nets moved aside and routed
  again with their pins unchanged), new wire on Metal1 to Metal4 only. MAC0's
  450 µm repeater run ends on both inputs of an O21AI, which mends its Metal3
  antenna ratio without a diode. The stage's check of the final layout finds
  no router or antenna violation, and the DEF rebuilds bit for bit. Metal5
  and Via4 differ from release 2.1 on 7 nets, by removal only.
- Own checks on the layout: scan shift (chains 3 to 6 hold 747 flops, 0 to 2
  hold 746, chain 7 100, the four spliced flops on their listed chains), the
  floorplan check, the spare check (every patched spare as the patch says,
  every other spare on its ties, version 0x03), gating (98.9%), power (idle
  9.9%, partial 29.1%), the four-state reset check, the feed points and the views check
  (the LEF equal to release 2.1's).
- Findings on release 2.1: idle power's extra 0.988 mW is the clock that
  reaches the 72 spare clock gates (0.840 mW in the tree, 0.138 mW in the
  gates' clock pins, `make power-groups-spares`), and the integration notes
  say what a later base-layer revision would change; a change in the capture
  channel would cost about 1.1 ns against the class's +0.67 ns (integration
  notes, release 2.1); the hold gap between flow and sign-off was traced
  (the output budget's reference arrival and the layout tool's timer).
- Release run: `make signoff` runs the five sign-offs in two waves at 8
  threads each (releases 1.0, 1.1 and 2.0, then 2.1 and 2.2), since all five
  side by side ran out of the machine's 47 GB at 8 and at 4 threads (run
  p28). From a clean checkout it gave SIGNOFF PASS for all five (run p29).

Open in release 2.2:

| Item | Figure | Reason |
|---|---|---|
| Metal5 and Via4 | differ on 7 nets, by removal only | A changed net loses its old wiring, and these had Metal5 pieces; the goal of an unchanged Metal5 is reported as missed. |
| Version field of 2.1 | the pairs are not side by side: only bit 1's tie cells are (9 µm), the others 215 to 451 µm apart | Found by the spare check's pairing report; ID bit 8's new wire runs about 630 µm to its tie-high. |
| Flow against sign-off at hold | up to 46 ps at internal ends | The layout tool's own timer reads lower than openroad on the same DEF, SPEF and SDC; the flow is the pessimistic side and was left as it is. |
| CI's wait-state steps | timed out (300 s) once on a loaded machine; mended for release 3.0 | Each simulator run is now limited by its CPU time (40 s for an idle sweep, 150 s for a busy one), with 1,800 s of wall time left only as a backstop for a run that stops, so load alone no longer fails them: with 60 busy processes on four cores they passed where the 300 s wall limit had failed both busy sweeps (run p30). |

**Release 2.1** is release 2.0 with spare cells in 72 islands and a
metal-programmable version field in its base layers, so that a later change
can be made in metal only. The function, ID value (0x4A44_020C, whose bits
15:8 now come from sixteen constant cells), `clk` at 7.5 ns, ports, pins, pin
order, outline and supply stripes are release 2.0's, so the top level takes
it in place of 2.0 with new timing views. Its RTL is `rtl_133mhz_spares/`,
its layout settings `flow/config_133mhz.mk` and then `flow/config_spares.mk`,
its sign-off configuration `signoff/jura_dsp_133mhz_spares.toml` (the grade's
locked limits, release 1.1's patched bench, and ports, pins, pin order and
outline frozen against release 2.0's routed layout); `make spares-views`
builds it in `build/spares/`. Its sign-off (run p24,
`runs/p24_spares_signoff.rst`, layout of commit 294535f, recorded at
9ae9492) gave **SIGNOFF PASS** for jura_dsp_133mhz_spares, 30
checks, with every end at least 0.3 ns inside its setup limit (worst +0.360
ns) and the own checks 8 of 8. `make signoff` from a clean checkout of
9ae9492 with the lock folder beside it (run p25,
`runs/p25_release_signoff.rst`) then gave **SIGNOFF PASS** for all four
configurations, each with the lock and the record compared: jura_dsp (30
checks), jura_dsp_eco1 (32), jura_dsp_133mhz (31) and
jura_dsp_133mhz_spares (31). The own checks passed 7 of 7 on releases 1.0 to
2.0 and 8 of 8 on 2.1, and the four DEFs equal the working tree's (51c9ccdc...,
aef456f4..., e5ee982d..., 66eec3ad...). The commits after 9ae9492 change only
documents and run records.

Closed in release 2.1:

- Specification section "Release 2.1": the change that spares must serve,
  the island mix derived from the table with its area, where the islands go
  and why, their connections and protection, the version field, how a later
  change takes a spare flop, the 0.3 ns reserve and the minimal closing
  stage. The interface document gives the version field as
  metal-programmable with its value unchanged.
- Version field: `jura_version_field` holds a tie-high and a tie-low side by
  side for each of ID bits 15:8, kept through synthesis; synthesized and
  placed netlists are equivalent to the RTL.
- Islands (`flow/spare_islands.tcl`, after global placement): 72 islands (59
  standard, 6 dense beside the bus slave, 7 on `hclk`), 2,383 cells and
  29,921 µm², the spare map in `doc/spare_map_release_2_1.tsv`. Spares carry
  a `spare_` prefix that the scan stitch skips (review B1), are `dont_touch`
  after the tree (B2), and have their reset, scan enable and clock joined
  before the trees are built (B4).
- Own checks: the spare check (`scripts/spares/check_spares.py`, 30 tests, in
  CI on the stitched placement) holds every register to the table's
  inventory within reach (B5); the floorplan, scan-shift and gating checks
  count spares apart (12 tests); `make setup-reserve` holds every end of
  every mode and corner to 0.3 ns (6 tests, B3). Each test was seen to fail
  on its bad input.
- Findings on release 2.0: the flow's 78 ps against sign-off was the layout
  tool's extraction (run p22); release 2.1's flow extracts as sign-off does
  and now agrees within 4 ps (run p24). The closing stage reroutes 25 nets,
  listed in its reports, against 1,015 for release 2.0. The wait-state bench
  also sweeps a busy core, against bounds counted from the crossing's stages
  (`make wait-states`); a read at 7.5 ns may take 7 wait states while a
  deferred LS1 access holds its grant, which the interface document now
  says. The floorplan check's utilization bound for 2.1 (53 +- 4.5 points,
  57.1% with the spares) is written with its reason in
  `flow/config_spares.mk`.
- Review rows B1 to B5 in `doc/design_review.rst`, each with what covers it.

**Release 2.0** is the 133 MHz speed grade of release 1.1: `clk` at 7.5 ns
(533 M MAC/s peak), the function of release 1.1 (SATURATION, ID 0x4A44_020C)
and the same ports, pins, pin order, outline and supply stripes, so the top
level takes it in place of 1.1 with new timing views. Its RTL is
`rtl_133mhz/` (release 1.1's, with one bus capture register at each SRAM),
its constraints `constraints/grade_133mhz/`, its layout settings
`flow/config_133mhz.mk`, and its sign-off configuration
`signoff/jura_dsp_133mhz.toml`; `make grade-views` builds it. The whole
sign-off in the working tree (run p20, `runs/p20_grade_signoff.rst`, layout
of commit 5824f33, recorded at 08974a0) gave **SIGNOFF PASS** for
jura_dsp_133mhz, 30 checks, and the project's own checks passed 7 of 7.
`make signoff` from a clean checkout with the lock folder beside it (run
p21, `runs/p21_release_signoff.rst`: built at 5824f33, run at 08974a0, which
adds only the record) then gave **SIGNOFF PASS** for all three
configurations, each with the lock and the record compared: jura_dsp (30
checks), jura_dsp_eco1 (32) and jura_dsp_133mhz (31). The own checks passed
7 of 7 on each layout. The commits after 08974a0 change only documents and
run records.

Closed in release 2.0:

- Probe of release 1.1 at 7.5 ns: 499 ends failed, worst -1.094 ns, by class
  (run p16).
- Bus read: a capture register at each SRAM and the six-way select a cycle
  later into `u_ahb.read_data`, with the same cycle count (review S2).
- Read capture: the 512 capture registers placed beside the SRAM pins before
  placement, and a clock plan in the constraints with every SRAM's clock at
  least 0.35 ns ahead of its capture registers', built after the tree and
  checked (review S3). The load capture class went from -0.918 to +0.654 ns
  (run p17).
- Constraints of both modes from one period variable; the bench at 7.48 ns
  with 7.5 ns as the target (review S1); the interface document's release
  2.0 section with the wait states at 7.5 ns and the `hclk` floor for the
  `rst_n` minimum, from a phase-sweep bench (`make wait-states`, review S4).
- Core reset distribution rebuilt as a tree, scan chain ends kept off the
  late-clocked registers, hold padding kept off long paths, repair aimed at
  0.4 ns (run p19).
- Review rows S1 to S4 in `doc/design_review.rst`, each with what covers it.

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
The flow scripts that release 2.0 changed (hooks, the chain-end rule, hold
repair) leave both layouts as they were: a clean clone at 5824f33 built
release 1.0's DEF (sha256 51c9ccdc...) and release 1.1's (aef456f4...) bit
for bit.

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
| Sign-off's power figure | 45.38 mW for 1.0 (30.34 mW of standard cells) against the project's 24.65 mW on the same inputs; 45.41 mW for 1.1 against 24.68 + 15.04 mW (p15); 55.03 mW for 2.0 against 30.76 + 17.43 mW (p20); 55.26 mW for 2.1 against 31.01 + 17.43 mW (p24); 55.29 mW for 2.2 against 31.04 + 17.43 mW (p29); 54.35 mW for 3.0 against 30.09 + 17.43 mW (p34) | The command's timer counts the flops' unconditioned internal-power groups in every state. It stands in `signoff/pending` as a fault of the command (tried again with signoff 1.6d in run p29: the same figures), and the project's figures are the hand-off's. |
| R stage of release 2.0 | release 1.1's | The pre-decode into the port register that the plan held in reserve was built on a copy and measured at placement (run p18); the layout closed without it, so it was not taken. `advance` was not cloned by region either. |
| Floorplan check of release 2.0 | utilization 54.4% (53 +- 2 allowed), channel density 79.8% against 65.5% (15 points allowed) | The outline is release 1.0's and the grade's netlist is larger; the channel holds the data banks' capture registers by constraint. Both bounds and their reasons are in `flow/config_133mhz.mk`. |
| Spare budget of release 2.1 | 2,383 cells and 29,921 µm², 4.2% of the placed standard-cell area (run p24), against the plan's estimate of about 1,200 cells and 2.6% | A fifth of the cells are ties (a tie drives at most 8 pins), islands are added at the core's edges where a register sees only one window's island, and the table is held at every register. The specification derives the mix; trials of other windows and mixes gave more cells (run p23). |
| Capture channel of release 2.1 | 464 registers between the data banks are not held to the table; their inventory is met within 306 to 532 µm | No island may stand in the channel, which the capture registers fill by constraint. The spare check lists each of them with its distance. |
| Idle power of release 2.1 | 9.8% of full load (3.052 of 31.005 mW), against 6.7% for release 2.0; limit 15% | The 72 spare clock gates sit on the free-running trees all over the core. |
| Spare flops in timing | sign-off notes the 144 spare flops' `RESET_B` as timed in no mode (run p24) | Their gates' enables are tied low, so no clock reaches them; a change that takes a spare flop brings it into timing. |
| Flow against sign-off | release 2.0: the flow's worst setup slack +0.338 ns against sign-off's +0.417 ns (78 ps); release 2.1: +0.356 against +0.360 ns (4 ps), single ends down to 128 ps lower in the flow | The cause was the layout tool's extraction (run p22). Release 2.1's flow extracts as sign-off does; releases 1.0 to 2.0 keep their flow, so that they rebuild bit for bit. In 2.1 the setup ends still apart are the 86 output ports, each by the same 126 ps (the output budget's reference arrival, taken with both corners in one session); 52 clock-gate enables and 20 register inputs at hold were not traced. |
| CI time | 1,075 s (17.9 min) for `make check` on a clean clone of 7b42af3 with an empty HOME (31 steps passed), while release 3.0's sign-off ran beside it; 828 s for 27 steps at e7a60f0, 640 s at the landing of d584064 | The steps run in seven groups side by side; release 3.0 adds its bench with coverage and mutants (577 s), its flow with early sign-off (242 s), its equivalence and its spare check. CI stays under 20 minutes with every frozen release's checks in it, so none is left to the release run. |
| `hclk` floor for the `rst_n` minimum | about 25 MHz at 7.5 ns, derived from the RTL | The review's estimate was 35 MHz; the same derivation gives 21.6 MHz at 8.695 ns, below the 30 MHz that the interface document keeps for releases 1.0 and 1.1. |
| Worst setup path of 1.1 | +0.066 ns against +0.126 ns in 1.0 (run p13) | The bank read into `u_dmem.ahb_read_data` is untouched, but new wires beside its Metal3 route add coupling; the ECO keeps no new wire away from it. |
| One mutant survives | 29 of 30 caught in releases 1.0 and 1.1; all 90.0% in 2.0 and 2.1 | The W-stage rotation register without its reset. The equivalence checker gave no answer in 1,353 s (`make mutant-proof`), so it stays argued in writing. |
| ECO logic comparison | about 1,219 matches a round rest on random patterns | Their cones are too large for the solver; the equivalence check of the finished netlist (sign-off equiv) passed. |
| Global route overflow | 131 tracks over the capacity held back for the detailed router (1.0) | Every edge keeps free tracks, and the detailed route has no violation. |
| Flow slack away from the critical ends | a median of 67 ps below sign-off's at slow setup (run p12) | Cause not found. The flow is the pessimistic side, and the worst ends agree within 22 ps. |
| Memory monitor | runs as an extra bench on RTL only; counts compared only between resets | It binds inside the SRAM macros; the bench alone catches 27 of 30 mutants. |
| Feed points | IR drop computed with the stripes fed at their ends | The top level's real TopMetal2 straps are not known; any denser feed lowers the drop. |
| Macro power | 15.04 mW at full load | The SRAMs have typical-only views, so the figure is an estimate. |

## Targets and results

Release 3.0's figures are from run p34 (sign-off and own checks on the
layout of commit b38ec44), the same in run p35. Release 2.2's figures are from run p28 (sign-off on the layout of commit
05b48ef), the same in run p29, and run p27 (own checks; the flow's figures are the same on both); release 2.1's from run p24 (sign-off and own
checks on the layout of commit 294535f) unless the row names another source; release
2.0's from run p21 (the clean-checkout sign-off at 08974a0, the same as run
p20's); releases 1.0 and 1.1 from run p15, the sign-off of both from a clean
checkout, and the ECO's cell counts from its frozen check (runs p13 to p15).
Runs p25 and p29, the clean-checkout sign-offs of four and of all five
releases, gave the same figures for each, with the record compared. Records of every run are in `runs/`.

| Target (specification) | Limit | Release 1.0 | Release 1.1 | Release 2.0 | Release 2.1 | Release 2.2 | Release 3.0 | Source |
|---|---|---|---|---|---|---| --- |---|
| core clock, setup at slow_1p08V_125C, 5% OCV, 3% uncertainty | 8.695 ns (1.x), 7.5 ns (2.x), slack >= 0 | +0.126 ns | +0.066 ns | +0.417 ns | +0.360 ns | +0.336 ns | +0.338 ns | sign-off slack |
| setup reserve for a metal-only change (2.1) | every end at least 0.3 ns inside its limit, every mode and corner | | | | 0 ends under 0.3 ns, worst +0.360 ns | 0 ends under 0.3 ns, worst +0.336 ns; per class in run p27 | 0 ends under 0.3 ns, worst +0.338 ns; per class in run p34 | `make setup-reserve` on the sign-off timing |
| hold at slow and fast corners, 50 ps uncertainty | slack >= 0 | +0.071 ns (fast) | +0.080 ns (fast) | +0.117 ns (fast) | +0.084 ns (fast) | +0.073 ns (fast) | +0.093 ns (fast) | sign-off slack |
| fabric clock, scan shift clock | 20 ns, 40 ns | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | sign-off slack |
| port budgets (packet 3.5 ns, streams 4.3 ns, AHB 9 ns, test 40%) | as given | met | met | met | met | met | met | sign-off sdc and clocks |
| size | about 30,000 cells; ceiling 60,000 | 30,033 synthesized (28,335 without buffers and ties) | 30,110 synthesized (28,369) | 30,635 synthesized | 30,383 synthesized, and 2,383 spare cells placed | release 2.1's cells: none added, resized or moved; 61 spares taken | 30,700 synthesized, and 2,388 spare cells placed (69 islands, 9 regional gates) | sign-off size; spare map |
| spares within reach (2.1) | per unit 40 gates (12 inverters), 8 buffers, 2 flops within 200 µm; bus slave 70 gates (32 inversions), 16 buffers, 4 flops within 250 µm; `hclk` 8 gates, 2 flops within 150 µm | | | | met at every register but the 464 of the capture channel (met there within 306 to 532 µm); fewest per unit 40 gates, 28 inverters, 8 buffers, 4 flops; bus slave 98 gates, 43 inversions, 20 buffers, 8 flops; `hclk` 40 gates, 2 flops | 61 spares of 15 islands taken; what is left reported by the spare check | met at every register but the 384 capture registers; 107 other channel registers held and met; fewest per unit 40 gates, 28 inverters, 8 buffers, 4 flops; bus slave 100 gates, 53 inversions, 22 buffers, 6 flops; `hclk` 26 gates, 2 flops | `make spare-check` on the routed layout |
| spare budget (2.1) | about 1,200 cells, 2.6% of the standard-cell area (the plan's estimate) | | | | 2,383 cells, 29,921 µm² (4.2%) in 72 islands | release 2.1's | 2,388 cells, 29,805 µm² (4.2%) | spare map, open items |
| version field (2.1) | ID bits 15:8 from sixteen constant cells, reading 0x02 | | | | 8 tie-high and tie-low pairs side by side, ID 0x4A44_020C | ID bit 8 moved to its tie-high, ID 0x4A44_030C | pairs abutted (1.9 µm) beside `u_ahb.hrdata[8]` to `[15]` (6 to 18 µm), ID 0x4A44_030C | bench `test=ahb` reads the ID; the island stage's report `spare_islands.rpt` |
| throughput | 4 MACs per cycle; 533 M MAC/s for 2.x | 4.000 | 4.000 | 4.000, 533.3 M MAC/s | 4.000, 533.3 M MAC/s | 4.000, 533.3 M MAC/s | 4.000, 533.3 M MAC/s | bench `test=workload`, sign-off goals |
| outline | rectangle 1.6:1, long edge north, frozen | die 1,551.36 x 971.46 um (1,507,084 um2, goal at most 1,507,100) | the same | the same | the same | the same | die 1,488.00 x 929.88 um (1,383,661 um2, goal at most 1,386,500), ratio 1.600; 123,423 um2 (8.2%) less than 2.2 | sign-off goals, frozen |
| utilization of the core less the macros | 53% at the start, from which 1.0's outline was derived; 3.0's from its outline | 53% by the netlist | | 54.4% by the netlist (run p17) | 54.2% by the netlist, 57.1% with the spares, 68.3% routed | release 2.1's | 61.6% by the netlist, 64.8% with the spares, 76.3% routed (fill and decaps out) | floorplan check |
| pins | every interface on the north edge | 288 on the north edge in the pin order | the same pins and shapes | the same pins and shapes | the same pins and shapes | the same pins and shapes (LEF equal to 2.1's) | 288 on the north edge in release 2.2's order, pitch 4.80 um (x = 55.20 + 4.80 k) | views check, floorplan check, sign-off frozen |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | signals Metal2 to Metal5, nothing on TopMetal2 | the same | the same | the same | new wire on Metal1 to Metal4 only, nothing on TopMetal2 | signals Metal2 to Metal5, nothing on TopMetal2 | sign-off routing; views check |
| static IR drop | 2% per rail, 1% of it the block's | 0.30% VDD, 0.32% VSS | 0.30% VDD, 0.33% VSS | 0.40% VDD, 0.42% VSS | 0.35% VDD, 0.35% VSS | 0.35% VDD, 0.35% VSS | 0.35% VDD, 0.33% VSS | sign-off ir |
| idle power | at most 15% of full load | 6.5% (1.595 of 24.647 mW) | 6.5% (1.607 of 24.676 mW) | 6.7% (2.065 of 30.764 mW) | 9.8% (3.052 of 31.005 mW) | 9.9% (3.067 of 31.037 mW) | 7.4% (2.229 of 30.086 mW); limit 7.5% for 3.0 | `make power` on the routed layout |
| partial-load power | at most 60% of full load | 27.4% (6.765 of 24.647 mW) | 27.5% (6.779 of 24.676 mW) | 28.0% (8.623 of 30.764 mW) | 29.1% (9.015 of 31.005 mW) | 29.1% (9.031 of 31.037 mW) | 28.2% (8.489 of 30.086 mW) | `make power` on the routed layout |
| flops behind clock gates | at least 90% | 99.0% (5,100 of 5,154) | 98.9% (5,100 of 5,156) | 98.8% (5,260 of 5,322) | 98.9% (5,404 of 5,466) with the spare flops, 98.8% without | 98.9% (5,404 of 5,466) with the spare flops, 98.8% without | 98.8% (5,398 of 5,464) with the spare flops, 98.8% without | `make gating` |
| full scan | eight chains, core chains balanced | 7 x 722 and 100, shift passes | 723, 723, 5 x 722 and 100, shift passes | 7 x 746 and 100, shift passes | 7 x 746 and 100, shift passes; 144 spare flops on no chain | 4 x 747, 3 x 746 and 100, shift passes; 140 spare flops on no chain | 746, 747, 746, 747, 746, 747, 747 and 100, shift passes; 138 spare flops on no chain | `make scan-shift` |
| control outputs after reset | never unknown | none unknown | none unknown | none unknown | none unknown | none unknown | none unknown | `make xcheck` |
| DRC, LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | sign-off drc, lvs, antenna |
| testbench | every run passes, coverage 90%, mutants 85% and 70% | 12 runs pass; 100% and 99.1%; 29 of 30 and 20 of 20 | 12 runs pass; 100% and 99.1%; 29 of 30 and 20 of 20 | 12 runs pass at 7.48 ns; 100% and 99.1%; all 90.0%, control 100% | 12 runs pass at 7.48 ns; 100% and 99.1%; all 90.0%, control 100% | 12 runs pass at 7.48 ns (`reserved` in place of the second random seed); 100% and 99.1%; 29 of 30, control 20 of 20 | 12 runs pass at 7.48 ns (release 2.2's locked bench); 100% and 99.1%; all 90.0%, control 100% | sign-off bench, coverage, mutants |
| ECO targets | no kept cell moved; at most 134 cells added | | 0 moved, 118 added, 8 removed | | | 0 added, 0 resized, 0 moved; base layers, ports, pins, outline and TopMetal layers frozen against 2.1's routed DEF | | sign-off frozen and goals |
| read capture lead (2.0 plan) | each SRAM clock at least 0.3 ns ahead of its capture registers | | | 0.37 to 0.48 ns at the data banks, 0.39 to 0.58 ns at the coefficient banks, as built after the tree | 0.377 to 0.405 ns at the data banks, 0.391 and 0.599 ns at the coefficient banks | release 2.1's tree, unchanged | 0.443 to 0.519 ns at the data banks, 0.499 and 0.512 ns at the coefficient banks, as built after the tree | `clock_plan.rpt` of the flow (runs p20, p21, p24) |

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking, timing
  budgets and exceptions, and the register-entries decision.
- `doc/interface.rst`: what is seen at the ports and registers, fully enough
  to verify from.
- `doc/design_review.rst`: the review table, each finding with its fix and
  the run that covers it.
- `doc/integration.rst`: notes for chip integration: views, supply and IR,
  power, clocks as built, resets, scan and memory test.
- `doc/spare_map_release_2_1.tsv`: release 2.1's spare islands and their
  cells, the hand-off's resource for a change in metal (generated by `make
  spare-map-doc`).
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
| `make check` | the test command of CI, 31 steps in seven groups side by side, each step's output in `build/check/`: the model tests; the bench with coverage and mutants for releases 1.0, 1.1, 2.0 and 2.1, and in the simulator; the wait-state sweep; the patched synthesis's equivalence; the flow of releases 1.0, 2.0 and 2.1 through stitched global placement (2.1 with its islands and the spare check), the floorplan check, equivalence of each placed netlist and early sign-off; the scan-shift check on release 1.0's stitched placement, the gating and reset checks, and the scripts' own tests. Release 2.1 adds only what differs from 2.0: its bench, flow, spare check, equivalence and early sign-off. Release 2.2 adds its model tests, its bench with coverage and mutants, the wait-state sweep with a RESERVED read, and its patch on release 2.1's stitched placement with sign-off's equiv and rtl checks and their self-test. Release 3.0 adds its RTL through release 2.2's bench with coverage and mutants, its flow through stitched placement with the floorplan check and early sign-off, the equivalence of its placed netlist, and the spare check with its options (version pairs within 10 µm) on its repaired placement: 31 steps in seven groups |
| `make synth` | synthesized netlist and cell counts in `build/synth/` |
| `make place` | floorplan to detailed placement in `build/pnr/` |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlist and the SDC of each mode in `build/views/` |
| `make eco`, `make eco-views` | release 1.1 from release 1.0's routed database, and its views in `build/eco1/views/` |
| `make grade-views`, `make grade-TARGET` | release 2.0 to GDS and its views in `build/grade_133mhz/`; any flow target for the grade |
| `make probe-133mhz` | release 1.1's routed layout timed at 7.5 ns, its failing ends by class |
| `make wait-states` | the bus wait states swept across the `hclk` phase, at 8.695 ns and 7.5 ns |
| `make spares-views`, `make spares-TARGET` | release 2.1 to GDS and its views in `build/spares/`; any flow target for it, such as `make spares-spare-check` |
| `make spare-map-doc` | the spare map of release 2.1's routed layout into `doc/spare_map_release_2_1.tsv` |
| `make setup-reserve SIGNOFF_DIR=...` | every end of a sign-off run's timing held to the 0.3 ns reserve, and the worst slack of each end class with what is left of it |
| `make eco2-src`, `make eco2-synth` | release 2.2's patched RTL, model and bench in `build/eco2/src`, and its synthesis |
| `make eco2-layout`, `make eco2-views`, `make eco2-picture` | release 2.2's metal change on release 2.1's routed layout in `build/eco2/pnr`, its views in `build/eco2/views/`, and its picture |
| `make eco2-placement-patch` | the patch as it applies to release 2.1's stitched placement, into `eco2/metal_change_placement.txt` |
| `make signoff-checks-eco2` | the project's own checks on release 2.2's layout |
| `make power-groups-spares` | idle power of release 2.1 against 2.0 by instance group |
| `make compact-views`, `make compact-TARGET` | release 3.0 to GDS and its views in `build/compact/`; any flow target for it, such as `make compact-spare-check` or `make compact-clock-window` |
| `make signoff-checks-compact` | the project's own checks on release 3.0's layout, with the spare check's release 3.0 options, the clock window and its self-test |
| `make signoff` | all six releases from a clean checkout to GDS and views, the six sign-off configurations in two waves and the project's own checks on each layout (releases 2.1, 2.2 and 3.0 with the spare check), the setup reserve of releases 2.1 and 3.0, and release 2.2's as a report |
| `python3 model/gen_cases.py` | the bench's cases in `tests/cases/`, from the reference model |

`build/` can be a link to a cache folder; everything in it is rebuilt from
the committed files.
