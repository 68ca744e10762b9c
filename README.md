# Vailima-BDM

Vailima-BDM is the bridge data mover of a portable SSD controller. It moves data between a UAS
stream port, a PCIe-tunnel stream port and the flash back end's 128-bit AXI4 master through a
64 KB buffer of sixteen 256x128 SRAM banks, with a buffer manager, two descriptor-ring engines
and a 6x16 crossbar. It is implemented flat on ASAP7 at 1.06 GHz (943 ps) with a yield-approved
subset of the cell library. The design is described in [the specification](doc/plan.rst),
[the interface](doc/interface.rst), [the integration notes](doc/integration.rst) and
[the design review](doc/design_review.rst).

![Release 1.1: the change and the spare cells over release 1.0](doc/eco.png)

The picture is drawn by `make eco_image` from the routed layout of run r16: the sixteen banks in
two rows with their channels, the table and ring SRAMs in the east column and the pass-through
corridor with its two stage regions; release 1.0's cells in grey, the 38 cells of release 1.1's
change in red, the 17 buffers of its setup repair in orange and the 77 spare clusters in blue.
The placed cells by unit are in [doc/units.png](doc/units.png) and the routed layout in
[doc/layout.png](doc/layout.png).

The design is **signed off** and released as **release 1.1**, a functional change made on the
routed database of release 1.0 with spare cells added for later changes in metal alone. The
MOVE register gains a refused bit, and a completion no longer hides behind a refusal judged in
its cycle (see the interface description, Bank moves). `make signoff` rebuilds release 1.0 from
its own RTL in `build/base`, finds the logic that the changed RTL's netlist adds and makes only
that on a copy of the routed database, keeping every cell of release 1.0 where it stood. A whole
`make signoff` from a clean checkout of commit d3161e2 (run r16) gave SIGNOFF PASS in both modes
at the slow, typical and fast corners, with the frozen-layout check against release 1.0, and the
project's own scripts passed. Its figures are recorded in `runs/signoff.csv` (commit 773801b),
and `make release` on that build from commit 773801b (run r17) gave SIGNOFF PASS under the
release bars, with the lock, the frozen layout and the record compared. Release 1.1 rests on
commit 773801b and runs r16 and r17.

Release 1.0 rests on commit bb53584 and runs r11 and r12. It is rebuilt by
`make signoff` on that commit, and also, as the first part of every release 1.1 build, from the
RTL that `flow/release_1.1_rtl.patch` takes back and `flow/release_1.0_rtl.sha256` checks. Run
r16's rebuild of it gave a DEF equal byte for byte to run r11's.

## Targets

Figures from the whole sign-off run r16 of release 1.1 (commit d3161e2), with release 1.0's run
r11 in brackets where they differ; the runs and the closure records are in
[runs/](runs/index.rst).

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup, slow corner | 943 ps, slack >= 0 | func SS +36.7 ps (+37.6), shift SS +827.6 ps (extracted) | run r16 |
| Setup and hold, typical corner | slack >= 0 | func +150.9 / +19.7 ps (+152.8 / +20.2), shift +866.5 / +19.7 ps | run r16 |
| Hold | >= 0 at SS and FF | func and shift: SS +28.6 ps (+29.5), FF +10.6 ps | run r16 |
| Setup, fast corner | slack >= 0 | func FF +199.2 ps (+199.3), shift FF +886.8 ps | run r16 |
| Change on release 1.0's layout | pins, pin order, outline, clock tree and placement kept | frozen check passed; 1,056 cells added (38 of the change, 17 repair buffers, 1,001 spare), 24 removed, none resized or moved, 436 nets routed again | run r16 |
| Spare cells | clusters about 50 um apart in every region with logic | 77 clusters of 13 cells, every free point within 25 um of one, 16 in the bank channels and one in each stage band | run r16, specification |
| Cells | about 51,000 as placed (requirements' estimate) | corrected plan 105,000 as placed and 110,000 routed; release 1.0 placed 104,446 and routed 109,016, release 1.1 holds 110,048, without taps and fill | runs r11 and r16; the estimate predates the RTL, whose 26,490 flops of 128-bit storage each need an inverter and a reset gate (specification, planned size) |
| Macros | 22 SRAMs | 22 | run r16 |
| Starting utilization | 46% | 46.0% at the frozen outline (48.1% routed, cells, taps and macros over the core) | runs r11 and r16 |
| Outline | aspect 1.5, die 94,006 to 94,008 um2 | die 374.382 x 251.100 um (94,007 um2), core 370.062 x 246.780 um (91,324 um2) | run r16 |
| SLVT share | <= 32% of instances | 2.9% | run r16 |
| Cell list | only approved cells | every routed instance approved | run r16 |
| Scan chains | <= 350 flops, one clock each | 84 chains, 26,491 flops, all 84 flushed at 10 ns; 77 spare flops outside them | run r16 |
| Throughput to back end | >= 0.9 beats per cycle | 0.948 | run r16, testbench workload |
| Throughput to host | >= 0.9 beats per cycle | 0.948 | run r16, testbench workload |
| Equivalence and RTL match, routed netlist | pass | pass, against the changed RTL and its synthesis | run r16 |
| DRC | no marker beyond a stock block's | pass (sampled windows) | run r16 |
| LVS | pins and ports on their nets | pass (connectivity only, the kit has no device deck) | run r16 |
| Static IR drop | <= 3% per rail | VDD 2.00%, VSS 1.46%, with each SRAM at its Liberty power plus 4 mW (bank) or 2 mW (smaller SRAM) | run r16 |
| Power | no target | 192.8 mW at TT on the workload, 142.0 mW of it in the SRAMs | run r16 |
| Clocks | port skew <= 5% of the period, clock-pin slew <= 60 ps at TT | 14.3 ps, 41.3 ps; `clk_core` insertion 333 to 384 ps at SS | run r16 |
| Hold buffers | no target | 3,213 in release 1.0; the change needed none | runs r11 and r16 |
| Fill | no target | 234,838 cells in release 1.0; the change took 5,419 out and put back what its cells left free | runs r11 and r16 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 90% (18 of 20), four survivors proved or argued without effect at the ports | runs r16 and r14 |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | run r16 |
| Read latency | <= 6 cycles | 4 at the requester, 5 at the port | specification |

## What is closed and what is open

Closed: the specification and review table, the two protocol models, the RTL of every unit at
full size, the self-checking testbench with the reset tests that the requirements name, the
approved cell list and its check, constraints for the func and shift modes, synthesis,
placement on the designed floorplan, clock trees, scan chains ordered by the trees' leaves,
routing with a repair stage after it, fill, GDS, the hand-off views and the whole sign-off of
release 1.0 (runs r11 and r12). Release 1.1: the MOVE refusal fix with its test, shown failing
on release 1.0's RTL (run r13); tests for two of release 1.0's six surviving mutants and proofs
or a full argument for the other four (run r14); the change stage on release 1.0's routed
database with the spare cells (run r15); and the whole sign-off and release of release 1.1
(runs r16 and r17). The pending list is empty.

`make signoff` runs the project's own scripts on the routed netlist, and each also runs on a
bad case that it must reject:

| Script | Routed design (run r16) | Bad case |
|---|---|---|
| scan shift | 84 of 84 chains flushed at 10 ns, 77 spare flops outside them | a chain whose scan enable is tied low |
| four-state run (DR-12) | 26 control outputs known over 64 cycles after reset | a clock gate closed through reset |
| cell list and SLVT share | every instance approved, SLVT 2.9% | a netlist with removed cells |
| floorplan | die and core against the frozen outline, utilization, macros, pins, chains, layers | low utilization, a flipped bank, a cut chain, a spare flop that drives a load, a grown die |
| netlist comparison of the change (in `make test`) | the patched netlist proved equal to the new one | a patch with a copied cell left out |

Skew and insertion delay at the port registers are judged by the sign-off command's clock
check, which the project does not duplicate; `make clock-report` gives each clock's insertion
and skew at each corner for the integration notes. The constraints set no slew limit on clock
paths, so no own clock-slew measurement applies. The level is flat, so flat cross-hierarchy
timing does not apply.

Open:

- release 1.1's slow-corner setup slack is 0.9 ps below release 1.0's (+36.7 against +37.6 ps),
  on release 1.0's own port path, because the input budget counts from the mean clock arrival
  at the port registers, which the rerouted clock leaf moved by 0.8 ps (run r16);
- two surviving mutants over all modules and two in control logic, proved (three) or argued
  (one) to change nothing at the ports, within the bars (run r14);
- the spare cells were placed and routed but no metal-only change has been made with them;
  the place-and-route tool's own netlist-update command was not tried for the change (tools notes);
- the power grid has M8 straps over the SRAMs only, a departure from an M8 and M9 mesh over the
  whole core that the specification explains;
- the pipe 1 stage regions reach 0.14 um over the table and ring SRAMs, since the corridor's
  east edge is taken before the macro column is snapped (no cell can stand there);
- the timing views' clock-to-output arcs read up to 2.9 ps shorter than the block's own paths,
  and the three parasitic files are one extraction, since the kit has one set of rules;
- the abstract was not tried on a routed top, and the LVS netlist was not compared with the GDS.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It lints the RTL, runs the
sign-off command's lock, design, testbench, coverage and mutant checks, checks the cell list
against a bad netlist, runs the four-state check, synthesizes and places the design, holds the
global placement to its constraints, macros and supplies (each check also shown failing on a
bad case), proves the global-placement netlist equal to the RTL, holds the placed design to the
floorplan and scan targets (and shows that check failing on a copy with five faults), shows the
SoC constraint generator refusing a constraint on an inner pin, runs the sign-off command's
early checks on it, and runs the netlist comparison of a functional change on a small case and on
that case with a copied cell left out, which it must reject. `make model` runs the two protocol models (outside CI). `make mutant-proofs`
runs the SymbiYosys proofs that three surviving mutants change nothing at the ports (outside CI,
run r14).

`make signoff` builds release 1.1: it rebuilds release 1.0 from its own RTL in `build/base`
(the current RTL with `flow/release_1.1_rtl.patch` taken back out, checked against
`flow/release_1.0_rtl.sha256`), synthesizes the current RTL, finds and proves the change with
`scripts/eco_diff.py`, makes it on a copy of release 1.0's routed database with
`flow/eco_change.tcl`, builds the hand-off views, the pictures and the clock report, runs the
project's own scripts on the routed netlist and then the whole sign-off with the frozen-layout
check against release 1.0 (`SIGNOFF_FLAGS=--record` writes the run's figures into
`runs/signoff.csv`). `make release` applies the release bars to that build. Release 1.0 alone is
built by `make signoff` on its own commit, bb53584. Each flow stage is redone only when the
content of one of its inputs changes. On 8 threads, rebuilding release 1.0 took 35 minutes, the
comparison and the change 10, and the views 7; the rest of `make signoff` took 92 minutes, 82 of
them in the sign-off command on 12 cores (run r16). From an empty build folder release 1.0's
whole `make signoff` took 2.2 hours (run r11).

`make views` builds the hand-off views into `build/views`: the GDS, the routed netlist and an
LVS netlist, the parasitics, the abstract, the timing models at the slow, typical and fast
corners, the SoC's constraints for both modes and the approved cell list. The integration notes
say what each view holds and how it was made.

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD, Verilator,
Yosys with ABC and SymbiYosys, KLayout, Python 3 with NumPy, the Tcl shell and the Debian package `rumur`, plus the synthesis,
place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), which also gives their versions and the step each one runs.
