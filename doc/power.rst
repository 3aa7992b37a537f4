Power and clock gating
======================

The specification sets four power targets that the sign-off command does not
judge (Jura-DSP partition specification, Power): idle at most 15% of full
load, partial load at most 60% of full load, both measured on standard cells
with testbench activity, and at least 90% of flops behind clock gates. It
also asks for a short four-state simulation in which no control output is
unknown after reset. The project measures these with its own scripts under
``scripts/power`` and ``scripts/xcheck``, run by ``make power``, ``make
gating`` and ``make xcheck``. The tools that run each step are listed in
``tools/``.

How power is measured
---------------------

The testbench runs its three power workloads on a netlist: ``test=workload``
(the FIR kernel, all four slots busy), ``test=idle`` (empty packets, clocks
running) and ``test=partial`` (one MAC unit busy). Each run prints the
steady-state window that it measures, for example ``FIGURE idle_from_ns`` and
``FIGURE idle_to_ns``. The simulator runs the netlist in four states with the
kit's cell and SRAM models, without delays, at the 8.695 ns period, and dumps
every net to a VCD file. ``vcd_window.py`` cuts each window out of its VCD
and writes the time at 0, 1 and unknown and the toggle count of every cell
pin as SAIF. Only the value at the end of each simulation time step counts,
so glitches are not seen and combinational power is somewhat low.

Power is then computed at typ_1p20V_25C with the layout's cell views and the
SRAMs' typical views, the functional SDC and that SAIF. Every cell pin must
carry activity from the simulation, or the run fails. The figure is the total
less the macro group, so the six SRAMs are left out of every figure and
ratio. Wires are left out on the synthesized netlist. On a placed layout they
are estimated from the placement with the flow's layer RC values, and a
routed layout is to be read with its extracted SPEF.

A run fails when the bench does not pass on the netlist, when a window line
is missing, when more than 10% of the bits are unknown somewhere in a window,
or when a ratio is above its limit. A bit that stays unknown is taken as
constant. In the workload window about 5% of the bits are unknown for a while.
The flops among them are the result FIFO's entries and the bus read-data
register, which have no reset and are not written in that run. The rest are
the read-data pins of SRAMs that have not yet been read, and the gates that
these bits feed.

We compute power with the layout tool and not with OpenSTA 3.1.0. The kit's
flops list their clock pin energy in state-dependent groups plus one group
without a condition, and OpenSTA adds that last group on top of the others.
On one flop that only sees its clock (``u_reset_sync.reset_stage``, D and Q
at 1) OpenSTA gives 7.38 µW and the layout tool 3.72 µW. By hand, the
Liberty table gives about 3.6 µW (0.0157 pJ per clock edge on average, 230
million edges per second). On the synthesized netlist OpenSTA gives 16.30 mW
at full load, 0.522 mW idle (3.2%) and 4.53 mW partial (27.8%), so a power
figure taken from OpenSTA elsewhere will be about a third above ours.

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Wires
     - Full load (mW)
     - Idle (mW)
     - Idle / full
     - Partial (mW)
     - Partial / full
   * - synthesized
     - none (estimate)
     - 12.359
     - 0.300
     - 2.4%
     - 3.235
     - 26.2%
   * - placed, layout run p3
     - from placement (estimate)
     - 21.042
     - 0.294
     - 1.4%
     - 5.114
     - 24.3%
   * - routed, layout run p5
     - extracted, nominal RC
     - 24.821
     - 1.643
     - 6.6%
     - 7.002
     - 28.2%
   * - limit
     -
     -
     -
     - 15%
     -
     - 60%

Both rows come from ``make power`` at commit 689d673, whose testbench
passed every run on both netlists. The synthesized netlist (SHA-256 9b991fb0)
is that of the RTL at 689d673, and the placed netlist (SHA-256 e382e21b) is
layout run p3's ``6_repair_place`` made from it. The macros add about 15.0 mW
at full load, 0.22 mW idle and 3.2 mW partial, which the figures leave out.

The routed row comes from ``make signoff-checks`` at commit e937988, on the
netlist of layout run p5 (``9_eco.v``, SHA-256 f419e05c) with the SPEF of
the hand-off views, whose wires are extracted at nominal RC. The bench passed
every run on it. With the clock tree built, idle rose from 1.4% to 6.6% of
full load, still well inside its limit. The sign-off command's own power
check on the same layout reports 45.4 mW for the workload, macros included
(15.0 mW), so about 30.4 mW for the standard cells. The difference from our
24.8 mW was not analysed in full. On one flop, OpenSTA gives about twice the
clock-pin power that our power step gives (see the tools' log excerpts), and
the flops' clock pins are a large part of the total.

The synthesized and placed rows are estimates. The placed layout has no clock tree, and a
clock port's net counts as the driver's load outside the block, so the clock
network that runs in every cycle is missing. It is idle's largest part once
the tree is built, so the idle ratio will rise on the routed layout. The
SRAMs have typical-only views, which does not touch the standard-cell figure.

Clock gating
------------

``clock_gating.tcl`` follows each flop's clock pin back through buffers and
inverters. A flop is gated when the path meets a clock gate output before the
clock port, and the port names its domain. A clock from any other cell fails
the check.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Domain
     - Flops
     - Behind gates
     - Share
   * - synthesized (9b991fb0)
     - ``clk``
     - 5,054
     - 5,010
     - 99.1%
   * -
     - ``hclk``
     - 100
     - 90
     - 90.0%
   * -
     - both
     - 5,154
     - 5,100
     - 99.0% (limit 90%)
   * - placed, run p3 (e382e21b)
     - both
     - 5,154
     - 5,100
     - 99.0%

The 54 ungated flops are control flags that must see every edge: the reset
and crossing synchronizers, the bus slave's handshake and response flops, the
packet port's valid, skid and ready flags, the stream FIFOs' pointers, levels
and ready or valid flags, the memories' read-launch and bus-grant flags, and
the capture-select flags of the four slots.

Control outputs after reset
---------------------------

``reset_xcheck_tb.sv`` holds ``rst_n`` and ``hresetn`` low for 16 ``clk``
cycles with both clocks running, releases them, and then offers empty
packets with the result stream ready for 64 cycles. It samples ``pkt_ready``,
``pkt_flags``, ``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast`` at
every falling ``clk`` edge from the third edge of the reset on, since the core
clears its registers then. ``hreadyout`` and ``hresp`` are sampled at every
falling ``hclk`` edge from the start, because the bus slave's flops take
``hresetn`` directly. Any unknown sample fails the run.

The check fails on the RTL at 689d673, and on the synthesized and placed
netlists, for one output. ``m_axis_tlast`` is unknown in all 79 samples,
because it comes straight from the last bit of the result FIFO's first entry,
which has no reset and is written only by the first result. The other six
outputs are known in every sample. This stays a listed miss until the RTL
resets that bit or the specification lets ``m_axis_tlast`` float while
``m_axis_tvalid`` is low.

Checks seen to fail
-------------------

Each check was run once on a bad input and failed:

* ``make power-selftest`` gives the idle run the full load's activity. The
  summary then reports idle at 100.0% of full load and fails.
* The unit tests in ``scripts/power`` move one flop of a small netlist off
  its clock gate (80% gated, fails), clock one from a NAND gate (fails as
  unresolved), and give the summary a ratio above each limit, a failed bench,
  pins without activity and a missing report row. The window script refuses
  a window past the end of its VCD, a missing FIGURE line and unknown bits
  above its bound.
* ``make xcheck-selftest`` copies the RTL and makes ``hresp`` reset to
  unknown. The check then reports ``hresp`` unknown in 8 of 35 samples and
  fails.

Not done
--------

The routed layout with extracted parasitics has not been measured, because it
does not exist yet. Power is not measured at the slow or fast corner. Glitch
power is not counted.
