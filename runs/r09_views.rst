Hand-off views
==============

``make views`` builds every view that chip integration receives into ``build/views``, from the
routed database and the files that the finish stage writes. This run made them from the layout
of run r06 (commit 1f0189d), with the flow's stage stamps in place so that no stage was redone.
On two threads the target took 8.7 minutes: one session of 12 s for the netlists, the abstract
and the parasitics, one timing session of about 2.5 minutes for each corner (most of it spent
reading the constraints, which measure the clock arrival at every register), and
six sessions of 4 s that read the SoC's constraints alone. Run again, it did nothing.

===========  ===========================  =========  =================================================
View         File                         Size       Made by
===========  ===========================  =========  =================================================
GDS          ``vailima_bdm.gds``          283.0 MB   copy of the merged, filled GDS of ``make gds``
netlist      ``vailima_bdm.v``            15.9 MB    ``write_verilog`` without fill, tap and decap cells
LVS netlist  ``vailima_bdm_lvs.v``        118.2 MB   ``write_verilog -include_pwr_gnd``, every cell
parasitics   ``vailima_bdm_CORNER.spef``  212.6 MB   one extraction, written for each corner
abstract     ``vailima_bdm.lef``          0.38 MB    ``write_abstract_lef -bloat_occupied_layers``
timing       ``vailima_bdm_CORNER.lib``   6.3 MB     ``write_timing_model``, one corner a session
constraints  ``vailima_bdm_MODE.sdc``     11 KB      ``flow/views_sdc.tcl`` from the func and shift SDC
cell list    ``approved.txt``             8 KB       copy of ``build/cells/approved.txt``
===========  ===========================  =========  =================================================

Netlists and abstract
---------------------

The netlist holds the 118,711 logic cells and 22 SRAMs and is the flow's routed netlist line for
line. The LVS netlist adds 1,495,148 ``FILLER``, 39,454 ``FILLERxp5`` and 12,702 ``TAPCELL`` cells
(the layout has no decap cell) and the ``VDD`` and ``VSS`` pins of every instance. The cell-list
script passes both, with SLVT at 3.6%.

The abstract has the die outline (374.382 x 251.100 um), the 2,419 signal pins with their placed
shapes (793 on M4, 659 on M5, 536 on M6 and 431 on M7, on the edges that the floorplan assigns)
and 31 M9 straps each for ``VDD`` and ``VSS`` as supply pins. Every layer that the block uses,
M1 to M9 and the threshold-voltage implants, is obstructed over the whole die, so the SoC routes
nothing across the block and reaches its signal pins at the die edge.

Parasitics
----------

The kit has one set of extraction rules (``rcx_patterns.rules``, a single model) and one set of
layer and via values (``setRC.tcl``). The sign-off command extracts once with those rules and
via resistances of 17.2 ohm (V1 to V3), 11.8 ohm (V4, V5), 8.2 ohm (V6, V7) and 6.3 ohm (V8, V9),
and times its slow corner (max RC), typical corner and fast corner (min RC) on the same
parasitics; its three files of run r06 are equal byte for byte. The views do the same: one
extraction with those rules and the via values of ``setRC.tcl``, which are the command's on every
via that a signal net uses, written as the slow file and copied to the typical and fast ones.
The three files differ only in name, and the corners differ only in the cell Liberty that is read
with them.

The place-and-route tool's extractor gives more capacitance than the sign-off command's on the
same layout:

========================  ============  ============
Figure                    views         sign-off
========================  ============  ============
nets                      122,355       122,351
capacitance, all nets     262.5 pF      247.0 pF
resistance, all nets      51.4 Mohm     52.2 Mohm
========================  ============  ============

Net by net the capacitance is 16.6% higher at the median (2.2% to 45.5% between the 5th and 95th
percentiles, most on short nets) and the resistance 2.0% lower. The path from ``pcie_in_tvalid``,
which is the worst setup path at the slow corner at sign-off (+25.2 ps), has +25.1 ps with the
views' parasitics.

Timing views
------------

Each Liberty view is written in a session with only its corner loaded, from the func constraints
read with ``set_driving_cell`` applied to the data inputs only, so that no driver delay is counted
into the arcs from the clock ports. The views equal those that the flow wrote for run r06. A
check arc of a view holds the 5% derates of the constraints; a delay arc holds none and is left to
the SoC's own derate.

In the same session the worst path of each interface was reported, and the arc that the view
gives for it was read at the slew and load that the path sees. A check is taken from the port and
from the clock edge at the clock port, a delay from that edge to the port. At the slow corner, in
ps:

======  ========================  ========  ========  ==========  =========
Check   Port                      View      Block     Difference  Derated
======  ========================  ========  ========  ==========  =========
setup   ``uas_in_tvalid`` rise    -14.4     -14.4     +0.1        -14.4
hold    ``uas_in_tid[2]`` fall    340.7     340.7     0.0         340.7
setup   ``pcie_in_tvalid`` fall   -37.8     -37.8     0.0         -37.8
hold    ``pcie_out_tready`` fall  328.9     329.0     0.0         329.0
setup   ``cfg_wvalid`` rise       -126.8    -126.9    0.0         -126.9
hold    ``cfg_awvalid`` fall      383.5     383.5     0.0         383.5
max     ``axi_rready`` rise       729.5     729.3     +0.2        765.8
min     ``axi_awlen[5]`` fall     559.2     560.2     -1.0        532.2
max     ``pass1_out[159]`` rise   513.4     514.0     -0.5        539.7
min     ``pass1_out[118]`` fall   369.1     370.5     -1.3        352.0
======  ========================  ========  ========  ==========  =========

The block's delays are given without derates and, in the last column, with the 5% of the
constraints, which the SoC's derate on the view's arcs gives back. The worst ports change with
the corner; the difference between view and block, in ps:

==================  =========  =========  =========
Arc                 slow       typical    fast
==================  =========  =========  =========
setup, ``uas_``     +0.1       0.0        0.0
hold, ``uas_``      0.0        0.0        0.0
setup, ``pcie_``    0.0        0.0        0.0
hold, ``pcie_``     0.0        0.0        0.0
setup, ``cfg_``     0.0        0.0        0.0
hold, ``cfg_``      0.0        0.0        0.0
max, ``axi_``       +0.2       +0.1       0.0
min, ``axi_``       -1.0       -0.6       -0.3
max, pass-through   -0.5       -0.1       -0.2
min, pass-through   -1.3       -0.8       -0.5
==================  =========  =========  =========

The early clock-to-output arcs read up to 1.3 ps short, since the view's load axis steps from
5.76 to 46.08 fF and the 10 fF load is interpolated across that step.

SoC constraints
---------------

``flow/views_sdc.tcl`` runs the func and shift constraints in an interpreter of its own, records
every command, and writes them back with the ports of the routed netlist. The port budgets count
from the mean clock arrival at the port registers, which the block's constraints find by pointing
each delay at one register's clock pin. The SoC's file counts instead from the clock edge at the
clock port, so the mean arrival that the timing session measured at each corner is added to each
input's budget and taken from each output's; the variable ``vailima_bdm_corner`` chooses the
corner:

========  ============  ===========  =============
Corner    ``clk_core``  ``clk_ctl``  ``clk_flash``
========  ============  ===========  =============
slow      423.4 ps      445.9 ps     195.7 ps
typical   312.8 ps      316.3 ps     145.6 ps
fast      248.4 ps      241.4 ps     116.3 ps
========  ============  ===========  =============

Shift mode takes the same figures, since its clocks reach the registers through the same tree.
The files keep clocks, uncertainties, case values on ``scan_en`` and ``test_mode``, the reset
bounds, the 10 fF loads and the ``BUFx4_ASAP7_75t_R`` drivers of the data inputs. They leave out
the derates, which are the analysis's, and the drivers of the clock ports. They source nothing,
and the generator stops on a case value or any other constraint on an inner pin
(``make views-sdc-negative`` shows it).

Each file was read alone on the routed block at every corner. Without derates on either side,
the worst slack of each interface's ports with the SoC's func file against the block's own
constraints, at the slow corner, in ps:

=========  ==============  ==============  ==============  ==============
Ports      setup, block    setup, SoC      hold, block     hold, SoC
=========  ==============  ==============  ==============  ==============
uas in     144.5           154.5           93.1            104.0
uas out    165.8           173.2           162.4           168.8
pcie in    82.8            92.8            107.7           118.7
pcie out   100.8           108.2           158.8           165.3
cfg in     512.6           519.0           76.6            83.7
cfg out    428.8           430.7           145.0           141.6
axi in     90.5            100.5           93.9            104.8
axi out    171.0           175.1           119.6           122.7
pass in    502.4           506.6           61.1            65.8
pass out   391.3           393.7           164.9           166.8
=========  ==============  ==============  ==============  ==============

The register that the block's constraints point at is timed late for setup and early for hold,
and its two arrivals differ by 21 ps at the slow corner even without derates; the SoC's file
counts from the mean. Its inputs therefore show up to 11 ps more slack both ways at the slow
corner and up to 7 ps at the typical and fast corners, and its outputs between -3.4 and +7.4 ps,
where the reconvergence credit of the block's own paths takes up part of the spread. The cause
of the early and late spread without derates was not traced. ``check_setup`` lists the three
reset inputs, which have bounds and no input delay, and their first synchronizer stages with both
constraint sets, and the four unread low address bits of ``cfg_araddr`` and ``cfg_awaddr`` only
with the block's own.

Not checked
-----------

No top was routed to the abstract, so it is not shown here that a router reaches pin shapes
that lie inside the full obstruction. The LVS netlist was not compared with the GDS. The
shift-mode files were read alone at every corner but compared with nothing. The views are of the
r06 layout, not of the M9 pitch of run r08.
