Whole sign-off run of release 1.2
=================================

Release 1.2 was built with ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
checkout of commit 409d460 into an empty build folder, beside the locked limits, on 15 cores
(run r20). The flow took 61 minutes:

==========================================  =======
Part                                        Minutes
==========================================  =======
release 1.0 from its own RTL (``base``)     22.5
release 1.1's change (``base11``)           8
release 1.1's views                         8.5
release 1.2's synthesis and patch           3
release 1.2's metal change                  7
GDS, views, pictures, views comparison      12.5
==========================================  =======

The rebuilt DEF of release 1.0 equals run r16's rebuild (and so run r11's) byte for byte, and
that of release 1.1 equals run r16's. Release 1.2's DEF equals the last trial of run r19. The
project's own scripts passed: scan shift 84 of 84 chains, the four-state run 1,664 checks, the
cell list (SLVT 2.9%), the floorplan and utilization check (48.1%), and each on its bad case.
The views comparison passed.

Ten minutes into the sign-off command a second sign-off run was started on the same build,
and the kernel stopped the first for want of memory after it had passed lock, size, structure,
placement, design, grid, equiv and frozen. The second, ``signoff run signoff/vailima_bdm.toml
--record -j 5`` from the same checkout (run r21), is this build's sign-off:

::

    PASS  lock, size, placement, structure, design, equiv, frozen, grid, lvs, crossings, bench,
          macros, coverage, power, rtl, parasitics, electrical, slack (36 items), corners, ir,
          routing, gatesim, exceptions, constrained, clocks, sdc, drc, mutants, goals
    N/A   rebuilt, antenna, levels, faults, record (20 figures written, not compared)
    SIGNOFF PASS vailima_bdm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It took 118 minutes on 5 cores. Its figures are in ``runs/signoff.csv`` (commit 2312223).

``make release SIGNOFF_LAYOUT_CORES=14`` on this build from a clean clone of commit 2312223
(run r22) had passed every check up to routing, 52 minutes in, when the machine was shut down.
It gave no verdict, and the build folder was lost with the machine, so release 1.2 was built
and signed off again from an empty build folder (runs r23 and r24).

Frozen layout
-------------

The start is release 1.1's routed DEF, rebuilt in ``build/base11``:

::

    PASS  frozen       13 of 13 items passed, 409 s
            pins, pin_order, outline, clock_tree, base_layers: 0 changes
            layer/V5, M6, V6, M7, V7, M8, V8, M9: 0 changes
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

Before the ``layers`` list was set, a trial of the first routing (run r19) showed the check
naming each layer that a branch reached, such as ``layer/M6: 1 changes: _017243_ (VIA56 new at
256.716 124.432)``. The stage's own measure lists every layer on which a touched net's shape
was added or removed:

::

    layer M1: 9 shapes of the touched nets removed, 12 added
    layer M2: 37 shapes of the touched nets removed, 60 added
    layer M3: 19 shapes of the touched nets removed, 67 added
    layer M4: 2 shapes of the touched nets removed, 34 added
    layer M5: 0 shapes of the touched nets removed, 3 added
    layer V1: 9 shapes of the touched nets removed, 12 added
    layer V2: 10 shapes of the touched nets removed, 24 added
    layer V3: 1 shapes of the touched nets removed, 19 added
    layer V4: 0 shapes of the touched nets removed, 2 added
    layers altered: M1 M2 M3 M4 M5 V1 V2 V3 V4

So the revision would cut nine masks, M1 to M5 and V1 to V4. The three gates are ``spare_0_1``
and ``spare_0_0`` (INVx2) and ``spare_0_4`` (NOR2x1) of cluster 0, in the first stage band of
pass-through 0; the other 998 spare cells stay tied.

Equivalence
-----------

::

    PASS  equiv        6 of 6 items passed, 326 s
            registers: 26491 of 26491 registers' next states proved equal to the synthesised netlist
    PASS  rtl          7 of 7 items passed, 3220 s

Slack
-----

From the sign-off command, in ps (run r16, release 1.1, in brackets):

======  ======  ==================  ================
Mode    Corner  Setup               Hold
======  ======  ==================  ================
func    SS      +36.5 (+36.7)       +28.5 (+28.6)
func    TT      +150.9 (+150.9)     +19.7 (+19.7)
func    FF      +199.2 (+199.2)     +10.6 (+10.6)
shift   SS      +827.6 (+827.6)     +28.5 (+28.6)
shift   TT      +866.5 (+866.5)     +19.7 (+19.7)
shift   FF      +886.8 (+886.8)     +10.6 (+10.6)
======  ======  ==================  ================

::

    setup/func/SS 0.036542 ns (at least 0), pcie_in_tvalid to u_pcie_in.u_receive_fifo.entries_q[0][121]$_DFFE_PP_/D
    hold/func/FF 0.010599 ns (at least 0), u_bridge.rdata_q[17]$_DFF_P_/QN to u_cfg.rdata_q[17]$_DFF_P_/D

The slow-corner setup is 0.14 ps below run r16's. The worst path is the same port path of
release 1.0, with the same cells; its input budget counts from a clock arrival at the port
registers, which moved from 394.8 to 395.0 ps. The change's new wires lie in the extracted
layout beside that clock wiring; the cause was not traced further. The slow-corner hold lost
0.1 ps on a scan path in the same way. The fast-corner hold margin is kept.

Other figures
-------------

Static drop VDD 2.00% (14.0 mV), VSS 1.46% (10.2 mV), both at the b2h ring's upper SRAM, as in
run r16. Power 192.8 mW at TT, 142.0 mW of it in the SRAMs. Port skew 14.3 ps at SS, clock slew
41.3 ps at TT. Cells placed 110,048, as release 1.1. Mutants 93.3% and 90%, coverage 100% of
lines and 99.7% of branches.

The views were compared with release 1.1's by ``make views-compare``: of 4,812 arcs a corner
none moved by more than 1 ps; the largest is a setup arc of ``pass0_in[239]`` against
``clk_flash`` (1.00 ps slow, 0.69 ps typical, 0.46 ps fast), whose register stands beside the
used spare cells, and no transition moved by more than 0.04%. The abstract holds the same lines
as release 1.1's, with the supply pins written in another place of the file.

Unchecked
---------

The sign-off command of run r20 itself did not finish, so the build's sign-off is run r21 from
the same checkout. The 0.2 ps shift of the port budget's clock reference was not traced to a
net.
