Whole sign-off run of release 1.1
=================================

This run signed off release 1.1. It was made with ``make signoff SIGNOFF_FLAGS=--record
THREADS=8 SIGNOFF_LAYOUT_CORES=12`` from a clean checkout of commit d3161e2, beside the locked
limits, on 15 cores. The build folder already held the layout stages, made by ``make finish``
and ``make gds views routed_image eco_image clock-report`` from the same flow and RTL files
(a checkout of 1100dbe with the RTL change applied, then 3325297 and d76ec1c for two make
fixes): every stage is keyed on its inputs' content, and none of them was redone. Those stages
took 52 minutes on 8 threads: release 1.0 rebuilt in ``build/base`` from its own RTL (35
minutes), the netlist comparison and the change stage (10 minutes), and the GDS and views (7
minutes). The run itself
took 92 minutes: the views' checks, the own scripts with their bad cases, the flow to
placement for those bad cases, and 82 minutes of the sign-off command.

The rebuild of release 1.0 gave a DEF equal byte for byte to run r11's, and the change stage
gave a DEF equal byte for byte to the last trial of run r15.

Sign-off
--------

::

    PASS  lock, size, placement, design, structure, grid, equiv, bench, frozen, coverage, lvs,
          macros, rtl, power, crossings, gatesim, parasitics, electrical, slack (36 items),
          corners, ir, drc, mutants, routing, clocks, constrained, exceptions, sdc, goals
    N/A   antenna (the kit has no antenna rules), rebuilt, levels, faults, record (20 figures
          written, not compared)
    SIGNOFF PASS vailima_bdm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check against release 1.0's DEF, with its figures:

::

    PASS  frozen       6 of 6 items passed, 481 s
            note: clock_tree: frozen.except allows 78 changes
            note: placement: frozen.except allows 24 changes
    cells_added=1056 cells_removed=24 cells_resized=0 cells_moved=0 nets_rerouted=436

The 78 clock-tree changes are the new refusal flop on its unit's clock leaf and the 77 spare
flops, whose clock pins are tied low. The 24 placement changes are the cells that the change
left without loads. The 1,056 cells added are the 37 copied cells and the new flop, the 17
buffers of the setup repair, and 1,001 spare cells (77 clusters of 12 cells and a tie cell).
No cell was resized or moved.

The equivalence check compares the routed netlist with the synthesis of the changed RTL, and
the RTL check with the changed RTL:

::

    PASS  equiv        6 of 6 items passed, 326 s
    PASS  rtl          7 of 7 items passed, 1499 s

Slack from the sign-off command's reports, in ps (run r11 in brackets):

======  ======  ==================  ================
Mode    Corner  Setup               Hold
======  ======  ==================  ================
func    SS      +36.7 (+37.6)       +28.6 (+29.5)
func    TT      +150.9 (+152.8)     +19.7 (+20.2)
func    FF      +199.2 (+199.3)     +10.6 (+10.6)
shift   SS      +827.6 (+827.6)     +28.6 (+29.5)
shift   TT      +866.5 (+866.5)     +19.7 (+20.2)
shift   FF      +886.8 (+886.8)     +10.6 (+10.6)
======  ======  ==================  ================

The fast-corner hold margin of run r11 is kept. The slow-corner setup margin is 0.9 ps short of
run r11's. Its worst path is release 1.0's own, from ``pcie_in_tvalid`` into the PCIe receive
FIFO, and its cells and delays are those of run r11 to 0.1 ps. The loss is in the input budget,
which counts from the mean clock arrival at the port registers (394.0 ps in run r11, 394.8 ps
here): the change routes the clock leaf of the new flop and the scan enable net beside it again,
and the leaves' delays moved with the new routes. The SS and TT hold minima are scan-input
budgets and moved the same way. Run r15 gives the trials.

Other figures (run r11 in brackets): static drop VDD 2.00% (14.0 mV), VSS 1.46% (10.2 mV), both
as before; power 192.8 mW at TT (192.8), 142.0 mW of it in the SRAMs; port skew 14.3 ps, clock
slew 41.3 ps; cells as placed 110,048 (104,446 placed, 109,016 routed in run r11), cell area
18,242 um2 (18,128), utilization 48.1% (48.0%); synthesis 88,826 cells (88,502), 26,491
registers; wire 1.485 m (1.484), router violations 0; coverage 100% of lines and 99.7% of
branches; mutants 28 of 30 and 18 of 20 in control logic (28 and 16), with four survivors that
run r14 proves or argues to have no effect at the ports; workload 0.948 beats per cycle each
way.

Own scripts
-----------

On the routed netlist and DEF of the change, each also failing on its bad case:

- scan shift: 84 of 84 chains flushed at 10 ns, 26,491 of 26,568 scan flops on the chains and
  77 spare flops outside them; the chain that took the new flop has 324 flops;
- four-state run: 1,664 checks passed, no control output unknown after reset;
- cell list: every instance approved, SLVT 3,141 of 110,048 logic instances (2.9%);
- floorplan: die and core equal to the frozen outline, cells and taps 18,613 um2 with the
  macros 48.1% of the core, macros, pins, chains and layers as planned; the bad case now also
  holds a spare flop that drives an inverter, which the check names.

Views
-----

``make views`` built every view of release 1.1. The abstract is equal to release 1.0's byte for
byte. The Liberty models were compared arc by arc with run r11's, at each corner: all 3,566
arcs are present in both, 153 differ by more than 0.1 ps at the slow corner and 16 by more than
1 ps, the largest the clock-to-output arc of ``axi_wdata[88]`` (5.6 ps) and the minimum period
of ``clk_core`` (5.6 ps); at the fast corner 108 and 4, the largest ``pcie_credit[2]`` (3.2 ps).
The clock report's insertion and skew moved by 0.3 ps at most. The comparison was made with a
short script outside the repository, not with a check of the project.
