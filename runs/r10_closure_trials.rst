Closure trials
==============

Run r06 failed the whole sign-off on the static drop on VSS and on the record check. Before the
layout was rebuilt, each change was tried on its own copy of the repository and judged at the
clock trees, at global route or on a routed trial layout with a few of the sign-off command's
checks. None of these layouts is the one that was signed off.

Clock tree buffers
------------------

The clock tree step was run again on the placed database of run r06 with three sets of buffers
and limits, three threads each. The tree figures are the tree builder's own at the slow corner,
and the hold buffers are those that the repair after the tree added.

=============================================  ==============  =====  =======  =======  ============
Tree                                           clk_core (ps)   Skew   Levels   Buffers  Hold buffers
=============================================  ==============  =====  =======  =======  ============
regular Vt, slew 55 ps (run r06)               460 to 488      28     11       2,054    7,839
low Vt, slew 55 ps                             360 to 385      26     10       1,077    4,710
low Vt, slew 75 ps, 40 sinks a leaf            333 to 370      38     8        1,028    not run
regular Vt, slew 75 ps, 40 sinks a leaf        483 to 511      29     10       1,560    not run
=============================================  ==============  =====  =======  =======  ============

Each level of low-Vt buffers is about a tenth faster, and the tree needs half the buffers. A
looser slew aim takes two more levels off but lets the skew reach 38 ps and the slew at a
register 84 ps at SS, which would leave little of the 60 ps that the sign-off command allows at
TT. The low-Vt tree at the old slew aim was taken.

Layout with the new grid, tree and fill
---------------------------------------

The flow ran from the power grid to GDS with M9 straps every 7.5 um, the low-Vt tree and the new
fill order (commit 1f9c43c), and the sign-off command's grid, power, drop, DRC and slack checks
ran on the result.

==========================  ============  ============
Figure                      r06           trial
==========================  ============  ============
setup, SS, flow             +19.5 ps      +40.9 ps
hold, FF, flow              +6.0 ps       +2.4 ps
setup, func SS, sign-off    +25.2 ps      +48.8 ps
hold, func FF, sign-off     +5.7 ps       +1.3 ps
VDD drop                    2.48%         2.00%
VSS drop                    3.84%         1.46%
power, TT workload          193.8 mW      192.4 mW
fill cells                  1,534,602     about 226,000
DRC                         pass          pass
==========================  ============  ============

The drop, DRC and slack checks passed, and the grid check found every SRAM and row joined. The
fast-corner hold slack fell from +10.6 ps on the global routes to +2.4 ps in the flow's
extracted timing and +1.3 ps at sign-off, on the path from ``scan_in[16]`` to a scan input in the
PCIe receive FIFO. The slew report at SS listed a few pins 1 ps over the 320 ps limit of the slow
Liberty. Both led to the post-route repair stage and to a 20% slew margin in the repairs.

The setup slack at SS that run r08 lost with the same M9 pitch was not lost here. Run r08's worst
path entered at ``pcie_out_tready`` and ended in the PCIe transmit FIFO, while run r06's entered
at ``pcie_in_tvalid``: both are port paths on the west edge, timed from the mean clock arrival,
and they moved with the placement, not with the straps. On this layout the global router's
resource report derated no layer but M4 (0.44%), so the stacks under the straps take no routing
resource that global routing counts. They block tracks for detailed routing, which finished
with no violation in both runs.

Host strip and channels
-----------------------

The placed design of run r06 leaves the north and south ends of the west host strip and the
corners east of the macro column empty. A trial narrowed the host strip from 54.5 um to 38.6 um
and gave the difference to the four channels between the bank pairs (21 um instead of 17 um),
with the outline unchanged. Both layouts were taken to global route on the same flow.

==============================  ============  ============
Figure at global route          17 um         21 um
==============================  ============  ============
overflow                        0             0
worst gcell                     119%          120%
die above 100%                  2.4%          2.9%
setup, SS, repaired             +12.1 ps      +14.1 ps
hold, FF, repaired              +10.6 ps      +10.3 ps
==============================  ============  ============

The wider channels did not relieve the routing: the worst gcell and the share of the die above
what detailed routing can fill both grew, and the 2 ps of setup slack lie within what another
placement draws. The crossbar's band between the bank rows keeps its height, which the 84 um
bank rows fix, so area taken from the host strip cannot reach it. The floorplan keeps the 17 um
channels.

Post-route repair
-----------------

Four forms of the repair after detailed routing were tried on routed trial layouts:

- the place-and-route tool's own routed-timing repair, asked for 10 ps of hold margin, added
  3,128 hold buffers and resized 1,290 cells for 23 failing endpoints; it is not an OpenROAD
  command, so the flow cannot use it;
- setup, slew and hold repair on the extracted routes resized 31,952 cells, and after routing
  again the slow corner's setup slack was -29.2 ps on paths between scan ports and far flops;
- slew and hold repair alone rebuffered the long nets from ``scan_in[82]`` and to
  ``scan_out[72]``, whose setup then failed by up to 57 ps in the flow's timing;
- on the layout with the restitched chains, one path failed setup after routing (-15.4 ps, from
  a buffer manager flop to ``scan_out[34]``, 350 um across the die at a func-mode budget of
  470 ps); on a second draw of the same layout the worst path missed by 3.7 ps, and setup
  repair by larger cells and new buffers alone cleared it with 994 cells sized up and 66
  buffers added, by the repair's own timing.

The flow therefore repairs setup after routing only by sizing up and buffering, then hold with
an 8 ps margin, with scan_en held; the slew margin of the repairs before routing went from 10%
to 20%. A setup margin of 15 ps in the repair on the global routes was tried as well, and left
the slow corner at +1.2 ps instead of +10.0 ps there, so it was not kept.
