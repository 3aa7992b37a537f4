Integration notes
=================

These notes are for placing ``jura_dsp`` in the baseband SoC. The block is
one flat hard macro with six SRAMs inside. Its behaviour at the ports is
given in the interface document (Jura-DSP interface), and its construction
in the specification (Jura-DSP partition specification).

Release 1.1
-----------

Release 1.1 adds the SATURATION register at AHB address 0x3008 (Jura-DSP
interface) as an ECO on the routed layout of release 1.0. For the top level
nothing moves. The LEF's pins, their shapes and the outline equal release
1.0's (the views check, with the released LEF as reference), and the grid,
the macros and every kept cell stay where they were. ``make eco-views``
writes its views into ``build/eco1/views/``, under the same names and by the
same sessions as the table below. These differ from release 1.0's:

* the netlist, with 118 cells added and 8 removed (run p13);
* the SPEF and the Liberty timing views, since new wires run beside kept
  ones; the worst setup slack inside the block is +0.066 ns at the slow
  corner, against +0.126 ns in release 1.0;
* the scan chains, where chains 3 and 5 hold 723 flops;
* the power figures, in the table of the Power section.

Release 2.0
-----------

Release 2.0 is the 133 MHz grade of release 1.1: the same function, ports,
pins, pin order, outline and TopMetal1 stripes, with ``clk`` at 7.5 ns. The
top level takes it in place of release 1.1 and changes only its timing
views and its ``clk`` constraint. ``make grade-views`` writes the views into
``build/grade_133mhz/views/``, under the same names and by the same sessions
as the table below; the views check holds its LEF's pins, their shapes and
the outline equal to release 1.0's.

For the top level:

* ``clk`` runs at 7.5 ns; ``hclk`` and the scan clocks are unchanged, and so
  are the port budgets in ns (packet and flags 3.5 ns, streams 4.3 ns, AHB
  9 ns), so the sequencer and the stream front end keep their timing.
* The layout inside is new: every cell and net differs, so the netlist,
  SPEF, Liberty and the scan chains (746 flops in each core chain) are the
  grade's own. The SDC of each mode comes from one period variable in
  ``constraints/grade_133mhz/``.
* A bus write may take five wait states instead of six; on an idle core a
  read never takes seven, while with packets running a read whose grant a
  deferred LS1 access holds back may take seven; the lowest ``hclk`` at which
  the 16-cycle ``rst_n`` minimum holds is about 25 MHz (Jura-DSP interface,
  Release 2.0).
* Power at full load rises with the clock; the Power section gives the
  figures.

Release 2.1
-----------

Release 2.1 is release 2.0 with spare cells and a metal-programmable version
field in its base layers (Jura-DSP partition specification, Release 2.1). The
top level takes it in place of release 2.0 and changes only its timing views:
the function, ports, pins, pin order, outline, TopMetal1 stripes, ``clk`` at
7.5 ns, the port budgets and the wait states are release 2.0's, and the ID
register reads 0x4A44_020C. ``make spares-views`` writes the views into
``build/spares/views/``, under the same names and by the same sessions as the
table below: GDS, LEF, Liberty at the three corners (each in a session of its
own, on its own corner's SPEF), SPEF from sign-off's extraction, netlist and
the SDC of each mode. The views check holds its LEF's pins, their shapes and
the outline equal to release 2.0's.

For the top level:

* The layout inside is new, so the netlist, SPEF, Liberty and scan chains
  (746 flops in each core chain, 100 on ``hclk``, as in release 2.0) are the
  release's own. The 144 spare flops are on no chain.
* Idle power rises to 9.8% of full load (limit 15%): the 72 spare clock gates
  sit on the free-running ``clk`` and ``hclk`` trees all over the core, whose
  buffers took 2.35 mW at idle against 1.53 mW in release 2.0 (run p23).
  The Power section gives the figures.

The spare map is the hand-off's ECO resource. ``doc/spare_map_release_2_1.tsv``
(written by ``make spare-map-doc`` from the routed layout) lists each island
with its clock, the centre of its cells and every cell as ``name:cell``:

.. list-table::
   :header-rows: 1

   * - Islands
     - Each holds
     - Where
   * - 59 standard (``s``)
     - 20 logic gates (INV 5, NAND2 3, NOR2 2, NOR2B 3, NAND2B 1, MUX2 1,
       XOR2 1, A21OI 2, O21AI 2), 4 BUF2, one clock gate on ``clk`` with 2
       scan flops, 7 ties
     - one in each 150 µm window of the rows, at the centre of its logic,
       and more at the core's edges and beside the halos
   * - 6 dense (``s``)
     - 26 logic gates (INV 6, NOR2B 6, NAND2B 2, NAND2 3, NOR2 3, MUX2 2,
       XOR2 1, A21OI 2, O21AI 1), 6 BUF2, one clock gate with 2 flops, 8 ties
     - around the bus slave's registers on the east side
   * - 7 on ``hclk`` (``h``)
     - 8 logic gates (INV 2, NAND2 2, NOR2 2, NOR2B 1, MUX2 1), 2 BUF2, one
       clock gate on ``hclk`` with 2 flops, 4 ties
     - among the fabric registers

A change in metal takes spares as follows. A gate's inputs are moved off the
island's ties (NAND2, NAND2B's B and NOR2B's B_N sit high, the rest low), and
its output, open until then, is wired to its loads. A spare flop's D and its
island gate's enable are moved off the tie-low; its reset, scan enable and
clock are already on their trees, and it is spliced into a chain between two
neighbouring flops of its domain, one flop a chain, the shortest chains
first. The version field, ID bits 15:8, is set by moving each bit's wire to
the other cell of its pair (``u_ahb.u_version.g_bit[b].u_high`` and
``u_low``). Every register but those of the capture channel between the data
banks finds 40 gates, 8 buffers and 2 flops within 200 µm, and the bus
slave's registers 70 gates with 32 inversions, 16 buffers and 4 flops within
250 µm (``make spares-spare-check``). The channel's 464 registers, among them
``u_ahb.saturation`` and 43 of LS1's ``w_value``, find theirs only within 306
to 532 µm. The layout keeps at least 0.3 ns of setup slack at every end at
sign-off for such a change to spend.

A change on a capture register's input spends a wire of that length twice.
Release 2.2 measures one: its 450 µm repeater net ``eco2_mac0_reserved_n_2``,
mostly Metal3 (0.128 pF of wire), driven by a spare BUF2, takes 0.485 ns at
the slow corner from the buffer's input to its load, 0.419 ns in the buffer
and 0.066 ns in the wire, where a BUF2 with a local load takes about 0.19 ns
(flow timing of run p27). Out to an island and back with one gate between
comes to about 1.1 ns. The capture registers' worst setup slack at sign-off
is +0.670 ns (``u_dmem.g_capture[].g_unit[].captured[]``, 256 ends, run p28) and
+0.712 ns for the bus capture registers (``ahb_captured``, 128 ends), so a
change there does not fit in metal. It can be made on the registers' output
side, where the load/store units' paths start with 1.2 ns or more, or in a
base-layer revision with spares inside the channel.

Release 2.2
-----------

Release 2.2 adds the RESERVED register at 0x300C and reads ID 0x4A44_030C
(Jura-DSP partition specification, Release 2.2), made in metal only on
release 2.1's routed database. The top level takes it in place of release 2.1
and changes only its timing views: the cells and their places, fill and
decaps included, the ports, pins, pin order, outline and TopMetal1 stripes are
release 2.1's, and the LEF is byte for byte release 2.1's (``make
eco2-views`` compares them). ``make eco2-views`` writes the views into
``build/eco2/views/`` under the names and by the sessions of the table below.

For the top level:

* The masks that differ from release 2.1's are Metal1 to Metal4 and Via1 to
  Via3, with Metal5 and Via4 where seven changed nets lose old wiring there
  (no new wire is on Metal5). TopMetal1, TopMetal2 and their vias are
  unchanged.
* The scan chains become 747 flops on chains 3 to 6 and 746 on chains 0 to 2,
  with 100 on chain 7; the four spare flops taken are spliced into chains 3
  to 6.
* The setup slack left at every end is reported per class by ``make
  setup-reserve`` on the sign-off run (run p27).

After the change the spare map is release 2.1's less the 61 spares that it
takes from 15 islands (s06, s10, s13, s14, s18, s21, s24, s28, s30, s33, s34,
s46, s47, s52, s64). ``make signoff-checks-eco2`` runs the spare check with
the patch, which reports the inventory left for a next change by register
class.

Release 3.0
-----------

Release 3.0 is release 2.2's function, ID (0x4A44_030C), ports, pin order,
timing at ``clk`` 7.5 ns and wait states on an outline 8% smaller, laid out
anew (Jura-DSP partition specification, Release 3.0). The top level takes
it in place of release 2.2 with a new floorplan and new views: ``make
compact-views`` writes them into ``build/compact/views/`` under the names
and by the sessions of the table below.

For the top level:

* The die is 1,488.00 x 929.88 µm (1,383,661 µm², release 2.2: 1,507,084
  µm²). The six SRAMs stay in one block centred on the south edge.
* The 288 signal pins keep their order and layers on the north edge at a
  pitch of 4.80 µm, each 31.68 µm further west than in release 2.2: pin k
  of the pin order is at x = 55.20 + 4.80 k µm (interface document,
  section Release 3.0).
* The supply pins are 19 VDD and 20 VSS TopMetal1 stripes at release 2.1's
  pitch of 75.6 µm over the full core height, fed at both ends: the 78 feed
  points are listed under ``[power]`` in
  ``signoff/jura_dsp_133mhz_compact.toml`` and checked against the layout
  by ``make feed-points-check``.
* The scan chains are rebuilt by location (table in Test below); test
  patterns come from release 3.0's own netlist. The RESERVED bits are
  ordinary scan flops, and no read word register has the scan-input path of
  release 2.2.
* Release 3.0 has 2,388 spare cells in 69 islands behind nine regional
  clock gates, tied off, and its version field stands beside ``hrdata``. A
  later change in metal opens one region by moving its gate's enable to the
  tie-high beside it (interface document, section Release 3.0, Spare
  regions).

Views
-----

``make views`` writes the hand-off views of the routed layout into
``build/views/``. Each kind of view comes from a session of its own, and the
table gives the make target in ``build/views/`` that writes each file. A
target can also be made alone, for example
``make build/views/liberty_fast_1p32V_m40C.done``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - File
     - Contents
     - Corner
     - Target
   * - ``jura_dsp.gds``
     - the block with its cells and SRAMs merged, fill included
     - none
     - ``jura_dsp.gds``
   * - ``jura_dsp.lef``
     - abstract with the signal pins on Metal2 and Metal4 at the north edge,
       the supply pins on the TopMetal1 stripes, and Metal1 to TopMetal1
       blocked over the whole outline
     - none
     - ``abstract.done``
   * - ``jura_dsp.v``
     - routed netlist with the scan chains
     - none
     - ``abstract.done``
   * - ``jura_dsp_func.sdc``, ``jura_dsp_shift.sdc``
     - constraints of each mode as the block was timed, with the port
       budgets counted from the layout's mean clock arrival
     - none
     - ``sdc_func.done``, ``sdc_shift.done``
   * - ``jura_dsp_slow_1p08V_125C.spef``
     - parasitics at maximum RC, capacitance unit 1.12 pF
     - slow_1p08V_125C
     - ``parasitics.done``
   * - ``jura_dsp_fast_1p32V_m40C.spef``
     - parasitics at minimum RC, capacitance unit 0.88 pF
     - fast_1p32V_m40C
     - ``parasitics.done``
   * - ``jura_dsp_typ_1p20V_25C.spef``
     - parasitics at nominal RC, capacitance unit 1 pF
     - typ_1p20V_25C
     - ``parasitics.done``
   * - ``jura_dsp.spef``
     - the nominal extraction that the corner files scale, read for the
       power figures
     - nominal
     - ``parasitics.done``
   * - ``jura_dsp_slow_1p08V_125C.lib``
     - timing view on the slow corner's parasitics
     - slow_1p08V_125C
     - ``liberty_slow_1p08V_125C.done``
   * - ``jura_dsp_fast_1p32V_m40C.lib``
     - timing view on the fast corner's parasitics
     - fast_1p32V_m40C
     - ``liberty_fast_1p32V_m40C.done``
   * - ``jura_dsp_typ_1p20V_25C.lib``
     - timing view on the typical corner's parasitics
     - typ_1p20V_25C
     - ``liberty_typ_1p20V_25C.done``

The parasitics are extracted as sign-off extracts them, by OpenROAD's
extractor from the routed DEF. The wires are extracted once with the kit's
rules at nominal RC, with the cut resistances of the technology LEF and a
0.1 fF coupling threshold. Each corner's SPEF is that extraction with its
capacitance unit scaled, and resistance is the same at every corner. On the
layout of release 1.0 the three SPEF files hold the same 38,439 nets as
sign-off's SPEF of run p11, with the same capacitance on every net (431.31 pF
in all at nominal, 483.06 pF at slow and 379.55 pF at fast), as
``scripts/views/compare_spef.py`` shows. The views of release 1.0 were first
extracted by the layout tool's own extractor, which gave 2.1% more
capacitance (median +6.6% per net). Their Liberty arcs differ from the
present ones by up to 55 ps (slow setup at ``pkt_slot[1]``), and their pin
capacitances by up to 1.6 fF. Each timing view is written in a session that
holds only its own corner's libraries and reads only its own corner's SPEF.
We do it that way because with several
corners loaded the fast view would get the slow clock-to-output, which hides
hold misses at the top. The views are written from the functional SDC
without the ports' driving cells, which would otherwise count into every arc.

``make views-check`` holds the views to the routed layout and the RTL, and
runs every check even when one fails.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - What must hold
   * - abstract
     - Every pin of the routed DEF is in the LEF with the same direction, use,
       layer and shapes, and the LEF has no other pin. The LEF's size is the
       die. Every signal pin reaches the north edge, there is a power and a
       ground pin, and no pin shape or obstruction is on TopMetal2. With a
       reference LEF (the released one, for an ECO), the pins' names,
       directions, uses, layers and shapes, the CLASS, SIZE and ORIGIN, and
       the obstructions' layers must also equal the reference's.
   * - timing views
     - At each corner, the Liberty view has exactly the netlist's ports with
       their directions and bus ranges, its clock pins are the clocks of both
       modes (``clk`` and ``hclk``), and its voltage and temperature are the
       corner's. The corner's SPEF has the netlist's ports and the corner's
       capacitance unit.
   * - netlist
     - The netlist is equivalent to the RTL in functional use, by the same
       check as the layout netlist in CI (scan outputs removed, ``scan_en``
       and ``test_mode`` held low).

Placement at the top
--------------------

Every signal pin is on the north edge, in the sequencer's pin order from
west to east: result stream, sample stream, ``clk`` and ``rst_n``, packet and
flags, ``hclk`` and ``hresetn`` with the AHB-Lite bus, then the test ports.
The order is frozen in ``flow/pin_order.txt``. The sequencer abuts the north
edge. The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1
for its grid, so TopMetal2 is free for the top level.

Supply and IR drop
------------------

The supply pins are the block's TopMetal1 stripes, 20 for VDD and 20 for
VSS, 2.2 um wide at a pitch of 75.6 um, running the full core height. The
top level joins them from TopMetal2. The specification's 2% of static drop
per rail is shared between the levels, since their drops add. The block
takes 1%, so the top level's grid from the pads to its TopMetal2 straps may
drop 1%.

The block's figure assumes that the top level feeds each stripe only at its
two ends, through TopMetal2 straps along the north and south edges with a
TopVia2 array at every crossing. A denser TopMetal2 mesh over the block
only lowers the drop. The 80 feed points are listed under ``[power]`` in
the sign-off configuration, and ``make feed-points-check`` holds them to the
routed layout.

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop, full load
     - Block's budget
     - Run
   * - VDD
     - 0.30% (3.63 mV)
     - 1%
     - p11
   * - VSS
     - 0.32% (3.86 mV)
     - 1%
     - p11

The block holds 600 pF of decap cells in releases 1.0 to 2.2 and 195 pF in
release 3.0, placed first around the clock tree and in the MAC and ring logic
(Jura-DSP partition specification, Power and Release 3.0).

Power
-----

The figures are the project's own, measured with the bench's activity on the
routed netlist at typ_1p20V_25C with the typical SPEF view (Power and clock
gating). The macro figures rest on the SRAMs' typical views and are
estimates. The sign-off command's own power figure is higher, because its
timer counts the flops' unconditioned internal-power groups in every state;
the power page takes that apart.

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells (mW)
     - Macros (mW)
     - Total (mW)
     - Standard cells / full load
     - Limit
   * - Full load (FIR kernel, all four slots)
     - 24.784
     - 15.039
     - 39.823
     -
     -
   * - Idle (empty packets, clocks running)
     - 1.601
     - 0.219
     - 1.820
     - 6.5%
     - 15%
   * - Partial load (one MAC unit busy)
     - 6.805
     - 3.189
     - 9.994
     - 27.5%
     - 60%

These come from layout run p11 at commit 706a242 (``make power power-table``
with ``POWER_SPEF=build/views/jura_dsp_typ_1p20V_25C.spef``), whose SPEF was
still the layout tool's extraction. With the SPEF view that equals
sign-off's extraction, the same layout gives 24.647 mW at full load, 1.595 mW
idle (6.5%) and 6.765 mW at partial load (27.4%), at commit 69d5371.

Release 1.1 on its own layout and SPEF view (own checks of the ECO, commit
1b400fc, ``make signoff-checks-eco1``):

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells (mW)
     - Macros (mW)
     - Standard cells / full load
     - Limit
   * - Full load
     - 24.676
     - 15.040
     -
     -
   * - Idle
     - 1.607
     - 0.219
     - 6.5%
     - 15%
   * - Partial load
     - 6.779
     - 3.189
     - 27.5%
     - 60%

Release 2.0 at 133 MHz, on its own layout and SPEF view (own checks of the
grade at commit 5824f33, ``make signoff-checks-133mhz``). The bench runs
``clk`` at 7.48 ns, 0.27% faster than the grade's 7.5 ns, so these figures
err on the high side:

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells (mW)
     - Macros (mW)
     - Standard cells / full load
     - Limit
   * - Full load
     - 30.764
     - 17.426
     -
     -
   * - Idle
     - 2.065
     - 0.254
     - 6.7%
     - 15%
   * - Partial load
     - 8.623
     - 3.699
     - 28.0%
     - 60%

Release 2.1 at 133 MHz, on its own layout and SPEF view (own checks on the
layout of commit 294535f, ``make signoff-checks-spares``, run p24), the bench
again at 7.48 ns:

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells (mW)
     - Macros (mW)
     - Standard cells / full load
     - Limit
   * - Full load
     - 31.005
     - 17.426
     -
     -
   * - Idle
     - 3.052
     - 0.254
     - 9.8%
     - 15%
   * - Partial load
     - 9.015
     - 3.700
     - 29.1%
     - 60%

Release 2.1's idle power is 0.988 mW above release 2.0's. By group of
instances (``make power-groups-spares``, on the idle runs' instance tables of
both releases, run p27):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells, release 2.0
     - Cells, release 2.1
     - Idle, release 2.0 (mW)
     - Idle, release 2.1 (mW)
     - Change (mW)
   * - Clock tree
     - 1,123
     - 1,789
     - 1.662
     - 2.502
     - +0.840
   * - Spare clock gates
     - 0
     - 72
     - 0
     - 0.138
     - +0.138
   * - Other logic
     - 35,362
     - 33,344
     - 0.027
     - 0.037
     - +0.010
   * - Spare logic, flops and ties
     - 0
     - 2,311
     - 0
     - 0.0003
     - +0.0003

Clock gates, flops, macros and fill are unchanged. The milliwatt is the clock
that reaches the spare clock gates. Their 72 clock pins toggle every cycle at
every workload, all over the core, so the tree's free-running part grew to
reach them: its switching power rose from 0.795 to 1.244 mW and its internal
power from 0.867 to 1.258 mW, and the gates' own clock pins take 0.138 mW.
The other spares are static (inputs tied, flops behind closed gates) and only
leak. A later base-layer revision would feed the spare clock gates from one
ordinary clock gate per region, with its enable on a metal-programmable tie
pair like the version bits, so that the branches to the islands stay still
until a change opens one. Release 2.2 takes 4 of the 72 gates.

Release 2.2 at 133 MHz, on its own layout and SPEF view (own checks on the
layout of commit d0b9c28, ``make signoff-checks-eco2``, run p27), the bench
again at 7.48 ns:

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells (mW)
     - Macros (mW)
     - Standard cells / full load
     - Limit
   * - Full load
     - 31.037
     - 17.426
     -
     -
   * - Idle
     - 3.067
     - 0.254
     - 9.9%
     - 15%
   * - Partial load
     - 9.031
     - 3.700
     - 29.1%
     - 60%

Clocks as built
---------------

``clk`` (115 MHz) and ``hclk`` (50 MHz) are asynchronous, and the block holds
all crossings between them itself. During scan shift both come from the
tester at 25 MHz and may run in phase. Each has a tree of its own from its
pin on the north edge. The port budgets count from the mean clock arrival at
the block's registers, so the top level balances its own clock to that
arrival, which the Liberty views include. The table gives the arrival at the
registers (insertion delay from the pin), the spread of the registers on
port paths around the mean, and the worst clock slew at a register, from
sign-off run p11 (``make timing-paths``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Registers
     - Mean arrival (ns)
     - Earliest, latest (ns)
     - Port registers from the mean (ns)
     - Clock slew at a register, worst (ps)
   * - slow_1p08V_125C
     - ``clk``
     - 5,054
     - 1.827
     - 1.717, 2.008
     - 0.181 (limit 0.5)
     - 104.6
   * - slow_1p08V_125C
     - ``hclk``
     - 100
     - 0.853
     - 0.821, 0.869
     - 0.032 (limit 0.6)
     - 65.3
   * - typ_1p20V_25C
     - ``clk``
     - 5,054
     - 1.149
     - 1.087, 1.258
     - 0.109
     - 66.7 (limit 150)
   * - typ_1p20V_25C
     - ``hclk``
     - 100
     - 0.529
     - 0.498, 0.538
     - 0.031
     - 42.6 (limit 150)
   * - fast_1p32V_m40C
     - ``clk``
     - 5,054
     - 0.760
     - 0.719, 0.827
     - 0.066
     - 43.6
   * - fast_1p32V_m40C
     - ``hclk``
     - 100
     - 0.341
     - 0.314, 0.350
     - 0.027
     - 28.3

The six SRAM clock pins are sinks of the ``clk`` tree like the flops. The 170
clock gates are reached 0.85 to 1.1 ns before their registers at the slow
corner, which leaves their enables at least 1.18 ns of setup slack.

In release 2.0 (sign-off run p20, ``make signoff-reports-133mhz``) the
``clk`` registers' arrival is 1.734 ns on average at the slow corner, 1.098 ns
at typical and 0.733 ns at fast; the port registers lie within 0.130 ns of
the mean at slow (limit 0.5 ns), and the worst clock slew at a register is
84.1 ps at slow and 54.2 ps at typical. The registers span 1.603 to 2.449 ns
at slow because the data banks' capture registers are clocked about 0.4 ns
late on purpose, and the coefficient banks' clock pins sit four levels up
the tree (Jura-DSP partition specification, Release 2.0). ``hclk`` arrives at
0.911 ns on average at slow.

Resets
------

``rst_n`` is sampled inside the block and must stay low for at least 16
``clk`` cycles with ``clk`` running. The block synchronizes its assertion as
well as its release, so the SRAM enables drop one edge before any core flop
is cleared. ``hresetn`` must be released in step with ``hclk``, as AHB
defines. Either reset may be asserted alone, and no port accepts a transfer
while the logic behind it is in reset (Jura-DSP interface).

The sequencer's side
--------------------

The sequencer holds ``pkt_slot`` and ``pkt_rot`` stable while ``pkt_valid``
is high and ``pkt_ready`` is low. It drains the pipeline with four empty
packets. A packet may be chosen from the flags of a packet at least six
places before it, and the packets in between must not write those flags.

Test
----

There are eight scan chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 6 hold the core domain and chain 7 the fabric domain. Their lengths differ
by release, as the scan-shift check counted them on each routed netlist in
the runs named:

.. list-table::
   :header-rows: 1

   * - Release
     - Chains 0 to 6 (``clk``)
     - Chain 7 (``hclk``)
     - Spare flops on no chain
     - Run
   * - 1.0
     - 722 each
     - 100
     - none
     - p12
   * - 1.1
     - 722, 722, 722, 723, 722, 723, 722 (the two SATURATION registers on
       chains 3 and 5)
     - 100
     - none
     - p13, p14
   * - 2.0
     - 746 each
     - 100
     - none
     - p20, p21
   * - 2.1
     - 746 each
     - 100
     - 144
     - p24, p31
   * - 2.2
     - 746, 746, 746, 747, 747, 747, 747 (the four RESERVED registers on
       chains 3 to 6)
     - 100
     - 140
     - p27, p31
   * - 3.0
     - 746, 747, 746, 747, 746, 747, 747
     - 100
     - 138
     - p34

Shift with ``scan_en`` and ``test_mode`` high and both resets inactive.
``test_mode`` also bypasses the reset synchronizers, so that the tester
controls the resets directly.

In release 2.2 the scan enable (SCE) of the read word registers
``u_ahb.read_data[3:0]`` is ``scan_en`` or the RESERVED read clear, and their
scan input (SCD) is the chain's bit while ``scan_en`` is high and the
RESERVED bit while it is low (Jura-DSP partition specification, Release 2.2,
The change in metal). The read clear is high when the core holds a valid
bus read (``u_dmem.ahb_read_valid``) whose word address decodes 0xC03. In a
capture cycle whose state decodes such a read, these four registers
therefore load SCD, the RESERVED bits, instead of D, where their clock gate
opens. A pattern set made from release 2.1's netlist expects D there and
would fail on release 2.2, and its chains 3 to 6 are one flop short. The
test patterns of release 2.2 are therefore generated from release 2.2's own
netlist, with its chain lengths above.

The SRAMs' BIST ports are tied off in the wrappers, so memories are tested
with functional patterns through the AHB-Lite port, with ``clk`` running.
In releases 1.0 and 1.1 (``clk`` 8.695 ns) a word access takes about 8.5
``hclk`` cycles, 170 ns at 50 MHz, with the crossing into the core clock and
back, and 16 back-to-back writes or 16 reads take about 136 cycles. The
table gives those releases' figures. At ``clk`` 7.5 ns (releases 2.0 to 3.0)
an access of the write-and-read-back pattern takes about 8.25 ``hclk``
cycles, 165 ns: back-to-back writes take 7 and 8 cycles in turn, and reads
9, as the stages of the interface document's section Wait states give. At
that clock, 16 back-to-back writes take about 120 cycles and 16 reads about
140. The six memories hold 2,560 words.

.. list-table::
   :header-rows: 1

   * - Test (releases 1.0 and 1.1)
     - Accesses
     - ``hclk`` cycles
     - Time at 50 MHz
   * - one pattern, write every word and read it back
     - 5,120
     - 43,520
     - 0.87 ms
   * - March C-, 10 accesses a word
     - 25,600
     - 217,600
     - 4.35 ms
