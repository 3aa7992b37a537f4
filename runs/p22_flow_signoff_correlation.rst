p22: why the flow's worst setup slack on release 2.0 reads 78 ps below sign-off's
==================================================================================

Release 2.0 (the 133 MHz grade, 7.5 ns) was timed again, without any change
to its layout: the layout of commit 5824f33 (``make grade-views``, DEF
``build/grade_133mhz/pnr/results/9_eco.def``, sha256 e5ee982d...), against
the sign-off run recorded in run p20 (``build/signoff/jura_dsp_133mhz``, on
the same DEF). Run p20 left the difference of the worst setup end, +0.338 ns in the
flow against +0.417 ns in sign-off, unexplained.

The comparison and its error
----------------------------

``make slack-comparison SLACK_FLOW=build/grade_133mhz/pnr/reports/eco_slacks
SLACK_SIGNOFF_DIR=build/signoff/jura_dsp_133mhz`` (flow minus sign-off):

.. code-block:: text

   check       flow    sign-off  worst   median per end   range per end
   setup slow  +0.338  +0.417    -78 ps  -12 ps           -231 to +136 ps
   hold  slow  +0.353  +0.350     +3 ps   +6 ps           -115 to  +51 ps
   setup fast  +2.082  +2.060    +22 ps   -3 ps            -85 to  +40 ps
   hold  fast  +0.117  +0.117     +1 ps   +2 ps            -36 to  +15 ps
   largest difference on the listed ends 78 ps, beyond 30 ps   (exit status 1)

The error at the end is the script's verdict: the largest difference among
the ten worst ends of each side, 78 ps, is above its 30 ps, so it exits with
1 and make reports it. The script reads both files right: its figures for
the two worst ends equal the flow's ``eco_setup_slow.rpt`` (0.338, 0.398 ns)
and sign-off's ``setup.rpt`` (0.4166, 0.4455 ns). It was not changed.

``make grade-slack-comparison`` is not the way to run it for the grade: the
``grade-`` prefix passes the grade's layout variables only, so the sign-off
folder stays release 1.0's (``build/signoff/jura_dsp``), and the report then
sets the grade's flow against release 1.0's sign-off (largest difference
6,191 ps). ``make signoff-reports-133mhz`` passes the right folder.

Parasitics or constraints
-------------------------

``scripts/correlation/time_ends.sh`` times the routed DEF in openroad at the
slow corner (4 threads), with either SPEF, and with the functional SDC read
the flow's way (test ports left free, the clock plan sourced after the SDC,
as in every stage after the tree) or sign-off's way (no flag, a clock latency
on a pin left out, the SPEF read again after the SDC):

.. code-block:: text

   parasitics                                    constraints read as   worst setup (ns)
   the flow's (9_eco_slow.spef)                  the flow              +0.3392
   the flow's                                    sign-off              +0.3393
   sign-off's (parasitics/slow_1p08V_125C.spef)  the flow              +0.4165
   sign-off's                                    sign-off              +0.4166

The whole difference follows the parasitics. The constraints move the worst
end by 0.1 ps. The stages after the tree do source the clock plan (the
flow's constraint reader sources it whenever the grade's settings name it),
but with the tree built it only takes latencies off the planned pins, and
neither run's constraints as the timer holds them have a clock latency
on any pin. Both read the SDC's derates (0.95 early, 1.05 late, cells and
nets), the same input driving cell (``sg13g2_buf_4``) and the same SRAM
Liberty (the kit's ``slow_1p08V_125C`` views of both macros); the first
openroad run reads the worst end 1.0 ps above the flow's own figure
(0.339224 against 0.338218 ns).

Stage by stage
--------------

``scripts/correlation/path_diff.py`` sets the worst path of each end side by
side, on the flow's parasitics against sign-off's, both with the flow's
constraints. In slack, flow minus sign-off, ps:

.. code-block:: text

   end                                            launch   data    data    capture  CRPR   setup   slack
                                                  clock    cells   wires   clock           time
   u_dmem.g_bank[3].u_bank.u_macro/A_DIN[16]       -7.9   -75.1    +6.1    +4.6    -0.1   -4.6   -77.3
   u_ahb.read_data[12]$_DFF_P_/D                   -6.6   -55.2    +6.0    +8.3    +0.3   -0.4   -48.0

On the worst path 25 of the 28 data cells are slower on the flow's
parasitics, by up to 9.6 ps each (``_31157_``, an ``sg13g2_a221oi_1`` into
57.5 fF against 56.7 fF); the loads of its nets are 2.6% higher at the
median (-2.5% to +5.8%). The SRAM's setup check gives back 4.6 ps less
(0.6617 against 0.6663 ns added to the required time), since ``A_DIN``
arrives with 0.114 ns of slew against 0.109 ns; CRPR (0.041 ns) and the
clock uncertainty are the same.
The third end, ``u_stream_out.g_entry[2].data[3]``, reads 75.8 ps lower in
the flow, on paths that part within the data path.

The two extractions
-------------------

The flow's route and ECO stages extract with the layout tool's own extractor
(``read_corner_parasitics`` in ``flow/common.tcl``). Sign-off extracts the
DEF with openroad's. Both use the kit's rules at nominal, the LEF's cut
resistances and 1.12 times the capacitance at slow.
``scripts/correlation/spef_compare.py`` on the two slow SPEF files:

.. code-block:: text

   nets                                  42,374 against 42,373, 42,373 in both
   total capacitance                     +2.1%   (547,079 against 535,840 fF)
   coupling capacitance                  +71.7%  (865,817 coupling capacitors against 433,209)
   grounded capacitance                  -32.9%
   resistance                            -0.5%
   total per net, nets above 1 fF        median +5.0%, 10th percentile -0.3%, 90th +14.9%

This is the 2.1% that the Tools document (section Steps) gives as the reason
why the SPEF view is extracted by openroad. The grade's SPEF view
(``build/grade_133mhz/views/jura_dsp_slow_1p08V_125C.spef``) is byte for
byte sign-off's, apart from its date. The specification (section Wire
parasitics and the ECO targets) says that the flow extracts after routing
as sign-off does; it uses the same rules, but not the same extractor.

The cause is therefore the flow's: its routed-stage timing reads the layout
tool's extraction, which is pessimistic against sign-off's. The error is on
the safe side, but the ECO stage's targets and the figures that the grade's
settings were judged by (run p20) stand up to 78 ps below sign-off's on the
worst ends.

Trial of a fix
--------------

``scripts/correlation/eco_timing_trial.tcl`` runs in the layout tool
(``make grade-layout-trial TRIAL_SCRIPT=scripts/correlation/eco_timing_trial.tcl
TRIAL_DIR=build/corr/trial NUM_CORES=4 EXTRACT_OPENROAD=openroad``, and
again with ``TRIAL_SPEF_FIRST=1`` and ``TRIAL_DIR=build/corr/trial_spef_first``): it
loads the ECO stage's database, constraints and corners, has openroad
extract the stage's DEF (``scripts/correlation/extract_def.tcl``, the steps
of the SPEF view), reads that SPEF, and writes the ECO stage's closing
reports and end slacks. Timing only; nothing in the results folder changes.

.. code-block:: text

                                   setup slow  hold slow  setup fast  hold fast  listed largest
   ECO stage as built              +0.338      +0.353     +2.082      +0.117     78 ps, beyond 30
   openroad's extraction           +0.415      +0.350     +2.087      +0.117     87 ps, beyond 30
   same, SPEF read before the SDC  +0.415      +0.350     +2.058      +0.117      3 ps, within 30
   sign-off                        +0.417      +0.350     +2.060      +0.117

With openroad's extraction alone the median per end is 0 ps at every corner
and check, and the worst setup end reads 1 ps below sign-off. What is left
lies on port paths: ``u_port.skid_packet[77]$_DFF_PP0_/D`` at slow hold
reads +0.363 against +0.449 ns. The port budgets count from the register
nearest the mean clock arrival (``at_mean_arrival``), and the ECO stage
reads the SDC before the extracted wires: the layout tool then picks
``g_mac[0].u_mac.u_private.g_entry[0].value[0]``, whose clock with the
routed wires arrives 91 ps before the slow mean (1.643 against 1.734 ns, a
probe in the layout tool, ``build/corr/ref_probe.tcl``, not kept in the
repository), and the input budget starts 89 ps early. With the SPEF read first, as
sign-off reads it (``TRIAL_SPEF_FIRST=1``), it picks
``u_ring.g_bank[3].u_bank.g_entry[3].value[2]``, as openroad does with both
corners loaded together (``scripts/correlation/port_paths_two_corners.tcl``,
+0.452 and +2.058 ns on the two port ends), and the comparison passes.

Left after both: register ends within -6.1 to +2.5 ps at slow setup and
-1.6 to +0.9 ps at fast setup; at hold, register ends down to -48.9 ps at
slow (179 beyond 10 ps) and -21.3 ps at fast (129), and 88 port ends down to
-136 ps (``m_axis_tdata``), setup at the 86 output ports down to -131 ps
(``scan_out``). Each of these reads lower in the flow; no end reads more
than 6.1 ps above sign-off. The flow times both corners in one run and
sign-off each in a run of its own, so their port budgets count from
different registers (sign-off's: ``u_port.skid_packet[92]`` at slow);
whether that accounts for these ends was not traced.

What was not done
-----------------

No layout was rebuilt and no flow setting changed, so the repair's 0.4 ns
aim (run p20), which was set against the layout tool's extraction, was not
judged again. The hold paths that read up to 49 ps lower in the flow were
not traced. The scripts' outputs are in ``build/corr/``.
