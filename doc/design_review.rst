Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each fault below has a failing case, and the plan was fixed
before the RTL was written. Rows 1 to 8 come from the first review and rows 9
to 14 from a second reading of the plan. Rows E1 to E4 come from the review
of the change of release 1.1 (the SATURATION register), which worked cases
through the plan's change section and the released specification and RTL. Rows S1 to S4 come from
the review of the 133 MHz grade (release 2.0), which read the plan with its grade section, the
released specification and the SRAM's slow-corner Liberty. Rows B1 to B5 come from the review of
the base-layer revision of the grade (release 2.1: spare cells and a metal-programmable version),
which read the plan with its release 2.1 section and the grade's RTL, flow scripts, checks and run
records. Rows M1 to M6 come from the review of the metal-only change of release 2.2. Rows C1 to
C7 come from the review of the compact derivative (release 3.0), which read the plan with its
release 3.0 section and the locked limits and, for what was built and measured, the README, the
specification's floorplan and release sections, the integration notes, the flow settings and run
records p4, p5, p23, p24 and p27. Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - LS0 and LS1 load two words of one bank. With one load register per
       bank, frozen by the stall, both slots get LS1's word. An AHB read
       during a stall does the same to a waiting load.
     - high
     - Every read is captured on the edge after it, whatever the stall, in a
       register owned by the requester. SRAM enables of a packet held in R
       are off.
     - ``test=conflicts``, ``test=ahb``, ``test=random``
   * - 2
     - A packet reads a register loaded by the packet before it. With a gap
       in ``pkt_valid`` the pipeline drains a step and the same program gives
       another result.
     - high
     - The pipeline advances only when a packet leaves R, so visibility is
       counted in packets.
     - ``test=random`` with gaps and back-pressure, two seeds
   * - 3
     - ``hresetn`` rises and the master starts a write in the next cycle. A
       two-flop release keeps the slave in reset and the write is lost.
     - high
     - AHB-facing flops take ``hresetn`` directly, timed as recovery and
       removal against ``hclk``.
     - ``test=reset_fabric``; recovery and removal in sign-off timing
   * - 4
     - A reset in mid-handshake makes the core write a cleared address, or
       return cleared read data with OKAY.
     - high
     - The core copies the request into its own registers and always
       completes a copied request. The fabric captures read data itself.
     - ``test=reset_core``, ``test=reset_fabric``
   * - 5
     - With the macros as a wall across the south half, the logic band sits
       at about 70% density, 81 to 89% after the tree and repair.
     - high
     - The macros form one block centred on the south edge, with the logic on
       three sides in one region.
     - first placement: density per region from the floorplan check (run
       p3: 62.9 to 66.2% in every region)
   * - 6
     - Routes from the logic band to the channel cross the upper macro row,
       where Metal5 is horizontal and Metal1 to Metal4 are blocked.
     - medium
     - All four data banks face one channel that opens west and east.
     - first global route (runs p3 to p5): the overflow left was in the
       gap between the macro columns, not at the mouths; detailed route
       clean
   * - 7
     - Hold at the SRAM address is repaired at the fast corner and misses at
       the slow corner, where the macro asks 0.92 ns.
     - medium
     - Hold is repaired and signed off at both corners.
     - sign-off timing, hold at both corners in both modes
   * - 8
     - ``REG_ENTRIES`` set by cell count after the outline is derived leaves
       the logic at 63% or shrinks the die.
     - medium
     - ``REG_ENTRIES`` is set after the first synthesis, and the outline is
       derived from the second.
     - cell counts in the specification, section Register entries
   * - 9
     - Packets A and B each read a coefficient for MAC0. A's word is
       captured as B's read is launched. The pipeline then freezes with A in
       X, and B's word overwrites the capture register that A still uses.
     - high
     - Each LS and MAC unit has an X hold register that keeps the X-stage
       word across a freeze.
     - ``test=random`` and ``test=conflicts`` with gaps; ``test=ahb``
   * - 10
     - LS0 and LS1 conflict only after the previous packet's pointer update,
       which is written at the edge on which the packet enters R, so a
       registered stall decided one stage early cannot hold it.
     - high
     - The conflicting packet leaves R with LS1's access saved, and a freeze
       flop gives the saved access the next cycle.
     - ``test=conflicts`` (conflict after a pointer update)
   * - 11
     - ``rst_n`` falls while the SRAMs are enabled every cycle. The
       asynchronous clear changes an address inside the macro's hold window
       and can damage stored coefficients, which simulation cannot show.
     - high
     - The core reset is synchronized on assertion too. SRAM enables drop one
       edge before the core flops are cleared.
     - ``test=reset_core`` (memory outside the scratch region unchanged);
       recovery and removal in sign-off timing
   * - 12
     - After a fabric reset, the acknowledge of an access that the core took
       before the reset arrives late and completes the first new access
       with the old word.
     - high
     - ``hresetn`` sets a flush request. The core acknowledges it only when
       idle, and the fabric raises no new request until then.
     - ``test=reset_fabric`` (access in the first cycle after the reset)
   * - 13
     - With a stall, packet k+4 waits in the skid register while k is still
       in W, so the sequencer chooses k+5 from old flags and a stall changes
       the program's path.
     - medium
     - The interface document states that k+6 is the first packet that may
       depend on k's flags. The bench checks the flags at every acceptance.
     - every run: flags at acceptance n equal those after n-5 or n-4
   * - 14
     - ``hresetn`` clears the held address before the direction flop because
       of reset skew, and the core copies a write to address 0. A core reset
       edge can also be sampled differently by the fabric's flops.
     - medium
     - Held address, data and direction have no reset. Each foreign reset is
       used only as a synchronized level.
     - ``test=reset_fabric``, ``test=reset_core``; crossing check in sign-off
   * - E1
     - With a write-one-to-clear register, software reads 1 (block k
       saturated), a MAC0 packet of block k+1 saturates while the bit is
       still 1, and the write of 1 clears the bit about 20 core cycles after
       the read. The next read shows 0, and block k+1's saturation is lost.
       Bus accesses are unordered against packets, so this is the common
       case with saturating data.
     - serious
     - A read returns the bits and clears them at the edge that loads the
       crossing's core-side read word, and a set at that edge stays set.
       Writes to 0x3008 are ignored. The loss of the bits of a read that a
       fabric-reset flush throws away is written down in the interface
       document.
     - ``test=ahb`` (saturations between two reads, a packet swept across
       the clearing edge), ``test=random`` (reads in mid-traffic of
       saturating packets), ``test=reset_fabric``; mutants in
       ``tests/faults/`` (``make eco-faults``)
   * - E2
     - A SATURATION read raises the bus grant, which freezes the pipeline
       for one cycle, but the stall lists and the memory-enables table name
       only bank accesses, so a bench written from the specification would
       flag the stall or miss it.
     - minor
     - A read of 0x3008 takes the grant and one frozen cycle like a bank
       access and enables no bank. The stall list and the enables table of
       the interface document name it.
     - ``test=ahb`` (frozen cycle of each swept read) and the memory monitor
       (no bank enabled); mutants ``saturation_read_not_frozen`` and
       ``saturation_read_enables_bank``
   * - E3
     - The rule "do not lengthen the SRAM read path" also allows joining the
       value at the fabric's ``hrdata`` select, which samples live ``clk``
       flops on ``hclk`` behind a clock-wide ``set_max_delay`` that timing
       accepts and the crossing check does not judge.
     - minor
     - The value joins at the D input of ``u_ahb.read_data``, selected by
       the held ``core_word_address``, and crosses held like a memory word.
     - crossings check of the ECO's sign-off run; worst setup path
       unchanged (run records of the ECO)
   * - E4
     - The interface document said that ``REG_ENTRIES`` is 8 in this
       release, while the RTL and the plan have 12, so the ID value
       0x4A44_020C disagrees with the specification.
     - minor
     - The sentence now gives 12, with the ID's version per release.
     - ``test=ahb`` (ID read against 0x4A44_020C in release 1.1)
   * - S1
     - At exactly 7.5 ns, 20 ns is 8/3 of the ``clk`` period and the bench
       puts every edge on a whole picosecond, so ``hclk`` falls at only
       three ``clk`` phases, repeating every 60 ns. The SATURATION sweep of
       ``test=ahb`` then finds no falling edge in its 0.6 to 0.8 window and
       fails (at 7.497 ns too), and every crossing test sees three phase
       relations instead of all.
     - serious
     - The grade's bench runs at a ``clk`` period of 7.48 ns
       (``period_ns``), while ``target_ns`` and the constraints stay at
       7.5 ns.
     - sign-off bench of the grade, all twelve runs with ``test=ahb``
       (run p18)
   * - S2
     - A select of the six macros timed over two cycles into the bus read
       word: the packet held in R leaves at the edge after the bus access
       and may load from the same macro, whose output then changes before a
       capture two edges later, so the bus returns the packet's word.
     - serious
     - No two-cycle select. Each macro has its own bus capture register at
       its pins, loaded at the edge after the bus access, and the six-way
       select runs in the next cycle into ``u_ahb.read_data``, with no
       exception.
     - ``test=ahb``, ``test=conflicts``; sign-off timing with no exception
       on the new registers (run p18)
   * - S3
     - At 7.5 ns the read capture has about 0.18 ns, 0.1 ns after OCV on
       unshared clock paths; one buffer between pin and register takes its
       196 ends below zero, and placement with ideal clocks shows more
       margin than sign-off will.
     - serious
     - ``A_DOUT`` drives its capture registers directly, placed beside the
       macro by the flow before placement. Each SRAM's clock leads its
       capture registers' by at least 0.35 ns, a target written in the
       grade's clock plan and built after the tree; placement is timed with
       the planned arrivals.
     - capture class at the slow corner, clock plan and per-group arrivals
       (runs p17 and p18)
   * - S4
     - The core part of a bus access is a fixed number of ``clk`` cycles, so
       at 7.5 ns some phases lose a wait state, and the interface figures
       derived at 115 MHz (the fewest wait states, the mean, the lowest
       ``hclk`` for the ``rst_n`` minimum) no longer hold. The bench
       measures wait states but does not check them.
     - minor
     - Cycle-for-cycle equality at the packet, flag and stream ports; at the
       AHB port the same data, responses, order and frozen cycles. The
       interface document's release 2.0 section gives the wait states per
       access at 7.5 ns and the ``hclk`` floor, derived from the RTL. The
       floor comes out at about 25 MHz, not the review's estimate of
       35 MHz.
     - ``make wait-states`` (a phase sweep at 8.695 and 7.5 ns, checked
       against the derived counts); ``test=ahb`` and ``test=reset_core`` of
       the grade's bench
   * - B1
     - The scan stitcher takes every instance with SCD and CLK pins, so spare
       flops present at stitch time are dealt into chains, where each holds Q
       at 0 and gets no shift clock, and the shift check fails. Added after the
       stitch, they are scan flops on no chain to the floorplan and scan-shift
       checks. Joining two spares of one island to the nearest chain makes
       one chain 748 against 746.
     - serious
     - Spares carry a ``spare_`` prefix that the stitcher skips, and the
       floorplan, scan-shift and gating checks count them apart. A change
       that takes a spare flop splices it between two neighbouring flops, one
       flop a chain, the shortest chains first.
     - scan stitch report and ``make scan-shift`` of release 2.1 (7 x 746
       and 100, the 144 spare flops reported off the chains), the floorplan
       check and the spare check (runs p23, p24); tests that fail on a spare
       flop put on a chain (``scripts/test_check_floorplan.py``,
       ``scripts/scan/test_scan_shift.py``)
   * - B2
     - A spare clock gate under ``dont_touch`` on the ``clk`` net before the
       tree stops the tree builder, which refuses to reconnect its pin; hung
       on a leaf after the tree, it makes a ninth load against the fanout
       limit of 8.
     - serious
     - Spare gates and flops stay free of ``dont_touch`` until the tree is
       built; logic, buffers and ties are ``dont_touch`` from their creation;
       after the tree every spare, tie and version cell is ``dont_touch``
       (``flow/spare_protect.tcl``, which fails the stage if a spare was lost
       or changed).
     - clock tree stage of release 2.1 (run p23); sign-off clocks and
       electrical checks (run p24); the spare check against the spare map
   * - B3
     - Lowering the repair aim to win back the spares' area returns the grade
       to about +0.04 ns in the flow. A change in metal cannot resize or
       buffer and spends slack that it cannot win back, so such a change would
       fail. Utilization read before placement would not show the spares.
     - serious
     - The repair aim stays 0.4 ns and the layout keeps at least 0.3 ns of
       setup slack at every end at sign-off, the reserve of a metal-only
       change; the closing ECO stage repairs ends under the reserve and
       reroutes only what its repairs touch. Utilization is reported with the
       spares from the placed layout.
     - ``make setup-reserve`` on release 2.1's sign-off timing, every mode
       and corner (run p24); floorplan check on the placed and routed layout
       (57.1% with the spares, run p23)
   * - B4
     - A spare flop with its reset tied must later reach the core reset and
       scan-enable trees, built at exactly 8 loads a net; each new load then
       needs a spare buffer to split a leaf.
     - serious
     - Spare flops' RESET_B is on the core reset (``hresetn`` on ``hclk``
       islands), their SCE and their gate's test enable on ``scan_en``, all
       joined before the trees are built; D, SCD and the gate's enable are
       tied low, so Q stays 0 in every mode.
     - reset-tree and scan-stitch reports of release 2.1 (5,005 clears on the
       core reset's tree, run p23); the spare check traces each flop's RESET_B
       and SCE to its root; ``make xcheck`` and ``make scan-shift`` with the
       spares in (run p24)
   * - B5
     - A change of release 1.1's size near ``u_ahb.read_data`` finds about 19
       gates and one or two buffers within 150 µm under a uniform mix, needs
       nine islands out to about 360 µm and there meets the timing of B3. A
       spare check of the nearest island of each kind passes while this
       fails.
     - serious
     - The plan states the change that spares must serve, the islands are
       sized to it (dense islands at the bus slave, more inverters and
       buffers), and the spare check counts the inventory within the table's
       distance of every register.
     - the spare check of release 2.1 against the table (``make
       spares-spare-check``, runs p23 and p24; in CI on the stitched
       placement); its tests that fail on too few spares within reach

   * - M1
     - The worst ends (``u_ahb.read_data[9]``, +0.360 ns at sign-off) run
       from ``u_ahb.core_word_address`` through the SATURATION word compare,
       whose output selects all 32 read-word bits. A gate in series on the
       compare or its select net (a NAND2B, 0.30 to 0.47 ns into 23 to 39 fF)
       leaves them at 0 to +0.06 ns before coupling.
     - serious
     - No gate on the compare or its select nets: the compare's bit-0 literal
       moves to a tie-high, so it covers words 0xC02 and 0xC03; SATURATION's
       clear is qualified by address bit 0 on the register side; RESERVED
       bits 3:0 join the read word through its registers' scan inputs on a
       read of 0xC03, so their D paths keep their cells and wires; the patch
       adds no load to the compare's nets.
     - sign-off slack of release 2.2 and ``make setup-reserve`` on its timing
       for ``u_ahb.read_data[*]`` (run p27); the tap table at the end of
       ``eco2/metal_change.txt`` (pins before and after, worst setup and
       hold slack through each tapped net in both releases); the read word's
       worst paths with their loads and slews in both releases (the stage's
       ``*_read_word.rpt``, run p27)
   * - M2
     - Reusing the zeroing of bits 31:2 for RESERVED zeroes bits 3:2 too, so
       a MAC0 reserved opcode is read as 0 and lost; an OR on the compare's
       output also feeds SATURATION's clear, so a read of RESERVED clears
       SATURATION.
     - serious
     - The widened zeroing covers bits 31:4 only; bits 3:0 take RESERVED
       through the read word registers' scan inputs on a read of 0xC03;
       SATURATION's clear stays on word 0xC02.
     - sign-off ``equiv`` and ``rtl`` of the patched placement (CI) and of
       release 2.2's layout (runs p26, p27); ``test=reserved`` reads both
       registers set, in both orders
   * - M3
     - Two flops of one island on the nearest chain make it 748 against 746,
       which the interface document and both scan checks refuse; both checks
       also fail any ``spare_`` flop found on a chain.
     - serious
     - The four flops join four different core chains (3, 4, 5 and 6), each
       between two neighbouring flops; the floorplan and scan-shift checks
       take the patch's splice lines.
     - ``make scan-shift`` and the floorplan check of release 2.2 (747 x 4,
       746 x 3, 100); hold in shift at each splice in sign-off's shift mode
       (runs p26, p27); tests that fail on an unlisted or misplaced splice
   * - M4
     - A tap on a net already at the fanout limit of 8 makes a ninth pin and
       fails sign-off; a gate replaced by a spare keeps its inputs, one more
       load on each.
     - serious
     - Taps need a free pin; on a net at 8, a net with an end within 0.5 ns,
       or an R-stage net into the macros, one existing load moves with the
       new load behind a spare buffer, so the count stays.
     - sign-off electrical checks of release 2.2 (runs p26, p27); the tap
       table of ``eco2/metal_change.txt`` with each tapped net's pins before
       and after
   * - M5
     - Counting at a later stage fails: the M-stage control registers load
       only for a slot that writes, so a reserved opcode leaves the previous
       packet's opcode there.
     - minor
     - Each packet is counted at the edge at which it leaves R, from
       ``advance`` and the port register's opcode field.
     - ``test=reserved``: reserved opcodes through stalls, the deferred
       cycle, the skid register and gaps, one count a packet
   * - M6
     - ``[frozen]`` takes no figure keys; an unknown key stops sign-off.
     - minor
     - ``cells_added``, ``cells_resized`` and ``cells_moved`` are goals with
       ``max = 0``.
     - ``signoff validate`` of ``signoff/jura_dsp_133mhz_eco2.toml`` and its
       sign-off run (run p27)
   * - C1
     - The outline (90% of the die) was judged at the starting 66%; release
       2.1 grew 19.6% through tree, repair and closing (run p24), which at
       that outline fills 79.6%, where 2.1's global route was already 261
       tracks over on 217 edges. A placement density of 0.60 lies below the
       starting utilization, 600 pF of decaps need about 245,000 µm² of rows
       that the outline does not leave, and "no overflow before detailed
       routing" was met by no release.
     - serious
     - The goal is 92% of the die. The area budget by class and region is
       measured (``scripts/layout/cell_growth.py``), placement density 0.70
       and a decap target of 195 pF are set from the outline's free rows,
       and trials are judged on free tracks on every edge and overflow by
       region (the floorplan check's ``--congestion``).
     - runs p32 to p34 (density by region, overflow by region, placed
       slack); the floorplan check of release 3.0 (64.8% with the spares,
       76.3% routed); specification, Release 3.0, Outline and area budget
   * - C2
     - A blanket non-default rule on the clock rested on a misread 24 ps in
       release 2.2, protects nothing against a later change (whose router
       takes the tracks beside held clock wires), and costs tracks in the
       north band.
     - serious
     - No rule is added beyond the tree builder's default on the upper half
       of the tree. Release 2.2's worst end is traced: 23 ps of coupling from
       new wires beside its own nets; the method for a later metal change
       holds clock nets with their rule's spacing.
     - run p31 (``scripts/timing/trace_end.tcl``); release 3.0's setup
       reserve by class (``make setup-reserve`` on its sign-off timing)
   * - C3
     - The channel's exemption covered all its 464 registers, among them
       ``u_ahb.saturation`` and 43 of LS1's ``w_value``; RESERVED would have
       joined them, and a change there costs about 1.1 ns against the 0.3 ns
       reserve.
     - serious
     - Only ``captured`` and ``ahb_captured`` are apart; a row of islands
       runs along the channel's middle for the other registers there.
     - the spare check of release 3.0 with ``--exempt '*captured*'`` (107
       channel registers held, all meet every row); its tests
   * - C4
     - Spare flops behind two gates, with the regional enable tied off, are
       timed in no mode, and the tree may leave their branch skewed, which
       a change in metal cannot mend.
     - serious
     - The tree builder balances the branches; the closing stage puts
       buffers in front of an island gate whose flops arrive before the
       function flops' window; a report session with both enables at 1
       checks every spare flop against that window.
     - ``make clock-window`` on the routed layout and its self-test, which
       must see exactly the island with a delay cell fail (run p34)
   * - C5
     - The number of regional gates against the idle budget (about 0.26 mW
       above release 2.0's idle figure).
     - minor
     - Eight regions on ``clk`` and one on ``hclk``, from the idle cost with
       one region opened, 14 µW x (N + G/N).
     - idle power by instance group against release 2.0
       (``scripts/power/power_groups.py``, runs p33 and p34): the spare
       gates and their own branches cost 0.03 mW; idle 7.4% of full load
       on the routed layout (run p34)
   * - C6
     - The version cells stood beside the core-side read word, while the ID
       is read on the ``hclk`` side (``register_value`` into ``hrdata``).
     - minor
     - The pairs stand abutted beside ``u_ahb.hrdata[8]`` to ``[15]``.
     - the spare check's ``--version-beside`` report (within 20 µm)
   * - C7
     - Release 2.1 asked for the pairs side by side and got 215 to 451 µm,
       with no failing check.
     - minor
     - The pairs are placed after the tie repair and held; the spare check
       fails a pair more than 10 µm apart.
     - the spare check's ``--version-pair-max 10`` on the placed layout in
       CI, seen to fail on release 2.1's layout and in its tests
