Release 2.2 sign-off run
========================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit 0d1cd1c, in a fresh build folder
beside release 1.2's rebuild, built release 2.2 from its RTL to GDS and gave **SIGNOFF FAIL**,
with 24 checks passed. Nothing was recorded to ``runs/signoff.csv``, because the record check
does not apply to a failing run. The routed cells by unit are in ``doc/gates_r36.png``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 94 s
   PASS  placement    4 of 4 items passed, 125 s
   PASS  structure    7 of 7 items passed, 136 s
   PASS  design       14 of 14 items passed, 158 s
   PASS  grid         7 of 7 items passed, 223 s
   PASS  equiv        6 of 6 items passed, 389 s
   PASS  frozen       2 of 2 items passed, 478 s
   PASS  crossings    3 of 3 items passed, 1127 s
   PASS  rtl          7 of 7 items passed, 1667 s
   PASS  lvs          7 of 7 items passed, 1832 s
   PASS  coverage     3 of 3 items passed, 1836 s
   PASS  bench        17 of 17 items passed, 2415 s
   PASS  power        5 of 5 items passed, 2645 s
   PASS  macros       15 of 15 items passed, 3352 s
   PASS  gatesim      24 of 24 items passed, 3402 s
   PASS  parasitics   3 of 3 items passed, 3420 s
   FAIL  electrical   8 of 13 items passed, 3421 s
           fail slew/func/SS: 2 pins over; worst rebuffer32752/A 0.4868 ns (at most 0.32), rebuffer32751/Y 0.4574 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst rebuffer32752/A 0.3323 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; worst rebuffer32752/A 0.4868 ns (at most 0.32), rebuffer32751/Y 0.4574 ns (at most 0.32)
           fail slew/shift/TT: 1 pins over; worst rebuffer32752/A 0.3323 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_flash_n
   PASS  slack        36 of 36 items passed, 3432 s
   PASS  corners      11 of 11 items passed, 3432 s
   PASS  ir           2 of 2 items passed, 3611 s
   PASS  drc          3 of 3 items passed, 4325 s
   PASS  routing      6 of 6 items passed, 4368 s
   PASS  mutants      2 of 2 items passed, 4662 s
   ERROR sdc          0 of 1 items passed, 7062 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/vailima/b22/signoff/vailima_bdm/timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 7062 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/vailima/b22/signoff/vailima_bdm/timing/func/SS/audit.log
   ERROR constrained  0 of 1 items passed, 7062 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/vailima/b22/signoff/vailima_bdm/timing/func/SS/audit.log
   ERROR clocks       0 of 1 items passed, 7062 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/vailima/b22/signoff/vailima_bdm/timing/func/SS/audit.log
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL vailima_bdm (not signed off): 24 passed; failed: clocks, electrical, sdc, constrained, exceptions; not applicable: antenna, rebuilt, levels, faults, record

Figures from the run's report:

==============================  ==============  ==============
Figure                          Run r36         Run r34 (2.1)
==============================  ==============  ==============
setup, func, SS                 +5.3 ps         +24.5 ps
hold, func, FF                  +7.8 ps         +5.3 ps
cell area                       17,811.8 um2    18,545.1 um2
total power, TT, workload       131.04 mW       132.73 mW
standard cells' power           38.99 mW        41.25 mW
static IR drop                  0.93%           0.91%
routed standard cells           102,166         107,003
==============================  ==============  ==============

Before the run, the routed database's setup repair left pcie_out_tready's path through the
stream-out port's reservation adder at -4.89 ps by the place-and-route tool's own timing. The
repair was allowed to swap threshold voltages (commit 0d1cd1c), which changed 14,810 cells and
left the SLVT share at 3.5%.

Three failures were left untraced in this run: the two slew pins, ``rebuffer32751/Y`` and
``rebuffer32752/A``, at 0.487 ns against 0.32 ns; ``rst_flash_n`` reaching its synchronizer's flop
without a buffer; and the func/SS timing audit that did not finish in 60 minutes, which left the
clocks, sdc, constrained and exceptions checks unrun. Each was traced and fixed in the flow and
the sign-off configuration in run r37. No release run was made.
