Jura-DSP partition specification
================================

Jura-DSP is the execution half of a clustered VLIW fixed-point DSP core. The
program sequencer, our north neighbour, fetches and decodes packets and hands
us one packet per cycle. Each packet has four 24-bit slots and a 2-bit ring
rotation. Slots 0 and 1 go to the load/store units LS0 and LS1, slots 2 and 3
to the ALU/MAC units MAC0 and MAC1. The partition is hardened on IHP SG13G2 as
one flat block, ``jura_dsp``, at 115 MHz, with six SRAM macros. There is one
level and no sub-partition, so there is no flat-timing step across levels.

The RTL, the pin order and the outline are frozen. A later change to any of
them needs a reason from a report, a review or a failing test. Release 1.1
is such a change: the SATURATION register, made as a functional ECO on the
routed layout of release 1.0 (see Release 1.1: saturation status).

What the ports and registers do is specified in the interface document
(Jura-DSP interface). This document covers how the block is built: units,
pipeline, memories, clocks and resets, timing budgets, floorplan, test and
power. The Python model in ``model/`` is the reference for every result.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Packet port
     - ``jura_port``
     - port register, one-entry skid register, registered ``pkt_ready``,
       pre-decoded IN and OUT counts
   * - Decode and control
     - ``jura_decode``
     - slot decode, pipeline valid bits, ``advance``, freeze flops,
       deferred LS1 access, AHB memory slot, flags
   * - Load/store units
     - ``jura_ls_unit`` x2
     - address unit (linear, modulo, bit-reverse), private bank of 32-bit
       registers, bank select and X hold register
   * - ALU/MAC units
     - ``jura_mac_unit`` x2
     - two 16x16 signed-fraction multipliers, 40-bit accumulate, add, shift,
       round, saturate, private bank of 40-bit accumulators, coefficient
       pointer, X hold register
   * - Ring register file
     - ``jura_ring``
     - four ring banks of 32-bit registers behind the 4x4 read and write
       switch
   * - Register bank
     - ``jura_regbank``
     - one parameterized bank, used for every private and ring bank, with a
       clock gate per entry
   * - Data memory
     - ``jura_dmem``
     - four interleaved 512x32 banks, capture registers at the macro pins
   * - Coefficient memory
     - ``jura_cmem``
     - two 256x32 banks, one per MAC unit
   * - Stream FIFOs
     - ``jura_stream_in``, ``jura_stream_out``
     - four-entry AXI4-Stream sample and result FIFOs
   * - Bus slave
     - ``jura_ahb``
     - AHB-Lite slave, ID and STATUS, request/acknowledge crossing with flush
   * - Resets
     - ``jura_reset_sync``
     - core reset sequencer with the scan bypass
   * - Wrappers
     - ``jura_clock_gate``, ``jura_sync``, ``jura_sram_512x32``,
       ``jura_sram_256x32``
     - every clock gate, synchronizer and SRAM sits behind one of these

Every register bank has ``REG_ENTRIES`` entries, set in ``jura_pkg``. The
choice is made from the cell count, in the section on register entries below.

Pipeline
--------

Edge 0 is the clock edge at which a packet is accepted. The packet then sits
in the port register, which is stage R.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ends at edge
     - Load/store slots
     - ALU/MAC slots
   * - P
     - 0
     - packet captured in the port register
     -
   * - R
     - 1
     - decode, register read through the ring switch, address unit, bank
       select, SRAM address and write data, pointer update
     - decode, register read, coefficient bank address, coefficient pointer
       update
   * - M
     - 2
     - SRAM access, read data captured at the macro
     - coefficient read data captured, operands carried
   * - X
     - 3
     - bank select, X hold register
     - two 16x16 products, Q31, sign-extended to 40 bits; ALU result
   * - W
     - 4
     - write-back
     - accumulate (one-cycle loop), write-back, flags

The pipeline moves one step at every edge where ``advance`` is high, and
every stage moves together. ``advance`` is high when the port register holds
a packet, no freeze flop is set, and the FIFOs can serve the packet's IN and
OUT. The IN and OUT counts are decoded when the packet is captured, so
``advance`` is a few gates from flops. It gates every pipeline register and
every write-back, and it is the main late signal of the block, since it feeds
about a thousand clock-gate enables.

Memory reads and the freeze hazard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An SRAM read is launched only at an advance edge, as its packet leaves R.
Its data is captured at the next edge, whatever the pipeline does, into a
register owned by the requester and placed at the macro's pins. Each data
bank has one capture register for LS0 and one for LS1, each coefficient bank
one for its MAC unit, and AHB reads have one of their own.

The next read of the same requester can be launched while the previous
packet is still in X. If the pipeline then freezes, that read's data lands in
the capture register while X still needs the old word. Each LS and MAC unit
therefore has an X hold register. At every edge where the pipeline does not
advance and a packet sits in X, the hold register takes the X-stage word
(unless it already holds it), and X uses the held copy until the next
advance. Because a requester launches at most one read per packet and only at
advance edges, a packet's word is always either in the capture register or
in the hold register while the packet needs it.

Bank conflicts
~~~~~~~~~~~~~~

When LS0 and LS1 of one packet address the same data bank, the conflict is
found in R from the pointers as read there, which already include the
previous packet's pointer update. LS0's access is made as the packet leaves
R. LS1's address, write data and direction are saved in a deferred-access
register at that edge, and a freeze flop is set, so the next cycle is frozen
and the saved access is made in it. The stall therefore comes from a flop,
even though the conflict cannot be known one stage early.

AHB memory accesses
~~~~~~~~~~~~~~~~~~~

An AHB access to a data or coefficient bank is given a frozen cycle of its
own, set from a flop, in which the bank is driven from the core's copy of the
request. A deferred LS1 access and an AHB access never share a cycle. In
release 1.1 a read of SATURATION takes the same grant and frozen cycle and
enables no bank.

Arithmetic
----------

Operands are Q15. Each product is shifted to Q31 and sign-extended into a
40-bit accumulator with 8 guard bits, so -1.0 times -1.0 gives +1.0 without
saturation (Programmable DSP Architectures, the lecture's section on
fractional arithmetic). Saturation happens only at write-back to a 32-bit or
16-bit destination, after round-half-up. The interface document gives every
operation bit for bit.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_dmem.u_bank0`` to ``u_bank3``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - samples and results, word address bits 1:0 select the bank
   * - ``u_cmem.u_bank0``, ``u_bank1``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - coefficients of MAC0 and MAC1

The wrappers tie the BIST inputs inactive, the byte mask to all ones, and
``A_DLY`` high as the macro's datasheet asks.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain contents
   * - core
     - ``clk``
     - 8.695 ns (115 MHz)
     - pipeline, banks, streams, core side of the crossing
   * - fabric
     - ``hclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - AHB-Lite slave and its side of the crossing
   * - shift
     - ``clk`` and ``hclk``
     - 40 ns (25 MHz)
     - scan shift

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. OCV is 5%.
Setup is closed at slow_1p08V_125C, hold at both slow_1p08V_125C and
fast_1p32V_m40C, and power is measured at typ_1p20V_25C. Hold into the SRAMs
binds at the slow corner, where the macros ask about 0.92 ns on the address
against 0.38 ns at the fast corner, so the flow repairs hold at both corners.
At the fast corner the SRAM view is characterized at -55 C and is paired with
the -40 C cells.

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1). Clock gates are ``sg13g2_slgcp_1``
behind ``jura_clock_gate``, with the test enable on ``scan_en``.

Core reset
~~~~~~~~~~

An asynchronous reset of the core would clear the flops that drive the SRAM
addresses and enables at an arbitrary time, so that an enabled macro could
see its address change inside its hold window and damage a stored word. The
core reset is therefore synchronized on both edges. ``rst_n`` passes two
flops without reset, the second of which is ``mem_enable`` and is ANDed into
every SRAM enable. One edge later a third flop gives ``core_rst_n``, the
asynchronous reset of every core flop, whose release and assertion are timed
as recovery and removal. In ``test_mode`` the chain is bypassed and ``rst_n``
drives both outputs.

Fabric reset and the crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-facing flops take ``hresetn`` directly, because the bus releases it
in step with ``hclk`` and a master may start a transfer in the first cycle
after. The crossing is a four-phase request/acknowledge handshake. The fabric
holds address, data and direction in registers without reset, so a fabric
reset cannot change them while the core may be copying them. On the cycle
after it sees the synchronized request, the core copies them into its own
registers and drives the SRAMs only from those. A copied request always
completes.

A fabric reset clears the request but not an access that the core has
already taken, whose acknowledge can come later. To keep that acknowledge
from completing a new access, ``hresetn`` sets a flush request. The core
acknowledges it only when it is idle with the synchronized request and its
own acknowledge low, and the fabric raises no new request until the flush
handshake is over. Meanwhile it holds memory accesses with wait states.

Each reset reaches the other domain only as a level through a two-flop
synchronizer, and is used there only as a synchronous input. So no
asynchronous reset edge is sampled by flops of the other clock.

Register entries
----------------

``REG_ENTRIES`` moves area more than anything else, and the specification
allows 6 to 12 entries at unchanged throughput. The full RTL was synthesized
at every even size (synthesis at the slow corner, ``make entries-trial``, RTL
of commit c026774):

.. list-table::
   :header-rows: 1

   * - ``REG_ENTRIES``
     - Logic cells
     - All cells
     - Flops
     - Clock gates
     - Cell area (um2)
   * - 6
     - 22,525
     - 23,812
     - 3,510
     - 122
     - 362,606
   * - 8
     - 24,367
     - 25,664
     - 4,058
     - 138
     - 403,699
   * - 10
     - 26,583
     - 28,017
     - 4,606
     - 154
     - 449,122
   * - 12
     - 28,296
     - 29,875
     - 5,154
     - 170
     - 489,320

Logic cells leave out buffers and tie cells. Each pair of entries adds about
1,000 cells and 43,000 um2, far more area per cell than the rest of the
logic, because an entry is 272 flops and their read multiplexers. The
planned size of about 30,000 cells is met most closely at 12 entries, so
``REG_ENTRIES`` is 12. The outline below is derived from the synthesis at 12
entries. The register specifier has a 4-bit index, so indices 12 to 15 are
the reserved encodings.

Timing budgets
--------------

All budgets are at slow_1p08V_125C with 5% OCV, and count from the mean
clock arrival at the registers. Synthesis, layout and sign-off read the
same cell Liberty, the flow platform's (revision 0.1.3).

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Left for the logic
   * - register to register, ``clk``
     - 8.695 ns less 0.261 ns uncertainty
     - 8.43 ns less clock-to-output and setup
   * - SRAM read data to its capture register
     - clock to ``A_DOUT`` 6.38 to 6.55 ns, 6.9 ns with the 5% derate
     - about 1.3 ns for the wire and the setup, so no gate sits in between
   * - packet inputs to the port register
     - 3.5 ns input delay
     - 4.9 ns
   * - packet outputs (``pkt_ready``, ``pkt_flags``)
     - 3.5 ns output delay
     - 4.9 ns from the clock, driven straight from flops
   * - stream ports
     - 4.3 ns in and out
     - 4.1 ns
   * - AHB-Lite ports and ``hresetn`` recovery
     - 9 ns of the 20 ns period, 0.6 ns uncertainty
     - 10.4 ns
   * - crossings between ``clk`` and ``hclk``
     - ``set_max_delay`` of one ``clk`` period, hold cut
     - into the first synchronizer stage or a qualified holding register
   * - ``rst_n`` to the first synchronizer flop
     - ``set_max_delay`` of one ``clk`` period
     - asynchronous input
   * - test ports, every port in shift
     - 40% of the 40 ns shift period
     - 24 ns less uncertainty

The SRAM read path binds the M stage, which is why every read goes straight
into a capture register at the macro pins. Hold into the SRAMs binds at the
slow corner, where the address asks about 0.92 ns, and the flow repairs hold
at both corners with a margin of 0.1 ns.

The accumulate loop (bank read of the one-hot selected accumulator, 40-bit
add, bank write) and the ring switch on the way from the port register to the
SRAM address are the longest logic paths. Synthesis at 7.0 ns met every logic
path, so the logic has about 1.7 ns to spare before layout.

Wire parasitics and the ECO targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every layout stage times each corner with the wire RC that sign-off uses
there. Sign-off extracts once with the kit's rules at nominal and the
technology LEF's cut resistances (20 ohm a via from Via1 to Via4), then
scales the capacitance to 1.12 times at the slow corner and 0.88 times at the
fast one, leaving resistance as it is. The flow scales the platform's layer
values by the same factors during placement, tree and global route, and
after detailed routing it extracts with the same rules and cut resistances and
reads the scaled SPEF of each corner. In releases 1.0 to 2.0 that extraction
is the layout tool's own, which gives 2.1% more capacitance than sign-off's
and read release 2.0's worst setup end 78 ps below sign-off (run p22); release
2.1 extracts with openroad on the routed DEF, as sign-off does, and reads the
wires before the SDC in the ECO stage (section Release 2.1). Until run p9 the flow took the nominal values at both corners and
vias ten times lower, and read setup at the slow corner 0.377 ns better than
sign-off (+0.542 against +0.165 ns), so its repairs aimed at the wrong paths.

On the routed layout of run p10, ``make slack-comparison`` sets the flow's
slack of every end against sign-off's. The ten worst ends at each corner and
check agree within 22 ps. On the ends within 0.5 ns of failing, the flow's
slack is at most 9 ps above sign-off's at setup and at most 27 ps above it at
hold. The ECO stage therefore repairs every end whose slack on its own
extraction is below 0.01 ns at setup or 0.03 ns at hold, so that an end it
leaves alone meets sign-off. Away from the critical ends the flow reads lower
slack than sign-off (a median of 72 ps on register inputs at slow setup), which
errs on the safe side. It also leaves the test inputs free, so that it times
the shift paths too, and then reads the reset bypass and the SRAM enables
through the test logic.

Timing exceptions
~~~~~~~~~~~~~~~~~

On the routed layouts of runs p8 and p11, ``make timing-paths`` counts the endpoints of
the timed paths that each exception's ``-from`` and ``-to`` select. A bound
and its hold cut cover the same endpoints and sign-off counts both, so the
bounds add up to its 9,802 excepted endpoints, while case analysis selects no
path and is given by the endpoints that it takes out of timing.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Reason
     - Endpoints
     - What they are
   * - ``func``
     - ``scan_en`` and ``test_mode`` at 0
     - functional use holds both test inputs low
     - 5,324 untimed
     - the scan enable pins of the 5,154 scan flops and 170 clock gates
   * - ``func``
     - bound from ``rst_n``, and its hold cut
     - asynchronous core reset, within one core period
     - 3 + 3
     - the first stage of the core reset synchronizer, and the test-mode
       inputs of the two bypass multiplexers
   * - ``func``
     - bound from ``hclk`` to ``clk``, and its hold cut
     - request, flush request and the held words cross into ``clk``
     - 47 + 47
     - first stages of the two synchronizers, 12 address, 32 data and 1
       direction register, each from its holding register
   * - ``func``
     - bound from ``clk`` to ``hclk``, and its hold cut
     - acknowledge, core reset level and read data cross into ``hclk``
     - 35 + 35
     - first stages of the acknowledge, flush acknowledge and core reset
       synchronizers, and the 32 ``hrdata`` registers from ``read_data``
   * - ``shift``
     - ``scan_en`` and ``test_mode`` at 1
     - scan shift holds both test inputs high
     - 5,324 untimed
     - the scan enable pins of the 5,154 scan flops and 170 clock gates
   * - ``shift``
     - bound from ``rst_n``, and its hold cut
     - in test mode ``rst_n`` clears every core flop
     - 4,735 + 4,735
     - 4,727 clears of core flops, the enables of the six SRAMs, and the
       first stages of the core reset synchronizer and of the fabric's
       synchronizer of the core reset level
   * - ``shift``
     - bound from ``hclk`` to ``clk``, and its hold cut
     - the handshake stays asynchronous in shift
     - 47 + 47
     - as in ``func``
   * - ``shift``
     - bound from ``clk`` to ``hclk``, and its hold cut
     - as from ``hclk`` to ``clk``
     - 34 + 34
     - as in ``func`` but for the core reset synchronizer, which ``rst_n``
       reaches through the bypass in test mode

The shift bound from ``rst_n`` also covers the six SRAM enables, which the
core reset gates but its comment does not name.

Floorplan
---------

The outline is derived from the synthesized netlist at 12 entries (layout
run p3). The standard-cell area, with every flop counted at the size of its
scan flop, is 549,154 um2, and the six macros take 417,857 um2. At the
starting utilization of 53%, the core must hold 417,857 + 549,154 / 0.53 =
1,453,995 um2. A 1.6:1 rectangle of that area, rounded up to whole sites
(0.48 um) and rows (3.78 um), gives a core of 1,525.44 x 956.34 um. The netlist of
the first routed layout (run p5) had 709 um2 more cells, which widened the
core by two sites. That outline is frozen: the core is 1,526.40 x 956.34 um
(``CORE_SIZE`` in ``flow/config.mk``), and with margins of 12.48 um east and
west and 7.56 um north and south the die is 1,551.36 x 971.46 um. The
utilization is 52.8% at the floorplan and 60.5% after the clock tree, repair
and routing.

The six macros form one block, two columns wide and centred on the south
edge. It is 2 x 416.64 + 30 = 863.28 um wide and 191.34 + 100 + 191.34 + 20 +
118.78 = 621.46 um high.

.. list-table::
   :header-rows: 1

   * - Place in the block
     - West column
     - East column
     - Orientation
     - Pins face
   * - bottom, flush with the core's south edge
     - data bank 0
     - data bank 2
     - MX
     - north, into the channel
   * - above a 100 um channel
     - data bank 1
     - data bank 3
     - R0
     - south, into the channel
   * - top, 20 um above
     - coefficient bank 0
     - coefficient bank 1
     - MX
     - north, into the logic band

The pins of all four data banks face one channel, which holds the bank
arbitration and the capture registers and opens west and east. The
coefficient banks face the MAC units. Macros are never turned by 90 degrees,
and each has a 15 um halo.

The logic surrounds the block on three sides in one connected region. The
band above the block is 334.88 um high and the side strips are 331.08 um
wide, so no part of the free area is a narrow strip. At the first placement
the density was 63.8% in the north band, 62.9% in each side strip and 66.2%
in the channel, against 63.6% over the whole core (run p3, after repair).
Timing-driven placement puts the port and decode at the north centre and
the MAC units over their coefficient banks, but it gathers the capture
registers of all four data banks at the channel's east mouth rather than
spreading the load/store units over both mouths. The 30 um gap between the
macro columns then carries much of the traffic from the channel to the north
band, and Metal5 routes cross over the macros, which block only Metal1 to
Metal4. A gap of 60 um drew twice that traffic and more overflow, and
placement regions for the units closed them to every other cell, so the
30 um gap stays (layout runs p4 and p5). The router finished without a
violation.

The 288 pins lie on the north edge at a pitch of 4.80 um, on Metal2 and
Metal4, in the sequencer's pin order from west to east: result and sample
streams, ``clk`` and ``rst_n``, packet and flags, ``hclk`` and ``hresetn``
with the AHB-Lite bus, then the test ports. The order is written in
``flow/pin_order.txt``, which the floorplan reads.

Signals use Metal2 to Metal5. The grid has Metal1 followpins, TopMetal1
stripes 2.2 um wide at a pitch of 75.6 um, which are the block's supply pins,
and Metal5 straps 2.0 um wide at a pitch of 20 um over the macros to reach
their Metal4 supply pins. The top level joins the TopMetal1 stripes from
TopMetal2.

The specification allows 2% of static IR drop on each rail from the pads to
the cells, and the block's drop adds to the top level's. We give the block
1% and leave 1% to the top level's grid down to its TopMetal2 straps. The
block's figure assumes the least that any top level will give: it feeds each
TopMetal1 stripe only at its north and south ends, through TopMetal2 straps
along both edges. Each stripe then carries its share of the current up to
half the core height, 478 um of 2.2 um TopMetal1, and a denser TopMetal2 mesh
only lowers the drop. The sign-off configuration names these 80 feed points
(``[power]`` sources, written by ``scripts/grid/feed_points.py`` from the
routed DEF, which ``make feed-points-check`` compares with it).

Clock trees
-----------

``clk`` enters at x = 423 um on the north edge. It reaches 167 clock gates
(71 on the port's net and 96 behind the register banks' bank gates), 44
ungated flops and the six SRAM clock pins, which are sinks like the flops.
The gates stand beside their flops, centred over the top of the macro block,
so the trunk runs from the pin to there. Every tree net drives at most eight
pins, the kit's fanout limit, and skew is bounded at 150 ps, inside the 2% of
the period (174 ps) around the mean arrival that the port registers need.
``hclk`` enters at x = 951 um and reaches 10 flops and 3 clock gates in the
AHB-Lite slave. After the trees are built, the SDC is read again so that the
port budgets follow the real arrival, and setup and hold are repaired at
both corners.

Test
----

Full scan uses mux-D flops (``sg13g2_sdfrbpq_1``), swapped in after the
floorplan and stitched by location after global placement. There are eight
chains. Chains 0 to 6 hold the core domain, balanced within one flop, and
chain 7 holds the fabric domain, so no chain changes clock. Release 1.0 has
722 flops in each core chain and 100 in chain 7; release 1.1 adds one to
chains 3 and 5. No chain ends on
a synchronizer's first stage. ``scan_en`` reaches the flops through a buffer
tree.

Power
-----

Power is measured on standard cells with bench activity, on the routed
netlist. Full load is a FIR kernel with all four slots busy. Idle is all-NOP
packets with clocks running and must be at most 15% of full load. Partial
load is one MAC unit busy with the other slots idle, at most 60% of full
load. At least 90% of flops sit behind a clock gate. Register-bank entries
are gated by their write enables, pipeline registers by ``advance`` and the
slot's valid bit, and capture registers by their read flags. Operand
registers of idle slots are not clocked, which isolates the multipliers.

Decap cells fill free row space ahead of detailed routing. An AC simulation
of the kit's cells at 1.2 V with the typical models gives 35.5 fF for
``sg13g2_decap_8`` and 17.9 fF for ``sg13g2_decap_4`` (``make
decap-capacitance``). After the tree and repair the free rows take 23,528
decap cells, about 780 pF. We place 600 pF, about three quarters of that and
about three times the 181 pF switched in one cycle at full load (30 mW at
1.2 V and 115 MHz). The slots within 15 um of a clock buffer or clock gate
are filled first, then those in 20 um squares whose registers are mostly
the MAC units' and the ring's, then the rest. On layout run p11 that gave
8,674 cells near the clock tree, 5,508 among the MAC and ring logic and 4,900
elsewhere, 19,082 in all. Fill cells take the gaps that are left. Each decap
cell leaks 0.8 nW at the typical corner.

Release 1.1: saturation status
------------------------------

Software on the fabric side needs to know whether a MAC unit saturated a
write-back during a block of work, without watching ``pkt_flags`` in every
packet. Release 1.1 adds the SATURATION register at AHB address 0x3008 for
this (see the interface document, SATURATION register). It is a functional
ECO on the routed layout of release 1.0: ports, pins, pin order, outline,
macros, grid and the place of every cell of release 1.0 are kept.

Logic
~~~~~

The two bits live in ``u_ahb``, in the core clock domain, outside any clock
gate. Each is set by ``advance`` with its MAC unit's W-stage saturation write
and value, the same terms that load ``pkt_flags`` bits 4 and 5. A read of
0x3008 is decoded on the fabric side as a crossing access, so it gets the
request, the wait states, the ERROR in core reset and the flush of a memory
access. In the core it takes ``ahb_grant`` and its frozen cycle. The word
address 0xC02 hits neither the data banks (bit 11 set) nor the coefficient
pages (bits 11:8 are 0xC), so no bank is enabled. Its value joins the read
word at the D input of ``u_ahb.read_data``, selected by the held
``core_word_address``, and the same ``core_read_valid`` edge clears the bits.
The word then crosses to ``hrdata`` as a memory word does, by the qualified
crossing that already serves it, and no ``hclk`` register samples the live
bits. ``u_dmem.ahb_read_data``, which ends release 1.0's worst setup path, is
not touched.

We rejected a write-one-to-clear register. Software reads 1, a packet of the
next block saturates while the bit is still 1, and the write that follows
clears both, so that saturation is never seen (review E1).

The ID version becomes 0x02. The two new flops are scan flops, one in each of
two core chains, so chains 0 to 6 hold 723, 723 and five times 722 flops.
They stand outside the clock gates: 5,100 of 5,156 flops are gated (98.9%,
against 5,100 of 5,154 in release 1.0).

Both revisions
~~~~~~~~~~~~~~

Release 1.0's RTL, model, bench and layout scripts stay as they are, and
``make`` still rebuilds its database. The RTL, model and bench changes of
release 1.1 are patches in ``eco/``, which ``make eco-src`` applies to a copy
in ``build/eco1/src``; ``eco/design.json`` describes that copy. ``make
eco-synth`` synthesizes it, and ``make eco`` builds the ECO layout from release
1.0's routed database. Release 1.1 has its own sign-off configuration,
``signoff/jura_dsp_eco1.toml``, with the same locked limits, a ``[frozen]``
table and the ECO's own targets.

The ECO layout
~~~~~~~~~~~~~~

No tool computes a functional patch, so ``make eco`` finds the changed logic
itself. It compares the synthesized netlists of both releases endpoint by
endpoint, by function: random patterns, half of them holding a transfer to
SATURATION, find the candidates, and a solver settles each match with a small
enough cone. Synthesis rebuilt much of the register-file multiplexing
without changing it, so a comparison by structure would copy about 17,000
gates where the change needs 65. The gates of the changed cones are copied
into the routed database with every kept cell locked, the gates left without
loads are swept, and the two registers become scan flops in two core chains
and join the nearest clock-tree leaves with room under the fanout limit of 8.
New cells go into free sites, a kept net's far driver feeds new loads
through a tap buffer at the driver, and only the nets whose pins changed are
routed again. Run p13 records the figures: 118 cells added, 8 removed, none
moved or resized, no decap removed.

The ECO's sign-off configuration keeps ports, pins, pin order, outline,
placement and the clock tree frozen against release 1.0's routed DEF. Its
``except`` list names the 8 removed gates and the 2 new registers, which
join the clock tree. Its own targets are that no kept cell moves and that at
most 134 cells are added, one buffer for each of the 67 cells of the
synthesized change.

The worst setup path is still the bank read into ``u_dmem.ahb_read_data``.
Its cells and wires are unchanged, but new wires beside its Metal3 route
cost it 56 ps of coupling (+0.066 ns at slow, run p13).

Release 2.0: the 133 MHz grade
------------------------------

A higher-rate terminal needs more DSP throughput from the same partition.
Release 2.0 runs ``clk`` at 7.5 ns (133.3 MHz, 533 M MAC/s at four MACs a
cycle) with the function of release 1.1 and the same ports, pins, pin order,
outline and supply stripes, so that the top level takes it in place of
release 1.1 and changes only its timing views. The fabric and shift clocks
and the port budgets in ns are unchanged. Releases 1.0 and 1.1 keep their
sources, layouts and sign-off.

Sources
~~~~~~~

The grade's RTL is a folder of complete files, ``rtl_133mhz/``, which began
as release 1.1's RTL. It has one change. In releases 1.x the bus read word
``u_dmem.ahb_read_data`` selected among all six macros ahead of its register,
so its path was the SRAM access plus about 600 µm of wire and a six-way
multiplexer. That was the worst path of release 1.0, and at 7.5 ns it misses
by 1.09 ns (run p16). Now each macro has its own bus capture register
(``ahb_captured``) at its pins, loaded at the edge after the bus access, and
the six-way select runs in the next cycle into ``u_ahb.read_data``, the
register that already took the word a cycle later. A bus access so keeps
its cycle count. A select timed over two cycles was not used: the packet
held in R leaves at the edge after the bus access and may load from the same
macro, whose output then changes before a second capture edge (review S2).

The model, the bench and the cases are release 1.1's. The grade's design
file, ``design_133mhz.json``, runs the bench with ``clk`` at 7.48 ns and
gives 7.5 ns as its target. At exactly 7.5 ns the bench's ``hclk`` falls at
only three ``clk`` phases and the SATURATION sweep of ``test=ahb`` fails
(review S1). The wait states that a bus access takes at 7.5 ns, and the
lowest ``hclk`` for the ``rst_n`` minimum, are in the interface document's
release 2.0 section.

Constraints
~~~~~~~~~~~

``constraints/grade_133mhz/`` holds the SDC of each mode, each from one
variable, ``core_period``: the clock, its 3% setup uncertainty, the test
ports' 40% budgets and the one-period bounds on the reset and the crossings
follow it. The functional SDC holds ``test_mode`` low in the flow as well as
in sign-off. The flow leaves the test ports free so that shift paths get
hold repair, but ``test_mode`` only selects the reset bypass, and left free
it timed its 3.0 ns input budget against the recovery check of every core
flop at 7.5 ns, a path that no mode has. Placement then strung chains of
more than 40 buffers on the reset and ended at -2.67 ns (run p17).

Read capture
~~~~~~~~~~~~

At 7.5 ns the data banks' read capture is the hard limit. At a load of about
15 fF the rising access is 6.78 ns with OCV and the scan flop's setup about
0.31 ns, which leaves about 0.18 ns. In release 1.x almost every ``A_DOUT``
drove one ``sg13g2_buf_1`` and a long wire, and the macro's clock led its
capture registers' by only 0.02 to 0.23 ns (run p16).

Two things fix it. First, ``flow/capture_place.tcl`` puts every register on
an ``A_DOUT`` net in the five rows right outside the macro's halo, in the
order of its pin, before global placement, and keeps it there. ``A_DOUT``
then drives its registers directly, at most 42.6 µm away. Second, every
SRAM's clock leads its capture registers' by at least 0.35 ns (useful
skew). The targets are in ``constraints/grade_133mhz/clock_plan.sdc``, which
only the flow reads. Before the tree they are ideal latencies, so that
placement and its repair are timed with them. After the tree,
``flow/clock_skew.tcl`` builds them and fails the stage if a lead is short.

The lead is taken where it costs nothing. Paths that start at the data
banks' capture registers had at least 3.4 ns of slack, so the data banks'
capture gates get their clock through delay cells (30
``sg13g2_dlygate4sd1_1`` in run p17), and the paths into those macros keep
all their room. Paths that start at the coefficient banks' capture
registers, the multiply into ``x_word`` and ``w_word``, had only 0.18 ns,
while the paths into those macros had more than 5 ns. So each coefficient
bank's clock pin is moved up the tree, four levels behind a buffer of its
own, and arrives early. The plan had asked for the R-stage paths into all
macros to be shortened first to make room for an early macro clock. With
the lead at the data banks taken from the capture side, those paths keep
their room, and on run p17 the worst of them (``A_ADDR``, +0.186 ns, and
``A_DIN``, +0.306 ns) closed without a change to the R stage.

``scripts/timing/clock_groups.tcl`` reports the insertion delay and skew of
each clock group (the registers of each clock gate, each SRAM, the free
registers of each clock) at both corners, after the tree's repair.

Path classes
~~~~~~~~~~~~

The R-stage classes that missed in run p16 (``m_value`` -0.83 ns, the result
FIFO's data -0.68 ns, ``m_b`` -0.49 ns, store data into ``A_DIN`` -0.46 ns,
the load/store private banks -0.20 ns) had slow edges on long wires of a
layout repaired for 8.695 ns. Synthesis, placement and repair at 7.5 ns
closed them with the RTL of release 1.1. So the pre-decoding into the port
register, the one-hot bank selects and the cloning of ``advance`` by region
that the plan held in reserve were not needed, and the R stage is release
1.1's. Run p17 gives the classes before and after, and run p18 the
pre-decode as measured at placement. On the signed-off layout (run p20) the
flow's worst ends are the store data into ``A_DIN`` (+0.338 ns), the bus read
word (+0.398 ns), whose select crosses about 1,000 µm from the SRAMs to the
crossing's read register, and the result FIFO's data (+0.448 ns); sign-off
gives +0.417 ns of setup slack and +0.117 ns of hold.

Reset, scan ends and repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three things that release 1.0 met with room to spare needed work at 7.5 ns
(run p19):

* The core reset. Timing-driven placement buffers the reset net for its
  slack one move at a time and left a chain up to 57 buffers deep. In scan
  shift, ``rst_n`` reaches every core clear through it and must do so within
  one functional period, a path that the flow does not time since it holds
  ``test_mode`` low. ``flow/reset_tree.tcl`` takes the chain out after the
  scan stitch and builds a tree by location, eight loads a net (701 buffers
  in four levels for 4,895 clears); one load that takes the reset inverted,
  the fabric's synchronizer of the core reset level, gets an inverter of its
  own.
* The ends of the scan chains. A chain's last flop drives ``scan_out`` and
  its first takes ``scan_in``, so both are port registers, held within 0.5 ns
  of the mean clock arrival. The data banks' capture registers are clocked
  late on purpose, so none of them may end or start a chain
  (``SCAN_END_AVOID``).
* Repair. At 7.5 ns extraction took up to 0.54 ns from the slack that repair
  had left on the global routes, and hold padding for the data banks'
  slow-corner hold (0.92 ns on the address) landed on the store data's long
  path. Repair now aims at 0.4 ns of setup slack, and hold padding goes only
  where setup keeps 0.4 ns, so that it sits on the short paths.

The closing ECO stage reroutes the nets that its repairs touch (1,015 in
run p20). Release 1.1's review asked that a later ECO keep new wires off the
tracks beside nets within 0.2 ns of failing. This stage does not: the router
has no spacing rule between chosen pairs of nets, and a non-default rule of
double spacing on every rerouted net, the nearest means, was not tried. After
the stage no end is within 0.2 ns of failing (+0.338 ns in the flow,
+0.417 ns at sign-off), so no such net remains on the released layout.

Floorplan
~~~~~~~~~

The outline, pins, macro block, halos and grid are release 1.0's. The
grade's netlist has 30,635 cells against 30,116 and fills 54.4% of the core
less the macros, and the channel, which holds the capture
registers of all four data banks, reads 79.8% against 65.5% overall. The
floorplan check allows the grade two points of utilization and 15 points of
region density, with the reasons in ``flow/config_133mhz.mk``. The channel
routed with no global-route edge short of tracks.

Power and test
~~~~~~~~~~~~~~

Full load rises with the clock: 30.76 mW of standard cells at 133.7 MHz
(the bench's 7.48 ns) against 24.68 mW for release 1.1 at 115 MHz, with
17.43 mW of macros (run p20). Idle is 6.7% of full load and partial load
28.0% (limits 15% and 60%). 5,260 of 5,322 flops are gated (98.8%). The
chains hold 746 flops each in the core and 100 in the fabric domain. Static
IR drop is 0.40% on VDD and 0.42% on VSS.

Sign-off
~~~~~~~~

``signoff/jura_dsp_133mhz.toml`` includes the grade's locked limits and
takes the design file above. Its ``[frozen]`` table keeps ports, pins, pin
order and outline against release 1.0's routed DEF; cells and macros may
move inside. ``make grade-views`` builds the layout and the views, and
``make signoff`` signs off every release.

Release 2.1: spare cells and a metal-programmable version
---------------------------------------------------------

Releases 1.0 to 2.0 have no spare cells, so any change after their masks are
made needs a full new mask set. Release 2.1 is release 2.0 with spare cells
in islands and a metal-programmable version field in its base layers, so that
a later change can be made in metal only. The function, the ID value
(0x4A44_020C), the ports, pins, pin order, outline, supply stripes and every
target of the grade are release 2.0's. The next change will be made on this
release's routed database and signed off with its base layers frozen, so this
release is judged by whether that change finds the spares it needs within
reach and the setup slack it needs to spend. Releases 1.0, 1.1 and 2.0 keep
their sources and layouts and rebuild bit for bit.

Sources
~~~~~~~

``rtl_133mhz_spares/`` is a folder of complete files that began as release
2.0's RTL. Its one change is the version field: ID bits 15:8 come from
``jura_version_field`` in the bus slave, which holds a ``sg13g2_tiehi`` and a
``sg13g2_tielo`` for each bit, side by side, with the bit wired to one of
them. Synthesis keeps the sixteen cells by ``dont_touch``, as it keeps the
clock gates; the layout flow places each bit's tie-low beside its tie-high
and keeps both, with their nets, out of the tie repair. The model, bench and
cases are release 1.1's, through ``design_133mhz_spares.json``, as for
release 2.0.

What a change in metal must find
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change in metal can neither resize a cell nor add one. Its logic must come
from spares within reach of the registers it changes, and it spends setup
slack that it cannot win back (release 1.1's ECO took 60 ps at sign-off from
a path whose cells and wires it never touched). The spares are sized to the
change that the plan names (``flow/spare_targets.txt`` holds the table):

.. list-table::
   :header-rows: 1

   * - Registers
     - Within
     - Spares
   * - every register of each unit (the registers whose names share their
       first level: ``g_ls[0]``, ``u_ring``, ``u_ahb`` and so on)
     - 200 µm
     - 40 logic gates, 12 of them usable as inverters; 8 buffers; 2 flops
       behind a clock gate on ``clk``
   * - every register of the bus slave, ``u_ahb.*`` (a change of release
       1.1's size: 65 gates, 32 of them "d and not s", 2 registers)
     - 250 µm
     - 70 logic gates, 32 inversions; 16 buffers; 4 flops
   * - every register on ``hclk``
     - 150 µm
     - 8 logic gates; 2 flops behind a clock gate on ``hclk``

Distance is routed distance, taken as the Manhattan distance between cell
centres. A logic gate is any spare but a buffer, tie, flop or clock gate.
INV, NAND2, NOR2, NAND2B and NOR2B count as usable as inverters (one input
moved off its tie makes one); INV, NAND2B and NOR2B count as inversions (a
"d and not s" is one NOR2B). The registers of the capture channel between the
data banks (464 in run p23) are not held to the table, since no island may
stand there; the spare check lists each with the distance at which its
inventory would be met.

Islands
~~~~~~~

``flow/spare_islands.tcl`` makes the islands at the end of global placement,
on the legalized placement:

1. Windows of 150 µm cover the core. A window takes an island if at least
   30% of it may hold one: outside every macro, its 15 µm halo and 20 µm
   beyond (the five rows of capture registers), and outside the channel.
2. Each island stands at the centre of its window's placed logic, or the
   nearest point that may hold it.
3. Where a register of the bus slave lacks its row, the nearest standard
   island within reach takes the dense mix, or a dense island is added
   beside it; where a fabric register lacks its row, an island on ``hclk`` is
   added; where any register lacks its unit's row, a standard island is
   added at the centre of the lacking registers near it.

Reach is judged 20 µm short of the table's distances, since an island's
cells stand up to about that far from its centre once legalized. The mixes
follow from the table. A register between two islands 150 µm apart finds
both within 200 µm, so a standard island carries half a unit's row; each
input takes a tie pin and a tie drives eight (the kit's fanout limit), so the
logic is inverters and two-input gates mostly:

.. list-table::
   :header-rows: 1

   * - Mix
     - Logic gates
     - Buffers
     - Flops
     - Ties
   * - standard
     - 20: INV 5, NAND2 3, NOR2 2, NOR2B 3, NAND2B 1, MUX2 1, XOR2 1,
       A21OI 2, O21AI 2 (14 usable as inverters, 9 inversions)
     - 4 BUF2
     - 2, behind one clock gate
     - 7
   * - dense (bus slave)
     - 26: INV 6, NOR2B 6, NAND2B 2, NAND2 3, NOR2 3, MUX2 2, XOR2 1, A21OI 2,
       O21AI 1 (20 usable as inverters, 14 inversions)
     - 6 BUF2
     - 2, behind one clock gate
     - 8
   * - ``hclk``
     - 8: INV 2, NAND2 2, NOR2 2, NOR2B 1, MUX2 1
     - 2 BUF2
     - 2, behind one clock gate on ``hclk``
     - 4

Run p23 placed 72 islands: 45 in windows (4 of them upgraded to the dense
mix), 18 standard islands added where registers at the core's edges and
beside the halos lacked their row, 2 dense islands added, and 7 on ``hclk``,
whose 100 registers (the holding registers of the crossing among them)
spread over the east side. They hold 2,383 cells and
29,921 µm²: 1,392 logic gates, 286 buffers, 144 flops, 72 clock gates and
489 ties. The plan's estimate was about 1,200 cells and 18,000 µm². The
difference is the ties (a fifth of the cells), the islands added at the
edges, where a register sees only one window's island, and the table being
held at every register rather than at one point of each unit. Trials of other
window sizes and mixes gave more cells (``flow/config_spares.mk``, run
p23).

Every spare and its ties are named ``spare_<island>_<role><k>``, and the
spare map (``spare_map.tsv`` in the layout's reports) lists each island's
clock, place and cells.

Connections and protection
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Logic and buffer inputs are tied through the island's own ties: NAND2
  inputs, NAND2B's B and NOR2B's B_N high, all others low, so that a NAND2,
  NAND2B or NOR2B becomes an inverter when one input is moved. Outputs are
  left open.
* Each island's flops are clocked through its clock gate, whose enable is
  tied low; the gate's clock joins a gate on the clock's own tree (``clk``,
  or ``hclk`` for the ``hclk`` islands). RESET_B joins the reset of the
  nearest register of its domain (the core reset, or ``hresetn``), and SCE
  and the gate's test enable join the scan enable, all before the scan
  enable, reset and clock trees are built, so those trees count them (review
  B4). D and SCD are tied low, so Q stays 0 in every mode.
* The scan stitch skips ``spare_`` cells: the chains are release 2.0's, 7 x
  746 and 100 (review B1).
* Logic, buffers and ties are ``dont_touch`` from their creation, which keeps
  them out of the tie repair and the resizer. The clock gates and flops stay
  free until the clock tree is built, since the tree builder reconnects their
  clock pins; then ``flow/spare_protect.tcl`` makes every spare and version
  cell ``dont_touch`` and fails the stage if a spare was lost or changed
  against the spare map (review B2).

A later change that takes a spare flop rewires its D and its island gate's
enable in metal and splices the flop into a chain between two neighbouring
flops of the same domain, one flop a chain, the shortest chains first; its
reset, scan enable and test enable are already on their trees, and its clock
gate already on the clock tree. A change that sets another version moves the
bit's wire to the other cell of its pair.

Timing reserve and the closing stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Repair aims at 0.4 ns, as in release 2.0, and the layout keeps at least
0.3 ns of setup slack at every end at sign-off (review B3), checked by
``make setup-reserve`` on the sign-off timing of every mode and corner. The
closing ECO stage (``ECO_MINIMAL``) counts an end as a miss under the
reserve, repairs only the kinds of miss it finds, setup to 0.35 ns, and keeps
every cell that the repair leaves unchanged in its place, so that only new
and resized cells move. It lists the nets it routes again
(``eco_rerouted_nets.txt``): 25 in run p24, against 1,780 for release 2.0's
stage on the database of run p23. With openroad's extraction in the route and
ECO stages the flow's worst ends agree with sign-off's within 4 ps (run p24;
78 ps on release 2.0, run p22), so the reserve is judged on the same wires in
both.

Floorplan
~~~~~~~~~

The outline, pins, macros and grid are release 2.0's. The netlist fills 54.2%
of the core less the macros before placement, and 57.1% with the spares read
from the placed layout (run p23). The floorplan check bounds the figure with
the spares at 53 +- 4.5 points; the reason is in ``flow/config_spares.mk``.
The region-density bound stays the grade's 15 points.

Sign-off
~~~~~~~~

``signoff/jura_dsp_133mhz_spares.toml`` includes the grade's locked limits,
runs the patched bench of release 1.1 and keeps ports, pins, pin order and
outline against release 2.0's routed layout. ``make spares-views`` builds
release 2.1 and its views; ``make signoff`` signs off all four releases and
adds the spare check and the setup reserve to release 2.1's own checks.

Release 2.2: reserved-opcode status, a change in metal
------------------------------------------------------

Up to release 2.1 a reserved opcode executes as NOP and nothing records it,
so a program built for another encoding, or a corrupted program word, runs on
silently. Release 2.2 keeps the NOP and adds the RESERVED register at AHB
0x300C, one bit a slot, read to clear like SATURATION; the ID reads
0x4A44_030C (interface document, section Release 2.2). It is the change that
release 2.1's spares were placed for: it is made in metal only on release
2.1's routed database, with the same cells in the same places, fill and decaps
included, and the same ports, pins, pin order, outline and supply. Every
target of the grade holds unchanged. Releases 1.0 to 2.1 keep their sources
and rebuild bit for bit.

Sources
~~~~~~~

The RTL, model and bench changes are patches in ``eco2/``. ``make eco2-src``
applies them to a copy in ``build/eco2/src``: the RTL to release 2.1's, the
model and bench to release 1.1's patched copy. ``eco2/design.json`` describes
that copy, and ``make eco2-synth`` synthesizes it; sign-off's ``equiv`` takes
that netlist as the reference of the patched layout.

In the RTL the bus slave gains the four bits, each behind a clock gate of its
own whose enable is the bit's set or a read of 0x300C, loading the set, so a
bit set at the clearing edge stays. The top level forms each slot's set from
``advance`` and the port register's opcode field, the terms that the change in
metal can reach. The read word takes RESERVED at word 0xC03 beside SATURATION
at 0xC02, and the fabric decode answers 0x300C as it answers 0x3008.

The change in metal
~~~~~~~~~~~~~~~~~~~

``eco2/metal_change.txt`` gives the change gate by gate: each spare with its
function and island, and each pin with the net it moves to. It was written by
hand from release 2.1's routed netlist and the 2.2 RTL; no tool computes it.
It takes 31 logic gates, 22 buffers, four flops and their four clock gates
from 15 islands, and rewires pins of 23 existing cells, 186 pins in all. Its
rules come from the review of the plan (review M1 to M5):

* No gate goes in series on the SATURATION word compare or on the select
  nets that it drives, which carry the block's worst ends
  (``u_ahb.read_data[9]`` at +0.360 ns in release 2.1). The compare's
  address-bit-0 literal (``_33428_.B``) moves to a tie-high, so the compare,
  and the zeroing of read-word bits 31:4 that it selects, covers words 0xC02
  and 0xC03 at no cost in delay. The patch adds no load to the compare or its
  select nets.
* SATURATION's clear is qualified by address bit 0 on the register side: a
  NAND of the read clear with address bit 0 inverted replaces the clear on the
  SATURATION flops' inputs. The widened select gives SATURATION at both words
  in bits 1:0 and zero in bits 3:2, and RESERVED takes over through the scan
  inputs of ``u_ahb.read_data[3:0]``: on a read of 0xC03 a NAND2B raises their
  SCE, and a MUX2 a bit gives SCD the RESERVED bit, or the chain's bit under
  ``scan_en``. The registers load only on a read, the enable of their clock
  gate, so the read clear that raises SCE holds the read's valid. Their D
  paths, which carry the block's worst ends, keep their cells and wires. A
  first version joined bits 3:2 at the registers' D through a NAND2B in the
  islands, and the NAND3 that drives each D then had to drive the wire to the
  island: ``u_ahb.read_data[3]`` fell to -0.28 ns (run p26).
* The fabric decode of 0x3008 loses its ``haddr[2]`` literal (the NOR4
  ``_31508_`` takes ``haddr[1]`` there, 0 at both addresses), so 0x300C
  crosses, refuses writes with a zero-wait OKAY and ends with ERROR in core
  reset exactly as 0x3008 does.
* Each slot's reserved term is formed in the island beside its port register
  or opcode copies (s47, s64, s28, s24), carried active low through spare
  buffers in islands along the north band and down the east side, and joined
  with ``advance`` beside the bus slave (s06, s52, s10, s46). MAC0's 450 µm
  run from s30 to s33 ends on both inputs A1 and B1 of an O21AI, whose gates
  together are 2.6 times a buffer's input, because on a buffer its Metal3
  broke the antenna rule (ratio 292 against 200, run p26). With A2 on its
  tie-low the O21AI inverts, a buffer drives on, and RESERVED bit 2's set
  takes the term active high through a NOR2B.
* Every tapped net keeps the kit's fanout limit of 8. On a net at 8 pins, a
  net with an end within 0.5 ns of its limit, or an R-stage net into the
  macros, one existing load (a scan input, or a register input with over 5 ns
  of slack) moves with the new load behind a spare buffer, so the net keeps
  its count. The patch file ends with the tap table: each tapped net's pins
  before and after and the worst setup and hold slack through it in both
  releases (run p27).
* The four flops join four different core chains between two neighbouring
  flops each (chains 3, 4, 5 and 6 become 747, chains 0, 1 and 2 stay 746),
  and their clock gates' enables come from their sets or the clear, so they
  are gated. ID bit 8 moves from its tie-low to its tie-high.

The metal-change stage
~~~~~~~~~~~~~~~~~~~~~~

``make eco2-layout`` starts from release 2.1's routed database as make builds
it, applies the patch, routes only the changed nets with every other net held,
extracts with openroad's extractor as sign-off does, times both corners and
modes, and writes the DEF, GDS, netlist and views (settings
``flow/config_eco2.mk``, folder ``build/eco2/pnr``).

The held nets become special wiring in a scratch openroad session read from
the patched DEF, so that the detailed router treats them as fixed; only the
changed nets are routed, each whole, on Metal1 to Metal4, and their wiring is
spliced into the patched DEF, which is then compared with release 2.1's:
every component, every held net and TopMetal1, TopMetal2 and their vias must
be unchanged. A spare pin that held wires of other nets cross cannot be
reached, which decided several of the patch's choices of spare (runs p26 and
p27). Four held nets stood at such places through every round of the router;
they are moved aside (``ECO2_MOVED_NETS``) and routed again with their pins
unchanged, so 141 nets are routed, 137 of them changed. Metal5 and Via4
change only where 7 changed nets lose old wiring there; no new wire uses
Metal5. No diode can be added, so a net whose global route breaks the
antenna rule gets a jump to a higher layer beside its gate, and openroad's
antenna check of the routed nets stops the stage on any violation left; the
layout tool's check of the final layout then counts router violations and
antennas again.

The SRAMs' Metal1 is wide, and the kit keeps wide Metal1 0.22 µm from any
line beside it (rule M1.e) where the router's rules keep 0.18 µm, so the
route session closes Metal1 over each SRAM grown by 0.22 µm. Run p27 routed
the patch clean in 7 rounds and passed the stage's check, and ``make
eco2-layout`` rebuilds the DEF bit for bit at 5 threads (sha256
e5e20a8f..., also from a clean clone). Run p26's layout had failed that check with two opens on a tie
net and an antenna violation on MAC0's long repeater net, which the moved
nets and the O21AI above mend.

Metal5 and Via4 differ from release 2.1 by removal only: 7 nets lose 695 µm
of Metal5 and 28 Via4 cuts (``_08498_``, ``_08741_``, the moved ``_08745_``,
``net1354`` and three slot nets of the port register). Keeping the old
wiring of nets that only lose pins, on every layer and cut back to the pins
left, routed worse (trials E to H of run p27), since the kept Metal2 lay
over pins that new nets had to reach. Keeping only the pieces on layers
outside the change's masks, as floating metal, was not tried. The next metal
change does so: a changed or moved net's old Metal5 wires and Via4 cuts stay
where they were, joined to no net, with a Metal4 pad under each kept cut
(Metal4 is among the changed masks), and the route session holds them like
any kept wire, so that the Metal5 and Via4 masks stay the base release's. It
is taken only where sign-off's DRC passes on them (spacing to the new wires,
enclosure of the kept cuts), sign-off's LVS passes with them in place and
each is listed in the release notes as floating metal, and the extraction
counts their coupling; otherwise the change reports Metal5 and Via4 as
changed, as release 2.2 does.

New wires beside kept nets
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2's worst end, ``u_ahb.read_data[9]``, lost 23 ps against release
2.1 on the same cells, pins and wires, because new wires took the tracks
beside its nets (run p31). The launch register's output
``u_ahb.core_word_address[1]``, 1,405 µm driven by an ``sg13g2_sdfrbpq_2`` at
a slew of 0.83 ns, gained 5 fF of load at the slow corner and cost 17 ps;
the last NAND3's output gained 0.3 fF and cost 4 ps; the two clock branches
cost 3 ps. The shared part of the tree gained up to 27 fF a net, because the
route session holds each kept net as fixed wiring with its non-default
rule's width but not its spacing, so new wires ran on the track next to
clock wires that the rule keeps 0.44 to 0.56 µm clear. On this end launch
and capture share that part and it cancels; on an end whose launch and
capture clocks part above it, it does not.

A later metal change therefore routes as follows:

* Every kept clock net is held with its non-default rule's spacing: its
  wires are held grown by the rule's spacing less the layer's (0.23 to 0.35
  µm a side on Metal2 to Metal4), so that no new wire takes the track beside
  a clock wire.
* Before routing, the base layout is timed, and the nets of every path to an
  end with less than 0.4 ns of setup slack at the slow corner (the reserve
  and 0.1 ns) are held the same way where their driver loses more than 1 ps
  per fF of load, measured by the timer with 1 fF added to the net. In
  release 2.2 these are the read word's and the load/store units' write-back
  ends; the launch register above loses 3.3 ps per fF and the NAND3 11 ps.
  A new net that must cross such a net crosses it on another layer.
* After routing, the stage traces the worst end of each class that lost
  more than 5 ps against the base layout with ``scripts/timing/trace_end.tcl``
  and reports the coupling that each held net gained. A class that loses
  more than its reserve has left fails the stage.

Release 3.0: the compact derivative
-----------------------------------

The chip's floorplan needs area back from this partition, and the next full
mask set is the time to give it. Release 3.0 is the 133 MHz grade with the
function of release 2.2 on an outline 8% smaller, laid out anew from RTL,
with what releases 2.1 and 2.2 taught about spares, the version field and
idle power built into its base layers. Its targets are the grade's, with the
die area at most 1,386,500 µm², idle power at most 7.5% of full load, the
version pairs abutted beside the fabric-side ID register, and the spare
table held at every register but the read capture's (interface document,
section Release 3.0). Releases 1.0 to 2.2 keep their sources and rebuild bit
for bit.

Sources
~~~~~~~

``rtl_compact/`` holds the release's RTL as complete files: release 2.1's
with release 2.2's change written as ordinary logic. The four RESERVED bits
sit beside the two SATURATION bits in one register of the bus slave, set by
``reserved_set`` and cleared by a read of word 0xC03 in the same statement,
so a set at the clearing edge stays; the read word selects SATURATION at
0xC02 and RESERVED at 0xC03. The version field's wrapper reads 0x03, so the
ID is 0x4A44_030C. The model and bench are release 2.2's as ``make
eco2-src`` writes them, locked for this release, and
``design_compact.json`` names them.

Outline and area budget
~~~~~~~~~~~~~~~~~~~~~~~

The core takes 242 rows of 3.78 µm and 3,048 sites of 0.48 µm inside the
release's margins, so the die is 1,488.00 x 929.88 µm (1,383,661 µm², ratio
1.600), against the goal of 1,386,500 µm²; one more row at the same ratio would
exceed it (about 1,394,000 µm²). The macro block and its channel keep their size and are centred on
the south edge, so the cut comes off the north band (293 µm above the block,
release 2.2: 335 µm) and the flanks (300 µm each, release 2.2: 331 µm). The
core less the macros is 920,463 µm².

The synthesized netlist, with every flop counted as its scan flop, takes
566,817 µm², 61.6% of that area, and the 2,388 spare cells 29,805 µm² more,
64.8%. Release 2.1 grew 19.6% from there through the tree, repair and the
closing stage (run p24), which here would fill 77%. The growth of run p34
by class and region, from ``scripts/layout/cell_growth.py``:

.. list-table::
   :header-rows: 1

   * - Class (µm²)
     - Placed
     - Routed and closed
   * - function cells (sizing)
     - 563,984
     - 567,914
   * - repair buffers
     - 51,106
     - 66,342
   * - clock tree
     - 0
     - 20,539
   * - reset and scan-enable trees
     - 11,618
     - 6,461
   * - hold buffers
     - 0
     - 4,055 (1,927 in the channel)
   * - ties (function / spares)
     - 4,935 / 3,600
     - 4,935 / 3,600
   * - spare cells
     - 26,205
     - 26,205
   * - decaps
     - 0
     - 71,885

Without decaps and fill the routed layout fills 76.3% of the core less the
macros (release 2.1: 68.3%).

The final density of each region was derived before routing from release
2.1's growth by region, placed to closed, decaps and fill left out (the
same script on release 2.1's layout): the north band grew by a factor of
1.056, the west flank 1.088, the east flank 1.102 and the channel 1.101.
Applied to release 3.0's placed densities of run p33, this gives the budget
below; the channel's figure over 100% marked it as the region to watch, and
the hold buffers into the data banks and the channel's own repair are what
it pays for.

.. list-table::
   :header-rows: 1

   * - Region (rows, %)
     - Placed (p33)
     - Budget from 2.1's growth
     - Closed (p34)
   * - north band
     - 80.5
     - 85.0
     - 83.1
   * - west flank
     - 77.5
     - 84.3
     - 85.2
   * - east flank
     - 77.4
     - 85.3
     - 84.0
   * - channel
     - 93.4
     - 102.8
     - 97.1
   * - all rows
     - 80.1
     - 86.2
     - 84.8 The levers that lower the growth were measured
on the same run. The spares' 496 ties take 3,600 µm² (0.4 points); the
kit's fanout limit of 8 a tie leaves no fewer. Repair buffers are the
largest class, three quarters of them placed with the timing-driven
placement, and the hold buffers sit half in the channel, on the short paths
into the data banks. The capture channel holds the read capture by
constraint and is the fullest region from placement on.

Two settings follow from the outline. Placement spreads to a density of
0.70: the netlist with its spares starts at 64.8%, so the grade's 0.60 lies
below what the placer can reach, and above about 0.75 the densest bins leave
no room for the fifth that repair and the tree add. The decap target is 195
pF: every free slot of the rows after the tree and repair took 260 pF (8,953
cells, run p33), and the target takes three quarters of that, as release 1.0
did, so the closing stage still finds rows for its cells. Release 2.1's 600
pF would need about 245,000 µm² of free rows.

Trials
~~~~~~

Each trial was judged at placement and global route before any detailed
routing: the density map by region, the global route's overflow by region
against the layer adjustments (every edge with free tracks, and no region
worse than release 2.1's 261 tracks on 217 edges), the layout picture, and
the placed slack at the slow corner with the clock plan's arrivals. The
floorplan check reports the overflow by region from the router's congestion
report (``--congestion``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed slack (ns)
     - Global route over capacity
     - Result
   * - p32
     - the goal outline, release 2.1's spare scheme
     - +0.126
     - 166 tracks on 129 edges, all with free tracks; hot spot in the channel
     - outline sound; spares as in 2.1 (C3, C5, C7 open)
   * - p33
     - regional gates, a row of islands along the channel, narrower exemption, version pairs beside ``hrdata``
     - +0.200
     - 160 tracks on 132 edges (113 in the channel)
     - routed clean, setup +0.333 ns at sign-off; the repair after the tree placed the die again and moved the spares
   * - p34
     - every spare held in place from the end of placement, spare clock arrivals balanced
     - see run p34
     - 201 tracks on 172 edges at the route stage (135 in the channel)
     - taken

The goal outline closed on its first routed trial, so no larger outline was
tried. Keeping the placement through the repair after the tree instead of
holding the spares lost 0.37 ns of setup and doubled the global route's
overflow (run p34), so the repair's new placement stays and the spares are
held against it.

Spares on the new outline
~~~~~~~~~~~~~~~~~~~~~~~~~

The islands are made by release 2.1's script with its windows, mixes and
reach margin, and its judgement of reach holds on the smaller outline: 42
window islands, 26 added where a register lacked its inventory, 6 on
``hclk`` and 9 upgraded to the dense mix, 2,361 cells in 69 islands (release
2.1: 72 islands, 2,383 cells). Release 3.0 changes four things.

* Only the read capture's registers (``captured`` and ``ahb_captured``) are
  apart from the table. The other registers that the placer puts in the
  channel, 107 of them on the routed layout (LS1's ``w_value`` and
  ``x_value``, the data banks' deferred access, the port's slots), are held
  to it. A row of standard islands runs along the channel's middle, a
  window apart between the capture rows (six islands), for them.
* Each island's clock gate takes its clock from a regional clock gate. The
  69 islands form 8 regions on ``clk``, split by bisection at the median of
  their centres, and one on ``hclk``. Each regional gate stands beside the
  function clock gate nearest its islands' centre, where the free-running
  tree already runs, and its GATE is tied to a tie-low with a tie-high
  abutted, so that a change in metal opens the region by moving one short
  wire. The number of regions comes from the idle budget: with G islands in
  N regions, idle with one region opened rises by about 14 µW x (N + G/N)
  (release 2.1's cost of a gate with its branch), least at N = √G, so 8
  regions for about 64 islands, 0.22 mW against the 0.26 mW that 7.5% of
  full load leaves above release 2.0's idle figure.
* The spare flops are two clock gates deep, and a change in metal cannot
  mend their skew. The tree builder balances the branches behind gates
  with the rest of the tree, and after the tree and its repair
  ``flow/spare_balance.tcl`` holds both enables of every branch at 1,
  measures each island's flops against the window of the function flops of
  its clock (the clock plan's late capture registers left out) and puts
  delay cells in front of an island gate whose flops arrive early, on the
  gated branch. The clock window check (``make clock-window``, below)
  judges the routed layout.
* The version field's pairs stand abutted beside ``u_ahb.hrdata[8]`` to
  ``[15]``, the fabric-side register that the ID is read from (review C6).
  They are placed after the tie repair, which moves a loaded tie to its
  load and parted the pairs of release 2.1 by up to 451 µm. Every spare,
  regional gate, tie and version cell is then held (FIRM): the repair
  after the tree places a crowded die again from where its cells stand,
  which in run p33 moved the spares by 50 µm at the median and up to 322
  µm, so that registers lost their inventory within reach.

The spare check takes release 3.0's options: ``--exempt '*captured*'``,
``--version-pair-max 10`` (review C7, in CI on the placed layout),
``--version-beside`` the ``hrdata`` register within 20 µm, ``--regions``
(every island gate behind a regional gate, each regional GATE on a tie-low
with its tie-high within 10 µm, the regional gate's clock on the function
tree), and the version 0x03. The tree builder may buffer an island gate's
branch, so with ``--regions`` the check follows tree buffers from an island
gate to its flops. The clock window check (``scripts/spares/clock_window.tcl``)
holds every spare enable at 1 and fails when a spare flop's arrival at the
slow corner lies outside the span of its clock's function flops (at least
the tree's skew bound of 0.15 ns, centred on their median); its self-test
puts a delay cell in front of one island's gate and must see exactly that
island fail.

Clock routing
~~~~~~~~~~~~~

The tree is routed as in release 2.1. The tree builder gives its default
non-default rule (wider spacing) to the upper half of the tree's levels, 34
nets, and no blanket rule is added, since the north band is where the
tracks are shortest. What a later change in metal must do about the tracks
beside clock wires is written above (New wires beside kept nets): it holds
kept clock nets with their rule's spacing.

Sign-off
~~~~~~~~

``signoff/jura_dsp_133mhz_compact.toml`` includes the locked
``signoff/jura_dsp_133mhz_compact.limits.toml`` (the grade's limits with the
die area at most 1,386,500 µm²), runs release 2.2's locked bench, and keeps
``ports`` and ``pin_order`` in its ``[frozen]`` table against release 2.2's
routed layout. The feed points are the ends of the 39 TopMetal1 stripes of
the new outline. ``make compact-views`` builds the release in
``build/compact/``, and ``make signoff-checks-compact`` runs the own checks
with the spare check's options above, the clock window and its self-test,
and the idle limit of 7.5%.

Verification
------------

The self-checking testbench in ``tb/`` was written from the interface
document, separately from the RTL. The reference model writes each program
with its expected results, flags and memory into ``tests/cases/``, and the
bench checks the block against them at the ports only.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=workload``
     - FIR kernel with all four slots busy, results, ``FIGURE
       macs_per_cycle`` over the steady-state window (at least 4.0), window
       for power
   * - ``test=idle``, ``test=partial``
     - empty packets, one MAC unit busy; windows for power
   * - ``test=random``, two seeds
     - every opcode and field class against the model, with random gaps in
       ``pkt_valid`` and random stream back-pressure; in release 1.1 about 200
       SATURATION reads in mid-traffic, while both MAC units saturate, and
       one after the drain
   * - ``test=conflicts``
     - both load/store slots on one bank in every combination, also right
       after a pointer update
   * - ``test=addressing``, ``test=arith``
     - modulo and bit-reverse addressing, saturation and rounding at the
       extremes
   * - ``test=ahb``
     - AHB reads of every bank while packet reads of the same bank wait, ID,
       STATUS and every ERROR case; in release 1.1 the ID value 0x4A44_020C,
       writes to 0x3008 ignored with a zero-wait OKAY, saturations between
       two reads, a saturating packet swept one ``clk`` edge at a time across
       a read's window at two phases of the clocks, the frozen cycle of each
       read, the bits kept by a fabric reset and cleared by a core reset in
       mid-traffic, with a read in the first cycle after each
   * - ``test=reset_core``
     - ``rst_n`` alone in mid-traffic at every phase of the bus handshake,
       also while a packet waits in the skid register; memory checked
       afterwards; a packet and a bus access in the first cycle after
       release; in release 1.1 a SATURATION read ends with ERROR and a write
       to it with a zero-wait OKAY during each reset, and every third release
       has a SATURATION read in its first cycle
   * - ``test=reset_fabric``
     - ``hresetn`` alone at every phase of the handshake while packets flow;
       a bus access in the first cycle after release; in release 1.1 a
       SATURATION read cut by ``hresetn`` at each of those points, with a
       SATURATION read in the first cycle after release
   * - ``test=stress``
     - the random program with bus traffic and a register sweep over every
       ring entry and read port; in release 1.1 SATURATION reads and writes
       among the bus traffic

Every run also checks the flags at each acceptance, the stream and bus
protocols, and that no packet is accepted in reset. Every bench file sets its
time unit and precision (1 ns and 1 ps), so the kit's cell models, read
first in the power runs, cannot round the bench's edges to 10 ps, and the
bench checks every simulated ``clk`` period to within 0.5 ps. The project's own checks
add a scan shift simulation through every chain, a four-state reset check of
the control outputs, the clock-gated flop fraction and the power of the three
workloads (see the power page).

Three mutants of the sign-off's draw change nothing at the ports. With
coefficient bank 1's enable stuck on, or bank 0's read enable stuck on during
writes, the macros make extra reads whose data no capture register takes, and
bank 1 may take a bus write in the cycle in which the memory enables drop,
whose outcome the interface document leaves open. A memory monitor
(``tb/jura_memory_check.sv``) is therefore bound to every SRAM macro and checks
the interface document's rules on memory enables at the macro pins, while the
bench counts the accesses made at the ports. It reaches inside the design, so
it runs on RTL only, as an extra bench of the sign-off, and it catches both
(sign-off run of bench, coverage and mutants on 2026-12-20: 29 of 30 caught,
27 by the main bench alone). The third, ``u_ring.w_rotation`` without its
reset, is equivalent at the ports. The rotation reaches the ring only through
the write enables, and a unit's ring write enable is ``advance && w_wen &&
w_dest[4]``. Every ``w_wen`` is cleared by the reset and loads only at an edge
of its W gate, whose enable contains ``advance``, and ``u_rotation_gate``
(enable ``advance``) opens at every such edge, as both do under ``scan_en``. So
before the first ring write after a reset ``w_rotation`` has loaded
``x_rotation``, whose reset is kept, and from then on it equals the design's
own. Until then every bank write enable is zero whatever the rotation, so no
bank or entry clock opens. The reset values in the interface document's
table are read at the ports. After each core reset of ``test=stress``, the
register sweep first reads every ring entry, private entry and accumulator as
zero, and each coefficient pointer at word 0 and then word 1.

We also tried to prove it with the equivalence checker (``make
mutant-proof``). The mutant's netlist, which the checker first proves equal to
the mutant's own RTL, was compared with the unchanged RTL. Both designs were
reset together and compared at every port from then on. The checker gave no
answer (exit 2, inconclusive, no relation between the registers found in
1,353 of 1,800 s), and it gave none with the test inputs held low either.
Mutant 5 therefore stays listed as argued, not proved. The argument needs a
relation that holds only while every W-stage write enable is clear, and the
checker looks for relations register by register. Letting the checker choose
the unreset register's start value would assume what is in question, so that
option was not used. The same recipe finds a mutant that the ports show
(``pkt_flags`` leaving reset as 0x01) not equivalent (``make
mutant-proof-selftest``).

SATURATION checks (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench cannot see the edge at which a read clears SATURATION, nor the
edge at which a packet leaves W. It takes a packet's saturations from its
ALU/MAC slots and the model's flags after it (a unit saturates when its slot
writes the unit's flag with 1), and a unit test of the model holds this rule
to the model's own record for every case. Each saturation is then kept with
bounds on its W edge: not before the edge after the third packet behind it
is accepted, and not after the edge before the fifth is accepted. Since a
read clears at one edge between its address phase and the ``hclk`` edge
that ends it, the saturations returned so far are always the first ones of
the list. For each unit the bench keeps the range of their number, and each
read narrows it: a read that returns 1 must take at least one more, and one
that returns 0 none, while every saturation bounded before the address
phase must be in it or an earlier read and none bounded after its end may
be. A read that a fabric reset cuts off widens the range up to the next
read, and a core reset empties the list. An empty range fails the run, so a
saturation that no read returns, one returned twice, or one in a read
outside the window rule are all caught wherever the bounds decide.

The bounds are exact only with packets back to back, so ``test=ahb`` adds
programs of the bench's own: SHL of 1 by 31 into a ring register
saturates, MOV of 1 into it does not (a unit test of the model holds these
packets to it too). A single saturating packet of both units is moved one
``clk`` edge at a time across a read that starts at a fixed phase of the two
clocks, 28 steps at each of two phases. Each saturation must be in exactly
one of the read and the next, the read must hold back-to-back packets for
exactly one cycle, and the saturation must move from the first read to the
second somewhere in the sweep, so the step at which it leaves W at the
clearing edge itself is run. The memory monitor checks that no bank is
enabled for these reads. In ``test=reset_fabric`` the read in the first cycle
after each reset must find the bits at some points of the sweep and have
lost them at others, once the core has taken the cut read.

Each new check was seen to fail on a deliberate test bug in
``tests/faults/`` (each a patch of the patched RTL copy, run by ``make
eco-faults``, three of them also as sign-off faults): a set at the
clearing edge lost or returned twice, no clear, a clear on any read through
the crossing, a write to 0x3008 that crosses or clears, a bank enabled for a
SATURATION read, a read served without the frozen cycle, the fabric reset's
flush clearing the bits, the core reset not clearing them, a read not
refused in core reset, the two bits swapped, and the ID version left at
0x01.

Memory monitor
~~~~~~~~~~~~~~

The memory monitor counts enabled cycles for each of the four data banks
and two coefficient banks, and the bench counts accesses for each bank: the
model gives the data bank of every packet's LD and ST (``.bnk`` case files),
the coefficient bank follows from the MAC unit, and a bus access from its
address. It still has these weaknesses:

* counts are compared only over stretches without a reset of either
  domain, so accesses cut by a reset are not checked;
* a coefficient base that resets to 1 instead of 0 is seen neither at the
  ports nor by the monitor;
* it binds inside the design, so it runs on RTL only, and under sign-off only
  in the runs of its extra bench (``test=workload``, ``test=conflicts``,
  ``test=ahb``);
* it compares the number of enabled cycles of each bank, not the cycle in
  which each access is made; only the core reset window and one read or
  write per enabled cycle are checked cycle by cycle.
