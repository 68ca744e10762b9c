Clean build of the test target
==============================

``make test`` was run as CI runs it, from a fresh clone of commit a7c4da0 with an empty home
folder and eight threads. It passed in 13.5 minutes. The lock was not compared, because the
clone had no locked copy beside it, and mutants were not yet part of the target.

==================================  ==============================
Synthesis                           88,524 cells, 26,490 flops, 39,055 um2
Core                                370.062 x 246.780 um
Die                                 374.382 x 251.100 um
Starting utilization                46.0% (47.1% after repair)
Logic instances placed              103,882 (SLVT 3.3%)
Scan                                84 chains, 26,490 flops
WNS / TNS (setup, slow corner)      +23.7 ps / 0.0 ns
Worst hold (slow corner)            +27.0 ps
Equivalence, global placement       proved in 34 s
Early sign-off                      sdc, constrained, exceptions and taps passed
Workload throughput                 0.948 to the back end, 0.948 to the host
==================================  ==============================

The throughput figures are the testbench's workload run on the RTL. The split run (UAS all
inbound, PCIe all outbound) gave 1.000 and 0.968, and 4 KB commands started in step gave 0.945
and 0.943.

A separate mutant run on the same RTL caught 25 of 30 mutants over all modules (85% needed) and
16 of 20 in control logic. Its survivors are listed as an open item and call for stronger
testbench checks.
