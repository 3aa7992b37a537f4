p30: CI's wait-state steps under load
=====================================

CI's steps ``wait-states`` and ``wait-states-eco2`` had once failed on a
loaded machine, on the limit of 300 s of wall time that each simulator run
had, where the steps take about 25 s on a free machine. This run measured
why, changed the limit in commit 8caa5fd and measured the steps again. The
sweeps, step sizes, expected figures, benches and self-tests are unchanged.

Every measurement ran on four cores of the build machine (``taskset``),
with the load on the same four cores: none, eight compile jobs at once (a
parallel build, 2 processes a core), or 28 or 60 busy-loop processes (7 and
15 a core). Other jobs of the project ran unpinned on the machine meanwhile,
so an idle run varied by up to 40% (a busy sweep took 15 to 23 s). The
patched copies of releases 1.1 and 2.2 were made once at the start and not
made again in later runs (``make -o eco-src -o eco2-src``), since other
builds were running.

Cause
-----

Each run is one simulation on one thread, bound by the CPU, and a step runs
its sweeps one after another: the idle sweep on releases 1.1, 2.0 and 2.2,
and the busy sweep on each. The compile is not the cause. With an empty
cache and the sweep cut to one phase, a run took 0.37 s idle and 1.21 s
with 12 busy processes on the four cores, so a rebuild in every run, the
build threads and the limit over compile and run all cost about a second.
What grows is the simulation's share of a core. The busy sweep of release
2.0, run alone, used about the same CPU time at every load while its wall
time grew with the number of processes a core:

.. code-block:: text

   busy processes on 4 cores   0      4      12     28
   wall time (s)               17.1   30.4   88.1   146.9
   user CPU time (s)           19.3   26.5   28.5   22.4

The old recipe (commit 3d05da7) with 60 busy processes on the four cores
failed the step on the time limit alone, with both busy sweeps cut off (the
first number is the seconds since the step began):

.. code-block:: text

   502 wait states, busy core, at 8.695 ns on build/eco1/src/rtl: FAIL (exit 124, 301 s, log build/wait_states_busy/release_1_1/sim.log)
   803 wait states, busy core, at 7.5 ns on rtl_133mhz: FAIL (exit 124, 300 s, log build/wait_states_busy/release_2_0/sim.log)

Fix
---

Each run now has a limit of CPU time (``prlimit --cpu``), which load does
not reach: 40 s for an idle sweep and 150 s for a busy one, about five times
the most that any run took here (8.3 s and 30.3 s, both with 60 busy
processes). The wall-clock limit stays as a backstop for a run that stops
using the CPU, at 1,800 s, four times the longest run measured (453 s). A
run past either limit is killed and fails, and the step with it. Each run
now prints its wall and CPU seconds, and which limit stopped it.

Results
-------

Step times in seconds, and the wall time of each run (idle sweeps, then
busy sweeps; releases 1.1 and 2.0 in ``wait-states``, 2.2 in
``wait-states-eco2``). The runs after the change under load used the same
recipe with draft CPU-time limits (120 s for a busy sweep), which they stayed
far under; the idle runs after it are those of the committed recipe.

.. list-table::
   :header-rows: 1

   * - Load on the 4 cores
     - ``wait-states`` before
     - ``wait-states`` after
     - ``wait-states-eco2`` before
     - ``wait-states-eco2`` after
   * - none
     - 43 (5, 5, 18, 15), pass
     - 38 (5, 3, 15, 15), pass
     - 21 (5, 16), pass
     - 24 (5, 19), pass
   * - 8 compile jobs
     - 114 (15, 12, 42, 45), pass
     - 109 (20, 13, 40, 36), pass
     - 84 (17, 67), pass
     - 57 (12, 44), pass
   * - 28 busy processes
     - 530 (62, 45, 205, 218), pass
     - not run
     - not run
     - not run
   * - 60 busy processes
     - 803 (98, 103, 301, 300), fail: both busy sweeps at the 300 s limit
     - 692 (81, 111, 277, 221), pass
     - not run
     - 567 (112, 453), pass

The CPU time of a run stayed within 5.2 to 8.3 s for an idle sweep and
16.4 to 30.3 s for a busy one across all loads. With 60 busy processes the
busy sweep of release 2.2 took 453 s, past the old limit, and passed on 30.3
s of CPU. The old recipe's idle-sweep times come from the output's time
stamps, since it printed none.

Both limits were seen to fail a run. With ``WAIT_STATES_BUSY_CPU_LIMIT=5``
on the command line, both busy sweeps of ``wait-states`` were killed and the
step failed (make exit 2). With ``WAIT_STATES_TIMEOUT=30``, the busy sweep of
``wait-states-eco2`` was stopped by a signal after 5 s of CPU, so that it
hung without using the CPU, and the backstop ended it:

.. code-block:: text

   13 wait states, busy core, at 8.695 ns on build/eco1/src/rtl: FAIL (exit 137, 3 s, 5.2 s of CPU, log build/wait_states_busy/release_1_1/sim.log)
   13     killed after 5.2 s of CPU, against a CPU-time limit of 5 s
   35 wait states, busy core, at 7.5 ns on build/eco2/src/rtl: FAIL (exit 124, 30 s, 5.3 s of CPU, log build/wait_states_eco2/busy_release_2_2/sim.log)
   35     stopped at the wall-clock limit of 30 s

On the committed recipe, ``make wait-states wait-states-eco2
wait-states-selftest wait-states-eco2-selftest`` passed in 86 s with no added
load, with the same figures as before and all six self-test runs failing as
they must.

What was not checked
--------------------

CI's own load at the failure was not recorded, so the load here is a
stand-in; ``make check`` was not run. The busy sweep of release 2.0 used
13.5 to 29.1 s of CPU in different runs, so CPU time is not exact under load
either; the limits leave about five times the most. The wall-clock backstop can still be
reached by load alone, by a run about a hundred times slower than on a free
machine. A run that hangs without using the CPU now takes up to 1,800 s to
fail, against 300 s before.
