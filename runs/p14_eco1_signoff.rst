p14: whole sign-off of both releases in the working tree
=========================================================

The whole sign-off run of the ECO's configuration, ``signoff run
signoff/jura_dsp_eco1.toml -j 8 --record``, on the ECO layout of commit
197e944 (the layout of run p13, with the new registers named as the released
ones are), in the working tree with the lock folder beside it. It took 54
minutes, while a CI run and a clean checkout's build shared the machine.
Every check passed, and the run wrote the release's 20 figures to
``runs/signoff.csv`` (committed in e232d71), so its own record check was
not compared.

The whole sign-off of release 1.0, ``signoff run signoff/jura_dsp.toml -j 6``,
ran too, at commit e23e215 with the bench fixes of this release (time unit,
memory monitor per bank) and release 1.0's unchanged layout (the same DEF as
the build from a clean checkout): SIGNOFF PASS, 30 checks, with its record
compared to the figures of run p12 (22 of 22 within 2%).

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  placement    3 of 3 items passed, 183 s
   PASS  antenna      1 of 1 items passed, 266 s
   PASS  frozen       7 of 7 items passed, 432 s
   PASS  equiv        6 of 6 items passed, 446 s
   PASS  grid         7 of 7 items passed, 511 s
   PASS  crossings    7 of 7 items passed, 574 s
   PASS  routing      6 of 6 items passed, 762 s
   PASS  parasitics   3 of 3 items passed, 972 s
   PASS  electrical   19 of 19 items passed, 972 s
   PASS  corners      12 of 12 items passed, 974 s
   PASS  slack        42 of 42 items passed, 974 s
   PASS  bench        16 of 16 items passed, 1015 s
   PASS  coverage     3 of 3 items passed, 1053 s
   PASS  macros       11 of 11 items passed, 1132 s
   PASS  lvs          11 of 11 items passed, 1133 s
   PASS  power        4 of 4 items passed, 1227 s
   PASS  rtl          7 of 7 items passed, 1272 s
   PASS  clocks       16 of 16 items passed, 1333 s
   PASS  exceptions   3 of 3 items passed, 1333 s
   PASS  constrained  19 of 19 items passed, 1333 s
   PASS  sdc          21 of 21 items passed, 1334 s
   PASS  gatesim      24 of 24 items passed, 1375 s
   PASS  ir           2 of 2 items passed, 1446 s
   PASS  mutants      2 of 2 items passed, 1687 s
   PASS  drc          3 of 3 items passed, 2844 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 380 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jura_dsp_eco1: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (p14, e23e215)
     - Release 1.1 (p14, 197e944)
   * - setup, func, slow
     - +0.126 ns
     - +0.066 ns
   * - hold, func, fast (slow)
     - +0.071 ns (+0.226 ns)
     - +0.080 ns (+0.253 ns)
   * - setup, shift, slow
     - +3.918 ns
     - +3.934 ns
   * - timed endpoints, under exceptions
     - 31,192, 9,802
     - 31,204, 9,806
   * - synthesized cells (logic), registers
     - 30,033 (28,335), 5,154
     - 30,110 (28,369), 5,156
   * - placed cell area
     - 640,984 um2
     - 642,005 um2
   * - static IR drop, worst rail
     - 0.32% (VSS)
     - 0.33% (VSS; VDD 0.30%)
   * - sign-off power (macros)
     - 45.38 mW (15.04)
     - 45.41 mW (15.04)
   * - frozen: added, removed, moved, rerouted
     - 
     - 118, 8, 0, 277 nets
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 99.1%
     - 100%, 99.1%

The ECO adds 12 timed endpoints, 4 of them under exceptions; which
exceptions take those 4 was not looked at. The faults check
planted three mutants of the patched RTL (a set lost at the clearing edge, a
read served without its frozen cycle, the bits kept through a core reset),
and the patched bench failed each of them in ``test=ahb``. The goals check
holds the ECO's targets: no kept cell moved and 118 cells added against the
ceiling of 134.

The own checks on this layout, ``make signoff-checks-eco1`` at 1b400fc (the
same layout before the registers' rename), passed 7 of 7: scan shift through
all eight chains (723 flops in chains 3 and 5), the reset check on the
patched RTL, 98.9% of flops gated, the three power figures (24.676 mW full
load, idle 6.5%, partial 27.5%), the floorplan check, the feed points, and the
views check, whose abstract check found the LEF's pins and outline equal to
release 1.0's. The sign-off power figure is 20.7 mW above the project's
standard-cell figure plus macros, as in release 1.0 (the pending row
``power_signoff_figure``).
