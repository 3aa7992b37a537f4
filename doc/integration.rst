Integration notes
=================

These notes are for placing ``jura_dsp`` in the baseband SoC. The block is
one flat hard macro with six SRAMs inside. Its behaviour at the ports is
given in the interface document (Jura-DSP interface), and its construction
in the specification (Jura-DSP partition specification).

Views
-----

``make views`` writes the hand-off views into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the block with its cells and SRAMs merged, fill included
   * - LEF
     - abstract with the signal pins on Metal2 and Metal4 at the north edge
       and the supply pins on TopMetal1
   * - Liberty
     - one timing view for each corner (slow_1p08V_125C, typ_1p20V_25C,
       fast_1p32V_m40C), each written in a session of its own from an SDC
       without driving cells, so the fast view keeps the fast
       clock-to-output
   * - netlist
     - the routed Verilog netlist with scan
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - ``func`` and ``shift`` constraints as the block was timed

Placement at the top
--------------------

Every signal pin is on the north edge, in the sequencer's pin order from
west to east: result stream, sample stream, ``clk`` and ``rst_n``, packet and
flags, ``hclk`` and ``hresetn`` with the AHB-Lite bus, then the test ports.
The order is frozen in ``flow/pin_order.txt``. The sequencer abuts the north
edge. The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1
for its grid, so TopMetal2 is free for the top level. The supply pins are
the TopMetal1 stripes (VDD and VSS), which the top level joins from
TopMetal2. The block's share of the static IR-drop budget is 2% of each rail,
measured with ideal supplies at its TopMetal1 pins, and the top level's own
drop adds to it.

Clocks and resets
-----------------

``clk`` (115 MHz) and ``hclk`` (50 MHz) are asynchronous, and the block holds
all crossings between them itself. During scan shift both come from the
tester at 25 MHz and may run in phase. The port budgets count from the mean
clock arrival at the block's registers, which the Liberty views include.

``rst_n`` is sampled inside the block and must stay low for at least 16
``clk`` cycles with ``clk`` running. ``hresetn`` must be released in step
with ``hclk``, as AHB defines. Either reset may be asserted alone.

The sequencer's side
--------------------

The sequencer holds ``pkt_slot`` and ``pkt_rot`` stable while ``pkt_valid``
is high and ``pkt_ready`` is low. It drains the pipeline with four empty
packets. A packet may be chosen from the flags of a packet at least six
places before it, and the packets in between must not write those flags.

Test
----

There are eight scan chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 6 hold the core domain and chain 7 the fabric domain. Shift with
``scan_en`` and ``test_mode`` high and both resets inactive. ``test_mode``
also bypasses the reset synchronizers, so that the tester controls the
resets directly. The SRAMs' BIST ports are tied off in the wrappers, so
memory test needs functional patterns through the AHB-Lite port.
