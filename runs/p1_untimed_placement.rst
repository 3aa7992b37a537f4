p1: first placement of the full netlist
=======================================

The first full netlist (eight register entries, 25,389 cells, 4,058 flops)
went through floorplan, scan swap, grid, global placement without timing,
scan stitch, ``repair_design`` and detailed placement. Every stage passed its
checks, and the floorplan came out at 52.7% utilization on a 1,422.72 x
892.08 µm core.

Timing did not. The worst path ran from a packet port register through the
slot decode to a result FIFO entry, 15.0 ns against 8.0 ns required:

.. code-block:: text

   u_port.port_packet[19] -> ... -> u_stream_out.g_entry[0].data[23]/D
   nets of 0.15 pF driven by a22oi_1 and inv_1, slews of 1.2 to 1.9 ns
   slack -7.007 ns, TNS -2,264 ns

The buffers of synthesis are removed before the area is counted, and
``repair_design`` mends only slew, load and fanout, so the long decode nets
were left on the weakest cells. Two fixes were tried on the same stitched
placement. Setup repair after ``repair_design`` gave +0.443 ns for 7,000 µm²
more area. Timing-driven global placement, which sizes and buffers as it
places, gave +0.456 ns at the same area as before, with the scan flops in
place and only their scan inputs open. The flow took the second, since it
also places the cells for the paths that it mends. Run p2 is the result.

The reports of this run were not kept, and its figures are those printed at
the time.
