p9: make signoff from a clean checkout
======================================

A fresh clone of commit 44ef32f, with an empty ``build/`` and an empty HOME,
ran ``make signoff``: synthesis, the whole layout to GDS and the hand-off
views, the whole sign-off run, and the project's own checks on the routed
layout. It took 55 minutes on the 15-core machine. The clone had no lock
folder beside it, so ``lock`` was not applicable there. In the project's own
checkout the lock check passed in run p8.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  grid         7 of 7 items passed, 156 s
   PASS  antenna      1 of 1 items passed, 194 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  placement    3 of 3 items passed, 282 s
   PASS  parasitics   3 of 3 items passed, 283 s
   PASS  electrical   19 of 19 items passed, 284 s
   PASS  corners      12 of 12 items passed, 286 s
   PASS  slack        42 of 42 items passed, 286 s
   PASS  macros       11 of 11 items passed, 323 s
   PASS  bench        16 of 16 items passed, 326 s
   PASS  crossings    7 of 7 items passed, 446 s
   PASS  exceptions   3 of 3 items passed, 560 s
   PASS  clocks       16 of 16 items passed, 561 s
   PASS  constrained  19 of 19 items passed, 561 s
   PASS  sdc          21 of 21 items passed, 562 s
   PASS  routing      6 of 6 items passed, 688 s
   PASS  coverage     3 of 3 items passed, 703 s
   PASS  power        4 of 4 items passed, 816 s
   PASS  gatesim      24 of 24 items passed, 862 s
   PASS  rtl          7 of 7 items passed, 895 s
   PASS  ir           2 of 2 items passed, 946 s
   PASS  lvs          11 of 11 items passed, 1025 s
   PASS  mutants      2 of 2 items passed, 1194 s
   PASS  drc          3 of 3 items passed, 2940 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS jura_dsp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The project's own checks then passed on the routed netlist (``9_eco.v``):

.. code-block:: text

   scan shift of build/pnr/results/9_eco.v: PASS   (7 x 722 flops on clk, 100 on hclk)
   XCHECK PASS                                      (no control output unknown after reset)
   clock gating PASS: 5100 of 5154 flops behind gates (99.0%, limit 90%), 0 unresolved
   power PASS   workload 24.821 mW, idle 1.643 mW (6.6%), partial 7.002 mW (28.2%)
   4 passed, 0 failed

The layout, its figures and ``runs/signoff.csv`` agree with run p8, so the
rebuild from committed files repeats the signed-off result.
