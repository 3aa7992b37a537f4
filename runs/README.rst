Layout runs
===========

Each layout run that decided something has a row here and a short record
beside this file. Slack is setup at the slow corner (slow_1p08V_125C) in the
functional mode, with the SDC's 5% derates, ideal clocks and wires estimated
from the placement, after repair and detailed placement. Hold is not timed
before the clock tree. Overflow is that of the trial global route, counted
against the capacity left by the adjustments in ``flow/config.mk`` (Metal2
0.65, Metal3 0.5, Metal4 and Metal5 0.15). Area is that of the placed cells
and macros. DRC is not counted before detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow and netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (µm²)
   * - `p1 <p1_untimed_placement.rst>`_
     - flow before 9847e7f, 8 register entries, 4,058 flops
     - detailed placement
     - -7.007
     - -2,264
     - not timed
     - not run
     - not run
     - 915,107
   * - `p2 <p2_timing_driven_placement.rst>`_
     - 9847e7f, same netlist
     - trial global route
     - +0.573
     - 0
     - not timed
     - 911
     - not run
     - 917,715
   * - `p3 <p3_final_entries.rst>`_
     - c00b44a, 12 register entries (RTL e1d603f), 5,154 flops
     - trial global route
     - -0.099
     - -0.099
     - not timed
     - 241
     - not run
     - 1,021,223
   * - `p4 <p4_congestion_trials.rst>`_
     - four trials on the p3 netlist, none adopted
     - trial global route
     - -0.399 to +0.315
     - see record
     - not timed
     - 175 to 1,239
     - not run
     - see record

The tools' own log lines of run p3 are in ``tools/logs/layout.txt``.
