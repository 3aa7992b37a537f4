p13: ECO 1, the SATURATION register on the routed layout of release 1.0
=========================================================================

``make eco`` at commit ac28250 took the routed database of release 1.0
(``build/pnr/results/9_eco.odb``, the layout of run p12) and the synthesis of
the patched RTL (30,116 cells against 30,039), and built release 1.1 in one
scripted layout stage: 60 s to find the changed logic and write the plan, 47 s
for the layout stage, then the GDS and the views. Three rebuilds gave a
byte-identical DEF.

.. image:: ../doc/img/eco1.png
   :width: 640
   :alt: the part of the block around the SRAMs, the kept cells in grey and the ECO's new cells in green

The picture frames the new cells (green) over the kept ones (grey). They
span x 284 to 1,296 um and y 242 to 960 um. Most sit in a column along the
east side of the SRAM block and in the rows south of it, beside the drivers
of the read word. The two SATURATION registers are at (960.0, 653.9) and
(995.5, 672.8) um.

What changed
------------

The synthesized netlists of both releases have 11,658 endpoints (register
and clock-gate inputs, macro inputs, outputs). In structure 4,637 of them
differ, almost all because synthesis rebuilt the register-file read
multiplexers, so a structural comparison would have copied about 17,000
gates. ``scripts/eco/find_changes.py`` compares them by function instead:
4,096 random patterns a net, half of them holding a transfer to 0x3008 (word
0xC02 in the crossing's address registers), which uniform patterns would
almost never give, and z3 settles each candidate match whose cone has at most
300 gates. 37 endpoints change: the 32 bits of ``u_ahb.read_data``,
``u_ahb.hrdata[8]`` and ``[9]`` (the ID version), ``hresp``, ``hreadyout``
(a write to 0x3008 now gets OKAY, not ERROR) and the enable of
``u_phase_gate``. The two SATURATION registers are new.

.. code-block:: text

   ends compared: 11658
   ends whose function changed: 37
   ends of new registers: 4
   gates copied: 65
   registers added: 2
   nets of the routed netlist reused: 72
   pins rewired: 39

The layout stage (``flow/eco1.tcl``) locks every kept cell, creates the 65
gates and 2 registers, rewires the 39 pins, and sweeps the 8 gates left
without loads. It swaps the registers to scan flops and stitches them into
chain 5 (after ``u_port.pkt_flags[5]``) and chain 3 (after a ``u_ring``
flop), so chains 0 to 6 hold 722, 722, 722, 723, 722, 723 and 722 flops. Each
register takes its clock, reset and scan enable from the nearest leaf net
with room under the fanout limit of 8, the scan enable through one new
buffer. A kept net whose driver lies more than 150 um from a new load feeds
it through a tap buffer placed at the driver (50 buffers), so that the kept
net's own wires barely change. The new cells are placed in free sites by the
detailed placer with the kept cells locked, and repair touches only new cells
and nets. No decap cell had to be removed (0 pF taken out). Incremental
global and detailed routing, the antenna check, fill and the supply
connections follow.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's frozen check)
     - Value
   * - cells added
     - 118 (65 gates, 2 registers, 50 tap buffers, 1 scan-enable buffer);
       the ECO's ceiling is 134
   * - cells removed
     - 8 (gates of the old decode and ID cones left without loads)
   * - cells resized, cells moved
     - 0, 0
   * - nets rerouted
     - 277 (the flow counts 200, the nets whose pins changed)
   * - decap capacitance removed
     - 0 pF
   * - router and antenna violations
     - 0, 0

Timing
------

Flow's timing on extracted wires at sign-off's corner RC, before and after
the ECO, and sign-off's on the ECO layout (``--only frozen, placement,
routing, antenna, equiv, structure, slack, electrical, clocks`` in 7 min):

.. list-table::
   :header-rows: 1

   * - Check
     - Flow, release 1.0
     - Flow, ECO
     - Sign-off, ECO
     - Sign-off, release 1.0 (p14)
   * - setup, slow
     - +0.116 ns
     - +0.065 ns
     - +0.066 ns
     - +0.126 ns
   * - hold, slow
     - +0.227 ns
     - +0.245 ns
     - +0.253 ns
     - +0.226 ns
   * - setup, fast
     - +2.932 ns
     - +2.935 ns
     - +2.923 ns
     - +2.924 ns
   * - hold, fast
     - +0.070 ns
     - +0.069 ns
     - +0.080 ns
     - +0.071 ns

The worst setup path is still the release's, the bank read into
``u_dmem.ahb_read_data[20]``, whose cells and wires are unchanged. It lost
56 ps to coupling from new wires routed beside its 600 um Metal3 route. The
ECO keeps no new wire away from it, and nothing else limits the period. The
new registers' scan-enable hold at the fast corner is +0.069 ns in the flow.

Checks run
----------

Sign-off's layout checks above all passed, equivalence against the patched
synthesis included (``equiv`` 6 of 6, with ``scan_en`` at 0). The frozen
check passed with the 8 removed cells and the 2 new registers named under
``except``. LVS passed (11 of 11, SRAMs as black boxes). The scan shift
simulation passed through all eight chains of the ECO netlist. The first
plans, which took nets as equal on random patterns alone, failed
equivalence on 3 to 16 ``u_ahb`` registers, which is why the solver now
settles each match it can.

The detailed placer found no free site near 46 of the new cells and moved
them up to 201 um from where their pins pulled them (``DPL-9537``); no decap
was taken out to make room nearer. The repair on placement estimates left
warnings (``RSZ-0062``, ``RSZ-0064``) that the extracted timing above does
not confirm.

The first whole sign-off run of this layout stopped at the parasitics
check: 10 nets, all on the pins of the two new registers, were only partly
annotated. The stage had created the registers with plain brackets in their
names (``u_ahb.saturation[0]$_DFF_PP0_``), where every released register has
them escaped, and the SPEF written for them named instances that its reader
then could not find. Commit 197e944 names them as the released registers are
named. The rebuilt layout has the same cells, places, wires and slacks, and
the parasitics check passes (3 of 3).

Not checked here: about 1,219 matches per round have cones too large for the
solver and rest on the patterns and on the equivalence check of the finished
netlist, which passed. The setting ``ECO_BIAS`` names this design's
addresses and registers. The whole sign-off of both releases is run p14.
