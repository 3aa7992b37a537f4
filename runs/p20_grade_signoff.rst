p20: release 2.0 signed off
===========================

The layout of commit 5824f33 carries the fixes of run p19 (the core reset
tree, the chain ends, hold padding kept off long paths) and repair that aims
at 0.4 ns of setup slack (commit 42dd197). ``make grade-views`` built it in
the working tree, and a clean clone built the same DEF (sha256 e5ee982d...),
as it built release 1.0's (51c9ccdc...) and release 1.1's (aef456f4...)
unchanged.

The flow's own figures, on its extraction:

.. code-block:: text

   cts            setup slow +0.576
   global route   +0.368 after repair
   route          setup slow -0.003 (1 end)
   eco            setup slow +0.338   hold slow +0.353   hold fast +0.117   1,015 nets routed again
   router violations 0, antenna violations 0

   ends below 0.500 ns: 15 in 5 classes, worst 0.338 ns
     ends    worst     total  class
        3    0.338     1.286  u_dmem.g_bank[].u_bank.u_macro/A_DIN
        2    0.398     0.836  u_ahb.read_data[]/D
        8    0.448     3.783  u_stream_out.g_entry[].data[]/D
        1    0.493     0.493  g_mac[].u_mac.m_b[]/D
        1    0.499     0.499  u_dmem.g_bank[].u_bank.u_macro/A_ADDR

Repair with the 0.4 ns aim cost 11,400 µm² of cell area (1,109,667 against
1,098,244 µm² of design area with 0.1), and took the worst end after the ECO
stage from +0.038 to +0.338 ns.

``signoff run signoff/jura_dsp_133mhz.toml -j 8 --record`` then gave:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jura_dsp_133mhz: 30 passed; not applicable: rebuilt, levels, faults, record

Recorded figures: setup slack +0.417 ns, hold slack +0.117 ns,
``peak_mmacs`` 533.3, 30,635 synthesized cells, 691,811 µm² of cells,
sign-off's power figure 55.03 mW (the pending row on that figure holds for
it too). IR drop 0.40% on VDD and 0.42% on VSS at the 40 feed points of
each rail. Coverage 100% of lines and 99.1% of branches; mutants: all draw
90.0% (29 caught, 4 equivalent, the one survivor is ``u_ring.w_rotation``
without its reset, as in releases 1.0 and 1.1), control draw 100%.

The project's own checks on this layout (``make signoff-checks-133mhz`` at
5824f33) passed 7 of 7: scan shift through 7 x 746 and 100 flops, no control
output unknown after reset, 5,260 of 5,322 flops gated (98.8%), power at the
bench's 7.48 ns of 30.764 mW at full load with idle 6.7% and partial load
28.0%, the floorplan check, the feed points, and the views (LEF pins and
outline equal to release 1.0's).

The flow's slack against sign-off's, end by end (``make
signoff-reports-133mhz``, a report that is not counted): setup at slow,
worst +0.338 ns in the flow against +0.417 ns in sign-off, 78 ps apart, the
flow on the pessimistic side; hold at fast, +0.117 ns in both. The
comparison script marks the 78 ps as beyond its 30 ps, so that report ends
with an error; the cause was not looked for. The timing-path tables of the
same report agree with sign-off's figures.

Clock groups after the tree's repair (``clock_groups.rpt`` of the clock tree
stage; earliest early and latest late arrival with derates, no CRPR, so the
skew reads wider than same-edge skew), an excerpt in ns:

.. code-block:: text

   group                                          sinks   slow min   max   skew   fast min   max   skew
   free registers of clk                             52      1.616  1.851  0.235     0.723  0.845  0.122
   gate u_port.g_slot[0].u_slot_gate                 24      1.619  1.840  0.220     0.720  0.818  0.098
   gate u_cmem.g_bank[0].u_capture_gate              32      1.648  1.824  0.176     0.746  0.827  0.081
   gate u_dmem.g_capture[0].g_unit[0].u_capture_gate 32      2.220  2.461  0.240     0.961  1.067  0.106
   SRAM u_cmem.g_bank[0]                              1      1.140  1.260  0.120     0.523  0.578  0.055
   SRAM u_dmem.g_bank[0]                              1      1.546  1.709  0.163     0.723  0.799  0.076
   largest skew within a group of registers: 0.245 ns at slow, 0.122 ns at fast
