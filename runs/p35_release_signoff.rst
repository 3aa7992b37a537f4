p35: release sign-off of all six releases in two waves
======================================================

A clean clone of 4e3d2c7, beside the lock folder and with an empty build
folder, ran ``make signoff`` once. The target built every release to GDS and
views, release 3.0 among them, and ran the sign-offs in two waves at 8
threads each: releases 1.0, 1.1 and 2.0 side by side with the project's own
checks on all six layouts, then releases 2.1, 2.2 and 3.0. The kernel killed
no process; at most about 33 GB were in use during the second wave.

.. code-block:: text

   SIGNOFF PASS jura_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jura_dsp_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS jura_dsp_133mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS jura_dsp_133mhz_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS jura_dsp_133mhz_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS jura_dsp_133mhz_compact: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock    3, 2, 3, 2, 2 and 3 items passed
   PASS  record  22, 22, 23, 23, 23 and 23 items passed

   own checks: 7 passed (1.0, 1.1, 2.0), 8 passed (2.1, 2.2), 10 passed (3.0), none failed
   setup reserve: PASS for 2.1 (worst +0.360 ns) and 3.0 (worst +0.338 ns)
   timing paths: every figure agrees with the sign-off run for five releases; release 3.0's
                 report stopped on a gate without a clock (below)
   exit 0 after 7965 s

Every layout equals the working tree's bit for bit (DEF sha256): 1.0
51c9ccdca88f, 1.1 aef456f4694a, 2.0 e5ee982ded61, 2.1 66eec3adc551, 2.2
e5e20a8f96f2, 3.0 277eeb900a9c. Release 3.0's record, written in run p34,
was compared here, so its figures in the README hold for this run.

The worst-path report of release 3.0 (``make timing-paths``, a report that
the run does not count) stopped: the script asked the clock of every clock
gate, and the island gates behind a closed spare region have none. The
script now lists such a gate as unclocked, and run again on this run's
sign-off folder from the working tree it passed, every figure agreeing with
the sign-off run. The landing commit differs from 4e3d2c7 in documents, this
report script and comments of two flow files; release 3.0's layout was not
rebuilt after the comment in ``flow/spare_regions.tcl`` changed.
