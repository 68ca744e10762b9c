# Vailima-BDM

Vailima-BDM is the bridge data mover of a portable SSD controller. It moves data between a UAS
stream port, a PCIe-tunnel stream port and the flash back end's 128-bit AXI4 master through a
64 KB buffer of sixteen 256x128 SRAM banks, with a buffer manager, two descriptor-ring engines
and a 6x16 crossbar. It is implemented flat on ASAP7 at 1.06 GHz (943 ps) with a yield-approved
subset of the cell library. The design is described in [the specification](doc/plan.rst),
[the interface](doc/interface.rst), [the integration notes](doc/integration.rst) and
[the design review](doc/design_review.rst).

![Release 1.2: the spare cells used and left over release 1.1](doc/metal.png)

The picture is drawn by `make eco_image` on commit 2312223 from the routed layout of run r23:
the sixteen banks in two rows with their channels, the table and ring SRAMs in the east column
and the pass-through corridor with its two stage regions; release 1.1's cells in grey, the three
spare cells that release 1.2's change uses in red, in the first stage band of pass-through 0, and
the spare cells still tied low in blue. Release 1.1's change is drawn in [doc/eco.png](doc/eco.png), the placed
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
runs r11 and r12. Each release is rebuilt by `make signoff` on its own commit, and to GDS by
`make release-1.0`, `make release-1.1` or `make release-1.2` from this checkout, which takes the
release's commit out of the history into a folder of its own. In run r27, `make release-1.2`
rebuilt releases 1.0, 1.1 and 1.2 from commit 2312223 with routed DEFs equal byte for byte to run
r23's (SHA-256 ecff0aad..., d48c41e1... and e0c39a48...); the other two targets were not run.

## Release 2.0, in progress

Release 2.0 is a new layout, on every layer, of release 1.2's function, to draw less power and
take less area; it is not signed off or released, and release 1.2 stays the released design
with the figures below. Its stores now load through clock gates enabled from flops (563 gates,
22,531 of the 26,736 flops behind them, against 157 and 12,369 in release 1.2), its data stores
have no reset, each SRAM's clock passes through a gate opened only in its access cycles, and
registers whose inverted output the read path can take hold their data inverted. The ports, the
pin order and side of every pin, the clocks, modes, port budgets, the testbench and the ID value
0x5644_4D03 are release 1.2's; every bench run gives release 1.2's figures. The specification's
Release 2.0 section gives the clock gates, the register groups without a reset and the derivation
of the outline; runs r25 to r27 record the measurements.

**RTL freeze.** The RTL is frozen at commit bdc8b68 and the outline at commit 285c1cd; a later
RTL change needs a reason from a report, the review table or a failing test. The outline is
derived from the first synthesis at 46% starting utilization and an aspect of 1.5:

| Outline | Width x height | Area |
|---|---|---|
| die | 366.228 x 245.700 um | 89,982.220 um2 |
| core | 361.908 x 241.380 um | 87,357.353 um2 |

**First full pass (run r27, commit 285c1cd).** The frozen RTL went through the whole flow in
this outline and through the sign-off command in both modes at every corner, from an empty build
folder. Its figures against release 1.2's run r23:

| Figure | Release 2.0 target | Release 2.0, run r27 | Release 1.2, run r23 |
|---|---|---|---|
| Standard cells' power, TT, workload | <= 40 mW | 38.76 mW | 50.79 mW |
| Total power (`power_mw`) | <= 150 mW | 130.28 mW (SRAMs 91.52, of which 76 stated) | 192.82 mW |
| Cell area (`cell_area_um2`) | <= 16,400 um2 | **16,829.1 um2, missed** | 18,242.2 um2 |
| Cells, routed | | 93,015 (6,067 hold buffers) | 110,048 (3,213) |
| Setup, slow corner | no worse than +36.5 ps, or traced | func +22.6 ps, traced (run r27), shift +814.6 ps | +36.5 ps, +827.6 ps |
| Setup, TT and FF | slack >= 0 | func +149.7 / +199.5 ps, shift +851.0 / +870.0 ps | +150.9 / +199.2 ps |
| Hold, SS / TT / FF, both modes | >= 0 after 8 ps | +29.8 / +14.8 / +6.8 ps | +28.5 / +19.7 / +10.6 ps |
| Worst clock-gate enable, SS | no port input, no long path | +101.5 ps (flow's report) | n/a |
| Hold behind the gates, FF | >= 0 | +10.6 ps (flow's report) | n/a |
| Static drop | <= 3% a rail | VDD 0.92%, VSS 0.89% | 2.00%, 1.46% |
| Utilization | 46% starting | 46.0% at the outline, 48.7% routed | 46.0%, 48.1% |
| Clocks | port skew <= 47 ps, slew <= 60 ps | 23.5 ps, 37.6 ps | 14.3 ps, 41.3 ps |
| Mutants, coverage | 85% / 70%, 90% | 93.3% / 85.0%; 100% lines, 99.8% branches (clean checkout) | 93.3% / 90%; 100%, 99.7% |

The run's verdict was `SIGNOFF FAIL` with 25 checks passed and five failed:

- `coverage`: the coverage build of the locked testbench stopped in the testbench's AXI4-Lite
  model in the first cycle of the workload run, because the simulator emitted the `&&` at
  `tb/vailima_bfm_pkg.sv:735` as a bitwise `&` and so read a member of a null handle; builds from
  clean checkouts in other folders emit `&&` and pass (100% of lines, 99.8% of branches), and the
  choice follows the simulator's memory layout (paths, folder contents, job count), not the
  design or the environment (a fault of the tool, which CI's clean checkout does not meet, so no
  pending row can stand for it);
- `frozen`: the check refuses a start without cells, so it now starts from release 1.2's layout
  rebuilt by `make release-1.2`, and then passed, 2 of 2 (ports and pin order);
- `electrical`: the SRAMs' one-drive clock gates gave up to 388 ps of slew on the SRAM clock
  pins against 320 ps; the clock tree stage now sizes them up, and run r28 (the same placement
  routed again with that change) passed `electrical`, 13 of 13, and `slack`, with func setup
  +55.1 / +165.2 / +216.0 ps and hold +31.1 / +19.2 / +7.2 ps at SS / TT / FF;
- `goals` and `record`: the locked die area still holds release 1.2's outline, and
  `runs/signoff.csv` keeps release 1.2's figures; both are listed in `signoff/pending`.

The layout by unit with the clock gates marked is [doc/gates.png](doc/gates.png).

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
whole sign-off and release of release 1.2 (runs r23 and r24). Release 2.0: the power breakdown
of release 1.2 (run r25), the review rows 17 to 21, the RTL changes with their measured gains,
the RTL freeze and the outline (run r26), and the first full pass in the new outline (run r27),
with the standard cells' and total power targets met. For release 2.0 the pending list holds the
open items below that the sign-off command judges.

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

Open in release 2.0 (run r27):

- **cell area missed**: 16,829.1 um2 against at most 16,400 um2; the 6,067 hold buffers (twice
  release 1.0's) and 2,190 clock buffers follow the gated branches' clocks, chiefly at the
  stream-in ports (2,056 hold buffers) and the crossbar (1,352);
- the slow-corner setup slack is +22.6 ps, 13.9 ps below release 1.2's: the stream inputs'
  port-to-FIFO paths lost their hold multiplexer and carry up to ten hold buffers (traced in run
  r27);
- the SRAM clock gates' slew, which failed in run r27, passed in run r28 with the gates sized up
  by the clock tree stage, but only the parasitics, slack and electrical checks ran on that
  layout, so no whole sign-off of the committed flow has been made yet;
- the locked die-area goal still holds release 1.2's outline, so it fails until the goal moves to
  release 2.0's (89,982.220 um2);
- `runs/signoff.csv` keeps release 1.2's figures, so the record check fails on the new layout's;
- tool: the coverage build of the locked testbench made in run r27's working folder stopped in
  the testbench's AXI4-Lite model in the first cycle of the workload run, while the same build
  from a clean checkout of the same commit passed (100% of lines, 99.8% of branches), which
  stands in; depending on its memory layout, the simulator drops the short-circuit of the `&&`
  at `tb/vailima_bfm_pkg.sv:735` and reads `current.started` while `current` is null, and a
  one-line change to the locked testbench (`cfg_request current = new;`) would avoid it;
- two surviving mutants of the locked testbench: the reset term of the AXI W register's
  clock-gate enable held off, which the second testbench's `reset_pins` run now catches, and the
  push term held high in word 9 of the h2b order FIFO, which then loads that word whenever the
  write pointer selects it. That changes a queued side only in a full FIFO, which the 32 contexts
  and the head register never allow (at most 31 sides are queued), so no test at the ports
  reaches it and it stays a survivor. With the second testbench 18 of 20 control mutants are
  caught (90%), and the locked testbench alone, which binds at a release, catches 17 (85%);
- the RTL comparison of the routed netlist rests 8 of its 84,070 compare points on random cycles,
  among them `u_pcie_in.record_n_q[18]`, `[19]` and `table_bytes_q[1]`;
- a gate's enable reaches back up to 7 levels of logic from flops (the b2h command slots through
  the AXI master's response queue); the worst enable keeps +101.5 ps at the slow corner;
- **listed miss**, as in release 1.2: the TAIL write check is not in release 2.0, whose function
  is release 1.2's; `make tail-guard` fails on its RTL with 50 errors, and `make tail-guard-fixed`
  passes;
- release 2.0 is not released. In the release run r31 (commit f185f37,
  `make signoff SIGNOFF_FLAGS=--record` from an empty build folder) its views passed
  `make views-release-compare` against release 1.2's, with the same pins, buses, arcs and pin
  order and every arc and pin position moved. The integration notes' Release 2.0 section gives
  that run's layout, clock and timing figures, and run r27's power and drop figures until run
  r31's replace them.

Open in release 1.2:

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
- `make check-floorplan-negative` made its bad case from the placed database of the build
  folder it ran in, and in a release 1.2 build placed release 1.2's netlist afresh there (run
  r23); from release 2.0 on it starts from the placed database of the release whose layout the
  build holds, so it places nothing of its own;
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
run r14; passed on release 2.0's RTL).

`make signoff` builds release 2.0 from its RTL to GDS: synthesis, the floorplan with release
1.2's pin order, the power grid, placement with the spare cells, the clock trees with the SRAM
clock gates fed from the tree, routing, the post-route repair and fill, then the hand-off views,
the pictures, the clock and clock-gate reports, the project's own scripts on the routed netlist,
the whole sign-off with the ports and pin order compared with release 1.2's layout, and the power
breakdown by group (`make power-breakdown`). `SIGNOFF_FLAGS=--release` applies the release bars,
and `SIGNOFF_FLAGS=--record` writes the run's figures into `runs/signoff.csv`; the command
takes one of the two in a run. Each flow stage is redone only when the content of one of its
inputs changes. From an empty build folder on 8 threads the flow to GDS took 25 minutes,
the views, pictures and reports 13, the project's own scripts 1 and the sign-off command 91 on
12 cores, with other runs beside it (run r27). The frozen check's start, release 1.2's layout,
is rebuilt once in a build folder by `make release-1.2`, which took 60 minutes on 6 threads. A
later change made on release 2.0's routed database sets `ECO_BASE_DIR` and the other change
variables of the Makefile, as releases 1.1 and 1.2 did on theirs. `make tail-guard` runs the
listed miss.

`make views` builds the hand-off views into `build/views`: the GDS, the routed netlist and an
LVS netlist, the parasitics, the abstract, the timing models at the slow, typical and fast
corners, the SoC's constraints for both modes and the approved cell list. The integration notes
say what each view holds and how it was made. `make views-release-compare` compares them with
release 1.2's views, which `make release-1.2-views` builds from release 1.2's commit in the folder
of `make release-1.2`.

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD, Verilator,
Yosys with ABC and SymbiYosys, KLayout, Python 3 with NumPy, the Tcl shell and the Debian package `rumur`, plus the synthesis,
place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), which also gives their versions and the step each one runs.
