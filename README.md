# Vailima-BDM

Vailima-BDM is the bridge data mover of a portable SSD controller. It moves data between a UAS
stream port, a PCIe-tunnel stream port and the flash back end's 128-bit AXI4 master through a
64 KB buffer of sixteen 256x128 SRAM banks, with a buffer manager, two descriptor-ring engines
and a 6x16 crossbar. It is implemented flat on ASAP7 at 1.06 GHz (943 ps) with a yield-approved
subset of the cell library. The design is described in [the specification](doc/plan.rst),
[the interface](doc/interface.rst), [the integration notes](doc/integration.rst) and
[the design review](doc/design_review.rst).

![Routed layout](doc/layout.png)

The picture is drawn by `make routed_image` from the routed database of run r06: the bank pairs
west, the pass-through corridor with its two stage regions and its buses running north, the
table and ring macros in the east column, and the logic along the central band.

The design is **not signed off**. It is routed and streamed to GDS, and a whole sign-off run in
both modes at the slow, typical and fast corners (run r06) passed every check but the static IR
drop on VSS, which is listed in [signoff/pending](signoff/pending), and the record check, whose
file `runs/signoff.csv` did not exist yet. That file now holds the size, testbench and placement
figures of a recording run; the timing, power and drop figures join it at the next whole run.
The RTL and the outline are frozen.

## Targets

Figures from the whole sign-off run r06 (layout of commit 1f0189d, run from commit 348e955)
unless a row says otherwise; the runs are recorded in [runs/](runs/index.rst).

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup, slow corner | 943 ps, slack >= 0 | func SS +25.2 ps, shift SS +822 ps (extracted) | run r06 |
| Setup and hold, typical corner | slack >= 0 | func +148.0 / +12.2 ps, shift +859.9 / +12.2 ps | run r06 |
| Hold | >= 0 at SS and FF | func and shift: SS +18.7 ps, FF +5.7 ps | run r06 |
| Setup, fast corner | slack >= 0 | func FF +213.6 ps, shift FF +881 ps | run r06 |
| Setup at placement | WNS >= -47 ps | +19.2 ps, TNS 0 (ideal clocks) | run r06 |
| Cells as placed | about 51,000 | 105,669 placed (2.1 times), 118,711 routed (2.3 times), without taps and fill | run r06 |
| Macros | 22 SRAMs | 22 | run r06 |
| Starting utilization | 46% | 46.0% (48.8% routed, cells and macros over the core) | run r06 |
| Outline | aspect 1.5 | core 370.062 x 246.780 um (91,324 um2), die 374.382 x 251.100 um (94,007 um2) | run r06 |
| SLVT share | <= 32% of instances | 3.6% | run r06 |
| Cell list | only approved cells | every routed instance approved | run r06 |
| Scan chains | <= 350 flops, one clock each | 84 chains, 26,490 flops, all 84 flushed at 10 ns | run r06 |
| Throughput to back end | >= 0.9 beats per cycle | 0.948 | run r06, testbench workload |
| Throughput to host | >= 0.9 beats per cycle | 0.948 | run r06, testbench workload |
| Equivalence and RTL match, routed netlist | pass | pass | run r06 |
| DRC | no marker beyond a stock block's | pass (198 of 988 windows sampled) | run r06 |
| LVS | pins and ports on their nets | pass (connectivity only, the kit has no device deck) | run r06 |
| Static IR drop | <= 3% per rail | VDD 2.48%, VSS 3.84% (SRAMs at Liberty power plus the stated macro power) | run r06 |
| Power | no target | 193.8 mW at TT on the workload, 142.1 mW of it in the SRAMs | run r06 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 80% (16 of 20) | run r07, commit 382cc5c |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | run r07, commit 382cc5c |
| Read latency | <= 6 cycles | 4 at the requester, 5 at the port | specification |

## What is closed and what is open

Closed: the specification and review table, the two protocol models, the RTL of every unit at
full size, the self-checking testbench and reference model, the approved cell list and its
check, constraints for the func and shift modes, synthesis, placement on the designed
floorplan with scan chains stitched, clock trees, routing with no router violation, fill, GDS,
timing views, and a whole sign-off run. The RTL is frozen at commit cce795a and the outline is
fixed (die 374.382 x 251.100 um, core 370.062 x 246.780 um); the specification gives both.

`make signoff` runs the project's own scripts on the routed netlist, and each also runs on a
bad case that it must reject:

| Script | Routed design (run r06) | Bad case |
|---|---|---|
| scan shift | 84 of 84 chains flushed at 10 ns | a chain whose scan enable is tied low |
| four-state run (DR-12) | 26 control outputs known over 64 cycles after reset | a clock gate closed through reset |
| cell list and SLVT share | every instance approved, SLVT 3.6% | a netlist with removed cells |
| floorplan | utilization against the outline, macros, pins, chains, layers | low utilization, a flipped bank, a cut chain |

Skew and insertion delay at the port registers are judged by the sign-off command's clock
check, which the project does not duplicate. In its func-mode timing, `clk_core` reaches the
registers between 438 and 481 ps at SS (256 to 284 ps at FF), `clk_ctl` between 449 and 456 ps,
and `clk_flash` between 215 and 224 ps. The constraints set no slew limit on clock paths, so no
own clock-slew measurement applies. The level is flat, so flat timing across a hierarchy does
not apply.

Open, and listed in [signoff/pending](signoff/pending):

- the VSS drop at the four ring SRAMs (3.84%): each gets one M9 VSS strap where it gets two VDD
  straps, and the locked macro power is added to the SRAMs' own Liberty power, so they run at
  2.5 times the stated 2 mW; a trial with M9 straps at a 7.5 um pitch (run r08) dropped 2.00%
  on VDD and 1.46% on VSS and waits for a whole sign-off run;
- the cell count, which is 2.3 times the planned size after routing; about 12,400 of the
  instances are hold buffers, most of them on scan inputs;
- two surviving mutants over all modules and four in control logic, within the bars and
  described in runs r04 and r07.
- two locked limits that misstate the requirements: a plan of 102,000 cells against the
  requirements' 51,000, and SRAM powers for the drop analysis that the sign-off command adds to
  the SRAMs' own Liberty power instead of using them alone.

The power grid has M8 straps over the SRAMs only, a departure from an M8 and M9 mesh over the
whole core that the specification explains.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It lints the RTL, runs the
sign-off command's lock, design, testbench, coverage and mutant checks, checks the cell list
against a bad netlist, runs the four-state check, synthesizes and places the design, holds the
global placement to its constraints, macros and supplies (each check also shown failing on a
bad case), proves the global-placement netlist equal to the RTL, holds the placed design to the
floorplan and scan targets (and shows that check failing on a copy with three faults), and runs
the sign-off command's early checks on it. `make model`
runs the two protocol models (outside CI). `make signoff` rebuilds the level from RTL to GDS,
runs the project's own scripts on the routed netlist and then the whole sign-off; the flow from
synthesis to GDS takes about half an hour on eight threads, and the whole sign-off run about
four and a half hours on ten cores, most of it in single-threaded timing sessions. Each flow stage
is redone only when the content of one of its inputs changes.

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD, Verilator,
Yosys, KLayout, Python 3 and the Debian package `rumur`, plus the synthesis, place-and-route,
simulation and equivalence tools described in [tools/README.rst](tools/README.rst), which also
gives their versions and the step each one runs.
