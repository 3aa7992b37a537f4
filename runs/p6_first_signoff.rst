p6: first whole sign-off run
============================

``signoff run signoff/jura_dsp.toml --out build/signoff_full -j 8`` on the
layout of run p5 (``9_eco.def`` and its GDS), with the configuration and the
bench as they stood in the checkout when it started. It took 43 minutes; the
DRC deck, with its extra rules, finished last, 2,558 s into the run.

.. code-block:: text

   SIGNOFF FAIL jura_dsp (not signed off): 24 passed; failed: bench, coverage,
   mutants, structure, crossings, record; not applicable: frozen, rebuilt, levels, faults

Every layout, deck and timing check passed: placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions, and the netlist checks equiv,
rtl and gatesim.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's extraction, corner RC)
     - func
     - shift
   * - setup slack, slow_1p08V_125C
     - +0.165 ns
     - +3.828 ns
   * - setup slack, fast_1p32V_m40C
     - +2.920 ns
     - +6.775 ns
   * - hold slack, slow_1p08V_125C
     - +0.245 ns
     - +0.245 ns
   * - hold slack, fast_1p32V_m40C
     - +0.058 ns
     - +0.058 ns

Other figures: clock latency 1.79 ns at the slow corner, skew 0.181 ns,
port skew 0.068 ns, clock slew 63 ps at the typical corner; 0 router and
DRC violations; 2.55 m of wire and 312,013 vias; cell area 630,655 µm² on a
core of 1,459,757 µm²; power 45.4 mW on the workload's window (clock tree
4.2 mW, macros 15.0 mW); static drop 0.13% (1.6 mV), fed over all TopMetal1
pins, since the configuration names no sources.

The flow's own report of the same layout gave +0.542 ns of setup at the slow
corner and +0.059 ns of hold at the fast one, from the kit's rules at
nominal RC. Sign-off takes the slow corner's capacitance 12% higher, which
costs 0.38 ns of setup here, so the flow's setup margin is to be read
against that.

What failed, and why
--------------------

- bench, ``run/test=reset_core``: the run ran into the bench's 4 ms
  watchdog (``ERROR 4000004.325 ns, test reset_core, case reset``). The bench
  was being reworked in the checkout while the run went on, and its
  core-reset cases have changed since. This is the testbench's item.
- coverage and mutants could not run, because of that bench run.
- structure, ``unread_input``: ``htrans[0]`` is read by no logic.
- crossings, ``unlisted/func``: 83 crossings had no ``[[crossing]]`` entry
  (the four synchronized bits of the AHB handshake, both resets, and the
  held address, data and direction). The configuration has had entries for
  them since; they are not yet run.
- record: ``runs/signoff.csv`` has no row. It is not written from this run,
  in which the bench fails.

Each stands in ``signoff/pending`` with this run's figure. Not looked at
here: the density rules (the configuration does not ask for them) and the
drop with the real feed points of the top level.
