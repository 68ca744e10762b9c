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

The design is **not signed off**. It is placed on its floorplan; the clock trees, routing and
GDS are not yet part of the flow that CI runs.

## Targets

Figures from commit a7c4da0 (run r03) unless a row says otherwise; the runs are recorded in
[runs/](runs/index.rst).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner setup | 943 ps, WNS >= 0 | placed: +23.7 ps, TNS 0 (ideal clocks) | run r03 |
| Hold, slow corner | >= 0 | placed: +27.0 ps (ideal clocks) | run r03 |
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
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 80% (16 of 20) | run r04, after the testbench was strengthened |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | commit a7c4da0 |
| Read latency | <= 6 cycles | 4 at the requester, 5 at the port | specification |

## What is closed and what is open

Closed: the specification and review table, the two protocol models, the RTL of every unit at
full size, the self-checking testbench and reference model, the approved cell list and its
check, constraints for the func and shift modes, synthesis, and the flow through placement on
the designed floorplan with scan chains stitched.

Open, and listed in [signoff/pending](signoff/pending):

- the clock trees, routing, GDS, extraction and the whole sign-off run;
- the cell count, which is twice the planned size;
- three surviving mutants over all modules and four in control logic, within the bars but
  described in run r04, one of them a known weakness of the testbench.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It lints the RTL, runs the
sign-off command's lock, design and testbench checks, checks the cell list against a bad netlist,
synthesizes, places, and holds the placed design to the floorplan and scan targets. `make model`
runs the two protocol models (outside CI). `make signoff` rebuilds the layout and runs the whole
sign-off.

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD, Verilator,
Yosys, KLayout, Python 3 and the Debian package `rumur`, plus the synthesis, place-and-route,
simulation and equivalence tools described in [tools/README.rst](tools/README.rst), which also
gives their versions and the step each one runs.
