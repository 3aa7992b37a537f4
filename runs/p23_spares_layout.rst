p23: release 2.1, spare islands and the layout
==============================================

Release 2.1 is release 2.0 with spare-cell islands and a metal-programmable
version field (specification, section Release 2.1). This run made its
layout with ``make spares-views`` in the working tree; the flow and settings
are those of commit 840aeec, and the routed DEF has sha256 5e726de5... The
flow changes that came with it (the stitch skips ``spare_`` cells, hooks may
name several scripts, the clock plan's tracing passes inverter pairs, the
closing stage's ``ECO_MINIMAL`` and its list of rerouted nets) left releases
1.0, 1.1 and 2.0 as they were: their DEFs rebuilt bit for bit (51c9ccdc...,
aef456f4..., e5ee982d...). Run p24 built release 2.1 again with openroad's
extraction in the route and ECO stages and signed that layout off; the
documents' figures of release 2.1 are run p24's where the two differ.

Island plan
-----------

The island script plans at the end of global placement and fails the stage if
40 (later 60) added islands do not give every register its row. Trials,
each a rerun of the place stage with one setting changed on the command
line, counted as follows:

.. code-block:: text

   window  reach margin  standard mix          islands  cells  um2     result
   150 um  20 um         20 gates, 4 buffers   72       2,383  29,921  first mix (INV 4, NOR2 3)
   150 um  10 um         20 gates, 4 buffers   70       2,297  28,905
   180 um  10 um         20 gates, 4 buffers   62       2,070  25,950  spare check: 1 register 38/40 logic
   180 um  20 um         20 gates, 4 buffers   -        -      -       more than 40 islands added
   210 um  10 um         20 gates, 4 buffers   -        -      -       more than 40 islands added
   125 um  10 um         20 gates, 4 buffers   77       2,535  31,864
   150 um  20 um         14 gates, 3 buffers   97       2,612  35,455
   120 um  20 um         14 gates, 3 buffers   105      2,769  37,863
   180 um  20 um         24 gates, 5 buffers   74       2,835  33,973
   150 um  20 um         24 gates, 5 buffers   72       2,737  32,812
   150 um  15 um         20 gates, 4 buffers   71       2,349  29,499  spare check PASS at placement
   150 um  20 um         20 gates, 4 buffers   72       2,383  29,921  taken

At a 10 um margin the spare check on the repaired placement found one
register of ``u_ring`` with 38 of its 40 gates within 200 um: an island's
cells spread up to about 20 um from its centre once legalized, since the
script places them at two sites in three of a square block. Smaller islands
cost more, because each brings its clock gate, two flops and at least three
ties; larger ones did not reduce the islands added at the edges. The taken
plan has 45 window islands (4 upgraded to the dense mix), 18 standard and 2
dense islands added, and 7 on ``hclk`` (one at the centre of the fabric
registers, 6 added): 2,383 cells, 29,921 um2, of which 489 are ties.

Two faults of the first script were found by the spare check on the stitched
placement: spare clock gates had been joined to the clock pin of the nearest
functional gate, which for 18 islands was a gate behind another gate, and the
``hclk`` islands' flops had been joined to the reset root of most fabric
registers, which is a tie (the holding registers have no reset). Both were
fixed in the script (a gate on the clock's own tree; roots that are ties are
skipped, so the ``hclk`` flops take ``hresetn``).

Stages
------

.. code-block:: text

   repair_place   setup slow -0.163 (the result FIFO's data; release 2.0: +0.241)
   cts            setup slow +0.681   hold slow +0.260   hold fast +0.100 (release 2.0: +0.576)
   global route   -0.213 (71 ends), +0.459 after repair
                  217 edges over the adjusted capacity by 261 tracks, all with free tracks
   route          setup slow -0.332 (2 ends, u_ahb.read_data[9] and [12])
   eco (as 2.0)   setup slow +0.369   1,780 nets routed again
   eco (minimal)  setup slow +0.373   hold slow +0.280   hold fast +0.092   26 nets routed again
   router violations 0, antenna violations 0
   design area 1,129,323 um2 (release 2.0: 1,109,667)

The first tree stage stopped in the clock plan: the tree builder had put an
inverter pair on the gated branch of a data bank's capture gate, and the
script that builds the capture leads traced only through buffers. It now
passes inverters when it looks for the gate above a register, and still
moves a coefficient bank's clock pin up the tree only through buffers.

The route stage lost 0.79 ns on the bus read word's select between the
global and the detailed routes: an ``sg13g2_a22oi_1`` and an ``sg13g2_nand3_1``
drove 0.12 and 0.10 pF to ``u_ahb.read_data[9]``, slews of 1.6 ns. The
closing stage as release 2.0 has it repaired every end under 0.4 ns and
legalized the whole block, and routed 1,780 nets again. The minimal stage
(``ECO_MINIMAL``, run with the same route stage) counted 9 ends under the
0.3 ns reserve, repaired setup to 0.35 ns with every unchanged cell held in
place (42,499), and routed 26 nets again, listed in
``eco_rerouted_nets.txt``; it ended 4 ps better.

Path classes
------------

Ends under 0.6 ns at the slow corner on the flow's extraction, release 2.0
(run p20) against release 2.1 (this run):

.. code-block:: text

   release 2.0: 45 ends in 9 classes, worst +0.338
      10  +0.338  u_dmem.g_bank[].u_bank.u_macro/A_DIN
       5  +0.398  u_ahb.read_data[]/D
      14  +0.448  u_stream_out.g_entry[].data[]/D
       5  +0.493  g_mac[].u_mac.m_b[]/D
       2  +0.499  u_dmem.g_bank[].u_bank.u_macro/A_ADDR
       2  +0.501  g_ls[].u_ls.w_value[]/D
       5  +0.514  g_ls[].u_ls.m_value[]/D
       2  +0.538  two clock-gate test enables
   release 2.1: 18 ends in 5 classes, worst +0.373
      10  +0.373  g_mac[].u_mac.m_b[]/D
       2  +0.386  u_ahb.read_data[]/D
       4  +0.411  g_ls[].u_ls.w_value[]/D
       1  +0.439  g_ls[].u_ls.x_value[]/D
       1  +0.562  g_ls[].u_ls.m_value[]/D

Checks on the layout
--------------------

``make signoff-checks-spares`` passed 8 of 8: scan shift through 7 x 746 and
100 flops with the 144 spare flops reported off the chains; no control
output unknown after reset; gating 5,404 of 5,466 flops with the spare flops
(98.9%) and 5,260 of 5,322 without (98.8%); power; the floorplan check
(54.2% by the netlist, 57.1% with the spares, 68.3% by all placed standard
cells); the feed points; the views (LEF pins and outline equal to release
2.0's); and the spare check:

.. code-block:: text

   unit rows (200 um): every register of every unit meets its row, 464 in the capture channel apart
     fewest: g_ls[0] 40 gates at the south-west corner; u_ring 44; u_port 42
   ahb row (250 um): 185 of 185, fewest 98 gates, 43 inversions, 20 buffers, 8 flops
   hclk row (150 um): 100 of 100, fewest 40 gates, 2 flops on hclk
   capture channel: u_dmem 419, g_ls[1] 43 (w_value), u_ahb 2 (saturation), u_port 1;
     their inventory is met within 306 to 532 um

The picture ``doc/img/islands_spares.png`` (``make spares-layout-picture
LAYOUT_PICTURE=doc/img/islands_spares.png LAYOUT_PICTURE_WIDTH=1200
IMAGE_HIGHLIGHT='spare_*'``) shows the islands in green over the routed
layout.
