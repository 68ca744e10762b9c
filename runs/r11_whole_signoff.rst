Whole sign-off run, closed
==========================

This run rebuilt the level from RTL to GDS and signed it off. It was made with
``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_LAYOUT_CORES=12`` from a clean checkout of
commit 7e2a88f, with an empty build folder: synthesis, the flow to GDS, the hand-off views, the
clock report, the project's own scripts on the routed netlist, and the sign-off command's whole
run with the approved cell list in force, in both modes at the slow, typical and fast corners.
It took 2.2 hours in all (7,961 s): 41 minutes for synthesis, the layout, the views and the own
scripts, and 92 minutes for the sign-off command.

Against run r06 the layout has M9 straps every 7.5 um, a low-Vt clock tree, scan chains
restitched by the tree's leaves, a repair stage after routing, 20% of slew margin in the repairs,
fill with the widest cells first, and the corridor starting at the placed bank field. Runs r10
and the closure records give the trials behind each change.

Flow
----

The flow's own timing after each stage, in ps, worst over the clocks; hold is listed ahead of
setup in the stage reports.

==========================  ============  ===========  ===========  ============
Stage                       Setup, slow   Hold, slow   Hold, fast   Setup, fast
==========================  ============  ===========  ===========  ============
clock trees, repaired       +17.8         +22.7        +10.7        +197.0
global route, repaired      +10.0         +33.6        +11.5        +188.5
detailed route, extracted   -15.4         +34.0        +11.5        +125.6
repair after routing        +21.8         +34.0        +11.5        +157.5
final, filled, extracted    +43.0         +33.7        +8.4         +204.2
==========================  ============  ===========  ===========  ============

One path missed setup after detailed routing, from a buffer manager flop to ``scan_out[34]``
across the die. The repair after routing sized up 565 cells and added 44 buffers for setup, found
no hold miss under its 8 ps margin, and routed 338 nets again; the router then found no violation. The final
database holds 109,016 logic cells (SLVT 2.9%), 22 macros, 12,702 taps and 234,838 fill cells.

Sign-off
--------

::

    PASS  size, structure, placement, design, grid, equiv, bench, coverage, crossings, rtl,
          lvs, gatesim, macros, power, drc, parasitics, electrical, slack (36 items), corners,
          mutants, routing, ir, clocks, sdc, constrained, exceptions, goals
    N/A   lock (the checkout could not see the locked files), frozen, antenna (the kit has no
          antenna rules), rebuilt, levels, faults, record (20 figures written, not compared)
    SIGNOFF PASS vailima_bdm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
          faults, record

Slack from the sign-off command's reports, in ps (r06 in brackets):

======  ======  ==================  ================
Mode    Corner  Setup               Hold
======  ======  ==================  ================
func    SS      +37.6 (+25.2)       +29.5 (+18.7)
func    TT      +152.8 (+148.0)     +20.2 (+12.2)
func    FF      +199.3 (+213.6)     +10.6 (+5.7)
shift   SS      +827.6 (+822.3)     +29.5 (+18.7)
shift   TT      +866.5 (+859.9)     +20.2 (+12.2)
shift   FF      +886.8 (+880.8)     +10.6 (+5.7)
======  ======  ==================  ================

Every margin of run r06 is kept, except setup at FF, which is 14.3 ps smaller and still 199 ps.
The worst setup path at SS enters at ``pcie_in_tvalid`` and ends in the PCIe receive FIFO; the
worst hold path at FF runs from the bridge's read data to the configuration slave's
(``u_bridge.rdata_q[17]`` to ``u_cfg.rdata_q[17]``).

Other figures of the run:

==========================  ==================================================
Figure                      Value
==========================  ==================================================
power, TT workload          192.8 mW, 142.0 mW of it in the SRAMs
static drop                 VDD 2.00% (14.0 mV), VSS 1.46% (10.2 mV), both at
                            the b2h ring's upper SRAM
utilization                 48.0% (cells, taps and macros over the core)
logic cells                 109,016, SLVT 2.9%, every one approved
clock                       mean latency 367 ps at SS, port skew 14.3 ps (at
                            most 47.2 ps), clock-pin slew 41.3 ps at TT (at
                            most 60 ps)
DRC                         no marker outside the 15 rules that stock blocks
                            break too, on the sampled windows
wire                        1,483,513 um, 1,355,013 vias
mutants                     93.3% of 30, 80% of 20 in control logic
coverage                    100% of lines, 99.7% of branches
==========================  ==================================================

Own scripts
-----------

=========================  ===============================================  ==========================
Script                     Result on the routed design                      Bad case rejected
=========================  ===============================================  ==========================
scan shift                 84 of 84 chains flushed at 10 ns                 chain with scan enable tied low
four-state run             26 control outputs known over 64 cycles          clock gate closed through reset
cell list                  109,016 instances approved, SLVT 2.9%            netlist with removed cells
floorplan                  die, core, utilization, macros, pins, chains,    low utilization, flipped bank,
                           layers                                           cut chain, grown die
=========================  ===============================================  ==========================

The lock check read N/A in this run, since the checkout stood where the locked files cannot be
seen; the release run compares them.

Views
-----

``make signoff`` built the hand-off views of this layout into ``build/views``:

==================================  ========  ============================================
File                                Size      Content
==================================  ========  ============================================
``vailima_bdm.gds``                 200.4 MB  merged, filled layout
``vailima_bdm.v``                   15.2 MB   routed netlist without fill, decaps and taps
``vailima_bdm_lvs.v``               34.8 MB   every cell with its supply pins
``vailima_bdm_CORNER.spef``         216.5 MB  parasitics, one extraction for three corners
``vailima_bdm.lef``                 0.39 MB   abstract
``vailima_bdm_CORNER.lib``          6.4 MB    timing models of func mode, one a corner
``vailima_bdm_MODE.sdc``            12 KB     SoC constraints for func and shift
``approved.txt``                    8 KB      approved cell list
==================================  ========  ============================================

Each timing model was compared with the block's own worst path of each interface at its corner,
model minus block, in ps:

================================  =====  =======  =====
Arc                               slow   typical  fast
================================  =====  =======  =====
setup, ``uas_`` input             +0.9   +0.6     +0.1
hold, ``uas_`` input              0.0    0.0      0.0
setup, ``pcie_`` port             +0.2   0.0      0.0
hold, ``pcie_`` port              -0.1   0.0      0.0
setup, ``cfg_`` input             +0.1   +0.1     +0.1
hold, ``cfg_`` input              -0.1   -0.2     -0.1
max clock-to-out, ``axi_``        -2.5   +0.1     0.0
min clock-to-out, ``axi_``        -2.9   -1.9     -0.4
max clock-to-out, pass-through    -0.3   -0.3     -0.1
min clock-to-out, pass-through    -1.2   -0.8     -0.6
================================  =====  =======  =====

The LVS netlist is smaller than that of run r09 because the fill is 234,838 cells instead of
1,534,602.
