p34: release 3.0, spares held and balanced, and sign-off
========================================================

Run p33 left two faults: the repair after the tree placed the crowded die
again and carried the spares away from the registers they serve, and some
islands' flops came out of the tree before the function flops' window. This
run made five layouts in folders of their own (``COMPACT_DIR``) and took the
last; its settings are those of commit b38ec44, and ``make compact-views``
in the working tree rebuilt its DEF bit for bit (sha256 277eeb90...).

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup after the closing stage (flow, ns)
     - Result
   * - A
     - regional gates beside the function gate nearest their islands
     - +0.358
     - idle 7.9% (2.390 mW), the same as run p33: the gates' place was not the cause
   * - B
     - A, and the repair after the tree told to keep the placement
     - -0.040
     - spares stay (median 0 µm), but 0.37 ns of setup lost and the route's overflow doubled (480 tracks); dropped
   * - C
     - A, and every spare held (FIRM) from the end of placement
     - +0.338
     - spares stay, spare check passes; clock window fails: islands s33 and s34 9 to 21 ps before the window
   * - D
     - C, and buffers in front of early island gates after the tree
     - +0.094
     - 15 islands buffered on estimated wires, the routes moved and 0.24 ns of setup went; dropped
   * - E
     - C, and the same buffers in the closing ECO stage on the routed layout
     - +0.338
     - 5 islands buffered (s01, s05, s08, s33, s34), 68 nets routed again; taken

The buffers go on the gated branch, in front of the island's clock gate,
where nothing toggles while the region is closed. The stage measures with
both enables of every spare branch held at 1 and the wires estimated from
the placement, as the clock window check does.

.. code-block:: text

   floorplan check   61.6% netlist, 64.8% with the spares, 76.3% routed (fill and decaps out)
   route             setup slow -0.071 ns (2 ends); global route 201 tracks over on 172 edges,
                     all with free tracks: channel 135, over the macro block 61, flanks 3, north band 2
   eco               setup slow +0.338, hold fast +0.093 ns; router violations 0, antennas 0
   sign-off          SIGNOFF PASS, 30 checks, the record written; setup +0.338 ns (u_dmem bank 0 A_ADDR[6]),
                     hold +0.093 ns (fast); IR 0.35% VDD, 0.33% VSS
   setup reserve     0 ends under 0.3 ns in every mode and corner; classes A_ADDR +0.338, m_b +0.363,
                     slot gates +0.373, A_DIN +0.387, m_value and stream out +0.408, read_data +0.416

The own checks (``make signoff-checks-compact``) passed 10 of 10: scan
shift through 746, 747, 746, 747, 746, 747, 747 and 100 flops with the 138
spare flops off the chains; no control output unknown after reset; gating
98.8% with and without the spare flops; power, idle 7.4% of full load
(2.229 of 30.086 mW) against the limit of 7.5% and partial load 28.2%; the
floorplan check; the feed points; the views (the netlist equivalent to the
RTL); the spare check with release 3.0's options (every register but the
384 capture registers meets its rows, 107 channel registers held and met,
version pairs 1.9 µm apart and 6 to 18 µm from their ``hrdata`` registers,
9 regions over 69 islands); the clock window (every spare flop within its
clock's window) and its self-test.

Idle power by instance group against release 2.0 is 2.483 against 2.318 mW
with the macros: the free-running tree +0.154 mW, the nine regional gates
+0.017 mW, the 69 island gates and their flops nothing. Run p33's layout had
the tree at +0.305 mW with the same spare structure, so the tree's idle
power moves by about 0.15 mW between placements, and the 7.4% has 0.1
points of margin. Neither layout's tree was traced further.
