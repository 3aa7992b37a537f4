p2: timing-driven global placement
==================================

With timing-driven global placement (commit 9847e7f) the same netlist placed
with +0.573 ns of setup slack and no negative endpoint, for 917,715 µm² of
cells and macros against 915,107 µm² in p1. The scan chains were stitched from
this placement, seven core chains of 565 or 566 flops and a fabric chain of
100.

The trial global route overflowed by 911 tracks on the adjusted capacity,
every edge still with free tracks. Most of it, 635 of 911, lay in the 30 µm gap
between the two macro columns on the vertical layers. The nets through the gap
joined the channel and the logic band, and most belonged to the first
load/store unit and to the data memory. The placement had put that unit partly
in the channel and partly in the band, and the second one in the band, where
the plan has them beside the channel's mouths. A trial with placement regions
for the units failed on this netlist (run p4).

This run was made with the kit's technology LEF. Early sign-off could not read
the DEF written from it, because sign-off reads the flow platform's LEF, whose
via rules are named otherwise. The layout has read the platform's LEF and cell
Liberty since commit a9a8f3d, and p3 is the first run on them.
