# Vailima-BDM

Vailima-BDM is the bridge data mover of a portable SSD controller. It moves data between a UAS
stream port, a PCIe-tunnel stream port and the flash back end's 128-bit AXI4 master through a
64 KB buffer of sixteen 256x128 SRAM banks, with a buffer manager, two descriptor-ring engines
and a 6x16 crossbar. It is implemented flat on ASAP7 at 1.06 GHz (943 ps) with a yield-approved
subset of the cell library. The design is described in [the specification](doc/plan.rst),
[the interface](doc/interface.rst), [the integration notes](doc/integration.rst) and
[the design review](doc/design_review.rst).

![Release 1.2: the spare cells used and left over release 1.1](doc/metal.png)

The picture is drawn by `make eco_image` from the routed layout of run r23: the sixteen banks in
two rows with their channels, the table and ring SRAMs in the east column and the pass-through
corridor with its two stage regions; release 1.1's cells in grey, the three spare cells that
release 1.2's change uses in red, in the first stage band of pass-through 0, and the spare cells
still tied low in blue. Release 1.1's change is drawn in [doc/eco.png](doc/eco.png), the placed
cells by unit in [doc/units.png](doc/units.png) and the routed layout in
[doc/layout.png](doc/layout.png).

The design is **signed off** and released as **release 1.2**, a change in metal alone on
release 1.1's spare cells. The ID register's low byte is now the revision, and release 1.2 reads
0x5644_4D03, so firmware can tell it from releases 1.0 and 1.1, which both read 0x5644_4D01. No
cell of release 1.1 was added, removed, resized or moved, fill included; three spare gates and
six nets changed, on M1 to M5 and V1 to V4. The check of TAIL writes that was to come with it
could not be built in metal at timing and is a listed miss (see below). A whole
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit 2312223 into an empty
build folder (run r23) rebuilt release 1.0, made release 1.1's change on it and release 1.2's on
that, passed the project's own scripts and gave SIGNOFF PASS in both modes at the slow, typical
and fast corners, with the lock and the frozen layout of release 1.1 compared, in 2 hours 15
minutes (55 minutes of flow, 80 of sign-off on 14 cores). Its figures, in `runs/signoff.csv`,
equal those of commit 2312223, and `make release` on that build from commit 2312223 (run r24)
gave SIGNOFF PASS under the release bars, 30 checks passed with the lock, the frozen layout
and the record compared, in 79 minutes on 14 cores. Release 1.2 rests on commit 2312223 and
runs r23 and r24. The earlier runs of the same build (r20 to r22) are in
[runs/](runs/index.rst).

Release 1.1 rests on commit 773801b and runs r16 and r17, and release 1.0 on commit bb53584 and
runs r11 and r12. Each is rebuilt by `make signoff` on its own commit, and also as part of every
later build, from the RTL that the later patches in `flow/` take back and their checksum files
check. In run r20 both rebuilds gave DEFs equal byte for byte to run r16's; run r23 records the
SHA-256 sums of its three routed DEFs.

## Targets

Figures from the sign-off of release 1.2's empty-build run (run r23, commit 2312223), with
release 1.1's run r16 in brackets where they differ; the runs and the closure records are
in [runs/](runs/index.rst).

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup, slow corner | 943 ps, slack >= 0 | func SS +36.5 ps (+36.7), shift SS +827.6 ps (extracted) | run r23 |
| Setup and hold, typical corner | slack >= 0 | func +150.9 / +19.7 ps, shift +866.5 / +19.7 ps | run r23 |
| Hold | >= 0 at SS and FF | func and shift: SS +28.5 ps (+28.6), FF +10.6 ps | run r23 |
| Setup, fast corner | slack >= 0 | func FF +199.2 ps, shift FF +886.8 ps | run r23 |
| Change on release 1.1's layout | metal only: pins, pin order, outline, clock tree and every cell and fill kept | frozen check passed with V5 to M9 unchanged; 0 cells added, removed, resized or moved; 6 nets routed again; 3 spare gates used (2 INVx2, 1 NOR2x1 in cluster 0); M1 to M5 and V1 to V4 altered | run r23 |
| ID revision | firmware tells the releases apart | ID reads 0x5644_4D03 (0x5644_4D01 on 1.0 and 1.1); `id_revision` fails on release 1.1's RTL and passes | runs r18 and r23 |
| TAIL check | TAIL refused behind HEAD or over 128 ahead | **missed**: not in release 1.2; `make tail-guard` fails with 50 errors; best mapping onto the spare cells missed the slow corner by 675 ps | runs r18 and r19 |
| Timing views against release 1.1 | pins unchanged, arcs compared | abstract's lines unchanged; 4,812 arcs a corner, largest difference 1.00 ps (slow) | run r23 |
| Spare cells | clusters about 50 um apart in every region with logic | 77 clusters of 13 cells, 998 of 1,001 left, every free point within 25 um of one | run r23, specification |
| Cells | about 51,000 as placed (requirements' estimate) | corrected plan 105,000 as placed and 110,000 routed; release 1.0 placed 104,446 and routed 109,016, releases 1.1 and 1.2 hold 110,048, without taps and fill | runs r11 and r23; the estimate predates the RTL, whose 26,490 flops of 128-bit storage each need an inverter and a reset gate (specification, planned size) |
| Macros | 22 SRAMs | 22 | run r23 |
| Starting utilization | 46% | 46.0% at the frozen outline (48.1% routed, cells, taps and macros over the core) | runs r11 and r23 |
| Outline | aspect 1.5, die 94,006 to 94,008 um2 | die 374.382 x 251.100 um (94,007 um2), core 370.062 x 246.780 um (91,324 um2) | run r23 |
| SLVT share | <= 32% of instances | 2.9% | run r23 |
| Cell list | only approved cells | every routed instance approved | run r23 |
| Scan chains | <= 350 flops, one clock each | 84 chains, 26,491 flops, all 84 flushed at 10 ns; 77 spare flops outside them | run r23 |
| Throughput to back end | >= 0.9 beats per cycle | 0.948 | run r23, testbench workload |
| Throughput to host | >= 0.9 beats per cycle | 0.948 | run r23, testbench workload |
| Equivalence and RTL match, routed netlist | pass | pass, against the changed RTL and its synthesis | run r23 |
| DRC | no marker beyond a stock block's | pass (sampled windows) | run r23 |
| LVS | pins and ports on their nets | pass (connectivity only, the kit has no device deck) | run r23 |
| Static IR drop | <= 3% per rail | VDD 2.00%, VSS 1.46%, with each SRAM at its Liberty power plus 4 mW (bank) or 2 mW (smaller SRAM) | run r23 |
| Power | no target | 192.8 mW at TT on the workload, 142.0 mW of it in the SRAMs | run r23 |
| Clocks | port skew <= 5% of the period, clock-pin slew <= 60 ps at TT | 14.3 ps, 41.3 ps; `clk_core` insertion 333 to 384 ps at SS | runs r23 and r16 |
| Hold buffers | no target | 3,213 in release 1.0; neither change needed any | runs r11, r16 and r23 |
| Fill | no target | 234,838 cells in release 1.0; release 1.1's change took 5,419 out and put back what its cells left free; release 1.2 moved none | runs r11, r16 and r23 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 90% (18 of 20), four survivors proved or argued without effect at the ports | runs r23 and r14 |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | run r23 |
| Read latency | <= 6 cycles | 4 at the requester, 5 at the port | specification |

## What is closed and what is open

Closed: the specification and review table, the two protocol models, the RTL of every unit at
full size, the self-checking testbench with the reset tests that the requirements name, the
approved cell list and its check, constraints for the func and shift modes, synthesis,
placement on the designed floorplan, clock trees, scan chains ordered by the trees' leaves,
routing with a repair stage after it, fill, GDS, the hand-off views and the whole sign-off of
release 1.0 (runs r11 and r12). Release 1.1: the MOVE refusal fix, its change stage with the
spare cells and its sign-off (runs r13 to r17). Release 1.2: the ID revision with its test,
shown failing on release 1.1's RTL (run r18); the metal change stage and its trials (run r19);
the comparison of the timing views with the previous release's, with its bad case; and the
whole sign-off and release of release 1.2 (runs r23 and r24). The pending list is empty.

`make signoff` runs the project's own scripts on the routed netlist, and each also runs on a
bad case that it must reject:

| Script | Routed design (run r23) | Bad case |
|---|---|---|
| scan shift | 84 of 84 chains flushed at 10 ns, 77 spare flops outside them | a chain whose scan enable is tied low |
| four-state run (DR-12) | 26 control outputs known over 64 cycles after reset | a clock gate closed through reset |
| cell list and SLVT share | every instance approved, SLVT 2.9% | a netlist with removed cells |
| floorplan | die and core against the frozen outline, utilization, macros, pins, chains, layers | low utilization, a flipped bank, a cut chain, a spare flop that drives a load, a grown die |
| netlist comparison of the change (in `make test`) | the patched netlist proved equal to the new one | a patch with a copied cell left out |
| timing views against the previous release's | 4,812 arcs a corner, none moved by more than 1 ps | a removed arc, a flipped pin, a delay 20 ps and a transition 30% off; a case whose axes alone differ must pass |

Skew and insertion delay at the port registers are judged by the sign-off command's clock
check, which the project does not duplicate; `make clock-report` gives each clock's insertion
and skew at each corner for the integration notes. The constraints set no slew limit on clock
paths, so no own clock-slew measurement applies. The level is flat, so flat cross-hierarchy
timing does not apply.

Open:

- **listed miss**: the check of TAIL writes (a TAIL write taken only 1 to 128 entries ahead of
  HEAD) is not in release 1.2. Its test, `make tail-guard`, fails on release 1.2's RTL with 50
  errors, among them stale descriptors fetched after TAIL was moved back (run r18), and passes
  on the RTL with the check (`make tail-guard-fixed`). Mapped onto the spare cells, the check's
  path from the register write data to TAIL missed the 943 ps period by 675 ps at the slow
  corner in the best of four mappings, because its 58 to 228 gates spread over many clusters.
  No cell was added for it. Firmware must keep TAIL moving forward and within 128 entries of
  HEAD on every release (integration notes);
- release 1.2's change alters M1 to M5, one layer more than the new nets need, because the net
  it taps already runs on M5 and the router extends a net only up to its own top layer; a branch
  held to M4 onto wiring on M5 was not tried;
- release 1.2's slow-corner setup slack is 0.14 ps below release 1.1's (+36.5 against +36.7
  ps), and its slow-corner hold 0.1 ps: the change moves no clock arrival on the worst path, but
  the new wires' coupling moved the mean clock arrival at the port registers, so the sign-off
  command counts the port budgets from another register, whose clock arrives 0.2 ps later
  (run r23);
- the RTL comparison of the routed netlist proves 83,309 of its 83,313 compare points; four,
  `record_q[18]` and `table_bytes_q[1]` of the two stream inputs, rest on 20,000 random cycles,
  in every release (runs r11, r15 and r23); the comparison with the synthesized netlist proves
  every register;
- `make check-floorplan-negative` makes its bad case from the placed database of the build
  folder it runs in; in a release 1.2 build that folder has none of its own, so the target
  places release 1.2's netlist afresh there (one minute) and writes a placed DEF that is not
  the release's layout; nothing that the sign-off or the pictures read comes from it (run r23);
- release 1.1's slow-corner setup slack is 0.9 ps below release 1.0's (+36.7 against +37.6 ps),
  on release 1.0's own port path, because the input budget counts from the mean clock arrival
  at the port registers, which the rerouted clock leaf moved by 0.8 ps (run r16);
- two surviving mutants over all modules and two in control logic, proved (three) or argued
  (one) to change nothing at the ports, within the bars (run r14);
- the place-and-route tool's own netlist-update command was not tried for either change (tools
  notes);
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

`make signoff` builds release 1.2: it rebuilds release 1.0 from its own RTL in `build/base`,
makes release 1.1's change on it in `build/base11` and builds release 1.1's views, then
synthesizes the current RTL, finds and proves release 1.2's change with `scripts/eco_diff.py`,
makes it in metal on a copy of release 1.1's routed database (`flow/eco_metal.tcl`,
`flow/eco_metal_route.tcl`, `flow/splice_routes.py`, `flow/eco_metal_finish.tcl`), builds the
hand-off views and compares them with release 1.1's, draws the pictures, writes the clock report,
runs the project's own scripts on the routed netlist and then the whole sign-off with the
frozen-layout check against release 1.1. `SIGNOFF_FLAGS=--release` applies the release bars,
and `SIGNOFF_FLAGS=--record` writes the run's figures into `runs/signoff.csv`; the command
takes one of the two in a run. Each release's RTL is the current RTL with the later patches
taken back out (`flow/release_1.2_rtl.patch`, `flow/release_1.1_rtl.patch`), checked against
`flow/release_1.1_rtl.sha256` and `flow/release_1.0_rtl.sha256`; `make release-files` writes
them from the releases' commits. Each flow stage is redone only when the content of one of its
inputs changes. From an empty build folder on 8 threads, release 1.0 took 17 minutes, release
1.1's change and views 13.5, release 1.2's synthesis and metal change 10, its GDS, views,
comparison, pictures and clock report 14, and the project's own scripts 1.5; the sign-off
command took 80 minutes on 14 cores, at a peak of 18.9 GB for the whole target (run r23).
`make tail-guard` runs the listed miss.

`make views` builds the hand-off views into `build/views`: the GDS, the routed netlist and an
LVS netlist, the parasitics, the abstract, the timing models at the slow, typical and fast
corners, the SoC's constraints for both modes and the approved cell list. The integration notes
say what each view holds and how it was made.

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD, Verilator,
Yosys with ABC and SymbiYosys, KLayout, Python 3 with NumPy, the Tcl shell and the Debian package `rumur`, plus the synthesis,
place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), which also gives their versions and the step each one runs.
