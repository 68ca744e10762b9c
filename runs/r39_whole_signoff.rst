Release 2.2 sign-off
====================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit b3f57e2, in the build folder of run
r38, reused run r38's layout (its stages' inputs were unchanged) and gave **SIGNOFF PASS**, with
29 checks passed. The record wrote its 20 figures to ``runs/signoff.csv``. The routed cells by
unit are in ``doc/gates.png`` and the routed layout in ``doc/layout.png``.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 1227 s
   PASS  coverage     3 of 3 items passed, 1498 s
   PASS  power        5 of 5 items passed, 2565 s
   PASS  gatesim      24 of 24 items passed, 2776 s
   PASS  electrical   13 of 13 items passed, 2898 s
   PASS  slack        36 of 36 items passed, 2910 s
   PASS  ir           2 of 2 items passed, 3107 s
   PASS  drc          3 of 3 items passed, 3481 s
   PASS  mutants      2 of 2 items passed, 3764 s
   PASS  exceptions   3 of 3 items passed, 6286 s
   PASS  clocks       22 of 22 items passed, 6288 s
   PASS  constrained  19 of 19 items passed, 6288 s
   PASS  sdc          24 of 24 items passed, 6290 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS vailima_bdm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The timing audit of func mode at the slow corner ran from about 2,900 s to 6,286 s, close to
the 60 minutes that timed it out in run r36, and within the patience of 5 that the
configuration now gives.

==============================  ==============  ==============  ==============
Figure                          Run r39         Run r36         Run r34 (2.1)
==============================  ==============  ==============  ==============
setup, func, SS                 +24.4 ps        +5.3 ps         +24.5 ps
hold, func, FF                  +12.8 ps        +7.8 ps         +5.3 ps
cell area                       18,634.2 um2    17,811.8 um2    18,545.1 um2
total power, TT, workload       132.64 mW       131.04 mW       132.73 mW
standard cells' power           41.01 mW        38.99 mW        41.25 mW
static IR drop                  0.96%           0.93%           0.91%
synthesized cells               79,145          77,779          79,488
routed standard cells           105,242         102,166         107,003
locked workload, to back end    0.973           0.956           0.962
locked workload, to host        0.978           0.958           0.960
==============================  ==============  ==============  ==============

The slowest paths at the slow corner are ``pcie_out_tready`` through the stream-out port's
reservation adder to ``u_pcie_out.reserved_q[3]`` (+24.4 ps) and the b2h binding's choice
(+30.8 ps). The eight-beat receive FIFOs add 1,236 flops and 8 clock gates to the stream inputs.
The standard cells draw 41.01 mW, 2.02 mW more than in run r36, 2.26 mW of it in the clock
network, which has 2,348 clock buffers against run r36's 1,258 (run r34's tree had 2,301); the
reason for run r36's smaller tree was not traced. Cell area and standard cells' power stay over
their targets.

Not covered by this run: the 12-bank rate cases, whose two 480-cycle cases fail
(``make rates-12``, in ``signoff/pending``), and the second round of the routed change, which
repairs slew with no margin and is not timed again (design review row 27).
