p31: release 2.2's worst end traced against release 2.1
=======================================================

Run p27 put the 23 ps that release 2.2's worst end ``u_ahb.read_data[9]``
lost against release 2.1 (+0.360 to +0.336 ns, slow corner, functional mode)
down to clock arrival where new wires run beside the tree. Its own figures
do not carry that: the clock arrives 28 ps later at launch and 24 ps later at
capture, a net loss of 4 ps, and the rest was not explained. This run traces
the path in both releases point by point and gives every picosecond a cause.

How it was run
--------------

A ``make eco2-views eco2-synth`` beside this run rebuilt both layouts, and
the routed DEFs equal the released ones (release 2.1 sha256 66eec3ad...,
release 2.2 e5e20a8f...). Each release is timed in an openroad
session of its own by ``scripts/timing/trace_end.tcl``, which reads the
platform's cell LEF, the SRAM LEFs and the slow Liberty as the flow does, the
routed DEF, the nominal SPEF of sign-off's extraction with its capacitance
unit scaled by 1.12 for the slow corner, and the grade's functional SDC as
the flow reads it after the tree (propagated clocks, test ports free, the
clock plan after it). Release 2.2's SPEF is its views' ``jura_dsp.spef``;
release 2.1's views were not rebuilt, so its DEF was extracted into the
build folder by ``flow/extract_def.tcl`` with the views' settings, which gave
the closing stage's ``9_eco.spef`` byte for byte but for its date line.

.. code-block:: text

   TRACE_END='u_ahb.read_data[9]$_DFF_P_/D' TRACE_BASE_DEF=... TRACE_BASE_SPEF=...
   TRACE_CHANGED_DEF=... TRACE_CHANGED_SPEF=... TRACE_CHANGED_NETS=eco2_routed_nets.txt
   TRACE_LEFS=... TRACE_LIBS=... TRACE_SDC=constraints/grade_133mhz/func.sdc
   TRACE_CLOCK_PLAN=constraints/grade_133mhz/clock_plan.sdc TRACE_CAP_SCALE=1.12 TRACE_THREADS=4
   openroad -no_splash -exit -no_init scripts/timing/trace_end.tcl        (92 s)

Each session writes the path with ``report_checks -format
full_clock_expanded -fields {slew cap input_pins} -digits 6`` and a table of
its points with each pin's net, and reads every net's routed length from the
DEF and its grounded and coupling capacitance, by neighbour, from the SPEF.
The comparison sums the change at each point into parts of the path and
into causes, and stops unless both add up to the change of slack. The
sessions give sign-off's slacks, +0.3596 ns and +0.3363 ns, on the same path
with the same pins, from ``u_ahb.core_word_address[1]`` through the word
compare ``_33428_``, the select tree and the last gates ``_33516_`` and
``_33519_``.

The report field ``nets`` is unknown to this openroad (warning STA-0168), so
the net of each point comes from the script.

Where the 23 ps went
--------------------

.. code-block:: text

   part of the path                                                      ps lost
   clock common path to clkbuf_4_8__f_clk: launch +19.2, capture +17.4,
     reconvergence pessimism given back +1.8                                -0.0
   launch clock after the common pin                                        +8.7
   data path, clock pin of the launch register to D                        +20.5
   capture clock after the common pin (later is a gain)                     -6.0
   library setup time (slew at D 1.525 to 1.529 ns)                         +0.1
   sum, equal to the slack lost                                            +23.3

The clock does arrive 27.9 ps later at the launch register and 23.4 ps later
at the capture register, but 36.6 ps of the two is the shared part of the
tree, whose change the pessimism removal cancels. The loss is in the data
path and in the two branches below ``clkbuf_4_8__f_clk``. By the net whose
capacitance changed (a cell whose own load moved by less than 0.1 fF is
counted with the net before it, since its change comes from its input slew):

.. list-table::
   :header-rows: 1

   * - Net
     - Where
     - Load at the driver, slow corner (pF)
     - New wires beside it, on the next track
     - ps lost
   * - ``u_ahb.core_word_address[1]``, 1,405 µm, ``sg13g2_sdfrbpq_2`` at a
       slew of 0.83 ns
     - launch register's output, into the word compare
     - 0.2604 to 0.2654
     - ``eco2_ls1_reserved_n`` (42 µm of Metal4, +3.3 fF), ``u_ahb.read_data[13]``
       (20 µm of Metal3, +2.2 fF), ``eco2_advance_n_high`` (+0.5 fF)
     - +16.8 (clock to Q +11.2, wire +2.4, the next four gates by slew +3.1)
   * - ``_08649_``, 391 µm, ``sg13g2_nand3_1`` at a slew of 1.53 ns
     - last gate into ``u_ahb.read_data[9]/D``
     - 0.1007 to 0.1011
     - ``eco2_read_scan_enable`` (7 µm of Metal2, +0.55 fF)
     - +3.7 (gate +3.5, wire +0.1, setup time +0.1)
   * - ``clknet_3_1__f__00207_``, ``clknet_leaf_4__00207_``
     - launch branch, the address registers' gated clock
     - 0.0796 to 0.0812, 0.0292 to 0.0298
     - ``eco2_ls0_reserved_n_2`` (20 and 9 µm of Metal3, +2.3 and +1.0 fF)
     - +3.8
   * - ``clknet_leaf_0__00199_``
     - capture branch, the read word's gated clock
     - 0.0316 to 0.0323
     - ``u_ahb.read_data[5]`` (10 µm of Metal2, +0.8 fF)
     - -1.0
   * - ``clknet_4_8__f_clk``
     - last shared net; its slew (80 to 87 ps) reaches both branches
     - 0.0785 to 0.0868
     - ``eco2_reserved2`` (80 µm of Metal4, +6.2 fF), three more
     - +4.9 at launch, -5.0 at capture, -0.1
   * - ``net15095``
     - select tree
     - 0.1265 to 0.1266
     - ``net21195`` (+0.1 fF)
     - +0.1
   * - shared tree above ``clkbuf_4_8__f_clk``
     - ``clknet_1_0_0_clk``, ``clknet_2_2__f_clk``
     - 0.2460 to 0.2487, 0.2356 to 0.2623
     - ``u_ring.g_bank[2].u_bank.g_entry[9].value[27]`` (315 µm of Metal4,
       +24.5 fF), ``eco2_reserved2`` (65 µm of Metal3, +7.2 fF), four more
     - -0.0
   * -
     - sum
     -
     -
     - +23.3

Every neighbour in the table is a net that the change routed, and every one
runs on the track next to the path's wire: 0.42 µm centre to centre on
Metal3, 0.48 µm on Metal2 and Metal4, the layers' pitch. No cell, pin or wire
of the path moved; the grounded capacitance of each net fell a little where
its coupling rose, and the rest of each net is as in release 2.1.

Cause
-----

The loss is coupling onto nets that were left as they were, from new wires
on the tracks beside them. It costs most where a weak or heavily loaded
driver switches slowly: the launch register drives 0.26 pF at a slew of 0.83
ns and loses 3.3 ps per fF of its net, the NAND3 before ``read_data[9]``
switches in 1.5 ns and loses about 11 ps per fF. The route session holds
every other net as fixed wiring and keeps the layers' spacing to it, so the
tracks beside a critical data net were free for the router.

The clock nets show a second way in. The tree is routed with the non-default
rule ``CTS_NDR_0`` (0.44 µm spacing on Metal3 and 0.56 µm on Metal2 and
Metal4, against 0.21 µm), so in release 2.1 its wires have no neighbour
within a track and the extraction gives them almost no coupling
(``clknet_2_2__f_clk`` 0.02 fF). The route session turns each held net into
special wiring with the rule's width but not its spacing, and the router
then put new wires on the next track: the rerouted chain net
``u_ring.g_bank[2].u_bank.g_entry[9].value[27]`` runs 315 µm beside
``clknet_2_2__f_clk`` at 0.28 µm edge to edge, where the rule keeps 0.56 µm.
On this end that part of the tree is shared by launch and capture and costs
nothing; it costs where it is not shared.

Corrections
-----------

Run p27's sentence on the worst end is corrected to these figures. The
README's sentence (Status, release 2.2, the patch) should read: "The worst
end, ``u_ahb.read_data[9]``, keeps its cells and pins; it lost 23 ps to new
wires on the tracks beside its nets (run p31): 17 ps at the launch
register's output net, 4 ps at the last gate's, and 3 ps in the clock's two
branches, while the shared part of the tree, 19 ps later at launch and 17 ps
at capture, cancels." The specification's release 2.2 section gives the
method for a later metal change.

Also checked
------------

The scan-shift check (``make scan-shift`` with the netlist and, for release
2.2, the patch's splice lines, folders under this run's build folder) on both
routed netlists: release 2.1 holds 7 x 746 flops and 100, with 144 spare
flops on no chain, and release 2.2 holds 746 on chains 0 to 2, 747 on chains
3 to 6 and 100 on chain 7, with its four spliced flops on chains 6, 4, 3 and
5 and 140 spare flops on no chain; both pass the shift simulation.

The script stops on a bad input: given release 2.1's SPEF already scaled to
the corner, its session failed with "no capacitance unit of 1 PF".

Not checked
-----------

Only this end, at the slow corner in the functional mode, was traced. Run
p27's figure of about 30,000 ends that moved by 1 to 6 ps was not traced;
the +24.5 fF on ``clknet_2_2__f_clk`` costs at an end whose launch clock
passes that net and whose capture clock does not, or the other way round. The split of a cell's change
between its load and its input slew follows the 0.1 fF rule above: the
launch register's clock to Q (+11.2 ps) also carries its clock pin's slew,
71.2 to 72.6 ps, which was not separated. The parallel runs are read from
the routed segments within a micron, centre to centre; the coupling values
are the nominal extraction's (the loads in the table are scaled by 1.12). No
layout with the method below was made.
