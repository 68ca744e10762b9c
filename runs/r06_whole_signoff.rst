Whole sign-off run
==================

Run r05 left two DRC rules open. The via stacks from the M9 straps to the rails and to the SRAM
pins were as wide as the 1.2 um strap, so their landing pads on M7 were 1,194 nm wide against
the deck's maximum of 640 nm (M7.W.2), and the five-cut stacks at the core's east edge left
480 nm pads on M5, an even multiple of the layer's minimum width (M5.W.3). The stacks now have
four cuts a row, which gives 366 nm pads on M5 and 396 nm on M7. The flow was run again from
the power grid to GDS on eight threads in 18 minutes, and ``make signoff`` then ran the
project's own scripts and the whole sign-off on ten cores. The layout's files are those of
commit 1f0189d, and the sign-off run was made from commit 348e955, which changed only how make
decides to redo a stage.

Flow timing
-----------

The flow's own timing after each stage, in ps, for ``clk_core``, which is the worst clock in
every column. The stage report lists each clock's hold slack ahead of its setup slack; the
figures below were matched to the path report.

==========================  ============  ===========  ===========  ============
Stage                       Setup, slow   Hold, slow   Hold, fast   Setup, fast
==========================  ============  ===========  ===========  ============
placement (ideal clocks)    +19.2         n/a          n/a          n/a
clock trees, repaired       +16.6         +20.1        +9.3         +192
global route, repaired      +5.8          +25.0        +11.3        +198
final, extracted            +19.5         +17.4        +6.0         +212
==========================  ============  ===========  ===========  ============

The global router, run again on the same clock-tree database with its usage report, ended with
no overflow (2.2% of the die above 100% of what detailed routing can fill, at the worst gcell
118%). The detailed router finished with no violation. The final database holds 118,711 logic
instances (SLVT 3.6%) and 22 macros, with a design area of 44,572 um2 (49% of the core), and
1,534,602 filler cells.

Sign-off
--------

The whole run took 4.3 hours on ten cores, most of it in single-threaded timing sessions (six
of about 15 minutes and two constraint audits of about 45 minutes). Its verdict:

::

    PASS  size, structure, design, bench, equiv, coverage, gatesim, rtl, mutants, crossings,
          lvs, parasitics, electrical, slack (36 items), corners, exceptions, constrained,
          clocks, sdc, placement, grid, power, macros, routing, goals
    FAIL  drc          3 of 5 items passed
            fail pending/rule/M5.W.3: nothing fails under the pending row ...: remove the row
            fail pending/rule/M7.W.2: nothing fails under the pending row ...: remove the row
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 3.8386 % (at most 3), 26.9 mV at u_ring_b2h.u_ring_hi.u_ram
    ERROR record       runs/signoff.csv has no row for vailima_bdm
    SIGNOFF FAIL vailima_bdm (not signed off): 26 passed; failed: ir, drc, record

The DRC deck found no marker outside the fifteen rules that stock blocks break too, on the 198
of 988 windows it sampled, so the two rules of run r05 are closed and their pending rows were
removed. LVS compares connectivity only, since the kit has no device deck. Power is 193.8 mW at
TT on the testbench workload, 142.1 mW of it in the SRAMs: the command adds the stated macro
power (4 mW a bank, 2 mW a smaller SRAM) to each SRAM's own Liberty power of about 2.98 mW.

The drop is 2.48% on VDD and 3.84% on VSS, fed over the 31 M9 strap pins of each net, and the
worst points are the four ring SRAMs in the east column. Each is 16.72 um wide, so with straps
at a 12 um pitch it lies under two VDD straps (20 stacks) but one VSS strap (9 or 10 stacks).
The item stays open. Run at the requirements' 2 mW a ring SRAM would draw 40% of what the
command gave it; the drop would then be about 1.5% by scaling (an estimate, not a run). Run r08 tried
an M9 pitch of 7.5 um.

The record check failed because ``runs/signoff.csv`` did not exist. It was then written by a
run with ``--record`` of the size, bench and placement checks; the timing, power and drop
figures join it at the next whole run.

Slack from the sign-off command's reports, in ps:

======  ======  ==========  ========
Mode    Corner  Setup       Hold
======  ======  ==========  ========
func    SS      +25.2       +18.7
func    TT      +148.0      +12.2
func    FF      +213.6      +5.7
shift   SS      +822.3      +18.7
shift   TT      +859.9      +12.2
shift   FF      +880.8      +5.7
======  ======  ==========  ========

The worst setup path at SS enters at ``pcie_in_tvalid`` and ends at the PCIe receive FIFO. The
worst hold path at both corners is a scan input (``u_uas_out.u_free_queue.write_ptr_q[0]``),
timed in func mode too because the scan flop's SI check does not depend on ``scan_en``. Shift
mode runs at 10 ns, so its setup slack is large.

Own scripts
-----------

The project's own scripts on the routed netlist all passed, and each failed on its bad case:

===========================  ==============================================  =======================
Script                       Result on the routed design                     Bad case rejected
===========================  ==============================================  =======================
scan shift                   84 of 84 chains flushed at 10 ns                 chain 9 with scan enable tied low
four-state run               26 control outputs known over 64 cycles          clock gate closed through reset
cell list                    118,711 instances approved, SLVT 3.6%            netlist with removed cells
floorplan                    utilization, macros, pins, chains, layers        low utilization, flipped bank, cut chain
===========================  ==============================================  =======================

Open
----

About 12,400 of the instances are hold buffers, and about 6,500 of their chains end at scan
inputs: the SI pin's hold at the fast corner exceeds the clock-to-output of the flop before it
on the chain wherever the two are clocked from different branches of the tree. Ordering each
chain by clock latency after the tree is built would remove most of them. The cell count stays
at twice the plan.
