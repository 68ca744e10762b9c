Whole sign-off run of release 1.2 from an empty build
=====================================================

Release 1.2 was built and signed off with ``make signoff THREADS=8 SIGNOFF_LAYOUT_CORES=14
SIGNOFF_FLAGS=--record`` from a clean clone of commit 2312223 into an empty build folder, beside
the locked limits, on 15 cores (run r23). It is the same build as run r20 (commit 409d460 holds
the same flow, RTL and constraints); it was made again because run r20's sign-off command was
stopped for want of memory, and the build of runs r20 and r21 was lost when the machine was shut
down during the release run r22. Run r23 ran alone on the machine.

The whole target took 2 hours 15 minutes, at a peak of 18.9 GB:

==================================================  =======
Part                                                Minutes
==================================================  =======
release 1.0 from its own RTL (``base``)             17
release 1.1's synthesis, comparison and change      5.5
release 1.1's GDS and views                         8
release 1.2's synthesis and patch                   3
release 1.2's metal change                          7
GDS, views, views comparison, pictures, clocks      14
project's own scripts and their bad cases           1.5
sign-off command on 14 cores                        80
==================================================  =======

The project's own scripts passed: scan shift 84 of 84 chains, the four-state run 1,664 checks,
the cell list (SLVT 2.9%), the floorplan and utilization check, and each on its bad case. The
views comparison passed. The routed DEFs have these SHA-256 sums, for later rebuilds to compare
against:

::

    ecff0aadd83ed86a60ca5ca8302b9d327b0ae2c7083de02f8fdde1d03e4d434d  base/pnr/results/vailima_bdm.def
    d48c41e10ff2fac7782f61a9a47f889643cdb18c9404c312838565d210495634  base11/pnr/results/vailima_bdm.def
    e0c39a4858b7fbf294ee09482e9a99b6f6f7ee7291bdac75a5de7d50b74487a8  pnr/results/vailima_bdm.def

Run r20's DEFs were not kept, so the sums could not be compared with them; every figure of the
sign-off below equals run r21's.

Sign-off
--------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  placement    4 of 4 items passed, 121 s
    PASS  design       14 of 14 items passed, 129 s
    PASS  grid         7 of 7 items passed, 268 s
    PASS  equiv        6 of 6 items passed, 273 s
    PASS  bench        17 of 17 items passed, 333 s
    PASS  coverage     3 of 3 items passed, 427 s
    PASS  frozen       13 of 13 items passed, 506 s
    PASS  crossings    3 of 3 items passed, 796 s
    PASS  rtl          7 of 7 items passed, 1050 s
            note: not a full proof: 4 of 83313 compare points rest on 20000 random cycles
            (u_pcie_in.record_q[18], u_pcie_in.table_bytes_q[1], u_uas_in.record_q[18] and 1 more)
    PASS  lvs          7 of 7 items passed, 1464 s
    PASS  macros       15 of 15 items passed, 1682 s
    PASS  gatesim      24 of 24 items passed, 1684 s
    PASS  drc          3 of 3 items passed, 2070 s
            note: the deck ran on 198 of the die's 988 windows; --seed draws others
    PASS  electrical   13 of 13 items passed, 2149 s
    PASS  parasitics   3 of 3 items passed, 2149 s
    PASS  slack        36 of 36 items passed, 2156 s
    PASS  corners      11 of 11 items passed, 2156 s
    PASS  mutants      2 of 2 items passed, 2181 s
    PASS  power        5 of 5 items passed, 2297 s
    PASS  routing      6 of 6 items passed, 2366 s
    PASS  ir           2 of 2 items passed, 2591 s
    PASS  exceptions   3 of 3 items passed, 4752 s
    PASS  clocks       22 of 22 items passed, 4753 s
    PASS  constrained  19 of 19 items passed, 4754 s
    PASS  sdc          24 of 24 items passed, 4756 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vailima_bdm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 20 figures written to ``runs/signoff.csv`` equal run r21's, so the file did not change.

Frozen layout
-------------

The start is release 1.1's routed DEF, rebuilt in ``build/base11``:

::

    PASS  frozen       13 of 13 items passed, 506 s
            pins, pin_order, outline, clock_tree, base_layers: 0 changes
            layer/V5, M6, V6, M7, V7, M8, V8, M9: 0 changes
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

The layers that the change alters are those of run r19's measure (M1 to M5 and V1 to V4, nine
masks); the stage wrote the same measure in this run. The three gates are ``spare_0_1`` and
``spare_0_0`` (INVx2) and ``spare_0_4`` (NOR2x1) of cluster 0, in the first stage band of
pass-through 0; the other 998 spare cells stay tied.

Equivalence
-----------

::

    PASS  equiv        6 of 6 items passed, 273 s
            registers: 26491 of 26491 registers' next states proved equal to the synthesised netlist
            note: compared only with scan_en = 0
    PASS  rtl          7 of 7 items passed, 1050 s
            note: not a full proof: 4 of 83313 compare points rest on 20000 random cycles

Four compare points of the RTL comparison are not proved but simulated, as in runs r11 and r15:
``record_q[18]`` and ``table_bytes_q[1]`` of the two stream inputs. The comparison of the routed
netlist with its synthesis proves every register.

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
    hold/func/SS 0.028484 ns (at least 0), scan_in[77] to g_bank[3].u_bank.rdata[44]$_DFF_P_/SI
    hold/func/FF 0.010599 ns (at least 0), u_bridge.rdata_q[17]$_DFF_P_/QN to u_cfg.rdata_q[17]$_DFF_P_/D

The slow-corner setup slack is 0.14 ps below run r16's. The worst path is release 1.0's port
path from ``pcie_in_tvalid``, with the same cells and, to 0.1 ps, the same delays. Its input
budget counts from a reference pin, which the sign-off command's constraint procedure picks
among the port registers of ``clk_core`` to stand for their mean clock arrival. To find what
moved, the sign-off command's parasitics and slack checks were run on release 1.1's routed DEF
of this build (``--only parasitics,slack``, from a copy of the configuration with that DEF and
without the frozen table, outside the repository). On release 1.1's layout they gave setup
+36.7 and hold +28.6 ps at SS, and at TT and FF the figures of both releases in the table
above, so this build's release 1.1 times as run r16's did. In release 1.1 the command takes
``u_ring_h2b.g_h2b.u_mover.u_contexts.g_ctx[24].addr_q[19]$_DFF_P_/CLK``, at 394.8 ps; in
release 1.2 it takes ``u_bufmgr.u_alloc.last_bank_q[5]$_DFF_P_/CLK``, at 395.0 ps, and the
path's slack reads +36.7 and +36.5 ps. The data path and the capture clock are the same in
both reports to 0.1 ps, so the change moved no clock arrival on the path: the new wires'
coupling to nearby clock nets (the largest, 0.023 fF more on the leaf net
``clknet_leaf_1__029035_``, in the place-and-route tool's extraction) moved the mean enough
that the procedure picked another register, whose clock arrives 0.2 ps later. The
slow-corner hold lost 0.1 ps on a scan input's budget, which counts from the same kind of
reference. The fast-corner hold margin is kept.

Other figures
-------------

Static drop VDD 2.00% (14.0 mV), VSS 1.46% (10.2 mV), both at the b2h ring's upper SRAM
(``u_ring_b2h.u_ring_hi.u_ram``), as in run r16. Power 192.8 mW at TT. Port skew 14.3 ps at SS
(``clk_core``, at most 47.2), clock slew 41.3 ps at TT (at most 60). Mutants 93.3% and 90%, the
four survivors of run r14. The views comparison: of 4,812 arcs a corner none moved by more than
1 ps; the largest is the setup arc of ``pass0_in[239]`` against ``clk_flash`` (1.00 ps slow,
0.69 ps typical, 0.46 ps fast), and no transition moved by more than 0.04%.

Weakness found
--------------

``make check-floorplan-negative`` makes its bad case from the placed database of the build
folder it runs in. In a release 1.2 build that folder holds no placement of its own, so the
target places release 1.2's netlist afresh in ``build/pnr`` (one minute) and writes
``build/pnr/results/vailima_bdm_placed.def`` from it. The sign-off reads only the routed DEF
and GDS, and the pictures were drawn before, so no result of this run came from that
placement; but the placed DEF in that folder is not release 1.2's layout.
