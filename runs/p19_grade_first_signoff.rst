p19: first sign-off of the grade, and the fixes it led to
=========================================================

``signoff run signoff/jura_dsp_133mhz.toml -j 8`` on the layout of run p17
(commit 1ceb419) passed 28 of its checks, bench, coverage, mutants, LVS,
antennas and IR drop among them, and failed two. It was stopped during DRC,
once the fixes below had changed the layout, so DRC was not judged on it.

.. code-block:: text

   FAIL  slack   fail recovery/shift/slow_1p08V_125C: -0.03942 ns (at least 0), rst_n to
                 u_dmem.g_capture[0].g_unit[0].captured[21]$_DFF_PP0_/RESET_B; 4 of 4937 endpoints miss
   FAIL  clocks  fail port_skew/func/slow_1p08V_125C/clk: 0.67839 ns (at most 0.5),
                 u_dmem.g_capture[1].g_unit[1].captured[19]$_DFF_PP0_/CLK at 2.405, mean 1.727;
                 2 of 501 port registers over

The core reset
--------------

In scan shift, ``rst_n`` reaches every core flop's clear through the bypass
multiplexer and must do so within one functional period, 7.5 ns. The path
ran through 64 buffers and the multiplexer: timing-driven placement had buffered the reset net
for its slack one move at a time, and left a chain up to 57 buffers deep
from the multiplexer (1,176 buffers and inverters on the net). The flow
holds ``test_mode`` low (run p17), so it never timed this path; in release
1.0 it had 3.9 ns to spare through 8 to 17 buffers.

``flow/reset_tree.tcl`` now runs at the end of the scan stitch stage. It
takes the buffers and inverters off the net from the multiplexer, and builds
a tree by location instead, eight loads a net: 701 ``sg13g2_buf_4`` in four
levels for 4,895 clears, and one inverter of its own for the fabric's
synchronizer of the core reset level, which takes the reset inverted. Repair
later adds repeaters on the long branches. On the placed trial the shift path
has 1.09 ns of slack (``report_checks`` with the shift SDC, placement
parasitics).

Port registers
--------------

A scan chain's last flop drives ``scan_out`` and its first takes
``scan_in``, so both are port registers, which sign-off holds within 0.5 ns
of the mean clock arrival. Two chains ended on data-bank capture registers,
whose clock the clock plan delays by about 0.4 ns on purpose. The stitch
now keeps the flops that ``SCAN_END_AVOID`` names (``*u_dmem.g_capture*`` in
the grade) off both ends of a chain: the last flop that may end a chain
moves to its end, and the first that may start one to its start.

Hold padding
------------

With the new reset tree the placement changed, and the routed layout (trial
a2) missed setup at ``A_DIN[5]`` of data bank 2 by 0.019 ns after the ECO
stage. The path carried three ``hold*`` buffers (0.58 ns): padding for the
data bank's slow-corner hold, put on the store data's long path because
it sat right at the macro pin. Hold repair now gets ``-setup_margin`` from
``HOLD_SETUP_MARGIN`` (0.4 ns in the grade), so padding goes only where
setup keeps that much slack. The next trial (a3) routed at +0.118 ns with no
ECO repair, ``A_DIN`` at +0.363 ns, hold at +0.088 ns at the fast corner.

.. code-block:: text

   trial   change                          route     after ECO   hold fast   A_DIN
   p17     (first layout)                  -0.075    +0.179      +0.117      +0.306
   a2      reset tree                      -0.301    -0.019      +0.117      -0.019
   a3      + hold padding off long paths   +0.118    +0.118      +0.088      +0.363

Not run here: a sign-off of the trials a2 and a3; run p20 signs off the
layout that carries all three fixes.
