p32: release 3.0, first trial at the area goal
==============================================

Release 3.0 is release 2.2's function on an outline at least 8% smaller
(specification, section Release 3.0). This trial took the area goal itself:
die 1,488.00 x 929.88 µm (1,383,661 µm², 91.8% of releases 1.0 to 2.2), with
the macro block and its channel unchanged and centred on the south edge, and
release 2.1's spare scheme as it was (islands on the clock tree directly, the
whole channel exempt, the version pairs placed where the placer left their
loads). It ran ``make compact-place compact-groute-trial`` in the working tree
with the RTL of commit b70cdcb and release 3.0's settings holding only the
outline, the placement density and the check's utilization figure.

The netlist has 30,706 cells (1,593 buffers, 5,326 flops, 175 clock gates)
and fills 61.6% of the core less the macros, 64.5% with 2,173 spare cells in
64 islands. The floorplan check's utilization figure is 53% for releases 1.0
to 2.2, whose outline was derived from it; for release 3.0 the outline is the
area goal's, so ``CORE_UTILIZATION`` became 62, the netlist's own figure, and
the check's ``--config`` now takes the release's settings files. The
placement density was raised from 0.60, which lies below the starting
utilization, to 0.70 (specification, Area budget).

.. code-block:: text

   repair_place   setup slow +0.126 ns (u_stream_out.g_entry[0].data[14]; release 2.1: -0.163)
   density        78.5% of the rows after stitching, north band 79.0, flanks 76.9 and 77.1, channel 83.3
   global route   129 edges over the adjusted capacity by 166 tracks, all with free tracks
                  (release 2.1 at its route stage: 261 tracks on 217 edges)
                  tightest (763.2, 273.6)-(792.0, 302.4) um, 109% of what detailed routing can fill:
                  the capture channel east of the column gap, on Metal3 (90) and Metal5 (68)

The trial met the outline's criteria, and its faults were in the spare
scheme, not the outline. The island script counted 501 registers in the
channel as exempt, among them ``u_ahb.saturation``, ``u_ahb.reserved`` and
LS1's ``w_value`` (review C3); the version pairs of bits 0 to 3 stood 9 to 267 µm
apart after the tie repair had moved each loaded tie to its load (C7); and every
island gate hung on the tree, as in release 2.1, whose 72 gates cost 0.98 mW
at idle (C5). Run p33 fixed these at their source and went on to routing.
Nothing was routed in detail here, and no timing beyond the placed slack was
taken.
