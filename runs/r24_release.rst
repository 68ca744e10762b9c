Release 1.2
===========

The release bars were applied with ``make release SIGNOFF_LAYOUT_CORES=14`` (``signoff run
signoff/vailima_bdm.toml --release``) to the build of run r23, from a clean clone of commit
2312223, the commit that run r23 was built from, whose ``runs/signoff.csv`` holds the figures
that run r23 wrote again unchanged. The checkout stood where the locked limits can be seen, so
the lock was compared, and the record check compared every figure with ``runs/signoff.csv``.
The run took 79 minutes and ran alone but for a two-core timing run on release 1.1's layout
(run r23, Slack) in its second half.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 297 s
    PASS  equiv        6 of 6 items passed, 332 s
    PASS  frozen       13 of 13 items passed, 436 s
    PASS  rtl          7 of 7 items passed, 1095 s
    PASS  slack        36 of 36 items passed, 1872 s
    PASS  mutants      2 of 2 items passed, 2005 s
    PASS  ir           2 of 2 items passed, 2059 s
    PASS  exceptions   3 of 3 items passed, 4697 s
    PASS  record       22 of 22 items passed, 0 s
    N/A   rebuilt, antenna, levels, faults
    SIGNOFF PASS vailima_bdm: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report marks the run as a release run with no check left out. Its figures equal those of
run r23: setup slack +36.5 ps and hold slack +10.6 ps (worst over modes and corners), mutants
28 of 30 and 18 of 20 in control logic, static drop 2.00% on VDD and 1.46% on VSS.

The frozen check compared the layout with release 1.1's DEF again, with the figures of run r23:
pins, pin order, outline, clock tree, base layers and V5 to M9 unchanged, no cell added,
removed, resized or moved, 6 nets routed again.

The N/A checks have nothing to judge here: no antenna rules in the kit, no committed views to
compare with rebuilt ones, no hardened partition, and no project fault list.
