Static IR drop
==============

Run r06 failed the drop check on VSS:

::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 3.8386 % (at most 3), 26.9 mV at u_ring_b2h.u_ring_hi.u_ram

Cause
-----

The SRAMs take their supply only from via stacks that come down from the M9 straps onto their M4
pins, so an SRAM gets current in proportion to the straps over it. The straps were 12 um apart
for each net, 6 um between the nets. A 16.72 um SRAM then lies under two or three straps, and
the four ring SRAMs in the east column lay under two VDD straps (20 stacks) and one VSS strap
(9 or 10 stacks). The drop analysis gives each SRAM its own Liberty power at the workload (about
2.98 mW) plus the locked macro power, 4 mW for a bank and 2 mW for a smaller SRAM, so a ring SRAM
draws about 5.0 mW, and its one VSS strap carried it all.

Fix
---

The grid is designed from where the current is drawn. The SRAMs draw 142 mW of the block's 194
mW in a fifth of the core, so each must get stacks of both nets, while the rows, whose current
is spread thinly, are served by any pitch that the rails can carry. Every SRAM lies under at
least two straps of each net wherever the pattern falls on it if the pitch of one net is at most
(16.72 - 1.2) / 2 = 7.76 um. The straps are now 7.5 um apart for each net, which gives every
SRAM two or three straps of each net and a ring SRAM 27 to 30 VSS stacks.

The stacks that the denser straps add to the rows block tracks on M3 to M7 beside each strap.
The global router's resource report derated no layer for them but M4 (0.44%), the detailed
router finished with no violation, and the slow corner's setup slack of the trial layout was
+40.9 ps in the flow, against +19.5 ps in run r06 (run r10). The slack that run r08 lost at the
same pitch was on port paths at the west edge (``pcie_out_tready``), not on paths under the
added straps; it moved with the placement.

Placing the stacks where they cost least was tried once: after the grid was built, the stacks
down to the rails were taken off every second strap of each net, so that the rows would keep a
rail stack every 15 um of each net while the SRAMs kept every strap. The grid's connectivity
check then reported 327 parts of ``VDD`` cut off from the straps, the rows of the corridor
among them, although the stacks that stayed were whole; the cause was not found in the time, so
the grid keeps every stack.

Before and after
----------------

Figures of the sign-off command's drop check, static, with ideal supplies on the 49 (before:
31) M9 pin shapes of each net and the SRAMs at their Liberty power plus the locked macro power.

==========================  ============  ============
Figure                      r06           r11
==========================  ============  ============
M9 pitch of one net         12 um         7.5 um
VSS stacks, ring SRAM       9 or 10       27 to 30
VDD drop                    2.48%         2.00%
VSS drop                    3.84%         1.46%
worst point                 ring SRAM     ring SRAM
power, TT workload          193.8 mW      192.8 mW
==========================  ============  ============

The analysis power is stated in the specification's floorplan section and in the README. The
block's own drop on each rail is given in the integration notes, with the share of the 3% that
is left to the SoC.
