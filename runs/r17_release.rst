Release 1.1
===========

The release bars were applied with ``make release`` (``signoff run signoff/vailima_bdm.toml
--release``, 12 cores) to the build of run r16, from a clean checkout of commit 773801b, which
adds the recorded figures of run r16 to the commits after d3161e2 and changes nothing that the
layout reads. The testbench of 773801b calls ``move_race`` directly from the test list (commit
e5140a0), so the bench, coverage, gate-level and mutant checks ran on that testbench. The
checkout stood where the locked limits can be seen, so the lock was compared, and the record
check compared every figure with ``runs/signoff.csv``. The run took 81 minutes.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 279 s
    PASS  frozen       6 of 6 items passed, 462 s
    PASS  slack        36 of 36 items passed, 1958 s
    PASS  mutants      2 of 2 items passed, 2398 s
    PASS  record       22 of 22 items passed, 0 s
    N/A   rebuilt, antenna, levels, faults
    SIGNOFF PASS vailima_bdm: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report marks the run as a release run with no check left out. Its figures equal those of
run r16: setup slack +36.7 ps and hold slack +10.6 ps (worst over modes and corners), mutants
28 of 30 and 18 of 20 in control logic.

The frozen check compared the layout with release 1.0's DEF again, with the same figures as run
r16 (1,056 cells added, 24 removed, none resized or moved, 436 nets routed again).

The N/A checks have nothing to judge here: no antenna rules in the kit, no committed views to
compare with rebuilt ones, no hardened partition, and no project fault list.
