Release 2.0 release run
=======================

This run built release 2.0 from a clean checkout of commit f185f37 into an empty build folder
and signed it off with the figures recorded: ``make -j2 signoff SIGNOFF_FLAGS=--record
THREADS=8``, with the sign-off command on 10 cores. The two make jobs built release 2.0 and
rebuilt release 1.2 from its commit for the frozen comparison side by side. Wall times, from the
run's log:

===========================================================  ============================
Part                                                         Wall time
===========================================================  ============================
release 2.0, synthesis to GDS, views, pictures and reports   44 min to GDS, 52 with them
release 1.2 rebuilt (releases 1.0, 1.1 and 1.2), its views   65 min, 71 with its views
the project's own scripts and the views comparison           10 min
the sign-off command                                         94 min on 10 cores
the power breakdown                                          9 min
whole target                                                 2 h 55 min
===========================================================  ============================

Verdict: ``SIGNOFF PASS vailima_bdm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``.

.. code-block:: text

   PASS  frozen       2 of 2 items passed          ports: 0 changes, pin_order: 0 changes
   PASS  coverage     3 of 3 items passed          lines 100 % (1800 of 1800), branches 99.877 %
                                                    (814 of 815; not rtl/h2b_contexts.sv:130 else)
   PASS  mutants      2 of 2 items passed          all 93.333 % (28 of 30), control 90 % (18 of 20);
                                                    control 85.0 % by the design's own bench alone
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed        worst slew rebuffer1296/A 0.2449 ns (at most 0.32)
   PASS  clocks       22 of 22 items passed        port skew clk_core SS 0.019222 ns (at most 0.04715)
   PASS  ir           2 of 2 items passed          VDD 0.91686 %, VSS 0.87971 % (at most 3)
   PASS  goals        4 of 4 items passed          die_area_um2 89982 (89981 to 89983)
   N/A   record       20 figures were written to runs/signoff.csv, not compared

Slack
-----

Slack of the sign-off command, ps, with the baseline (run r29) and release 1.2 (run r23):

=====  ======  ===============  ===============  ===============
Mode   Corner  Run r31          Run r29          Run r23
=====  ======  ===============  ===============  ===============
func   SS      +33.0 / +29.0    +55.1 / +31.1    +36.5 / +28.5  
func   TT      +152.8 / +15.9   +165.2 / +19.2   +150.9 / +19.7 
func   FF      +202.7 / +8.9    +216.0 / +7.2    +199.2 / +10.6 
shift  SS      +825.7 / +29.0   +814.3 / +31.1   +827.6 / +28.5 
shift  TT      +859.0 / +15.9   +853.5 / +19.2   +866.5 / +19.7 
shift  FF      +876.9 / +8.9    +874.1 / +7.2    +886.8 / +10.6 
=====  ======  ===============  ===============  ===============

Each cell gives setup / hold. Hold is at least 0 after the 8 ps uncertainty at every corner and
in both modes.

The slow-corner setup slack is 3.5 ps under release 1.2's +36.5 ps. The worst path enters at
``uas_out_tready``, whose budget leaves 563 ps inside the block, and runs through the UAS
output port's reservation adder to ``u_uas_out.reserved_q[3]``:

.. code-block:: text

   0.3777 ^ u_ring_b2h.g_b2h.u_mover.ring_table_q[28]$_DFF_P_/CLK   (budget's reference)
   0.7577 v input external delay
   0.7773 v input18288/Y (BUFx3_ASAP7_75t_SL)
   0.8045 v hold27427/Y (BUFx2_ASAP7_75t_R)
   0.8328 v hold27428/Y (BUFx2_ASAP7_75t_R)
   ...      three full adders, XOR2, AND2
   1.1847 ^ u_uas_out.reserved_q[3]$_DFF_P_/D
   1.2744 ^ u_uas_out.reserved_q[3]$_DFF_P_/CLK                     (46.3 ps before the reference)
   0.0330   slack (MET)

Two things take the margin. The two hold buffers stand on the pin's net ahead of its fan-out,
where the pin's short paths to other registers need them, so the long path pays their 55.5 ps as
well. And the capturing register's clock arrives 46.3 ps before the budget's reference register,
the register nearest the tree's mean arrival. The hold buffers follow from the input budgets'
zero minimum delay and the derates on the insertion (run r30), which stay as they are.

Area and cells
--------------

The cell area is 16,502.3 um2, 102.3 um2 over the target of 16,400 um2, which stays missed
(run r30 gives the attempts and what limits it). Against run r27, from ``make
cell-breakdown`` on the routed netlists:

=====================  ========  ========
Cells                  Run r31   Run r27
=====================  ========  ========
flops                  26,811    26,811
clock gates            563       563
inverters              6,778     6,779
logic                  35,407    35,407
buffers                15,115    15,198
hold buffers           5,777     6,067
clock buffers          1,370     2,190
total                  91,821    93,015
cell area (um2)        16,502.3  16,829.1
utilization, routed    48.3%     48.7%
=====================  ========  ========

The clock gates take 159.0 um2 against 311.6 um2, since the tree no longer sizes them to the DC
gates, and the clock buffers 355.1 um2 against 489.7 um2. The post-route repair added no hold
buffer. The specification's Planned size of release 2.0 gives the cells by unit.

Clocks, power and drop
----------------------

Power at the typical corner on the workload, from ``make power-breakdown``, mW:

===================  ========  ========  ========
Group                Run r31   Run r27   Run r25
===================  ========  ========  ========
SRAMs                91.52     91.52     142.03
clock network        7.59      10.01     11.67
flops' clock pins    9.11      9.16      19.57
flops' data          5.48      5.57      4.63
combinational logic  13.93     14.02     14.92
standard cells       36.11     38.76     50.79
total (power_mw)     127.63    130.28    192.82
===================  ========  ========  ========

Run r25 is release 1.2. The SRAMs' figure is their Liberty power (15.51 mW) and the 76 mW that
the sign-off configuration states for their access energy, which the kit's models do not give;
their access duty is 20.2 to 22.8% for the banks, 36.6 to 41.2% for the tables and 0.2 to 0.3%
for the rings. The smaller clock gates and the 820 fewer clock buffers take 2.42 mW off the
clock network. Both targets are met: standard cells at most 40 mW, total at most 150 mW.

``clk_core`` insertion from the port to the clock pins, without derates (``make clock-report``):
317.3 to 405.1 ps at SS, 246.5 to 319.6 ps at TT and 206.6 to 270.6 ps at FF, the latest at the
SRAMs' clock pins (run r27 at SS: 379 to 461 ps). The sign-off command's clock check: port skew
19.2 ps at SS against at most 47.2 ps, clock-pin slew 40.1 ps at TT against at most 60 ps. The
clock-gate report (``make gate-report``): worst enable slack +94.9 ps at SS (bank 0's SRAM gate),
worst hold behind the gates +10.0 ps at FF.

Static drop with ideal supplies over the 48 M9 straps of each net: VDD 0.92% (6.42 mV, at the
low segment table SRAM), VSS 0.88% (6.16 mV, at the upper h2b ring SRAM), against at most 3%.

Utilization is 46.0% at the outline and 48.3% routed. The scan shift check flushed 84 of 84
chains at 10 ns, with 26,736 of the 26,811 flops on them and the 75 spare flops outside; the
four-state run found 26 control outputs known over 64 cycles after reset.

Review of part 1
----------------

- The AXI master's write-data FIFO (2,362 cells) and its W register sit in the central band at
  x = 153 to 164 um, beside the crossbar's read ports (x = 133 to 151 um) that fill them, and
  about 200 um from the AXI pins on the east edge; its read queue and address channels sit at
  the pins (x = 339 to 358 um). The W data flow from the buffer to the pins: a bank, the
  crossbar's read port, the h2b writer, the FIFO's four words, the W register and the pins. The
  FIFO's write side fans each of the 128 data bits out to every word, and its read side has one
  128-bit output, so the wire that has to cross the die costs the same on either side of it. The
  placement puts it by its flow control, which the h2b writer (x = 214 um) drives, and by the
  read port's data, and the long run falls on the W register's outputs. Those keep 127.4 ps of
  setup slack at the slow corner against the SoC's constraints (``build/pnr/reports/
  views_check_func_slow.rpt``) and meet their 425 ps budget. Nothing fails, so they were not
  moved.
- The README tells how to rebuild the earlier releases and now says that a sign-off of release
  1.2 against the locked limits fails ``die_area_um2``, since the goal holds release 2.0's
  outline.
- The specification's Planned size of release 2.0 gives the synthesized and routed cells by
  unit and kind, 67,571 and 91,821 against the requirements' estimate of about 51,000.

Not checked here: the abstract on a routed top, and the LVS netlist against the GDS.
