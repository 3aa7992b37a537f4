p28: release sign-off of all five releases from a clean checkout
================================================================

A clean clone of the repository, made beside the lock folder at commit
d0b9c28 and brought to ccd9478, built every release to GDS and views in its
empty build folder (releases 1.0, 1.1, 2.0, 2.1 and 2.2), and ``make
signoff`` there ran the five sign-off configurations side by side and the
project's own checks on each routed layout. The commits from d0b9c28 to
ccd9478 change release 2.2's route session (Metal1 closed over the SRAMs),
add release 2.2's sign-off record, and mend the ``signoff`` target; each
stage that they touch was built again from its inputs.

The first start of ``make signoff`` at df7f35d was stopped after 20 minutes.
Its recipe did not build release 2.2's patched sources and their synthesis,
which that sign-off reads and which a working tree has from earlier steps,
so release 2.2's design, bench and equivalence checks stopped on missing
files. The five runs at 8 threads each also took all 47 GB, and the kernel
killed an openroad process. The target now builds both first and runs each
sign-off at 4 threads.

The second start ran the five sign-offs side by side at 4 threads each. It
ran out of memory again: the kernel killed the router checker of release
2.1's routing check, and then the sign-off process of release 2.2 itself,
after 22 of its checks had passed (among them frozen, slack, routing, lvs,
electrical, bench, rtl and power). No check failed on the design.

.. code-block:: text

   SIGNOFF PASS jura_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jura_dsp_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS jura_dsp_133mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL jura_dsp_133mhz_spares: 30 passed; failed: routing
                ERROR routing: openroad exited with -9 (the out-of-memory killer)
   jura_dsp_133mhz_eco2: 22 checks passed, then the process was killed; drc, ir, mutants,
                gatesim, coverage, goals and record not reached
   PASS  lock and record on every run that reached them (22 of 22, 23 of 23 items)

   own checks: 7 passed, 0 failed (1.0, 1.1, 2.0); 8 passed, 0 failed (2.1, 2.2)

The clone's layouts equal the working tree's bit for bit: release 1.0's DEF
sha256 51c9ccdc..., release 1.1's aef456f4..., release 2.0's e5ee982d...,
release 2.1's 66eec3ad... (the DEF that run p25 signed off, routing check
included) and release 2.2's e5e20a8f....

So the release run does not give SIGNOFF PASS for all five. Release 2.2's
full sign-off was run again alone in the working tree on the same DEF (see
below), and ``make signoff`` now runs the sign-offs in two waves (releases
1.0, 1.1 and 2.0, then 2.1 and 2.2) at 8 threads each; that order was not
run in this session.

Release 2.2 alone
-----------------

``signoff run signoff/jura_dsp_133mhz_eco2.toml -j 4`` in the working tree on
the mended layout (DEF e5e20a8f...), with the record of run p27 compared:

.. code-block:: text

   PASS  frozen, equiv, rtl, slack (42 of 42), electrical, lvs, antenna, routing, ir, power
   PASS  drc          3 of 3 items passed
   PASS  bench (12 runs), coverage, mutants, gatesim, goals (6 of 6)
   PASS  record       23 of 23 items passed
   SIGNOFF PASS jura_dsp_133mhz_eco2: 31 passed; not applicable: rebuilt, levels, faults

Setup is +0.336 ns and hold +0.073 ns, as in run p27: the mend moved one
Metal1 wire. Release 2.1's sign-off timing in this run gives the capture
channel's classes +0.670 ns (``captured``, 256 ends) and +0.712 ns
(``ahb_captured``, 128 ends), which the integration notes use. CI (``make
check``, 27 steps) passed in 828 s on a clean clone of e7a60f0 with an empty
HOME, while this run went on beside it.

Not run
-------

``make signoff`` with its two waves; release 2.1's routing check on the
clean clone after it was killed (run p25 passed it on the same DEF).
