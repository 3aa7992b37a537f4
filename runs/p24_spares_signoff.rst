p24: release 2.1 laid out again with sign-off's extraction, and its sign-off
============================================================================

Run p22 traced the 78 ps between release 2.0's flow and sign-off to the
layout tool's extractor. Release 2.1's settings now have openroad extract
the routed DEF in the route and ECO stages, as sign-off does
(``PARASITICS_EXTRACTOR``), and the ECO stage reads the wires before the SDC
(commits 3dc8575 and 9162ec2). This run rebuilt release 2.1 with that flow
from an empty build folder (``make spares-views`` at commit 294535f) and
signed it off with ``signoff run signoff/jura_dsp_133mhz_spares.toml -j 8
--record``. The routed DEF has sha256 66eec3ad...; the release run from a
clean clone (run p25) built the same file. In the same build folder
releases 1.0, 1.1 and 2.0 came out bit for bit as before (51c9ccdc...,
aef456f4..., e5ee982d...).

Stages
------

Up to the global route nothing changed against run p23 (tree +0.681 ns,
global route -0.213 ns and +0.459 ns after repair, the same island map). The
detailed route and the closing stage are now timed on openroad's
extraction:

.. code-block:: text

   stage                     setup slow   hold slow   hold fast   nets routed again
   route (p23)               -0.332       -           -
   route (p24)               -0.305       +0.290      +0.084
   eco (p23)                 +0.373       +0.280      +0.092      26
   eco (p24)                 +0.356       +0.290      +0.084      25
   router violations 0, antenna violations 0, design area 1,129,303 um2

The two failing ends after the route are again the bus read word
(``u_ahb.read_data[9]`` at -0.305 ns and ``[2]`` at -0.030 ns, from
``u_ahb.core_word_address[4]``). The minimal closing stage found 8 ends under
the 0.3 ns reserve, repaired setup to 0.35 ns with 42,501 cells held in
place, and routed 25 nets again (``eco_rerouted_nets.txt``).

Path classes
------------

Ends under 0.6 ns at the slow corner on the flow's extraction (``make``
reports ``eco_slacks_slow.tsv``, grouped by ``scripts/timing/end_classes.py
--below 0.6``):

.. code-block:: text

   p23 (layout tool's extraction): 18 ends in 5 classes, worst +0.373
   p24 (openroad's extraction):    17 ends in 5 classes, worst +0.356
      1  +0.356  u_ahb.read_data[]/D
      9  +0.398  g_mac[].u_mac.m_b[]/D
      5  +0.413  g_ls[].u_ls.w_value[]/D
      1  +0.425  g_ls[].u_ls.x_value[]/D
      1  +0.570  g_ls[].u_ls.m_value[]/D

Flow against sign-off
---------------------

``make slack-comparison SLACK_FLOW=build/spares/pnr/reports/eco_slacks
SLACK_SIGNOFF_DIR=build/signoff/jura_dsp_133mhz_spares``:

.. code-block:: text

   setup slow  flow +0.356  sign-off +0.360   -3 ps   median per end -0 ps, range -126 to +3 ps
   hold slow   flow +0.290  sign-off +0.290   +0 ps   median +0 ps, range -128 to +18 ps
   setup fast  flow +2.058  sign-off +2.056   +2 ps   median -0 ps, range -56 to +3 ps
   hold fast   flow +0.084  sign-off +0.084   -0 ps   median +0 ps, range -52 to +5 ps
   largest difference on the listed ends 4 ps, within 30 ps

The flow's worst ends now agree with sign-off within 4 ps, against 78 ps on
release 2.0 (run p22). Set end by end (``scripts/correlation/compare_slack.py``
read from Python, in the working tree), every setup end more than 10 ps apart
is one of the 86 output ports, each 126 ps lower in the flow at slow and 56 ps
at fast. An offset that is the same on every output port is the output
budget's reference: the budget counts from the clock's mean arrival at the
registers, and the flow, with both corners in one session, takes that
arrival at another register than sign-off does (run p22). At hold, 52
clock-gate enables and 20 register inputs also read up to 128 ps lower at
slow; they were not traced. The other way, 7 hold ends read more than
10 ps higher in the flow, at most 18 ps (``u_ahb.hrdata[9]``, 1.352 ns of
slack at sign-off).

Sign-off
--------

``signoff run signoff/jura_dsp_133mhz_spares.toml -j 8 --record`` in the
working tree, 3,091 s (DRC alone took most of it):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed        VDD 0.35%, VSS 0.35%
   PASS  mutants      2 of 2 items passed        all 90.0% (survivor u_ring.w_rotation), control 100.0%
   PASS  drc          3 of 3 items passed, 3091 s
   figures: synth_cells=30383 cell_area_um2=7.1145e+05 power_mw=55.258 setup_slack_ns=0.35961
            hold_slack_ns=0.084464 peak_mmacs=533.33
   SIGNOFF PASS jura_dsp_133mhz_spares: 30 passed; not applicable: rebuilt, levels, faults, record

The 21 figures are in ``runs/signoff.csv``. Sign-off's power figure, 55.26 mW,
stands against the project's 31.005 mW of standard cells and 17.426 mW of
macros, as for the earlier releases (``signoff/pending``).

``make setup-reserve SIGNOFF_DIR=build/signoff/jura_dsp_133mhz_spares``:

.. code-block:: text

   func slow_1p08V_125C: 16138 ends, worst +0.360 ns (setup, u_ahb.read_data[9]$_DFF_P_/D), 0 under the reserve of 0.300 ns
   func fast_1p32V_m40C: 16138 ends, worst +2.056 ns, 0 under the reserve
   shift slow_1p08V_125C: 16142 ends, worst +1.805 ns (recovery), 0 under the reserve
   setup reserve: PASS

Sign-off notes that the 144 spare flops' ``RESET_B`` pins are timed in no
mode. Their clock gates' enables are tied low, so no clock reaches them
under case analysis; a change that takes a spare flop ties its gate's
enable to logic and brings the flop into timing.

Own checks
----------

``make signoff-checks-spares`` passed 8 of 8 on this layout: scan shift
through 7 x 746 and 100 flops with the 144 spare flops off the chains; no
control output unknown after reset; gating 98.9% with the spare flops and
98.8% without; power at 7.48 ns 31.005 mW of standard cells at full load,
idle 9.8% (3.052 mW), partial 29.1% (9.015 mW); the floorplan check (54.2%
by the netlist, 57.1% with the spares); the feed points; the views (LEF pins
and outline equal to release 2.0's); and the spare check, with the same
figures as run p23 (every register of every unit meets its row, 464 in the
capture channel apart, whose inventory is met within 306 to 532 um).

The pictures ``doc/img/islands_spares.png`` and ``doc/img/layout_spares.png``
are of this layout.
