Release 2.0 RTL changes, first synthesis and outline
====================================================

This run made release 2.0's RTL changes, chosen from release 1.2's power breakdown (run r25),
synthesized them, took a trial layout through routing in an outline derived from them, and
froze the RTL and the outline. Every step was checked with the locked testbench through the
sign-off command (``--only lock,design,bench``: 17 of 17 items passed at every step, 16,390
cycles of workload and 0.948 beats per cycle each way, as in release 1.2) and the four-state run
from reset (26 control outputs known over 64 cycles). ``coverage`` and ``mutants`` ran on the
gated RTL before the inverted outputs (commit 40fd773): 100% of lines, 99.8% of branches, 90.0%
of all mutants and 90.0% of control mutants killed.

Gated storage and resets
------------------------

The stores written a word at a time now load through clock gates enabled from flops, and the
data stores lost their resets (specification, Release 2.0). Synthesis with the same script as
release 1.2:

==============================  ===========  ===========  ============
Step                            Cells        Area (um2)   Clock gates
==============================  ===========  ===========  ============
release 1.2 (run r23)           88,699       14,302.3     157
SRAM clocks, crossbar, buffer   85,895       14,036       190
manager, configuration
b2h mover and ring engine       84,218       13,978       (alone)
h2b units and AXI master        85,866       14,084       (alone)
FIFO and stream ports           78,119       13,241       325 (alone)
all four together (40fd773)     70,462       12,566.3     563
inverted outputs (bdc8b68)      67,571       12,452.2     563
==============================  ===========  ===========  ============

Area is the standard cells' own, from the cell sizes; the rows marked alone are each change on
release 1.2's RTL by itself. Synthesis moves the area of units that a change does not touch by
20 to 80 um2 from one run to another, so gains below that were not taken on one run's word.

Two forms were changed after the first try. The crossbar's queue gates and the buffer manager's
write gates had the requester's valid in their enable, and the AXI address and W registers had
the interconnect's ready in theirs; the enables now come from the queues' own flops, and the
ready selects the load in front of the registers, which keep their reset (review items 17 and
18). The b2h mover's byte-count gate shared an enable with a 24-bit size compare 16 levels deep;
the page and the byte count now have gates of their own.

Inverted outputs
----------------

Of the 26,736 flops, 5,465 drove an inverter from their only output. Inverting the register groups
with most of them was tried group by group and kept where the area fell: the crossbar's return
data and access payload (-85 um2 with the rest of that unit's changes), the stream output data
(-48 um2), the AXI W chain (-68 um2) and the b2h read data (-43 um2, within the spread). The
configuration ``staging_q``, the bank lists, the channel selects, the allocator and the FIFO
slot counts kept their polarity, because the inverter only moved to their write side and the
area rose by 15 to 83 um2. A copy between two registers is free when their polarities differ,
not when both are inverted, so chains alternate. Together the inversions took 114 um2 off the
synthesized area.

Outline
-------

``scripts/outline.py`` on the synthesis of commit bdc8b68, with the tap share of release 1.0's
floorplan (453 of 91,324 um2):

.. code-block:: text

   cells as synthesized    12452.191 um2
   scan replacement         1949.054 um2 (26736 flops)
   taps                      433.324 um2 (0.496% of the core)
   macros                  25320.768 um2
   core needed             87293.524 um2 at 46%
   width, height          361.857 x 241.238 um
   core                   361.908 x 241.380 um (6702 sites, 894 rows), 87357.353 um2
   die                    366.228 x 245.700 um, 89982.220 um2
   utilization            45.97%

The same script on release 1.2's synthesis gives a core one site wider than release 1.0's,
370.116 against 370.062 um, which is release 1.2's RTL being slightly larger than release 1.0's
at its first synthesis.

Trial layout and the central band
---------------------------------

Before the inverted outputs, the RTL of commit 40fd773 went through the flow in an outline
derived from it (366.714 x 245.970 um), with every pin in release 1.2's order. The figures are
the flow's own, at the slow corner for setup and with estimated or global-route parasitics:

=====================================  ==================
Figure                                 Trial (40fd773)
=====================================  ==================
placed cells, taps and spares          16,044.7 um2, 47.2%
setup after placement                  +31.8 ps
hold buffers, clock tree stage         3,493
setup after the clock tree             +20.1 ps
global route overflow                  0
setup after global-route repair        +25.3 ps
detailed route violations              0
=====================================  ==================

The central band between the bank rows, 73.4 um high in the final outline against 78.8 um in
release 1.2's, routed without overflow at global route and without a violation in detailed
routing, so the floorplan keeps its regions. The first clock tree of the trial left SRAMs up to
94 ps late, because each SRAM's new clock gate stood where placement had put it; the stage now
sets the gate beside the SRAM's clock pin. A fixed stop at 12 ps late then left four SRAMs 58 to
80 ps early, one level too far up the tree, so the stage keeps the level nearest the registers'
latency (-15 to +35 ps in the trial).

Not run here: the sign-off command on the trial layout, equivalence and the gate-level runs,
which the first full pass (run r27) covers on the frozen RTL.
