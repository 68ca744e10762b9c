Power of release 1.2 by group
=============================

This run broke down release 1.2's power on the workload before any release 2.0 change, to choose
the changes. It read the sign-off folder of run r23 (commit 2312223): the routed database, the
typical-corner parasitics, the port constraints, the macro views and the activity of the
workload that the sign-off command had simulated on the routed netlist. ``make power-breakdown``
(``flow/power_breakdown.tcl`` in OpenROAD, then ``scripts/power_breakdown.py``) took 10 minutes
on one thread. The instance powers are OpenSTA's at the typical corner (TT), as in the sign-off
command, and the groups add up to its ``power_mw`` of 192.82 mW.

Each instance falls in one group. The clock network is every buffer, inverter and clock gate
that drives a clock net, with the switching power of those nets, so it includes the charge of
the flops' clock pins as a load. A flop's own power is split in two: its power with the workload's
activity on the clock pin alone (the data, scan and output pins held still at their duty) is the
clock pins' share, and the rest is the data's. The SRAMs count their Liberty power and the
stated macro power of the limits (4 mW a bank, 2 mW for each smaller macro).

===================  =========  ======  =======
Group                Instances  mW      Share %
===================  =========  ======  =======
SRAMs                       22  142.03     73.7
clock network            1,877   11.67      6.1
flops' clock pins       26,568   19.57     10.1
flops' data                       4.63      2.4
combinational logic     81,603   14.92      7.7
total                           192.82    100.0
===================  =========  ======  =======

The standard cells draw 50.79 mW, the total less the SRAMs'. The access duty is the share of
cycles with the macro's ``ce_in`` high on the workload:

===============  =====  ==========  =========  ========  =============  ======
SRAM             Count  Liberty mW  Stated mW  Total mW  Access duty %  Mean %
===============  =====  ==========  =========  ========  =============  ======
fakeram7_128x64      4       11.93        8.0     19.93     0.2 to 0.3     0.3
fakeram_256x128     16       48.07       64.0    112.07   20.2 to 22.8    21.9
fakeram_256x64       2        6.03        4.0     10.03   36.6 to 41.2    38.9
===============  =====  ==========  =========  ========  =============  ======

The flops by unit, with those whose clock pin toggles at the full rate of ``clk_core`` or
``clk_flash``:

========================  =====  ===================  ===========  =============  =======
Unit                      Flops  Clocked every cycle  Clock gates  Clock pins mW  Data mW
========================  =====  ===================  ===========  =============  =======
buffer manager            1,094                  747            8           0.97     0.09
h2b ring engine           5,787                2,616           68           3.25     0.19
b2h ring engine           3,929                3,457            6           4.20     0.29
stream-in ports (2)       2,190                2,190            0           2.64     0.16
stream-out ports (2)      3,898                3,592            2           4.68     0.19
crossbar                  2,301                  701           21           1.53     1.09
bank read registers (16)  2,048                    0           16           0.27     0.45
AXI master                3,505                  453           28           0.84     1.06
configuration               645                  126            8           0.21     0.01
pass-through              1,088                1,088            0           0.97     1.10
clock, reset and scan         6                    4            0           0.01     0.00
other                        77                    0            0           0.00     0.00
========================  =====  ===================  ===========  =============  =======

What the figures chose
----------------------

- The flops' clock pins and the clock network (31.2 mW, 61% of the standard cells) follow the
  14,974 flops clocked every cycle. A flop behind a closed gate draws about 0.1 uW against
  1.3 uW for a free-running one, so the stream ports' FIFOs and records, the b2h segment ring
  and command slots, the h2b lists and the AXI and completion queues are put behind clock gates
  (gated storage). The pass-through pipes load every cycle and stay ungated.
- The hold multiplexers and reset gates in front of those stores are part of the 14.92 mW of
  combinational logic and of the area; they go with the gating and the removal of resets from
  data stores.
- The SRAMs' Liberty power (66.03 mW) charges 1.345 pJ on every clock edge whatever ``ce_in``
  is. At the duties above, a gate opened only in access cycles leaves about 10 mW of the banks'
  45.7 mW of internal power, 2.2 mW of the tables' 5.7 mW and almost nothing of the rings'
  11.4 mW; leakage (2.8 mW) stays. A real macro would draw little on an edge without an access,
  so this saving is the model's and is reported apart from the standard cells'.

Not done here: the breakdown uses the typical corner only, as the sign-off power figure does,
and it attributes glitch power to no group, since the sign-off command's activity counts none.
