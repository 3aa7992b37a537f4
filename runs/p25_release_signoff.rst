p25: release sign-off of all four releases from a clean checkout
================================================================

A clean clone of the repository at commit 9ae9492, which holds release
2.1's sign-off record (run p24), was made beside the lock folder, and
``make signoff`` built every release to GDS and views in its empty build
folder (releases 1.0, 1.1, 2.0 and 2.1), ran the four sign-off
configurations side by side, each with ``-j 8``, and the project's own checks
on each routed layout. It exited 0 after 5,649 s; the commits after 9ae9492
change only documents and run records.

The clone's layouts equal the working tree's bit for bit: release 1.0's DEF
sha256 51c9ccdc..., release 1.1's aef456f4..., release 2.0's e5ee982d...,
release 2.1's 66eec3ad....

.. code-block:: text

   SIGNOFF PASS jura_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jura_dsp_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS jura_dsp_133mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS jura_dsp_133mhz_spares: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock     3 of 3 (1.0, 2.0), 2 of 2 (1.1, 2.1) items passed
   PASS  record   22 of 22 (1.0, 1.1), 23 of 23 (2.0, 2.1) items passed, against runs/signoff.csv

   own checks: 7 passed, 0 failed (1.0, 1.1, 2.0); 8 passed, 0 failed (2.1, with the spare check)
   setup reserve of 2.1: 0 ends under 0.300 ns in any mode or corner, worst +0.360 ns; PASS

Release 2.1's figures in this run equal run p24's: setup +0.360 ns, hold
+0.084 ns, 30,383 synthesized cells, ``peak_mmacs`` 533.3; power at full
load 31.005 mW of standard cells and 17.426 mW of macros, idle 9.8%,
partial load 29.1%; 5,404 of 5,466 flops gated with the spare flops and
5,260 of 5,322 without; 57.1% utilization with the spares; 144 spare flops
in 72 islands on no chain. Releases 1.0, 1.1 and 2.0 gave the figures of
runs p15 and p21 again (setup +0.126, +0.066 and +0.417 ns; hold +0.071,
+0.080 and +0.117 ns; full load 24.647, 24.676 and 30.764 mW).

The reports after the checks (not counted): the flow-to-sign-off comparison
is within 22 ps for releases 1.0 and 1.1 and 4 ps for release 2.1; release
2.0's ends with its error on the 78 ps at its worst setup end (run p22
traced it to the layout tool's extraction, which release 2.0's flow keeps so
that it rebuilds bit for bit).
