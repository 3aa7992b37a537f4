p26: release 2.2, the reserved-opcode status made in metal on release 2.1
=========================================================================

Release 2.2 adds the RESERVED register (AHB 0x300C) and sets the ID version
to 0x03 by a change in metal only, on release 2.1's routed database as make
builds it (DEF 66eec3ad...). The change is the hand-written
``eco2/metal_change.txt``; ``make eco2-layout`` applies it, routes the
changed nets with every other net held, and times, extracts and writes the
layout (``flow/config_eco2.mk``, folder ``build/eco2/pnr``). This record
covers the patch's rounds against the router, the checks of the routed
layout, and what is still open: the layout is not signed off.

The patch against the router
----------------------------

Routed with every other net held as special wiring, the first version of the
patch (133 changed nets, 18,461 µm of new wire) fell from 952 router
violations to 24 in seven rounds and stayed there. The violations were of
three kinds, each read from the router's report and mapped to the pin or net
that causes it:

* output pins of spares (``spare_s28_nand20/Y``, ``spare_s10_o21ai0/Y``,
  ``spare_s47_buf0/X``, ``spare_s47_nand2b0/Y``, ``spare_s46_buf0/X``) that
  held wires of other nets cross on Metal2, legal in release 2.1 because the
  pins were open. Each gate was exchanged for another spare of its kind, or
  of another kind that serves, in the same or the next island;
* two nets that had to leave the capture channel (``u_ahb.saturation[0]``
  to a mux in s06, the chain-1 splice from ``g_ls[1].u_ls.w_value[18]``),
  which met held wires there. The splice moved to chain 4 north of the
  channel, and RESERVED bits 1:0 joined at the read word's register instead
  of beside SATURATION, so the SATURATION nets keep their wiring;
* tie nets that lose loads and are routed again beside the islands'
  scan-enable wires (s24's and s47's second tie-low). Buffers of other ties
  and islands took those roles.

The next version left 3 violations after 16 rounds. Timing the routed
layout with sign-off's slack check (``--only`` with the DEF given) then showed
the second fault of the first version: RESERVED bits 3:2 joined at the read
word register's input through a NAND2B in s52 and s10, and the NAND3 that
drove each register input (``_33491_``, ``_33472_``) had to drive the wire to
the island, 158 fF at 2.2 ns of slew. ``u_ahb.read_data[3]`` fell to
-0.279 ns and ``[2]`` to -0.078 ns. RESERVED now joins the read word through
the registers' scan inputs: on a read of 0xC03 one NAND2B raises SCE of
``u_ahb.read_data[3:0]``, and a MUX2 a bit gives SCD the RESERVED bit, the
chain's bit under ``scan_en``. The registers' D paths, which carry the
block's worst ends, are untouched.

A second way was tried for the nets that only gain pins: keep their wiring and
route a branch from a window cut out of one of their segments. On the real
patch 11 nets took it and the router left one violation beside a branch; it
was not pursued, and the script was removed.

The revised patch takes 60 spares of 15 islands (31 logic gates, 22 buffers,
4 flops and their 4 clock gates) and rewires 23 existing cells, 183 pins in
all. Two held nets kept one violation each through every round at the pins
that the patch moves (``net10057`` beside the tapped o2 net of slot 2 at
(278.5, 697.3) µm, ``_08745_`` over the scan-enable pin of
``u_ahb.read_data[3]``). ``flow/config_eco2.mk`` moves them aside: they are
routed again with the changed nets, their pins unchanged. With that the
router finished clean at 5 threads (``make eco2-layout``, 883 s for the
route).

.. code-block:: text

   nets routed        138 (136 changed, 2 moved aside), each in one piece, Metal1 to Metal4
   new wire (um)      Metal1 553, Metal2 6,925, Metal3 7,741, Metal4 3,378, Metal5 0
   layers that differ Metal1 to Metal4 and Via1 to Via3 (the change), Metal5 and Via4 on 7 nets
                      that lost their old wiring there; TopMetal1, TopMetal2 and their vias unchanged
   components         identical to release 2.1's

Checks of the routed layout
---------------------------

The DEF that the stage spliced (``build/eco2/fix/eco2.def``, sha256
e045aed4..., with the splice as committed in 338de84) was given to sign-off
with ``--only frozen,parasitics,slack,clocks,electrical,equiv,rtl``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       9 of 9 items passed       base_layers, ports, pins, pin order, outline, layers
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed     setup +0.342 ns, hold +0.076 ns
   PASS  rtl          7 of 7 items passed       77 of 16,988 points on random cycles (multipliers)
   PASS  clocks       16 of 16 items passed

Setup is 18 ps below release 2.1's +0.360 ns, so about 0.04 ns of the 0.3 ns
reserve is spent at the worst end; the per-class table and ``make
setup-reserve`` were not run on a full sign-off.

The stage's own check of the final layout, in the layout tool, still fails
with 2 router violations and 1 antenna violation:

* two opens on ``spare_s06_tielow4_net`` at (1294.0, 228.5) µm, the tie net
  of s06 that lost the taken flop's and gate's pins and was routed again
  (the router's own session saw it as one piece);
* ``eco2_mac0_reserved_n_2``, the 450 µm repeater net from s30 to s33 on
  Metal3, reaches a cumulative area ratio of 292.8 on Metal3 against 200
  at ``spare_s33_buf0/A``. No diode can be added; the mend is a jump to a
  higher layer beside the buffer (``repair_antennas -jumper_only``, not tried)
  or a further repeater (s32).

Own checks
----------

Scan shift on the patched netlist, with the patch's splice lines, passes:
chains 3, 4, 5 and 6 hold 747 flops, chains 0, 1 and 2 hold 746 and chain 7
100, with the four spliced flops on their listed chains and 140 spare flops
off the chains. It first failed: its tracer stopped at the scan-input muxes
of ``u_ahb.read_data[3:0]``; it and the floorplan check now follow a mux
whose select is the scan enable (tests for both ways). The floorplan check
and the spare check (every patched spare as the patch says, every other spare
on its ties, the version read as 0x03, the farthest version pair 451 µm
apart) pass on the spliced layout.

Not run
-------

Sign-off's drc, lvs, antenna, grid, ir, power, placement, routing and the
bench and record checks on this layout; the gating, power, reset, feed-point
and views checks on it; the hand-off views and the release run of ``make
signoff``. The layout is not signed off.
