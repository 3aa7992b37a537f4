p27: release 2.2, the final layout and its sign-off
===================================================

Run p26 left release 2.2's layout routed but failing the metal-change
stage's own check: two opens on ``spare_s06_tielow4_net`` and one antenna
violation on ``eco2_mac0_reserved_n_2``. This run found the cause of each,
changed the patch and the stage, and took the layout through the stage's
check and the full sign-off.

The two faults
--------------

*Antenna.* ``eco2_mac0_reserved_n_2`` is the 450 µm repeater net from s30 to
s33 along the north band. The router hopped to Metal4 twice on the way, so at
Metal3 the last 306 µm of Metal3 reach the receiving buffer's gate without
the driver, a cumulative ratio of 292 against 200. Jumps inserted on the
global routes (``repair_antennas -jumper_only``, trial A) took 6 nets to a
higher layer but not this one, whose detailed route differed from its guide:
the final check gave the same report, byte for byte. The net now ends on
both inputs A1 and B1 of ``spare_s33_o21ai0`` (0.558 µm² of gate against a
buffer's 0.213), which inverts with A2 on its tie-low, ``spare_s33_buf1``
drives on, and RESERVED bit 2's set in s10 takes the term active high through
``spare_s10_nor2b5``. Both s33 cells sit on the tie-low that s33's buffer left
in run p26, so the patch changes no further tie net. Openroad's antenna check
now runs in the router's session, and the stage fails there on any violation.

*Opens.* The tie net of s06 is routed again once the taken flop and clock
gate leave it. The router joined D and SCD of ``spare_s06_ff1`` by a Metal1
wire across the cell, which the layout tool reads as two opens. The held
scan-enable leaf ``scan_enable_127_net`` runs over that flop's data pin, and
with Metal2 as the lowest layer (trial B) the tie net kept a spacing
violation there instead, as did s24's third tie-low beside ``net6141``. Both
held nets are now moved aside (``ECO2_MOVED_NETS``), routed again with their
pins unchanged; with them out of the way the tie net reaches the flop on
Metal2, as in release 2.1.

Trials
------

Each trial ran the whole stage in a folder of its own at 5 threads; the route
took 12 to 15 minutes to the round shown.

.. code-block:: text

   trial  patch          lowest  moved  other                      router violations by round     result
   A      p26            Metal1  2      jumps on guides            1096 641 581 22 4 4 0          check: 2 opens, 1 antenna
   B      p26            Metal2  2      jumps on guides            ... 2 through round 18          stopped
   C      inverter pair  Metal2  4      jumps                      1141 674 564 44 22 20 20       stopped
   D      inverter pair  Metal1  4      jumps                      1111 651 601 25 3 3 1 ... 1    1 left after 40 rounds
   E, F   O21AI          M1, M2  2      47 nets kept, cut back     1269 ... 124, 1282 ... 139     stopped
   G, H   O21AI          Metal1  4, 2   18 nets kept, cut back     1150 693 645 50 34             stopped
   I      O21AI          Metal1  4      jumps                      1101 643 585 15 2 2 0          check passes
   J      O21AI          Metal2  4      jumps                      1146 674 586 31 18 18          stopped

The inverter pair of C and D (``spare_s33_inv2``, ``spare_s14_inv1``) took
the inverters off s33's and s14's first tie-low, and D's last violation was
that tie net, routed again, against s33's second. E to H tried to keep the
old wiring of nets that only lose pins, cut back to the pins left, instead of
routing them again: 47 nets when a via on a pin that left was taken out too,
18 when only wires ending at such pins were. Both were worse, because a tie
net's Metal2 runs along its island's row over the inputs it ties, and the
kept wire stayed over the pins that the new nets had to reach. That way was
dropped. Metal2 as the lowest layer was worse in every pair of trials.

Result
------

``make eco2-layout`` in ``build/eco2/pnr`` repeated trial I bit for bit (commit
d0b9c28, DEF sha256 354bf8bd...). After the sign-off below, the route session
closes Metal1 over the SRAMs; the route then took the same 7 rounds to 0
violations, moved the one Metal1 wire by the data bank, and left every
figure below as it was (commit 05b48ef, DEF sha256 e5e20a8f..., the same in
a clean clone).

.. code-block:: text

   nets routed        141 (137 changed, 4 moved aside), each in one piece
   new wire (um)      Metal1 551, Metal2 6,341, Metal3 7,808, Metal4 4,149, Metal5 0
   layers that differ Metal1 to Metal4, Via1 to Via3; Metal5 and Via4 on 7 nets, by removal only
   stage check        0 router violations, 0 antenna violations

The flow's timing (openroad's extraction, one corner and mode a session)
against release 2.1 timed the same way:

.. code-block:: text

   func  slow  setup  +0.333  (2.1: +0.356)      func  fast  hold  +0.073  (2.1: +0.084)
   func  slow  hold   +0.293  (2.1: +0.290)      shift slow  setup +1.780  (2.1: +1.805)

The worst end is still ``u_ahb.read_data[9]``, on the same cells with the
same pins. Its clock arrives 28 ps later at launch and 24 ps later at
capture, but the shared part of the tree, where ``clknet_2_2__f_clk`` gains
24 fF of coupling, cancels out through the reconvergence pessimism. Run p31
traced the 23 ps to new wires on the tracks beside the path's own nets: 17
ps at the launch register's output ``u_ahb.core_word_address[1]`` (5 fF more
at the slow corner), 4 ps at the last gate's output and 3 ps in the clock's
two branches. About 30,000 ends move by 1 to 6 ps; their cause was not
traced.

The patch adds no load to the SATURATION compare or its select nets: the
path to ``u_ahb.read_data[9]`` reads the same loads in both releases, from
the inverters of the select tree (0.072 and 0.127 pF, slews under 0.11 ns)
to the read word's last two gates. Those two, the ``sg13g2_a22oi_1``
``_33516_`` and the ``sg13g2_nand3_1`` ``_33519_`` that drove 0.12 and 0.10
pF between release 2.1's global and detailed routes (run p23), still do on
the signed-off layout: 0.123 pF at a slew of 1.596 ns and 0.101 pF at 1.529
ns (limits 0.3 pF and 2.507 ns). Release 2.1's closing stage won its slack
back upstream in the select tree and left them as they were
(``eco2_func_slow_read_word.rpt`` and ``base_func_slow_read_word.rpt``).

The repeater net measures what a wire from a spare island costs: 450 µm,
0.128 pF of wire, take 0.419 ns in the driving BUF2 and 0.066 ns in the wire
at the slow corner, where a BUF2 with a local load takes about 0.19 ns
(``eco2_func_slow_long_wires.rpt``). The integration notes set this against
the capture channel's slack.

Sign-off
--------

``signoff run signoff/jura_dsp_133mhz_eco2.toml -j 8 --record`` on this
layout (commit d0b9c28, DEF 354bf8bd...) passed 29 checks and failed one:

.. code-block:: text

   PASS  frozen       9 of 9 items passed       base layers, ports, pins, pin order, outline, TopMetal layers
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed     setup +0.336 ns, hold +0.073 ns (fast)
   PASS  electrical   19 of 19 items passed
   PASS  lvs          11 of 11 items passed
   PASS  antenna      1 of 1 items passed
   PASS  bench, coverage, mutants, gatesim, power, ir, routing, goals (6 of 6)
   FAIL  drc          3 of 4 items passed
         rule/M1.e: 2 of 'Min. space of Metal1 lines if, at least one line is wider than 0.15 um
         and the parallel run is more than 1.0 um is 0.22 um' at (1179.35, 298.80), (1188.56, 298.80)
   SIGNOFF FAIL jura_dsp_133mhz_eco2: 29 passed; failed: drc

Both markers are on one wire: the moved net ``_08745_`` ran 41 µm of Metal1
at y = 298.62 µm, 0.20 µm below the edge of data bank 3, whose Metal1 is
wide. The router keeps 0.18 µm on Metal1 and knows no wide-metal rule, and
the stage's own check, which uses the router's rules, passed. The route
session now closes Metal1 over each SRAM grown by 0.22 µm. On the mended
layout that wire runs 1.04 µm below the bank, and the flow's timing, the tap
table and the stage's check are as before. The run's figures went into
``runs/signoff.csv`` as release 2.2's record; the release run (p28) signs
off the mended layout against them.

``make setup-reserve`` on its timing, the lowest classes at the slow corner
(what is left of the 0.3 ns reserve):

.. code-block:: text

   func slow_1p08V_125C: 16162 ends, worst +0.336 ns (setup, u_ahb.read_data[9]), 0 under the reserve
       +0.336  left +0.036    32 ends  u_ahb.read_data[]/D
       +0.396  left +0.096    64 ends  g_ls[].u_ls.w_value[]/D
       +0.414  left +0.114    80 ends  g_mac[].u_mac.m_b[]/D
       +0.418  left +0.118    64 ends  g_ls[].u_ls.x_value[]/D
       +0.541  left +0.241    64 ends  g_ls[].u_ls.m_value[]/D
       +0.586  left +0.286    48 ends  u_ring.g_bank[].u_bank.g_entry[].u_gate.u_cell/GATE
       +0.642  left +0.342   128 ends  u_stream_out.g_entry[].data[]/D
       +0.666  left +0.366   256 ends  u_dmem.g_capture[].g_unit[].captured[]/D
       +0.708  left +0.408   128 ends  u_dmem.g_capture[].ahb_captured[]/D

The own checks (``make signoff-checks-eco2``, on the layout of d0b9c28)
passed 8 of 8: scan shift
(chains 3 to 6 hold 747 flops, 0 to 2 hold 746, chain 7 100, the four spliced
flops on chains 6, 4, 3 and 5, 140 spare flops on no chain), the four-state
reset check, gating (5,404 of 5,466 flops, 98.9%), power (full load 31.037
mW of standard cells and 17.426 mW of macros, idle 9.9%, partial load
29.1%), the floorplan check, the feed points, the views check (LEF pins and
outline as release 2.1's; the netlist's equivalence is sign-off's) and the
spare check (every pin of the patch on its net, every other spare on its
ties, version 0x03).

Release 2.1's idle power
------------------------

``scripts/power/power_groups.py`` on the idle runs' instance tables of
releases 2.0 and 2.1 (``make power-groups-spares``) puts release 2.1's extra
0.988 mW in the clock: the tree that reaches the 72 spare clock gates rose
from 1,123 to 1,789 cells and from 1.662 to 2.502 mW, and the gates' own
clock pins take 0.138 mW. Spare logic, flops and ties leak 0.3 µW together.
The integration notes give the table and what a later base-layer revision
would change.

Not run
-------

The release run of all five configurations from a clean checkout is run
p28.
