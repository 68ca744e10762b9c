Release 2.1 sign-off run
========================

This run built release 2.1 from its RTL to GDS and signed it off with the figures recorded
(``make -j2 signoff SIGNOFF_FLAGS=--record THREADS=8``, the sign-off command on 10 cores). It was
not made from an empty build folder. The folder already held release 1.2's rebuild and views
for the frozen comparison, made by ``make release-1.2`` and ``make release-1.2-views`` of commit
5ce8321, whose rule for them is the current one. The layout stages ran from a checkout of commit
34a3ab6 up to detailed routing. The coverage check then stopped in that checkout on the
simulator's fault (README), so the make was stopped, and the run went on from a checkout of
commit 68cf302, which differs from 34a3ab6 in documents and records alone: the stages found
their inputs unchanged and went on from the routed database. A first start of the layout on
commit 503c45d stopped at scan stitching (a chain of 352 flops), which commit 34a3ab6 mended
(run r33).

===========================================================  ============================
Part                                                         Wall time
===========================================================  ============================
synthesis to detailed routing (checkout of 34a3ab6)          13 min
post-route repair to the sign-off command, with the views,   16 min
pictures, reports, own scripts and views comparison
the sign-off command                                         91 min on 10 cores
the power breakdown                                          10 min
===========================================================  ============================

Verdict: ``SIGNOFF PASS vailima_bdm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``.

.. code-block:: text

   PASS  frozen       2 of 2 items passed          ports: 0 changes, pin_order: 0 changes
   PASS  bench        17 of 17 items passed        workload 0.962 to the back end, 0.96 to the host
   PASS  coverage     3 of 3 items passed          lines 100 % (1846 of 1846), branches 99.762 %
                                                    (839 of 841; not rtl/b2h_mover.sv:403 else,
                                                    rtl/h2b_contexts.sv:130 else)
   PASS  mutants      2 of 2 items passed          all 93.333 % (28 of 30), control 90 % (18 of 20);
                                                    all 90.0 %, control 75.0 % by the design's own
                                                    bench alone
   PASS  rtl          7 of 7 items passed          4 of 87391 compare points on 20000 random cycles
   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed        port skew clk_core SS 0.039969 ns (at most 0.04715)
   PASS  ir           2 of 2 items passed          VDD 0.91157 %, VSS 0.89471 % (at most 3)
   PASS  goals        4 of 4 items passed          die_area_um2 89982 (89981 to 89983)
   N/A   record       20 figures were written to runs/signoff.csv, not compared

Slack
-----

Slack of the sign-off command, ps, setup / hold, with release 2.0 (run r31) and release 1.2
(run r23):

=====  ======  ===============  ===============  ===============
Mode   Corner  Run r34          Run r31          Run r23
=====  ======  ===============  ===============  ===============
func   SS      +24.5 / +30.0    +33.0 / +29.0    +36.5 / +28.5
func   TT      +150.3 / +20.3   +152.8 / +15.9   +150.9 / +19.7
func   FF      +206.9 / +5.3    +202.7 / +8.9    +199.2 / +10.6
shift  SS      +811.9 / +30.0   +825.7 / +29.0   +827.6 / +28.5
shift  TT      +857.1 / +20.3   +859.0 / +15.9   +866.5 / +19.7
shift  FF      +881.3 / +5.3    +876.9 / +8.9    +886.8 / +10.6
=====  ======  ===============  ===============  ===============

Hold is at least 0 after the 8 ps uncertainty at every corner and in both modes.

The slow-corner setup slack is 12.0 ps under release 1.2's +36.5 ps. The worst path is the
segment binding's choice in the b2h engine, from the oldest unbound entry's pointer to the
register of the chosen segment: the pointer selects the bank, command and bound flag of four
consecutive ring entries out of 128, the first candidate in a free bank is picked, and its
segment is read out of 128. It runs through 30 cells after the pointer register:

.. code-block:: text

   0.4197 ^ u_ring_b2h.g_b2h.u_mover.bind_ptr_q[6]$_DFFE_PP_/CLK
   0.4837 ^ u_ring_b2h.g_b2h.u_mover.bind_ptr_q[6]$_DFFE_PP_/QN
   ...      candidate reads, compare with the other requesters' banks, pick, segment read
   1.2614 v u_ring_b2h.g_b2h.u_mover.bind_pick_seg_q[1]$_DFF_P_/D
   1.3111 ^ u_ring_b2h.g_b2h.u_mover.bind_pick_seg_q[1]$_DFF_P_/CLK
   1.2859   data required time (uncertainty 28 ps, pessimism removed 19.0 ps, setup 16.2 ps)
   0.0245   slack (MET)

Reading the candidates a cycle earlier, or the chosen segment in the next cycle, would shorten
it; neither was tried. The port paths of release 2.0 (``uas_out_tready`` to the reservation
adder) no longer lead, and the worst TT and FF paths run from ``pcie_out_tready`` to the PCIe
transmit FIFO's count.

Area and cells
--------------

The cell area is 18,545.1 um2, 2,145.1 um2 over the target of 16,400 um2 (run r31: 16,502.3
um2). Utilization is 50.6% routed (run r31: 48.3%). From ``make cell-breakdown`` on the
netlists:

=====================  ========  ========
Cells                  Run r34   Run r31
=====================  ========  ========
synthesized            79,488    67,571
placed                 97,669    83,497
flops                  27,918    26,811
clock gates            755       563
inverters              8,668     6,778
logic                  43,750    35,407
buffers                17,810    15,115
hold buffers           5,801     5,777
clock buffers          2,301     1,370
total routed           107,003   91,821
=====================  ========  ========

The b2h ring engine alone grows from 11,620 to 25,396 cells (the specification's Release 2.1
section gives the units). SLVT cells are 7.0% of the instances (run r31: 3.0%), against at most
32%. No area attempt was made on release 2.1.

Clocks, power and drop
----------------------

Power at the typical corner on the workload, from ``make power-breakdown``, mW:

===================  ========  ========
Group                Run r34   Run r31
===================  ========  ========
SRAMs                91.49     91.52
clock network        11.24     7.59
flops' clock pins    9.93      9.11
flops' data          5.35      5.48
combinational logic  14.73     13.93
standard cells       41.25     36.11
total (power_mw)     132.73    127.63
===================  ========  ========

The SRAMs' figure is their Liberty power (15.48 mW) and the 76 mW that the sign-off
configuration states for their access energy; their access duty is 20.4 to 23.2% for the banks,
36.7 to 40.5% for the tables and 0.2 to 0.3% for the rings. The total stays within 150 mW, but
the standard cells miss their target of at most 40 mW by 1.25 mW: the clock network takes 3.65
mW more, through the 192 added clock gates of the b2h ring and the 931 added clock buffers of
the deeper tree, and the b2h ring engine's flops draw 2.06 mW at their clock pins and 0.48 mW in
data. No power attempt was made.

``clk_core`` insertion from the port to the clock pins, without derates (``make clock-report``):
363.2 to 448.6 ps at SS, 276.9 to 339.2 ps at TT and 227.8 to 278.6 ps at FF (run r31: 317.3 to
405.1, 246.5 to 319.6 and 206.6 to 270.6 ps); the 192 added clock gates of the b2h ring deepen
the tree. The sign-off command's clock check: port skew 40.0 ps at SS against at most 47.2 ps
(run r31: 19.2 ps), at ``u_pcie_in.u_receive_fifo.write_select_n_q[3]``, 39.9 ps after the mean;
clock-pin slew 34.7 ps at TT against at most 60 ps. The clock-gate report (``make
gate-report``): 755 gates with 23,064 flops behind them, worst enable slack +63.1 ps at SS (the
b2h table-write gate, whose enable now reads the ring's bound flags), worst hold behind the gates
+5.6 ps at FF (run r31: +94.9 and +10.0 ps).

Static drop with ideal supplies over the 48 M9 straps of each net: VDD 0.91% (6.38 mV, at the
low segment table SRAM), VSS 0.89% (6.26 mV), against at most 3%.

The scan shift check flushed 84 of 84 chains at 10 ns, with 27,843 of the 27,918 flops on them
(at most 341 a chain) and the 75 spare flops outside; the four-state run found 26 control
outputs known over 64 cycles after reset. The cell check found every instance on the approved
list of 393 cells, and rejected its bad netlist with ``ICGx2p67DC_ASAP7_75t_R`` among the removed
cells. The views comparison with release 1.2 found the same 2,421 pins with the same names,
directions, layers, edges and order.

Not checked in this run: the release bars (``make release`` was not run), and the mutant proofs
(``make mutant-proofs``), whose modules release 2.1 keeps unchanged from release 2.0.
