# Vailima-BDM

Vailima-BDM is the bridge data mover of a portable SSD controller. It moves data between a UAS
stream port, a PCIe-tunnel stream port and the flash back end's 128-bit AXI4 master through a
64 KB buffer of sixteen 256x128 SRAM banks, with a buffer manager, two descriptor-ring engines
and a 6x16 crossbar. It is implemented flat on ASAP7 at 1.06 GHz (943 ps) with a yield-approved
subset of the cell library. The design is described in [the specification](doc/plan.rst),
[the interface](doc/interface.rst), [the integration notes](doc/integration.rst) and
[the design review](doc/design_review.rst).

![Placed cells by unit](doc/units.png)

The picture is drawn by `make readme_image` from the placed design of run r11: the sixteen banks
in two rows with their channels, the table and ring SRAMs in the east column, the pass-through
corridor with its two stage regions, and the placed cells coloured by the unit that they serve.

The design is **signed off** and released as **release 1.0**. A whole `make signoff` from a
clean checkout of commit 7e2a88f (run r11) rebuilt the level from RTL to GDS and gave SIGNOFF
PASS in both modes at the slow, typical and fast corners with the approved cell list in force,
and the project's own scripts passed on the routed netlist. Its figures were recorded in
`runs/signoff.csv` (commit bb53584), and `make release` on that build from commit bb53584
(run r12) gave SIGNOFF PASS under the release bars, with the lock and the record compared.
Release 1.0 rests on commit bb53584 and runs r11 and r12. The RTL and the outline are frozen. A
larger picture of the routed layout is in [doc/layout.png](doc/layout.png).

## Targets

Figures from the whole sign-off run r11 (commit 7e2a88f) unless a row says otherwise; the runs
and the closure records are in [runs/](runs/index.rst).

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup, slow corner | 943 ps, slack >= 0 | func SS +37.6 ps, shift SS +827.6 ps (extracted) | run r11 |
| Setup and hold, typical corner | slack >= 0 | func +152.8 / +20.2 ps, shift +866.5 / +20.2 ps | run r11 |
| Hold | >= 0 at SS and FF | func and shift: SS +29.5 ps, FF +10.6 ps | run r11 |
| Setup, fast corner | slack >= 0 | func FF +199.3 ps, shift FF +886.8 ps | run r11 |
| Setup at placement | WNS >= -47 ps | +21.0 ps, TNS 0 (ideal clocks) | run r11 |
| Cells | about 51,000 as placed (requirements' estimate) | corrected plan 105,000 as placed and 110,000 routed; measured 104,446 placed and 109,016 routed, without taps and fill | run r11; the estimate predates the RTL, whose 26,490 flops of 128-bit storage each need an inverter and a reset gate (specification, planned size) |
| Macros | 22 SRAMs | 22 | run r11 |
| Starting utilization | 46% | 46.0% at the frozen outline (48.0% routed, cells, taps and macros over the core) | run r11 |
| Outline | aspect 1.5, die 94,006 to 94,008 um2 | die 374.382 x 251.100 um (94,007 um2), core 370.062 x 246.780 um (91,324 um2) | run r11 |
| SLVT share | <= 32% of instances | 2.9% | run r11 |
| Cell list | only approved cells | every routed instance approved | run r11 |
| Scan chains | <= 350 flops, one clock each | 84 chains, 26,490 flops, all 84 flushed at 10 ns | run r11 |
| Throughput to back end | >= 0.9 beats per cycle | 0.948 | run r11, testbench workload |
| Throughput to host | >= 0.9 beats per cycle | 0.948 | run r11, testbench workload |
| Equivalence and RTL match, routed netlist | pass | pass | run r11 |
| DRC | no marker beyond a stock block's | pass (sampled windows) | run r11 |
| LVS | pins and ports on their nets | pass (connectivity only, the kit has no device deck) | run r11 |
| Static IR drop | <= 3% per rail | VDD 2.00%, VSS 1.46%, with each SRAM at its Liberty power plus 4 mW (bank) or 2 mW (smaller SRAM) | run r11 |
| Power | no target | 192.8 mW at TT on the workload, 142.0 mW of it in the SRAMs | run r11 |
| Clocks | port skew <= 5% of the period, clock-pin slew <= 60 ps at TT | 14.3 ps, 41.3 ps; `clk_core` insertion 333 to 384 ps at SS | run r11 |
| Hold buffers | no target | 3,213 (12,426 in run r06), 74 of them at scan inputs | run r11 |
| Fill | no target | 234,838 cells (1,534,602 in run r06) | run r11 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 80% (16 of 20) | run r11 |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | run r11 |
| Read latency | <= 6 cycles | 4 at the requester, 5 at the port | specification |

## What is closed and what is open

Closed: the specification and review table, the two protocol models, the RTL of every unit at
full size, the self-checking testbench with the reset tests that the requirements name, the
approved cell list and its check, constraints for the func and shift modes, synthesis,
placement on the designed floorplan, clock trees, scan chains ordered by the trees' leaves,
routing with a repair stage after it, fill, GDS, the hand-off views and the whole sign-off
(run r11). Each class of miss that run r06 left has a record in [runs/](runs/index.rst): the
static drop, the record of the whole run, hold buffers, clock insertion, fill and planned size.
The pending list is empty.

`make signoff` runs the project's own scripts on the routed netlist, and each also runs on a
bad case that it must reject:

| Script | Routed design (run r11) | Bad case |
|---|---|---|
| scan shift | 84 of 84 chains flushed at 10 ns | a chain whose scan enable is tied low |
| four-state run (DR-12) | 26 control outputs known over 64 cycles after reset | a clock gate closed through reset |
| cell list and SLVT share | every instance approved, SLVT 2.9% | a netlist with removed cells |
| floorplan | die and core against the frozen outline, utilization, macros, pins, chains, layers | low utilization, a flipped bank, a cut chain, a grown die |

Skew and insertion delay at the port registers are judged by the sign-off command's clock
check, which the project does not duplicate; `make clock-report` gives each clock's insertion
and skew at each corner for the integration notes. The constraints set no slew limit on clock
paths, so no own clock-slew measurement applies. The level is flat, so flat cross-hierarchy
timing does not apply.

Open:

- two surviving mutants over all modules and four in control logic, within the bars and
  described in runs r04 and r07;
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
floorplan and scan targets (and shows that check failing on a copy with four faults), shows the
SoC constraint generator refusing a constraint on an inner pin, and runs the sign-off command's
early checks on it. `make model` runs the two protocol models (outside CI). `make mutant-proofs`
runs the SymbiYosys proofs that three surviving mutants change nothing at the ports (outside CI,
run r14).

`make signoff` rebuilds the level from RTL to GDS, builds the hand-off views and the clock
report, runs the project's own scripts on the routed netlist and then the whole sign-off
(`SIGNOFF_FLAGS=--record` writes the run's figures into `runs/signoff.csv`). `make release`
applies the release bars to that build. On 8 threads and 12 cores the whole `make signoff` took 2.2 hours from an empty build folder (run r11): 41 minutes for the flow, the views and the own scripts, and 92 minutes for the sign-off command. Each flow stage is redone only when the content of
one of its inputs changes.

`make views` builds the hand-off views into `build/views`: the GDS, the routed netlist and an
LVS netlist, the parasitics, the abstract, the timing models at the slow, typical and fast
corners, the SoC's constraints for both modes and the approved cell list. The integration notes
say what each view holds and how it was made.

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD, Verilator,
Yosys, KLayout, Python 3, the Tcl shell and the Debian package `rumur`, plus the synthesis,
place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), which also gives their versions and the step each one runs.
