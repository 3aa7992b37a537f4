Layout runs
===========

Each layout run that decided something has a row here and a short record
beside this file. Slack is setup at the slow corner (slow_1p08V_125C) in the
functional mode, with the SDC's 5% derates. Up to run p4 it is taken with
ideal clocks and wires estimated from the placement, after repair and
detailed placement, and hold is not timed. From run p5 on it is taken on the
routed layout, with the trees built, and hold is the worst of the slow and
fast corners: p5 from the flow's own extraction at nominal RC, p6 from
sign-off's. Overflow is that of the global route (p1 to p4 the trial one),
counted against the capacity left by the adjustments in ``flow/config.mk``
(up to p4 Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15; from p5 0.3, 0.3,
0.15, 0.15). Area is that of the placed cells and macros, fill cells left
out. DRC is the router's count of violations, not counted before detailed
routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow and netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (µm²)
   * - `p1 <p1_untimed_placement.rst>`_
     - flow before 9847e7f, 8 register entries, 4,058 flops
     - detailed placement
     - -7.007
     - -2,264
     - not timed
     - not run
     - not run
     - 915,107
   * - `p2 <p2_timing_driven_placement.rst>`_
     - 9847e7f, same netlist
     - trial global route
     - +0.573
     - 0
     - not timed
     - 911
     - not run
     - 917,715
   * - `p3 <p3_final_entries.rst>`_
     - c00b44a, 12 register entries (RTL e1d603f), 5,154 flops
     - trial global route
     - -0.099
     - -0.099
     - not timed
     - 241
     - not run
     - 1,021,223
   * - `p4 <p4_congestion_trials.rst>`_
     - four trials on the p3 netlist, none adopted
     - trial global route
     - -0.399 to +0.315
     - see record
     - not timed
     - 175 to 1,239
     - not run
     - see record
   * - `p5 <p5_first_route.rst>`_
     - e6db543, RTL 02b6d4e, 12 register entries
     - GDS and views
     - +0.542
     - 0
     - +0.059
     - 10 (free tracks on every edge)
     - 0
     - 1,048,511
   * - `p6 <p6_first_signoff.rst>`_
     - whole sign-off run on the p5 layout
     - SIGNOFF FAIL: bench, coverage, mutants, structure, crossings, record
     - +0.165
     - 0
     - +0.058
     - as p5
     - 0
     - 1,048,511
   * - `p7 <p7_eco_trial.rst>`_
     - ECO stage on a copy of p5, hold target 0.1 ns
     - ECO, detailed route
     - +0.542
     - 0
     - +0.133
     - as p5
     - 0
     - not taken
   * - `p8 <p8_frozen_signoff.rst>`_
     - whole sign-off run on the frozen layout, f581de1
     - every check passes; record row stale, then removed
     - +0.165
     - 0
     - +0.058
     - as p5
     - 0
     - 1,048,511
   * - `p9 <p9_clean_signoff.rst>`_
     - ``make signoff`` from a clean checkout of 44ef32f
     - SIGNOFF PASS, own checks pass
     - +0.165
     - 0
     - +0.058
     - as p5
     - 0
     - 1,048,511

   * - `p10 <p10_signoff_parasitics.rst>`_
     - 9d7bc00, synthesis from the platform's Liberty, sign-off's parasitics per corner
     - GDS; ``--only slack,clocks``
     - +0.126
     - 0
     - +0.071
     - 131 (free tracks on every edge)
     - 0
     - 1,058,841
   * - `p11 <p11_decaps_feed_points.rst>`_
     - 1503b85, decap cells by the flow's own order, IR feed points
     - whole sign-off run in two parts
     - +0.126
     - 0
     - +0.071
     - 131 (free tracks on every edge)
     - 0
     - 1,058,841
   * - `p12 <p12_release_signoff.rst>`_
     - ``make signoff`` from a clean checkout of 18db639
     - SIGNOFF PASS with the lock, own checks pass
     - +0.126
     - 0
     - +0.071
     - 131 (free tracks on every edge)
     - 0
     - 1,058,841

   * - `p13 <p13_eco1_saturation.rst>`_
     - ECO 1 (SATURATION register) on the routed layout of p12, ac28250
     - ECO layout; sign-off layout checks and LVS
     - +0.066
     - 0
     - +0.080
     - incremental route, 277 nets rerouted
     - 0
     - 1,059,862

   * - `p14 <p14_eco1_signoff.rst>`_
     - whole sign-off of both releases in the working tree, 1.1 recorded
     - SIGNOFF PASS for each configuration
     - +0.066 (1.1), +0.126 (1.0)
     - 0
     - +0.080 (1.1), +0.071 (1.0)
     - as p13 and p12
     - 0
     - 1,059,862 (1.1)

   * - `p15 <p15_release_signoff.rst>`_
     - ``make signoff`` from a clean checkout (built at 3582b3c, run at e232d71)
     - SIGNOFF PASS for both configurations with the lock, own checks pass on both layouts
     - +0.066 (1.1), +0.126 (1.0)
     - 0
     - +0.080 (1.1), +0.071 (1.0)
     - as p13 and p12
     - 0
     - 1,059,862 (1.1)

   * - `p16 <p16_grade_probe.rst>`_
     - release 1.1's routed layout timed at 7.5 ns (the flow's extraction)
     - probe of the routed layout
     - -1.094
     - -143.5
     - +0.069
     - as p13
     - 0
     - 1,059,862
   * - `p17 <p17_grade_layout.rst>`_
     - release 2.0 laid out anew (RTL bb5a17b, flow 431b5d8), the flow's figures
     - ECO stage
     - +0.179
     - 0
     - +0.117
     - 291 tracks on 235 edges, all with free tracks
     - 0
     - 1,101,682
   * - `p18 <p18_r_stage_trial.rst>`_
     - R-stage pre-decode on a copy of the RTL, against the unchanged RTL, no grade hooks
     - placement
     - -0.420 before, -0.911 after (scan-enable ends)
     - -4.49, -7.01
     - not timed
     - not run
     - not run
     - cell area +1.2%
   * - `p19 <p19_grade_first_signoff.rst>`_
     - sign-off of p17's layout, then trials a2 and a3 of its fixes
     - sign-off without DRC (stopped): slack and clocks fail
     - -0.039 (shift recovery)
     - -0.157
     - not read
     - as p17
     - not judged
     - as p17
   * - `p20 <p20_grade_signoff.rst>`_
     - release 2.0 at 5824f33, whole sign-off recorded
     - SIGNOFF PASS (30 checks)
     - +0.417
     - 0
     - +0.117
     - 198 tracks on 178 edges, all with free tracks
     - 0
     - 1,109,667
   * - `p21 <p21_release_signoff.rst>`_
     - ``make signoff`` from a clean checkout (built at 5824f33, run at 08974a0)
     - SIGNOFF PASS for all three configurations with the lock and record, own checks pass on each layout
     - +0.417 (2.0), +0.066 (1.1), +0.126 (1.0)
     - 0
     - +0.117 (2.0), +0.080 (1.1), +0.071 (1.0)
     - as p20, p13 and p12
     - 0
     - 1,109,667 (2.0)
   * - `p22 <p22_flow_signoff_correlation.rst>`_
     - release 2.0 at 5824f33 timed again: the flow's extraction against sign-off's, constraints read both ways
     - timing only, no layout change
     - +0.339 (flow's extraction), +0.417 (sign-off's)
     - 0
     - +0.117
     - as p20
     - 0
     - 1,109,667
   * - `p23 <p23_spares_layout.rst>`_
     - release 2.1 at 840aeec (spare islands, minimal closing stage), in the working tree
     - routed layout, own checks 8 of 8 (flow's figures)
     - +0.373 (flow)
     - 0
     - +0.092 (flow, fast)
     - 217 edges over by 261 tracks, all with free tracks
     - 0
     - 1,129,323
   * - `p24 <p24_spares_signoff.rst>`_
     - release 2.1 at 294535f (openroad's extraction in the route and ECO stages), its sign-off
     - SIGNOFF PASS, recorded; setup reserve and own checks pass
     - +0.360
     - 0
     - +0.084 (fast)
     - as p23
     - 0
     - 1,129,303
   * - `p25 <p25_release_signoff.rst>`_
     - clean clone at 9ae9492, all four releases, ``make signoff``
     - SIGNOFF PASS for all four configurations with the lock and record, own checks pass on each layout
     - +0.360 (2.1), +0.417 (2.0), +0.066 (1.1), +0.126 (1.0)
     - 0
     - +0.084 (2.1), +0.117 (2.0), +0.080 (1.1), +0.071 (1.0)
     - as p24, p20, p13 and p12
     - 0
     - 1,129,303 (2.1)
   * - `p26 <p26_eco2_metal_change.rst>`_
     - release 2.2's metal change on release 2.1's routed DEF, 136 changed nets and 2 moved aside
     - routed, partial sign-off (equiv, rtl, frozen, parasitics, slack, clocks, electrical pass); the stage's
       check leaves 2 opens on a tie net and 1 antenna violation; not signed off
     - +0.342
     - 0
     - +0.076
     - none (routing of changed nets only)
     - 2 (the layout tool's check of the final layout)
     - 1,129,303
   * - `p27 <p27_eco2_final_layout.rst>`_
     - release 2.2 at d0b9c28: 137 changed nets and 4 moved aside, an O21AI at the end of MAC0's long run
     - stage check clean; full sign-off 29 of 30 checks, DRC failed on 2 markers (M1.e) of one wire, mended in 05b48ef; own checks 8 of 8
     - +0.336
     - 0
     - +0.073 (fast)
     - none (routing of changed nets only)
     - 0 (the stage's check and sign-off drc)
     - 1,129,303
   * - `p28 <p28_release_signoff.rst>`_
     - clean clone at ccd9478, all five releases, ``make signoff``
     - SIGNOFF PASS for 1.0, 1.1 and 2.0; 2.1 and 2.2 stopped by the out-of-memory killer (2.1: 30 checks passed,
       routing killed; 2.2: 22 passed); own checks pass on each layout; every DEF bit for bit
     - +0.336 (2.2), +0.360 (2.1), +0.417 (2.0), +0.066 (1.1), +0.126 (1.0)
     - 0
     - +0.073 (2.2), +0.084 (2.1), +0.117 (2.0), +0.080 (1.1), +0.071 (1.0)
     - as p24, p20, p13 and p12
     - 0 (1.0, 1.1, 2.0, 2.1); 0 (2.2, run again alone: SIGNOFF PASS, 31 checks)
     - 1,129,303 (2.1, 2.2)
   * - `p29 <p29_release_signoff.rst>`_
     - clean clone at d584064, all five releases, ``make signoff`` in two waves
     - SIGNOFF PASS for all five configurations with the lock and record, own checks pass on each layout;
       every DEF bit for bit
     - +0.336 (2.2), +0.360 (2.1), +0.417 (2.0), +0.066 (1.1), +0.126 (1.0)
     - 0
     - +0.073 (2.2), +0.084 (2.1), +0.117 (2.0), +0.080 (1.1), +0.071 (1.0)
     - as p27, p24, p20, p13 and p12
     - 0
     - 1,129,303 (2.1, 2.2)
   * - `p30 <p30_wait_state_load.rst>`_
     - CI's wait-state steps under load (busy processes and compile jobs on 4 cores), recipe of 3d05da7
       against 8caa5fd (CPU-time limit a run)
     - simulation only: with 60 busy processes both busy sweeps timed out at 300 s before; after, all runs pass
       (at most 30.3 s of CPU against 150 s), and a run past either limit fails (tried with small limits)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `p31 <p31_eco2_worst_end_trace.rst>`_
     - release 2.2 against 2.1 as make builds them (DEF e5e20a8f..., 66eec3ad...), worst end
       ``u_ahb.read_data[9]`` traced on sign-off's extraction
     - timing trace, no layout change: the 23 ps lost are coupling from new wires on the tracks beside the
       path's nets, 17 ps at the launch register's output; the shared clock tree cancels
     - +0.336 (2.2), +0.360 (2.1)
     - 0
     - not timed
     - as p27 and p24
     - as p27 and p24
     - 1,129,303
   * - `p32 <p32_compact_first_trial.rst>`_
     - release 3.0 at the goal outline (die 1,488.00 x 929.88 µm), release 2.1's spare scheme
     - global route trial: 166 tracks over on 129 edges, all with free tracks; spares as in 2.1
     - +0.126 (placed, clock plan)
     - 0
     - not timed
     - 166 tracks
     - not run
     - not routed
   * - `p33 <p33_compact_spares_routed.rst>`_
     - release 3.0, regional gates, channel islands, version pairs beside ``hrdata`` (acd63b5)
     - routed and signed off as a trial (30 checks, record missing); idle 7.8%; spares moved by the repair's
       new placement
     - +0.333
     - 0
     - +0.084 (fast)
     - 176 tracks (route stage)
     - 0
     - 1,124,408
   * - `p34 <p34_compact_final_layout.rst>`_
     - release 3.0, spares held, early island gates buffered in the closing stage (b38ec44, DEF 277eeb90...)
     - SIGNOFF PASS (30 checks, record written); own checks 10 of 10, idle 7.4%; setup reserve kept
     - +0.338
     - 0
     - +0.093 (fast)
     - 201 tracks (route stage)
     - 0
     - 1,120,073
   * - `p35 <p35_release_signoff.rst>`_
     - clean clone at 4e3d2c7, all six releases, ``make signoff`` in two waves
     - SIGNOFF PASS for all six configurations with the lock and record; own checks pass on each layout;
       every DEF bit for bit
     - +0.338 (3.0), +0.336 (2.2), +0.360 (2.1), +0.417 (2.0), +0.066 (1.1), +0.126 (1.0)
     - 0
     - +0.093 (3.0), +0.073 (2.2), +0.084 (2.1), +0.117 (2.0), +0.080 (1.1), +0.071 (1.0)
     - as p34, p27, p24, p20, p13 and p12
     - 0
     - 1,120,073 (3.0)

From run p10 on, WNS and hold are sign-off's, on its own extraction, and the
area leaves out the decap cells as well as the fill.

The tools' own log lines of runs p3 and p5 are in ``tools/logs/layout.txt``.
