p15: make signoff from a clean checkout, for release 1.1
========================================================

A fresh clone beside the lock folder, with an empty ``build/``, built both
releases with ``make views eco eco-views`` at commit 3582b3c in 7 min 42 s:
synthesis of both RTLs, release 1.0's layout to GDS and its views, then the
ECO from that routed database and its views. Both routed DEFs are byte for
byte those of the working tree that run p14 signed off. The clone was then fast-forwarded to e232d71, which adds only
release 1.1's rows to ``runs/signoff.csv``, and ran ``make signoff``. It
rebuilt nothing, ran both sign-off configurations side by side, the
project's own checks on both layouts meanwhile, and then the worst-path and
slack-comparison reports.

Both configurations gave SIGNOFF PASS with the lock compared, and each
record check compared its figures with ``runs/signoff.csv`` (release 1.0
with p12's, release 1.1 with p14's). The project's own checks passed on both
layouts, 7 of 7 each: scan shift, the reset check, gating, the three power
figures, the floorplan check, the feed points and the views check.

Release 1.0 (``signoff/jura_dsp.toml``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  placement    3 of 3 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 179 s
   PASS  grid         7 of 7 items passed, 275 s
   PASS  crossings    7 of 7 items passed, 339 s
   PASS  antenna      1 of 1 items passed, 470 s
   PASS  electrical   19 of 19 items passed, 564 s
   PASS  parasitics   3 of 3 items passed, 565 s
   PASS  slack        42 of 42 items passed, 566 s
   PASS  corners      12 of 12 items passed, 566 s
   PASS  rtl          7 of 7 items passed, 660 s
   PASS  coverage     3 of 3 items passed, 768 s
   PASS  bench        16 of 16 items passed, 784 s
   PASS  lvs          11 of 11 items passed, 1172 s
   PASS  macros       11 of 11 items passed, 1213 s
   PASS  routing      6 of 6 items passed, 1237 s
   PASS  power        4 of 4 items passed, 1392 s
   PASS  gatesim      24 of 24 items passed, 1468 s
   PASS  clocks       16 of 16 items passed, 1572 s
   PASS  exceptions   3 of 3 items passed, 1572 s
   PASS  constrained  19 of 19 items passed, 1572 s
   PASS  sdc          21 of 21 items passed, 1573 s
   PASS  ir           2 of 2 items passed, 1737 s
   PASS  mutants      2 of 2 items passed, 1893 s
   PASS  drc          3 of 3 items passed, 3334 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS jura_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1 (``signoff/jura_dsp_eco1.toml``):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 229 s
   PASS  antenna      1 of 1 items passed, 362 s
   PASS  grid         7 of 7 items passed, 455 s
   PASS  frozen       7 of 7 items passed, 463 s
   PASS  parasitics   3 of 3 items passed, 496 s
   PASS  electrical   19 of 19 items passed, 500 s
   PASS  slack        42 of 42 items passed, 522 s
   PASS  corners      12 of 12 items passed, 522 s
   PASS  crossings    7 of 7 items passed, 527 s
   PASS  routing      6 of 6 items passed, 699 s
   PASS  placement    3 of 3 items passed, 759 s
   PASS  bench        16 of 16 items passed, 760 s
   PASS  exceptions   3 of 3 items passed, 901 s
   PASS  clocks       16 of 16 items passed, 902 s
   PASS  constrained  19 of 19 items passed, 902 s
   PASS  sdc          21 of 21 items passed, 903 s
   PASS  coverage     3 of 3 items passed, 1169 s
   PASS  macros       11 of 11 items passed, 1187 s
   PASS  lvs          11 of 11 items passed, 1224 s
   PASS  power        4 of 4 items passed, 1348 s
   PASS  gatesim      24 of 24 items passed, 1356 s
   PASS  rtl          7 of 7 items passed, 1434 s
   PASS  ir           2 of 2 items passed, 1552 s
   PASS  mutants      2 of 2 items passed, 1723 s
   PASS  drc          3 of 3 items passed, 3150 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 240 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS jura_dsp_eco1: 32 passed; not applicable: rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup, func, slow
     - +0.126 ns
     - +0.066 ns
   * - hold, worst (fast)
     - +0.071 ns
     - +0.080 ns
   * - static IR drop, worst rail
     - 0.32%
     - 0.33%
   * - synthesized cells
     - 30,033
     - 30,110
   * - frozen: added, removed, moved
     -
     - 118, 8, 0
   * - own power, full load (standard cells, macros)
     - 24.647, 15.039 mW
     - 24.676, 15.040 mW
   * - idle, partial load
     - 6.5%, 27.4%
     - 6.5%, 27.5%
   * - flops behind clock gates
     - 98.95% (5,100 of 5,154)
     - 98.91% (5,100 of 5,156)

The worst-path tables and the flow-to-sign-off slack comparison ran after
the checks as reports; they are not counted. Not run here: ``make
eco-faults`` (the 13 mutants under the simulator, run at 4b3f9b3, all caught)
and ``make mutant-proof`` (undecided, see the specification).
