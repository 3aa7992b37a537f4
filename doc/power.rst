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
less the macro group, so the six SRAMs are left out of every ratio. Wires are
left out on the synthesized netlist and estimated from the placement on a
placed one. A routed layout is read with the SPEF that the sign-off run
extracted at the typical corner, so that our figure and the sign-off
command's rest on the same wires:

.. code-block:: text

   make power POWER_STAGE=route POWER_NETLIST=<routed netlist> POWER_DB=<routed database> \
       POWER_SPEF=build/signoff/jura_dsp/parasitics/typ_1p20V_25C.spef POWER_DIR=<folder>

A run fails when the bench does not pass on the netlist, when a window line
is missing, when more than 10% of the bits are unknown somewhere in a window,
or when a ratio is above its limit. A bit that stays unknown is taken as
constant. In the workload window about 5% of the bits are unknown for a while.
The flops among them are the result FIFO's entries and the bus read-data
register, which have no reset and are not written in that run. The rest are
the read-data pins of SRAMs that have not yet been read, and the gates that
these bits feed.

We compute power with the layout tool and not with OpenSTA, which counts the
kit's unconditioned input-pin power groups on top of the state-dependent ones
(see `Sign-off power figure`_ below).

Results
-------

``make power-table`` prints the three workloads for the integration notes
from the summary of a power run (``POWER_RUN`` names the layout run). The
current figures are those of the routed layout of run p11 (netlist SHA-256
261d62d5), read with the layout's own typical SPEF view
(``build/views/jura_dsp_typ_1p20V_25C.spef``, extracted as sign-off extracts),
with the scripts and bench of commit 706a242. The bench passed all three runs
on that netlist.

.. list-table::
   :header-rows: 1

   * - Workload
     - Window (ns)
     - Standard cells (mW)
     - Macros (mW)
     - Total (mW)
     - Standard cells / full load
     - Limit
   * - Full load (FIR kernel)
     - 36932.0-40531.7
     - 24.784
     - 15.039
     - 39.823
     -
     -
   * - Idle
     - 621.7-4230.1
     - 1.601
     - 0.219
     - 1.820
     - 6.5%
     - 15%
   * - Partial load (one MAC unit)
     - 44801.0-48444.2
     - 6.805
     - 3.189
     - 9.994
     - 27.5%
     - 60%

The SRAMs have typical-only views, so the macro column is an estimate. It
does not touch the standard-cell figures or the ratios.

Earlier netlists gave the figures below. The synthesized and placed rows are
estimates: the placed layout has no clock tree, so the clock network that
runs in every cycle is missing, and it is idle's largest part once the tree is
built.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Wires
     - Full load (mW)
     - Idle (mW)
     - Idle / full
     - Partial (mW)
     - Partial / full
   * - synthesized, commit 689d673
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
     - the flow's own extraction
     - 24.821
     - 1.643
     - 6.6%
     - 7.002
     - 28.2%
   * - routed, layout run p9
     - sign-off run p8's extraction
     - 24.718
     - 1.638
     - 6.6%
     - 6.973
     - 28.2%
   * - routed, layout run p11, with decap cells
     - the typical SPEF view
     - 24.784
     - 1.601
     - 6.5%
     - 6.805
     - 27.5%

Runs p5 and p9 have the same netlist (f419e05c). The flow's own extraction
has 1.8% more wire capacitance than the sign-off run's (419.1 against
411.6 pF over 37,379 nets) and far lower via resistance (1.74 against
7.38 MΩ summed over all resistors). With the bench's full-load activity the
flow's SPEF gives 0.103 mW more switching power and no visible change in
internal power (below 0.001 mW), because the resistance only moves the slews
a little.

Sign-off power figure
---------------------

The sign-off command's power check reports 45.44 mW at full load on the same
layout, 15.03 mW of it in the SRAMs, so 30.41 mW of standard cells against our
24.718 mW. ``make power-compare`` sets the two side by side. It runs our
power step once more with the sign-off run's own activity (its
``activity/activity.tcl``, written as SAIF by ``activity_saif.py``), groups
the instances of both runs by the sign-off run's own clock and register
lists, checks that its groups add up to the figures of the sign-off report,
and prints the table below (mW, full load, power run of commit 534d2ab on the
p9 layout against sign-off run p8).

.. code-block:: text

   mW                                           sign-off  ours, sign-off activity     ours, bench activity      tool  activity
   clock internal                                  2.228                    2.249                    2.249    -0.022     0.000
   clock switching                                 1.964                    1.964                    1.964    -0.000     0.000
   clock leakage                                   0.001                    0.001                    0.001     0.000    -0.000
   sequential internal                            13.516                    7.832                    7.832     5.683    -0.000
   sequential switching                            0.954                    0.954                    0.954     0.000     0.000
   sequential leakage                              0.004                    0.004                    0.004     0.000    -0.000
   combinational internal                          2.946                    2.921                    2.921     0.024    -0.000
   combinational switching                         8.791                    8.791                    8.789     0.000    -0.002
   combinational leakage                           0.004                    0.004                    0.004     0.000     0.000
   macro internal                                 14.959                   14.959                   14.959    -0.000    -0.000
   macro switching                                 0.072                    0.072                    0.072     0.000    -0.000
   macro leakage                                   0.001                    0.001                    0.001    -0.000     0.000
   standard cells internal                        18.689                   13.003                   13.002     5.686    -0.001
   standard cells switching                       11.709                   11.709                   11.707     0.000    -0.002
   standard cells leakage                          0.008                    0.008                    0.008     0.000    -0.000
   standard cells                                 30.406                   24.720                   24.718     5.686    -0.002
   total                                          45.438                   39.752                   39.749     5.686    -0.003
   internal power gap by cell, sign-off less ours with its activity
   sg13g2_sdfrbpq_1                5099 instances     5.607 mW
   sg13g2_sdfrbpq_2                  55 instances     0.076 mW
   sg13g2_xnor2_1                   743 instances     0.020 mW
   sg13g2_nor2b_1                   478 instances     0.019 mW

On the layout of run p11, with the typical SPEF and activity of the second
part of sign-off run p11, the same comparison gives 45.376 mW (30.337 mW of
standard cells) against our 24.649 mW, again a gap of 5.688 mW, 5.680 mW of
it in the flops' internal power.

Both runs use the same netlist, SPEF and window (36932.0 to 40531.7 ns,
5 ps apart). Switching and leakage power agree to the microwatt, and our
four-state activity gives the same power as the sign-off run's two-state
activity within 0.003 mW, so unknown bits and the window play no part. The
whole gap is internal power, and 5.68 mW of it is in the 5,154 scan flops.

The kit's flops give each input pin several state-dependent internal power
groups (``when`` conditions) and one group without a condition. The
unconditioned group repeats the values of one of the conditioned groups. On
the clock pin of ``sg13g2_sdfrbpq_1``, for example, its rise energy is that of
the ``!D * RESET_B * !SCE * !Q`` group and its fall energy that of the
``D * RESET_B * !SCE * Q`` group. It is therefore the energy for the states
that no condition covers (D unequal to Q in functional mode), not an energy
on top of the others. OpenSTA, which the sign-off command runs, counts that
group in every state, in addition to the conditioned group of the state. Our
layout tool gave exactly the same figure with the limited Liberty described
below as with the kit's (one run of our power step on the p9 layout with the
sign-off run's activity), so it counts that group only in the uncovered
states.

``make power-default-groups`` shows this on the sign-off run's own inputs
(its layout, SPEF, constraints, SRAM views and activity). OpenROAD with the
kit's Liberty as it is repeats the sign-off figure. With a copy of the
Liberty in which the unconditioned group of each input pin covers only the
states that no conditioned group covers (``default_groups.py``), the standard
cells fall to 24.746 mW, 0.026 mW above our layout tool's 24.720 mW with the
same activity.

.. list-table::
   :header-rows: 1

   * - Run on the sign-off run's inputs
     - Total (mW)
     - Standard cells (mW)
   * - OpenROAD, Liberty as it is
     - 45.438
     - 30.406
   * - OpenROAD, clock pins' unconditioned groups limited
     - 43.734
     - 28.702
   * - OpenROAD, every input pin's unconditioned group limited
     - 39.777
     - 24.746
   * - sign-off report, run p8
     - 45.438
     - 30.406

The gap of 5.688 mW between the sign-off figure and ours is made up of these
parts.

.. list-table::
   :header-rows: 1

   * - Part
     - mW
     - Seen from
   * - Flops' unconditioned clock-pin groups
     - 1.704
     - OpenROAD with and without the clock pins' groups limited
   * - Other unconditioned input-pin groups, nearly all on the flops' data
       and scan-data pins, which toggle about as often as their clocks
     - 3.956
     - OpenROAD with the clock pins' and with every input pin's groups limited
   * - Rest of the power model, constraints and SRAM views
     - 0.030
     - the remainder
   * - Activity (glitches, unknown bits, window)
     - -0.002
     - our power step with either activity
   * - Wires
     - 0
     - the same SPEF in both

The sign-off command's power figure is therefore about 23% high for the
standard cells. Its power check has no limit to pass or fail, so the verdict
is untouched, but the figure must not be used for the supply or thermal budget.
It stands on the sign-off pending list as a fault of the command, and the
figures above are the block's power. Glitch power is in neither figure.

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

Release 2.1's spare flops (named ``spare_``) stand behind their islands'
clock gates, whose enables are tied low. The check counts them as gated
sinks in the share that it holds to 90%, and gives the share without them
too, also held to 90%. On release 2.1's routed netlist (runs p23 and p24): 5,404 of
5,466 flops with the 144 spare flops (98.9%), and 5,260 of 5,322 without
them (98.8%, release 2.0's figure); 5,300 of 5,352 on ``clk`` and 104 of 114
on ``hclk``.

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

The check passes. Every output is known in every sample, 79 at ``clk`` and
35 at ``hclk``, on the RTL of releases 1.0 and 3.0 at commit 9d08606. The
result FIFO resets its ``tlast`` bits with its other state, so
``m_axis_tlast`` is known while ``m_axis_tvalid`` is low. CI runs the check on
release 1.0's RTL, and ``make signoff`` on the RTL of every release (run p35,
all six passed).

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
* The unit tests in ``scripts/power`` also give the comparison a missing
  instance table, a power that is not a number, an unknown line in the
  sign-off run's log, groups that miss the sign-off report's figures and a
  table of other instances. They give the activity conversion a line it does
  not know and a log without its window, the table script an unparsed line and
  a missing run, and the Liberty script a group left open and a pin without
  such groups. Each fails.
* ``make power-compare`` at commit 3818ab3 was given the netlist of a later
  layout run (SHA-256 2c5e4c3d) against sign-off run p8. It failed because
  93,971 instances differ from the sign-off run's.
* ``make xcheck-selftest`` copies the RTL and makes ``hresp`` reset to
  unknown. The check then reports ``hresp`` unknown in 8 of 35 samples and
  fails.

Not done
--------

Power is not measured at the slow or fast corner. Glitch power is counted in
neither our figure nor the sign-off command's. The 3.96 mW of unconditioned
groups on input pins other than the clock was not split pin by pin, and the
0.03 mW left between OpenROAD with limited groups and our layout tool was not
analysed.
