SRAM clock gates sized up
=========================

Run r27 failed the sign-off command's slew check at the slow corner on 22 pins, the outputs of
the SRAMs' clock gates:

.. code-block:: text

   fail slew/func/SS: 22 pins over; worst g_bank[9].u_bank.u_ram_gate.u_icg/GCLK 0.3882 ns
   (at most 0.32), u_ring_b2h.u_ring_hi.u_ram_gate.u_icg/GCLK 0.3863 ns (at most 0.32)

Each gate is the wrapper's one-drive ICGx1 and drives one SRAM clock pin of 25 fF. Release 1.2
drove that pin from a BUFx4 beside it. The layout's repair leaves clock nets alone, so the clock
tree stage now swaps each SRAM gate to ICGx4 before the tree is built, which changes no logic.

This run took run r27's placement (the same placed DEF, SHA-256 a25b8b6e...) through the clock
tree, routing, the post-route repair and fill again with that change, on 8 threads in a build
folder of its own (commit 3a9a4dd with the change of commit 26ae203 in its working tree), and
ran the sign-off command's ``parasitics``, ``slack`` and ``electrical`` checks on it, 16 minutes
on 6 cores:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.943 setup_slack_ns=0.055118 hold_slack_ns=0.007243

=====  =====  ==============  ==============
Mode   Corner Setup (ps)      Hold (ps)
=====  =====  ==============  ==============
func   SS     +55.1 (+22.6)   +31.1 (+29.8)
func   TT     +165.2 (+149.7) +19.2 (+14.8)
func   FF     +216.0 (+199.5) +7.2 (+6.8)
shift  SS     +814.3 (+814.6) +31.1 (+29.8)
shift  TT     +853.5 (+851.0) +19.2 (+14.8)
shift  FF     +874.1 (+870.0) +7.2 (+6.8)
=====  =====  ==============  ==============

Run r27's figures are in brackets. The layout differs from run r27's from the clock tree on: its
repairs placed 5,423 hold buffers against 6,067, and the worst slow-corner setup path now enters
at ``pcie_in_tvalid`` and ends at the PCIe receive FIFO's count, as in release 1.0, where run
r27's ended in a receive FIFO word behind ten hold buffers. Which part of the change moved the
hold repair was not traced. The cell area
rose by 11 um2 to 16,840 um2 by the cells' sizes, still over the target. The worst slew is now
257 ps at SS, on a repair buffer.

Not run on this layout: every other sign-off check, the power and drop analysis, and the project's
own scripts. These figures rest on three checks only, so run r27 stays the first full pass, and
the next whole sign-off of the committed flow is still to be made.
