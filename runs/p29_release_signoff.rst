p29: release sign-off of all five releases in two waves
=======================================================

A clean clone of d584064, beside the lock folder and with an empty build
folder, ran ``make signoff`` once. The target built every release to GDS and
views (releases 1.0, 1.1, 2.0, 2.1 and 2.2, with release 2.2's patched
sources and their synthesis), then ran the sign-offs in two waves at 8
threads each: releases 1.0, 1.1 and 2.0 side by side with the project's own
checks on all five layouts, then releases 2.1 and 2.2. This is the order
that commit e7a60f0 set after run p28, where all five side by side ran out
of memory. Nothing else ran on the machine, and the kernel killed no process
this time.

.. code-block:: text

   SIGNOFF PASS jura_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jura_dsp_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS jura_dsp_133mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS jura_dsp_133mhz_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS jura_dsp_133mhz_eco2: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock    3, 2, 3, 2 and 2 items passed
   PASS  record  22, 22, 23, 23 and 23 items passed

   own checks: 7 passed, 0 failed (1.0, 1.1, 2.0); 8 passed, 0 failed (2.1, 2.2)
   setup reserve of 2.1: 0 ends under 0.300 ns, worst +0.360 ns (u_ahb.read_data[9])
   timing paths: every figure agrees with the sign-off run (all five)
   exit 0 after 7772 s

The record of each configuration was compared, so every figure of the
README's targets table for these releases is the same in this run. The
layouts equal the working tree's bit for bit (DEF sha256):

=========  ============  ====================================
Release    DEF           sha256 (first 12 digits)
=========  ============  ====================================
1.0        9_eco.def     51c9ccdca88f
1.1        eco1.def      aef456f4694a
2.0        9_eco.def     e5ee982ded61
2.1        9_eco.def     66eec3adc551
2.2        eco2.def      e5e20a8f96f2
=========  ============  ====================================

Times
-----

The builds took about 20 minutes (release 2.2's route of the changed nets
among them). The first wave then ran for 3,808 s (the longest, release 2.0;
DRC is the last check in each), the second for 2,251 s, and the reports
after it for about 5 minutes: 7,772 s in all, against 5,481 s for the four
releases of run p25, which ran side by side in one wave.

========================  ==========  ==========  ======================
Configuration             Setup (ns)  Hold (ns)   Sign-off time (s)
========================  ==========  ==========  ======================
jura_dsp                  +0.126      +0.071      3,573 (first wave)
jura_dsp_eco1             +0.066      +0.080      3,444 (first wave)
jura_dsp_133mhz           +0.417      +0.117      3,808 (first wave)
jura_dsp_133mhz_spares    +0.360      +0.084      2,251 (second wave)
jura_dsp_133mhz_eco2      +0.336      +0.073      2,179 (second wave)
========================  ==========  ==========  ======================

Setup is at slow_1p08V_125C and hold the worst at fast_1p32V_m40C, both in
the functional mode.

Power figure of the command
---------------------------

The pending row ``power_signoff_figure`` was tried again on this run. With
signoff 1.6d the power check gives 45.38 mW for release 1.0, 55.26 mW for
2.1 and 55.29 mW for 2.2 (17.47 mW of it the SRAMs), against the project's
31.037 mW of standard cells and 17.43 mW of macros for 2.2: the same pattern
as before, so the row stays.

Not run
-------

CI is not part of this run; it ran on a clean clone of the commit that adds
this record (see the README).
