p18: R-stage pre-decode, judged at placement and not taken
===========================================================

The plan held a rework of the R stage in reserve: the register-read selects
decoded into one-hot registers as the port register loads (from the packet
inputs, inside the 3.775 ns left of their budget), the ring switch as an
AND-OR under those selects in place of an index and a data multiplexer,
and in the address unit the modulo candidates formed in parallel and LS0's
late bank hit selecting last in the data-memory arbitration. A copy of
release 2.0's RTL was reworked so, and it passed the grade's bench (all
twelve runs, with the same figures), a run of the synthesized netlist in the
simulator, and the equivalence check of its own synthesis. It added 216
select registers and 0.9% of cell area (30,033 cells against 30,648).

Both versions went through ``make place`` without the grade's hooks
(ideal clocks, no capture placement), and the end slacks of the repaired
placement were grouped by class (ns, slow corner):

.. code-block:: text

   class                                      before    after
   g_ls[].u_ls.m_value[]/D                     0.096    0.246
   u_stream_out.g_entry[].data[]/D            -0.304    0.235
   g_mac[].u_mac.m_b[]/D                       0.309    0.602
   g_mac[].u_mac.m_a[]/D                       0.789    0.395
   u_dmem.g_bank[].u_bank.u_macro/A_DIN       -0.295    0.799
   u_dmem.g_bank[].u_bank.u_macro/A_MEN        1.740    1.088
   g_ls[].u_ls.u_private.entry/D              -0.141    0.479
   u_port.ring_entry_select[]/D (new)              -    0.096

The rework does what it is for: the paths to ``m_value``, the OUT word and
``A_DIN`` go from 17 to 19 logic cells to 7 or 8. But the routed layout of
run p17, with release 1.1's R stage, already closes these classes at +0.306
to +0.478 ns, and its worst end is the bus read word, which the rework does
not touch. The rework's 216 registers are clocked by every packet, its new
input paths have 0.096 ns at placement, and its mutants and coverage were
not run. So it was not taken, and the R stage of release 2.0 is release
1.1's. The reworked copy is not kept in the repository.

The trial found a fault in ``flow/scan_stitch.tcl``: the step that moves a
synchronizer's first stage away from the end of a chain wrote ``$last - 1``
as three words to ``lreplace`` and ``lindex``, and failed with a Tcl error
whenever it ran. No chain of releases 1.0, 1.1 or 2.0 had needed it. It now
writes ``$last-1``.
