p4: trials against the column-gap overflow
==========================================

Run p3 leaves 241 tracks of overflow, 144 of them in the 30 µm gap between the
macro columns, where the nets from the channel to the logic band cross on
Metal2 and Metal4. The nets through it are mostly the first load/store unit's
and the data memory's, and the placement had split that unit between the west
side, the channel and the band; its clock gates stood in the band, with the
gated flops in the channel. Four changes were tried on the p3 netlist, from
the floorplan or the global placement on, and one, the regions, on the p2
netlist.

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - WNS (ns)
     - Result
   * - p3 as it stands
     - 241
     - -0.099
     -
   * - regions for the load/store units on the sides and the MAC units in the
       band halves, as the plan places them (p2 netlist)
     - none
     - none
     - refused by the placer: a region that holds cells is closed to all
       others, and the rest of the core had 61,000 µm² of rows for 449,000
       µm² of cells
   * - routability-driven placement, with the trial's adjustments set before it
     - 1,239
     - +0.245
     - worse
   * - Metal2 and Metal4 blocked over the column gap outside the channel
     - 175
     - -0.399
     - less overflow, but the detour costs 0.3 ns
   * - cells held to half density within 40 µm of the block's top corners and
       of the gap's north mouth
     - 1,014
     - +0.315
     - worse, the displaced cells crowd the band
   * - lower Metal2 adjustment inside the gap alone
     - 774
     - not timed
     - worse: the region setting cuts capacity further, it can't restore it

None was taken into the flow. Regions would only serve if they could hold a
unit's gates as well as its registers, which keep their names, and the gates
don't. What is left for the stage owners of the clock tree and routing: the
overflow is on adjusted capacity with free tracks everywhere, and it falls to
25 with Metal2 at 0.5 and Metal3 at 0.4.
