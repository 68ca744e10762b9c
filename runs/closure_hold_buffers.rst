Hold buffers
============

The routed netlist of run r06 held 118,711 standard cells, 12,426 of them hold buffers, and
8,831 of the hold buffers' paths ended at a scan input. The scan chains were stitched by location
after the first global placement, so two flops next to each other on a chain were often clocked
from different branches of the tree. Where the flop on the chain's scan input was clocked later
than the flop before it, its hold check at the fast corner exceeded that flop's clock-to-output,
and the repair padded the link.

The cause was the order of the chains, not the tree: only 12,510 of the 26,406 links between
flops joined two flops on one leaf net.

Fix
---

Once the tree is built, ``flow/scan_order.tcl`` chains each clock's flops again in the
depth-first order of the tree's leaf nets (leaf buffers and clock gates), nearest first within a
leaf and among sibling branches, and cuts that order into the clock's planned number of chains
at near-equal lengths. Every scan rule stands: one clock a chain, at most 350 flops, the four
pass-through stages and the flash reset synchronizer on chains of their own, and no chain ending
on a synchronizer's first stage. The stage traces every chain from port to port afterwards and
stops on a fault. On the placed design of run r06, 24,895 of the 26,406 links then joined flops
on one leaf net. The low-Vt clock tree (run r10) also shortened the branches, and with them the
spread that the repairs cover.

The scan shift simulation of ``make signoff`` flushed all 84 chains of the routed netlist of
run r11 at 10 ns.

Before and after
----------------

Counted by ``scripts/cell_breakdown.py`` on the netlists of each run. A hold buffer is a cell
that a hold repair inserted; its end is the pin where the path that it delays is captured.

=================================  ============  ============
Figure                             r06           r11
=================================  ============  ============
synthesized cells                  88,502        88,502
cells as placed                    105,669       104,446
hold buffers after the tree        7,839         1,613
hold buffers, routed               12,426        3,213
of these at scan inputs            8,831         74
clock buffers, routed              2,190         1,720
cells as routed                    118,711       109,016
=================================  ============  ============

The cells as placed differ by 1,223 with the new grid and the corridor's corrected edge, which
both come before placement; the restitch comes after it. The chains' flop-to-flop
wire grew by about a quarter on the trial of the restitch alone, since a leaf's flops are not
always next to each other in the order of the old strips.
