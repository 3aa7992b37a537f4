p5: clock trees, routing and ECO, first GDS
============================================

The flow of commits 287bdf2 and e6db543 took the netlist of RTL 02b6d4e
(12 register entries, 29,910 cells, 5,154 flops, 170 clock gates) from the
floorplan to GDS in ``build/pnr`` with ``make views``. The outline is derived
from the netlist as in run p3. This netlist has 709 µm² more cells, which
widens the core by two sites, to 1,526.40 x 956.34 µm (die 1,551.36 x
971.46 µm, 52.8% utilization). The macro block is unchanged (30 µm column
gap).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s), 8 threads
     - Result
   * - floorplan to repaired placement
     - 21
     - WNS +0.663 ns at the slow corner, ideal clocks
   * - clock trees and repair
     - 62
     - 983 tree buffers, 274 hold buffers
   * - global route, repair, antennas, fill, detailed route
     - 41
     - 0 router violations, 0 antenna violations
   * - ECO
     - 8
     - nothing to repair
   * - GDS, views
     - 9, 20
     -

Congestion before the clock tree
--------------------------------

Run p3 left 241 tracks of overflow at the trial global route, 146 of them in
the 30 µm gap between the macro columns. The usage there, about 80 tracks
against 63 on the adjusted capacity of Metal2 and Metal4, showed that the
gap's own capacity was the limit, because Metal2 kept only 35% of its tracks
(adjustment 0.65). These trials were made on the p3 floorplan with the
netlists of RTL 16dbe43 and 02b6d4e (one more reset on the result FIFO), and
judged at the trial global route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - WNS at placement (ns)
     - Result
   * - p3 as it stands (adjustments 0.65, 0.5, 0.15, 0.15)
     - 241 (146 in the gap)
     - -0.099
     -
   * - column gap 60 µm, its rows cut so it only carries wires
     - 606 (377 in the gap)
     - +0.118
     - worse: the placer moved more of the channel's traffic into the gap,
       about 150 tracks, twice as much as before
   * - gap 30 µm, adjustments 0.5, 0.4, 0.15, 0.15
     - 25 (none in the gap)
     - -0.099
     - the gap fits; what is left lies at the block's top corners
   * - placement given the router's layers and adjustments
     - 59
     - +0.663
     - taken for timing; the hot spots move with each placement
   * - the same with routability-driven placement, density at most 0.70
     - 303 (247 in the gap)
     - +0.544
     - worse
   * - adjustments 0.3, 0.3, 0.3, 0.3
     - 46
     - +0.663
     - Metal4 and Metal5 then overflow
   * - adjustments 0.3, 0.3, 0.15, 0.15
     - 5
     - +0.663
     - taken

The flow now gives placement the router's layers and adjustments, and keeps
0.3 of Metal2 and Metal3 and 0.15 of Metal4 and Metal5 (the kit's note on
IHP routing gives 0.3). The macro block stays as the plan draws it.

Clock trees
-----------

The tree of ``clk`` has 961 buffers in 8 to 9 levels over 5,060 sinks, with
1.57 to 1.75 ns of latency and 175 ps of skew at the slow corner on estimated
wires; the tree of ``hclk`` has 22 buffers, 0.61 ns and 7 ps. Every net of the
trees drives at most 8 pins. A bound of 200 µm between tree buffers was tried
first: it added a level (1.83 to 2.02 ns) and gained no skew, so it was left
out. The clock gates are reached up to 1.0 ns before their flops, which the
reports count as skew.

On the tree alone, before any repair, 77 ends failed hold at the slow corner
(worst -0.41 ns into ``u_cmem.g_bank[1]`` ``A_DIN[2]``), every one at an SRAM
pin, and 81 at the fast corner. Setup repair then cleared the slow corner's
failing ends, and hold repair with its 0.1 ns margin added 274 buffers, 108 of
them in front of SRAM inputs.

Routing
-------

The first global route left 23 tracks over the adjusted capacity on 23
edges, the repaired one 10 on 10 edges, each one track over, all with free
tracks (GRT-9010) and none short of tracks. They lie at the block's top edge:
the gap's north mouth and the band east of coefficient bank 1. More rounds
(200), the gap at 40 µm and other adjustments each left 8 to 27. The detailed
router ran with this overflow and ended clean:

.. code-block:: text

   Number of violations = 508, 106, 98, 71, 59, then 10 and 1 after repairs, then 0
   Inserted 27 diodes; 75 jumpers, then 3 and 1 diode after the route
   Total wire length = 2550728 um, vias 312013, no wire on Metal1 or above Metal5

Timing, in ns, each line a corner, from the flow's own extraction with the
kit's rules at nominal RC (sign-off extracts again with its corner RC):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - clock trees, estimated wires
     - +0.746
     - +0.142
     - +2.912
     - +0.100
   * - global route, before its repair
     - +0.602
     - -0.048
     - +2.885
     - -0.076 (12 ends)
   * - global route, repaired
     - +0.514
     - +0.291
     - +2.818
     - +0.100
   * - detailed route, extracted
     - +0.542
     - +0.176
     - +2.881
     - +0.059

The ECO stage found no failing end and no slew, load or fanout violation, and
took the routed database as it is. Cell and macro area is 1,048,511 µm²,
which puts the standard cells at 60.5% of the core less the macros (52.8% at
the floorplan). The GDS holds the kit's cell and SRAM layouts, with the pins
on datatype 2 and their labels on 25. The merge stops where a cell has no
layout: given the cells' GDS without the SRAMs', it stopped with ``gds: 2
cells have no layout, such as RM_IHPSG13_1P_256x32_c2_bm_bist``.

The picture in ``doc/img/layout.png`` is the routed layout of this run
(``make layout-picture``). Not checked here: DRC and LVS of the GDS, IR drop,
power, and timing with sign-off's parasitics; the whole sign-off run p6 does.
