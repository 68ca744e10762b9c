Release 1.0
===========

The release bars were applied with ``make release`` (``signoff run signoff/vailima_bdm.toml
--release``, 14 cores) to the build of run r11, from a clean checkout of commit bb53584, which
adds the recorded figures of run r11 to commit 7e2a88f and changes nothing that the build reads.
The checkout stood where the locked limits can be seen, so the lock was compared, and the
record check compared every figure with ``runs/signoff.csv``. The run took 90 minutes.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 2378 s
    PASS  ir           2 of 2 items passed, 2669 s
    PASS  record       22 of 22 items passed, 0 s
    N/A   frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vailima_bdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release run with no check left out. Its figures equal those of
run r11: setup slack +37.6 ps and hold slack +10.6 ps (worst over modes and corners), 192.8 mW
at TT, 88,502 synthesized cells, die 94,007 um2.

The N/A checks have nothing to judge here: no [frozen] table (the design is not an ECO), no
antenna rules in the kit, no committed views to compare with rebuilt ones, no hardened
partition, and no project fault list.
