Release 2.1
===========

The release bars were applied to the build of run r34, in its build folder, from a clean
checkout of commit b9b4229, with ``signoff run signoff/vailima_bdm.toml --release --out
build/release-2.1 -j 10`` (what ``make release`` now runs). Commit b9b4229 differs from run r34's
commit 68cf302 in documents, records, pictures and the CI script alone, and its
``runs/signoff.csv`` holds the figures that run r34 wrote, committed as they stand in 6627363.
The checkout stood where the locked limits can be seen, so the lock was compared, and the record
check compared every figure with ``runs/signoff.csv``. The run took 114 minutes on 10 cores, with
nothing else running.

Before the run, the simulator's command lines of run r34's two testbench coverage builds were
run again with the release folder in place of the sign-off folder, and the operator emitted for
the locked testbench's ``active && cycle - current.started > 4000`` (README, Open items) was
read in the generated code. With ``--out build/release`` the locked testbench's build emitted
``&``, the fault; with ``--out build/release-2.1`` both builds emitted ``&&``, so the run used
that folder.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 472 s
   PASS  bench        17 of 17 items passed, 375 s
   PASS  coverage     3 of 3 items passed, 486 s
   PASS  gatesim      24 of 24 items passed, 2907 s
   PASS  ir           2 of 2 items passed, 3140 s
   PASS  slack        36 of 36 items passed, 3400 s
   PASS  mutants      2 of 2 items passed, 3843 s
   PASS  clocks       22 of 22 items passed, 6846 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS vailima_bdm: 30 passed; not applicable: antenna, rebuilt, levels, faults

At a release the second testbench does not count. Coverage by the locked testbench alone: 100%
of lines (1,846 of 1,846) and 99.643% of branches (838 of 841; the else arms at
``rtl/b2h_mover.sv:403``, ``rtl/h2b_contexts.sv:130`` and ``rtl/h2b_contexts.sv:322`` are not
reached). Mutants caught by it alone: 27 of 30 in all logic (90%, at least 85) and 15 of 20 in
control logic (75%, at least 70). Its survivors are 16, 25 and 31 in all logic and 90, 92, 94, 97
and 100 in control logic; the second testbench catches 31, 92, 94 and 97 (run r34), and 16, 25,
90 and 100 stand as the README gives them.

The report marks the run as a release run (``release`` is true). Its figures equal run r34's:
setup slack +24.5 ps and hold slack +5.3 ps (worst over modes and corners), cell area
18,545.1 um2, power 132.73 mW, static drop 0.91% (VDD) and 0.89% (VSS), port skew 40.0 ps,
clock slew 34.7 ps. The release bars do not hold the cell area and standard-cell power targets
of the requirements, which stay missed (README).
