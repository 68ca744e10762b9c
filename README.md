# Vailima-BDM

Vailima-BDM is the bridge data mover of a portable SSD controller. It moves data between a UAS
stream port, a PCIe-tunnel stream port and the flash back end's 128-bit AXI4 master through a
64 KB buffer of sixteen 256x128 SRAM banks, with a buffer manager, two descriptor-ring engines
and a 6x16 crossbar. It is implemented flat on ASAP7 at 1.06 GHz (943 ps) with a yield-approved
subset of the cell library. The design is described in [the specification](doc/plan.rst),
[the interface](doc/interface.rst), [the integration notes](doc/integration.rst) and
[the design review](doc/design_review.rst).

![Routed layout](doc/layout.png)

The picture is drawn by `make routed_image` from the routed database of run r05: the bank pairs
west, the pass-through corridor with its two stage regions and its buses running north, the
table and ring macros in the east column, and the logic along the central band.

The design is **not signed off**. It is routed and streamed to GDS, and a whole sign-off run was
made on it but stopped before its layout and timing checks at the typical and fast corners
finished. The RTL and the outline are frozen.

## Targets

Figures from commit a7c4da0 (run r03) unless a row says otherwise; the runs are recorded in
[runs/](runs/index.rst).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner setup | 943 ps, WNS >= 0 | sign-off, func SS: +28.0 ps (routed, extracted) | run r05 |
| Hold | >= 0 at SS and FF | sign-off, func SS: +23.1 ps; FF not yet judged (flow: +4.5 ps) | run r05 |
| Setup at placement | WNS >= -47 ps | +23.7 ps, TNS 0 (ideal clocks) | run r03 |
| Cells as placed | about 51,000 | 103,882 (2.0 times) | run r03 |
| Macros | 22 SRAMs | 22 | run r03 |
| Starting utilization | 46% | 46.0% (47.1% after repair) | run r03 |
| Outline | aspect 1.5 | core 370.062 x 246.780 um, die 374.382 x 251.100 um | run r03 |
| SLVT share | <= 32% of instances | 3.3% | run r03 |
| Cell list | only approved cells | every placed instance approved | run r03 |
| Scan chains | <= 350 flops, one clock each | 84 chains, 26,490 flops | run r03 |
| Throughput to back end | >= 0.9 beats per cycle | 0.948 | run r03, testbench workload |
| Throughput to host | >= 0.9 beats per cycle | 0.948 | run r03, testbench workload |
| Equivalence, placed netlist to RTL | proved | proved | run r03 |
| Equivalence and RTL match, routed netlist | pass | pass | run r05 |
| DRC | no marker beyond a stock block's | 2 rules open (M5.W.3, M7.W.2) | run r05 |
| Static IR drop | <= 3% per rail | not yet judged | run r05 |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 80% (16 of 20) | run r04, after the testbench was strengthened |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | commit a7c4da0 |
| Read latency | <= 6 cycles | 4 at the requester, 5 at the port | specification |

## What is closed and what is open

Closed: the specification and review table, the two protocol models, the RTL of every unit at
full size, the self-checking testbench and reference model, the approved cell list and its
check, constraints for the func and shift modes, synthesis, and the flow through placement on
the designed floorplan with scan chains stitched.

Also closed: clock trees, routing with no router violation, fill, GDS, timing views, the
project's own scan shift, four-state, cell-list and floorplan scripts on the routed netlist, and
coverage in CI. The RTL is frozen at commit cce795a and the outline is fixed (die 374.382 x
251.100 um, core 370.062 x 246.780 um); the specification gives both.

Open, and listed in [signoff/pending](signoff/pending):

- a whole sign-off run that finishes: timing at the typical and fast corners, clocks,
  electrical, layout, power, IR drop and LVS were not yet judged;
- two DRC rules on M5 and M7;
- the cell count, which is twice the planned size;
- stage rebuilds keyed on content rather than dates;
- three surviving mutants over all modules and four in control logic, within the bars but
  described in run r04, one of them a known weakness of the testbench.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It lints the RTL, runs the
sign-off command's lock, design, testbench, coverage and mutant checks, checks the cell list
against a bad netlist, runs the four-state check, synthesizes and places the design, holds the
global placement to its constraints, macros and supplies (each check also shown failing on a
bad case), proves the global-placement netlist equal to the RTL, holds the placed design to the
floorplan and scan targets, and runs the sign-off command's early checks on it. `make model`
runs the two protocol models (outside CI). `make signoff` rebuilds the level from RTL to GDS,
runs the project's own scripts on the routed netlist and then the whole sign-off.

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD, Verilator,
Yosys, KLayout, Python 3 and the Debian package `rumur`, plus the synthesis, place-and-route,
simulation and equivalence tools described in [tools/README.rst](tools/README.rst), which also
gives their versions and the step each one runs.
