Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each fault below has a failing case, and the plan was fixed
before the RTL was written. Rows 1 to 8 come from the first review and rows 9
to 14 from a second reading of the plan. Bench runs are named by their
plusargs (``test=NAME``).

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
