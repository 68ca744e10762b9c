Release 2.2 sign-off, second RTL
================================

Run r40 laid out commit ea61bcd (the RTL of commit c99e538: the flows' own banks, the wider b2h
binding, the first-beat hold while both sides have inbound packets waiting and the round-robin
host class) from an empty build folder, with ``make gds views routed_image gates_image
clock-report gate-report THREADS=8`` (25 minutes to GDS), after ``make release-1.2`` had
rebuilt release 1.2's layout in the same folder. The sign-off command (``signoff run
signoff/vailima_bdm.toml -j 10 --record``) and the project's own scripts of ``make signoff``
(scan shift, four-state run, cell list, floorplan, their bad cases and the comparison of the
views with release 1.2's) then ran side by side rather than one after the other, and
``make power-breakdown`` after them. The sign-off gave **SIGNOFF PASS** with 29 checks passed
in 5,496 s, and every own script passed. The record wrote its 20 figures to
``runs/signoff.csv``. The routed cells by unit are in ``doc/gates.png`` and the routed layout in
``doc/layout.png``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 99 s
   PASS  placement    4 of 4 items passed, 108 s
   PASS  structure    7 of 7 items passed, 122 s
   PASS  design       14 of 14 items passed, 163 s
   PASS  grid         7 of 7 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 364 s
   PASS  frozen       2 of 2 items passed, 405 s
   PASS  crossings    3 of 3 items passed, 894 s
   PASS  bench        17 of 17 items passed, 1278 s
   PASS  coverage     3 of 3 items passed, 1308 s
   PASS  lvs          7 of 7 items passed, 1603 s
   PASS  macros       15 of 15 items passed, 1912 s
   PASS  power        5 of 5 items passed, 2317 s
   PASS  rtl          7 of 7 items passed, 2366 s
   PASS  electrical   13 of 13 items passed, 2392 s
   PASS  parasitics   3 of 3 items passed, 2392 s
   PASS  slack        36 of 36 items passed, 2399 s
   PASS  corners      11 of 11 items passed, 2399 s
   PASS  ir           2 of 2 items passed, 2771 s
   PASS  gatesim      24 of 24 items passed, 2830 s
   PASS  routing      6 of 6 items passed, 3065 s
   PASS  drc          3 of 3 items passed, 3345 s
   PASS  mutants      2 of 2 items passed, 3566 s
   PASS  exceptions   3 of 3 items passed, 5492 s
   PASS  constrained  19 of 19 items passed, 5494 s
   PASS  clocks       22 of 22 items passed, 5494 s
   PASS  sdc          24 of 24 items passed, 5496 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS vailima_bdm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============================  ==============  ==============  ==============
Figure                          Run r40         Run r39         Run r34 (2.1)
==============================  ==============  ==============  ==============
setup, func, SS                 +26.5 ps        +24.4 ps        +24.5 ps
hold, func, FF                  +11.3 ps        +12.8 ps        +5.3 ps
cell area                       18,932.1 um2    18,634.2 um2    18,545.1 um2
total power, TT, workload       134.30 mW       132.64 mW       132.73 mW
standard cells' power           41.73 mW        41.01 mW        41.25 mW
static IR drop                  1.28%           0.96%           0.91%
synthesized cells               84,023          79,145          79,488
routed standard cells           109,484         105,242         107,003
locked workload, to back end    0.987           0.973           0.962
locked workload, to host        0.992           0.978           0.960
==============================  ==============  ==============  ==============

The slowest path at the slow corner runs from the b2h engine's table pointer to the table
entry's byte count (``u_ring_b2h.g_b2h.u_mover.table_bytes_q[7]``, +26.5 ps); at the typical
corner it is ``pcie_out_tready`` through the stream-out port's reservation adder (+166.9 ps).
The b2h ring engine has 3,943 routed cells more than in run r39, most of them in the binding's
choice among six entries; the clock tree has 1,501 buffers against run r39's 2,348, and the
clock network draws 10.35 mW against 10.72 mW. The routed change's second round changed no net.
Mutants: 27 of 30 caught (90%), 2 more proved equivalent, and 16 of 20 in control logic (80%);
the survivors are 17, 25 and 30, and 90, 94, 100 and 101. Coverage 99.9% of lines and 99.6% of
branches. The RTL comparison rests 10 of its 89,227 compare points on random cycles.

The 12-bank rate cases are outside the sign-off command: ``make rates-12`` on commit c99e538
passed all 36 runs, with AXI R, host output and AXI W at least 0.940, 0.941 and 0.926. The
second round of the routed change still repairs slew with no margin and is not timed again
(design review row 27). Cell area and the standard cells' power stay over their targets.
