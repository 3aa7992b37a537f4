p17: the 133 MHz grade laid out at 7.5 ns
=========================================

Release 2.0's RTL (commit bb5a17b: one bus capture register at each SRAM and
the six-way select a cycle later) was synthesized at 7.5 ns and laid out
anew in release 1.0's outline with ``make grade-views``, at commit 431b5d8
for the flow and constraints. The stages, their settings in
``flow/config_133mhz.mk`` and their hooks:

- ``flow/capture_place.tcl`` after the grid: the 512 registers on the SRAMs'
  ``A_DOUT`` nets are put in the five rows right outside each macro's halo,
  in the order of their pins, and kept there (FIRM). The farthest is 42.6 µm
  from its pin.
- ``constraints/grade_133mhz/clock_plan.sdc``: placement and its repair are
  timed with the planned arrivals (+0.35 ns at the data banks' capture
  registers, -0.35 ns at the coefficient banks' clock pins).
- ``flow/clock_skew.tcl`` after the tree: 30 ``sg13g2_dlygate4sd1_1`` cells
  in front of the data banks' capture gates, and each coefficient bank's
  clock pin moved four levels up the tree behind its own buffer. Every lead
  is then measured and must be at least 0.35 ns.

.. image:: ../doc/img/layout_133mhz.png
   :width: 480
   :alt: routed layout of release 2.0: the six SRAMs in one block on the south edge, logic on three sides

The picture is of the final layout of run p20; this run's looks the same at
this scale.

A first placement failed
------------------------

The first placement with the capture registers fixed ended at -2.666 ns,
1,408 ends failing after the tree. The worst paths ran from ``test_mode``
through the reset bypass multiplexer to the recovery check of core flops,
through chains of more than 40 ``rebuffer`` cells that timing-driven
placement and repair had strung on the reset net. The flow leaves the test
ports free so that shift paths get hold repair, and at 7.5 ns the 40% input
budget of ``test_mode`` (3.0 ns) left too little for a reset net to every
core flop. No mode has that path: the functional mode holds ``test_mode``
low and shift runs at 40 ns. The grade's SDC now holds ``test_mode`` low in
the flow too, and leaves only ``scan_en`` free. The same flow without the
capture placement had given -0.001 ns, so the placement constraint itself
was not the cause.

Results
-------

.. code-block:: text

   repair_place   worst slack max 0.239 (ideal clocks with the planned arrivals)
   cts            setup slow  +0.269   hold slow +0.164   hold fast +0.100
   global route   setup slow  -0.653 (377 ends) before repair, +0.165 after
   route          setup slow  -0.075 (1 end)    hold slow +0.201   hold fast +0.071
   eco            setup slow  +0.179            hold slow +0.347   hold fast +0.117
   router violations 0, antenna violations 0, 978 nets routed again by the ECO stage

   clock plan (slow corner, ns)  A_CLK   first capture   lead   target
   u_dmem.g_bank[0]              1.666   2.158           0.492  0.350
   u_dmem.g_bank[1]              1.659   2.153           0.494  0.350
   u_dmem.g_bank[2]              1.623   1.997           0.374  0.350
   u_dmem.g_bank[3]              1.606   2.004           0.397  0.350
   u_cmem.g_bank[0]              1.264   1.647           0.383  0.350
   u_cmem.g_bank[1]              1.283   1.681           0.399  0.350

Global routing left 291 tracks over the adjusted capacity on 235 edges, each
with free tracks (release 1.0: 141 on 130). The classes of run p16, before
and after, at the slow corner on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Class
     - p16 (release 1.1 at 7.5 ns)
     - p17
   * - bus read word: ``u_dmem.ahb_read_data`` (p16), ``u_ahb.read_data`` (p17)
     - -1.094 (32 ends)
     - +0.179
   * - bus capture registers ``ahb_captured`` at the data banks
     - (none)
     - +0.688
   * - load capture registers ``u_dmem.g_capture[].g_unit[].captured``
     - -0.918 (196 ends)
     - +0.654
   * - ``m_value``
     - -0.829
     - +0.368
   * - result FIFO data
     - -0.678 (88 ends)
     - +0.368
   * - ``m_b``
     - -0.488
     - +0.478
   * - ``A_DIN`` of the data banks
     - -0.462
     - +0.306
   * - ``A_ADDR`` of the data banks
     - over +0.6
     - +0.186
   * - load/store private banks
     - -0.199 (107 ends)
     - +0.773

The operand and store-data classes closed without a change to the R stage.
Their misses in p16 were slow edges on long wires of a layout repaired for
8.695 ns, and synthesis and repair at 7.5 ns sized them. The worst end is
now the bus read word, whose six-way select runs from the capture registers
at the SRAMs to the crossing's read register at the north-east, about
1,000 µm, in one cycle. Hold at the fast corner is limited by scan inputs
(SCD) of capture registers, +0.117 ns.

Not checked here: sign-off's own extraction and timing (run p18), and the
floorplan check, which fails on this layout (utilization 54.4% in the frozen
outline against the 53 ± 1 of release 1.0's derivation, and 79.8% density in
the channel against 65.5% overall, since the capture registers sit there by
constraint).
