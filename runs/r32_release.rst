Release 2.0
===========

The release bars were applied with ``make release`` (``signoff run signoff/vailima_bdm.toml
--release --out build/release -j 10``) to the build of run r31, in its clean checkout of commit
f185f37, whose ``runs/signoff.csv`` held the figures that run r31 had just written (they are
committed as they stand). The checkout stood where the locked limits can be seen, so the lock
was compared, and the record check compared every figure with ``runs/signoff.csv``. The run took
81 minutes on 10 cores; it started while run r31's power breakdown ran on one core.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 393 s
   PASS  bench        17 of 17 items passed, 1618 s
   PASS  coverage     3 of 3 items passed, 1776 s
   PASS  slack        36 of 36 items passed, 2364 s
   PASS  ir           2 of 2 items passed, 2473 s
   PASS  mutants      2 of 2 items passed, 3319 s
   PASS  clocks       22 of 22 items passed, 4867 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS vailima_bdm: 30 passed; not applicable: antenna, rebuilt, levels, faults

At a release the second testbench does not count: the mutant check's control draw is judged by
the locked testbench alone, which catches 17 of 20 (85%, at least 70%), and coverage by it
alone (100% of lines, 99.755% of branches). Its coverage build was checked beforehand in this run's folder with the simulator alone,
which emitted the ``&&`` of the AXI4-Lite model as written (run r27 gives the fault).

The report marks the run as a release run (``release`` is true). Its figures equal run r31's: setup
slack +33.0 ps and hold slack +8.9 ps (worst over modes and corners), cell area 16,502.3 um2, power
127.63 mW, static drop 0.92% at worst.
