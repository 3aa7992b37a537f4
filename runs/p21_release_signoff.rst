p21: release sign-off of all three releases from a clean checkout
==================================================================

A clean clone of the repository beside the lock folder was built at commit
5824f33 (``make views eco eco-views grade-views``, 608 s on 8 threads while
run p20 shared the machine) and fast-forwarded to 08974a0, which adds only
the sign-off record of release 2.0. ``make signoff`` then ran the three
sign-off configurations side by side, each with ``-j 8``, and the project's
own checks on each routed layout, in 4,618 s, and exited 0.

The clone's layouts equal the working tree's bit for bit: release 1.0's DEF
sha256 51c9ccdc..., release 1.1's aef456f4..., release 2.0's e5ee982d....

.. code-block:: text

   SIGNOFF PASS jura_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jura_dsp_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS jura_dsp_133mhz: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock     3 of 3 items passed          (each configuration)
   PASS  record   every figure within 2% of runs/signoff.csv (each configuration)

   own checks, each layout: 7 passed, 0 failed
   (scan shift, reset check, gating, power, floorplan check, feed points, views)

Release 2.0's figures in this run: setup +0.417 ns, hold +0.117 ns,
``peak_mmacs`` 533.3, 30,635 synthesized cells; power at full load 30.764 mW
of standard cells and 17.426 mW of macros, idle 6.7%, partial load 28.0%;
5,260 of 5,322 flops gated; chains 7 x 746 and 100. Releases 1.0 and 1.1
gave the figures of run p15 again (setup +0.126 and +0.066 ns, hold +0.071
and +0.080 ns, full load 24.647 and 24.676 mW).

The reports after the checks (not counted): the timing-path tables of all
three runs agree with sign-off's figures; the flow-to-sign-off comparison
of release 2.0 ends with its error on the 78 ps at its worst setup end, the
flow on the pessimistic side (run p20).
