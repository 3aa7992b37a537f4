p7: the ECO stage on a layout with misses
=========================================

In run p5 the ECO stage found nothing to repair, so its repair path had not
run. This trial ran it on a copy of the p5 layout with the stage's hold
target raised from 0 to 0.1 ns (``make eco PNR_DIR=build/pnr_ecotrial
ECO_HOLD_TARGET=0.1``), so that the ends under 0.1 ns of hold count as misses.
The flow and its settings are those of p5 otherwise.

.. code-block:: text

   before the ECO: 12 timing ends under the target, 0 slew, capacitance and fanout violations
   nets routed again: 838
   router violations: 0
   antenna violations: 0

.. list-table::
   :header-rows: 1

   * - Slack (ns), flow's extraction
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - p5, routed
     - +0.542
     - +0.176
     - +2.881
     - +0.059
   * - after the ECO
     - +0.542
     - +0.369
     - +2.881
     - +0.133

The stage took 12 s. The repair put in hold buffers at the 12 ends, and
legalization moved their neighbours, so 838 nets lost their wires and were
routed again; the detailed router ended clean. The flow keeps the targets at
0: sign-off found +0.058 ns of hold at the fast corner on the p5 layout (run
p6), and this layout is not the one that p6 judged. The trial's layout was
not run through sign-off.
