First placement
===============

The design at commit 74d3993 (16 banks, 16-beat write FIFO, 84 scan chains) was synthesized
(87,960 cells, 26,490 flops), floorplanned, given its power grid, scan-swapped, placed,
stitched and repaired at the slow corner with OCV derates, uncertainty and clock gates in.

Figures from the placed database:

==================================  ==============================
Core                                369.792 x 246.780 um
Die                                 374.112 x 251.100 um
Starting utilization                46.0% (cells, taps and macros)
Utilization after repair            47.1%
Logic instances placed              103,208 (SLVT 2.8%)
Scan                                84 chains, 26,490 flops
WNS / TNS (setup, slow corner)      +24.2 ps / 0.0 ns
Worst hold (slow corner)            +33.2 ps
==================================  ==============================

The worst setup paths end in the buffer manager's allocation candidates and credit sum. Timing
repair removed 3,943 buffers and inserted 2,080. The west host region stays nearly empty,
because timing-driven placement draws the stream ports' logic towards the crossbar spine. The
clock trees are not built yet, so the slacks use ideal clocks.

The placed design is 2.0 times the planned 51,000 cells. Nothing was cut to approach it.
