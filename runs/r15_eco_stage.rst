Change stage on the routed database
===================================

The stage that makes release 1.1 (``scripts/eco_diff.py`` and ``flow/eco_change.tcl``) was
developed on the routed, filled database of run r11, which is release 1.0, with the changed RTL
synthesized by the project's script. Each trial below ran the whole stage from that database on
6 to 8 threads, in 8 to 15 minutes. Slacks are the flow's own after extraction, at the slow
corner for setup and the fast corner for hold (``clk_core``). Release 1.0 reads +43.0 ps and
+11.3 ps there (``clk_ctl`` hold +8.4 ps).

Finding the change
------------------

Synthesis of the changed RTL is not local. The new netlist has 88,848 cells against 88,524, and
its reset and select trees are built differently across the whole block (one reset tree had an
inverter pair and an AND gate where the other had an OR gate). Matching nets by structure, with
buffers and inverter pairs passed through, still found 25,275 registers whose inputs differed.

Matching by simulation signatures with uniform random patterns found only the new register. The
old and new next state of ``u_bufmgr.u_move.state_q[0]`` differ only when a completion and a
refusal meet, which needs six bits of a free count at once, and the new bit of the read data
register ``u_regs.rdata_q[2]`` is masked by the other one-hot selects of the read multiplexer.
Patterns whose densities range from 1/32 to 31/32 found both, and the proof of the patched
netlist (registers cut, every point compared) passed at the first pass:

::

    eco_diff: pass 1: 37 cells, 40 nets taken from the layout, 0 points differ
    eco_diff: 3 inputs driven again, 1 registers added, 37 cells added, 24 cells without loads
    removed; the patched netlist equals the new one, registers matched by name

The 37 copied cells and the new register rebuild the refusal flop's next state, the done-wins
rule of ``state_q[0]`` and the read multiplexer's bit 2. Ten of them are the OA332 cells of that
bit's select tree, which the new netlist builds differently, and the 24 removed cells are the
old tree's.

Placement and fill
------------------

The first trial held only the placed logic cells while the legalizer ran, and the legalizer moved
5,662 fill cells of release 1.0 (one by 109 um). Every cell of the start, fill included, is now
held, and the stage stops if any of them has moved. Fill comes out only in windows around the
new cells. With 6 um by 1.2 um windows some spare cells had to go 35 um away, and with 8 um by
1.8 um the farthest went 4 um.

Timing
------

============================================  ==========  =========  ======================
Trial                                          Setup (ps)  Hold (ps)  Repair cells
============================================  ==========  =========  ======================
new cells on the nets of release 1.0           +22.1       +11.1      none
every net read through a tap buffer            +17.4       +2.1       none
taps, repair free                              +33.8       +11.3      12 buffers, 250 hold
taps, cells and nets of release 1.0 held       +20.5       +11.3      2 buffers, 2 hold
no taps, cells of release 1.0 held             +43.0       +11.3      17 buffers
============================================  ==========  =========  ======================

Connected directly, the new cells loaded two outputs of a full adder in the bank move's
source-bank count, and the path from ``request_bank_q`` to ``pending_bank_q`` lost 54 ps. Tap
buffers beside each driver kept that load off release 1.0's paths but put a buffer in series
with the new logic (the refusal flop's path read +17.4 ps). The stock setup repair then
reached +33.8 ps, but its hold repair put 250 buffers on the outputs of release 1.0's drivers,
and with every cell and net of release 1.0 held it reached only +20.5 ps, since the tap and a
repair buffer stood in series. The stage keeps no taps, holds every cell of release 1.0, sizes
the new cells and buffers where setup needs it (17 buffers), which leaves release 1.0's slowest
path the slowest again.

The hold miss of +2.1 ps was at the ring SRAM's ``wd_in[2]``. The old select tree's OA332 stood
35 um from ``u_regs.g_engine[0].staging_q[66]``, and its wire (9 fF) slowed that flop's output
enough for the SRAM's 55 ps hold time. With the tree removed the net has 2.9 fF and the path
read +2.1 ps. The stage puts a buffer in front of each endpoint that the change leaves under
8 ps. In the trial without taps the new tree's own wire keeps the path above the margin and no
buffer is needed.

Sign-off items on the trial without taps
----------------------------------------

``signoff run --only frozen,slack,electrical,clocks,placement,routing,lvs`` on that trial's
layout (the stage as committed in 1100dbe, which keeps no taps; 8 cores):

::

    PASS  placement    4 of 4 items passed, 77 s
    PASS  frozen       6 of 6 items passed, 341 s
            note: clock_tree: frozen.except allows 78 changes
            note: placement: frozen.except allows 24 changes
    PASS  electrical   13 of 13 items passed, 1002 s
    PASS  slack        36 of 36 items passed, 1005 s
    PASS  lvs          7 of 7 items passed, 1073 s

Setup and hold in func mode: SS +36.7 / +28.6 ps, TT +150.9 / +19.7 ps, FF +199.2 / +10.6 ps
(run r11: +37.6 / +29.5, +152.8 / +20.2, +199.3 / +10.6). The slowest path is release 1.0's,
from ``pcie_in_tvalid`` into the PCIe receive FIFO, with the same cells and delays to 0.1 ps.
The 0.9 ps come from its input budget, which counts from the mean clock arrival at the port
registers: that arrival moved from 394.0 ps to 394.8 ps. The change routes the leaf net of the
new flop and the scan enable net beside it again, and the leaves' delays moved with them. The
SS hold minimum is a scan input's budget and moved the same way.

``equiv`` and ``rtl`` passed on an earlier trial's netlist (with taps), in 67 s: every compare
point of the new synthesis was proved, four of the RTL's rest on random cycles as in run r11.
``structure`` passed with the spare cells (7 of 7). The routing and clocks items of this run and
the trials' DRC were not read before the whole run.
