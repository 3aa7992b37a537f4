p8: whole sign-off of the frozen layout
=======================================

After the outline was frozen (``CORE_SIZE = 1526.40 956.34``), ``make
views`` rebuilt the layout from the floorplan at commit f581de1, and ``signoff run signoff/jura_dsp.toml -j 8 --record`` judged it. The
frozen core equals the one that run p5 derived, and the rebuilt layout gave
the same timing report as p5. The bench, coverage and mutants were those of
commit 88abb93, the first with every run passing, and the configuration
held the crossing entries and the ``htrans[0]`` allowance added after run p6.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 3211 s
   FAIL  record       0 of 1 items passed
           fail pending/run: nothing fails under the pending row jura_dsp:record:run: remove the row
   SIGNOFF FAIL jura_dsp (not signed off): 29 passed; failed: record

Every check passed. The one failure was the pending row for ``record``,
left from run p6, under which nothing failed once ``--record`` wrote
``runs/signoff.csv``. The row was removed and the file committed with the
run's figures. The run took 54 minutes, 11 more than p6, because a second
sign-off run shared the machine during its DRC.

.. list-table::
   :header-rows: 1

   * - Figure
     - p6
     - p8
   * - setup slack, func, slow_1p08V_125C
     - +0.165 ns
     - +0.165 ns
   * - hold slack, fast_1p32V_m40C
     - +0.058 ns
     - +0.058 ns
   * - failing checks
     - bench, coverage, mutants, structure, crossings, record
     - record (stale pending row)

The figures of every other check equal p6's, as the layout is the same.
