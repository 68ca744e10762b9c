Release 2.0 area attempts
=========================

Run r27 routed release 2.0 at 16,829.1 um2 of standard cells against a target of 16,400 um2.
This record breaks the growth over synthesis down by class and cause, and gives each attempt to
remove it with its figures. Every attempt started from the placement of the committed flow
(commit 62e27b1, build of run r29) and ran to global route on 4 threads in a build folder of its
own, except where it was stopped earlier. Area, hold buffers and clock buffers are counted on the
global-route database, taps and fill left out, which matches the sign-off command's
``cell_area_um2`` (run r27's routed netlist gives 16,829.2 um2 by the same count). Slack is the
flow's own on global routes, with its margins, not the sign-off command's.

Where the area goes
-------------------

Run r27's routed cells by class:

=============================  ======  ==========
Class                          Cells   Area (um2)
=============================  ======  ==========
flops                          26,736  9,781.8
logic, inverters, port cells   42,350  4,663.2
repair buffers of placement    12,428    880.4
hold buffers                    6,067    502.5
clock buffers                   2,190    489.7
clock gates                       563    311.6
spare cells                     2,400    170.6
=============================  ======  ==========

The hold buffers were traced from each buffer back to the first cell that is not a hold buffer
and forward to the pins they pad:

=====================================================  =========  ========
Cause                                                    Buffers   Sources
=====================================================  =========  ========
input pin to a port register (mostly FIFO words)           2,580       602
logic to a register's data pin, between neighbors          1,846       692
scan_en to the scan enables                                  325        17
register to an SRAM's data pins                        about 600  about 90
scan data, register to register                              165        93
=====================================================  =========  ========

The port paths need the most, for two reasons seen in the fast-corner paths. First, the port
budgets count from the register nearest the clock tree's mean arrival, whose clock path is taken
early (derate 0.95) while the capturing port register's is taken late (1.05), and no common path
is credited between them: at 275 ps of insertion at the fast corner that alone is 27 ps, before
the 8 ps uncertainty and the register's hold time. Second, some gated branches arrive late on the
routed layout: the PCIe receive FIFO's words at 295 ps against a mean of 275 ps, the AXI read
queue at 280 ps. A PCIe data pin then took up to 10 buffers, about 100 ps at the fast corner.
Between neighbors the skew is between gated branches: a b2h write FIFO word clocked at 251 ps
feeds a crossbar writer entry clocked at 292 ps, whose gate has a subtree one level deeper. The
scan_en paths were padded only because the repairs freed scan_en for hold, though neither mode of
the sign-off command times them.

The repairs added 3,382 hold buffers behind the clock tree and another 1,934 at global route, where
the routed parasitics and the global setup repair's resizing (7,542 cells, 3,683 of them to
another threshold voltage) moved the fast-corner delays.

Attempts
--------

======  ==========================================  ===========  =======  ======  ===============
Run     Change                                      Area (um2)   Hold     Clock   Slow setup (ps)
======  ==========================================  ===========  =======  ======  ===============
r29     committed flow (baseline)                   16,812.7     5,316    2,187   +9.8
a1      placement's repair buffers removed          41,511 [1]   n/a      n/a     n/a
a2      port register gates clocked ahead           17,005.6     8,653    2,189   +1.5
a3      hold repaired per mode, scan_en held        16,753.9     5,224    2,187   +40.4
a4      tree skew limit 15 ps instead of 30         16,812.7     5,316    2,187   +9.8
a5      a3 and area recovery on paths with slack    16,753.0     5,366    2,187   +40.4
a6      a3 and gated branches balanced by timer     n/a [2]      n/a      n/a     n/a
a7      a3 and no DC clock gates in the tree        16,481.0     5,777    1,370   +15.4
a8      a7 and BUFx4, BUFx6f in the tree            16,583.0     6,968    1,527   +54.0
a9      a7 and setup repair only sizing up, buffer  16,533.0     5,850    1,370   +34.9
a10     a7 and no hold repair behind the tree       16,536.0     6,462    1,370   +11.2
======  ==========================================  ===========  =======  ======  ===============

[1] design area at placement, macros included, against 41,234 um2; stopped there.
[2] stopped after the clock tree stage, which found nothing to move.

- a1: the timing-driven placement leaves 14,355 cells of its own repairs, 936 um2, most of them
  inverters. Removing the 3,579 that are plain buffers let the placement's slew repair insert
  2,835 new ones and resize 1,338 cells for 1,402 slew and 230 capacitance violations; the placed
  area rose by 277 um2. The placement's buffers serve the wide fan-outs of the FIFO words and read
  muxes.
- a2: the nine gates with four or more port registers were fed one to three levels higher in the
  tree, to clock them 0.1 of the mean latency ahead of the reference register. Their own pins
  needed less delay, but their outgoing paths and scan neighbors needed more: 6,843 hold buffers
  behind the tree against 3,382.
- a3: hold is repaired twice, with scan_en at 0 and then at 1, as the two modes hold it. The
  scan_en paths lose their padding, 59 um2 in all. Kept.
- a4: the tree builder reported a skew of 19.8 ps under either limit and built the same tree, so
  the limit does not bind.
- a5: the repair sized 6,945 cells for power and none of the change was area.
- a6: on the placement's parasitics, the gated branches' mean arrivals at the slow corner lie
  within -9.0 to +26.5 ps of the ungated registers' (3.5 ps from it on average), and only one gate
  moved. The spread seen on the routed layout comes at the fast corner, where branches with long
  wires (a leaf with a 69 ps wire on the PCIe receive FIFO's branch) keep their delay while the
  cells' delays shrink, so a balance at the slow corner cannot remove it.
- a7: the tree builder had sized 361 of the 563 gates to the DC gates (0.700 um2 each, against
  0.321 um2 for an ICGx5) and added 800 clock buffers behind them. With the DC gates out of its
  choice the gates take 159.0 um2 instead of 312.7, the clock buffers 355.1 instead of 493.3, and
  the insertion at the slow corner falls from 368 to 388 ps to 347 to 373 ps by the tree
  builder's estimate. The skew between branches rose, so global route added 553 hold buffers more
  than a3. Kept: 332 um2 under the baseline.
- a8: smaller buffers at the leaves saved 30 um2 of clock buffers and cut the insertion by a
  further 22 ps, but the tree's skew needed 1,191 more hold buffers.
- a9: with the global setup repair limited to sizing up and buffering, its area recovery on paths
  with slack was lost as well.
- a10: all hold repair at global route gave 6,462 hold buffers, more than two rounds.

The committed flow takes a3 and a7 (commit f49d246). Its whole run from an empty build, run r31,
repeated a7's global route exactly and routed it at 16,502.3 um2 (run r29: 16,840.1 um2), so the
target stays missed by 102.3 um2. What limits it: the flops are 58% of the area and fixed by the RTL; the hold buffers of the port paths come
from the derates on the clock tree's insertion, which the constraints fix; and the placement's
repair buffers serve fan-outs that the function has.
