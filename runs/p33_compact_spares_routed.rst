p33: release 3.0, spares rebuilt and the first routed layout
============================================================

This trial kept run p32's outline and changed the spare scheme at its
source (specification, Release 3.0, Spares on the new outline): each island
gate behind one of nine regional gates with its enable on a tie-low, a row
of six islands along the capture channel's middle for the channel registers
that are no longer exempt, and the version pairs placed after the tie
repair, abutted beside ``u_ahb.hrdata[8]`` to ``[15]``. It ran ``make
compact-place compact-groute-trial`` and then, the criteria being met,
``make compact-views`` in the working tree at the settings of commit
acd63b5.

.. code-block:: text

   spares          69 islands (50 standard, 13 dense, 6 on hclk), 2,361 cells, 29,397 um2; 9 regions
   utilization     61.6% netlist, 64.8% with the spares, 72.1% placed, 76.8% routed (fill and decaps out)
   density         rows 80.1% placed: north band 80.5, flanks 77.5 and 77.4, channel 93.4
   repair_place    setup slow +0.200 ns
   global route    160 tracks over on 132 edges, all with free tracks:
                   channel 113, over the macro block 43, north band 3, east flank 1
   route           setup slow -0.373 ns (4 ends, u_dmem bank 0 A_ADDR), router violations 0
   eco (minimal)   setup slow +0.330 ns, hold fast +0.084 ns, 24 nets routed again
   decaps          260 pF in every free slot, then 195 pF at the target of three quarters

Sign-off of this layout (``signoff run`` at 8 threads) passed 30 checks,
setup +0.333 ns and hold +0.084 ns, DRC, LVS and antennas clean, IR within
the limit; it failed only ``record``, since the configuration had no row in
``runs/signoff.csv`` yet. Its closing checks were read after run p34 had
rewritten the layout's DEF in the same folder, so this run counts as a trial,
not a sign-off.

The own checks found two faults. Idle power was 7.8% of full load against
7.5% (2.391 of 30.492 mW). By instance group against release 2.0, the spare
gates cost 0.017 mW and the tree cells that feed only spares 0.016 mW, while
the free-running clock tree itself rose by 0.305 mW, with its function flops
arriving 50 to 90 ps later than in release 2.0 and more chains of single
buffers on its free-running levels. The tree builder's balance of the spare
branches, two gates deep, against the rest was the first suspect. Placing
the regional gates beside function clock gates instead of at their
islands' centres (run p34) left idle at 2.390 mW, and run p34's final
layout, with the same spare structure and the spares held, gave 2.229 mW
(+0.154 mW of tree against release 2.0), so the tree's idle power moves by
about 0.15 mW between placements and its cause was not settled.

The spare check, with the narrower exemption, failed about 120 registers on
the routed layout that met their rows at placement: the repair after the
tree had placed the crowded die again from where its cells stood, moving
function cells 18 µm and spares 50 µm at the median (up to 322 µm). Run p34
holds the spares against that.
