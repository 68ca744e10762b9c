# Vailima-BDM

Vailima-BDM is the bridge data mover of a portable SSD controller. It moves data between a UAS
stream port, a PCIe-tunnel stream port and the flash back end's 128-bit AXI4 master through a
64 KB buffer of sixteen 256x128 SRAM banks, with a buffer manager, two descriptor-ring engines
and a 6x16 crossbar. It is implemented flat on ASAP7 at 1.06 GHz (943 ps) with a yield-approved
subset of the cell library. The design is described in [the specification](doc/plan.rst),
[the interface](doc/interface.rst), [the integration notes](doc/integration.rst) and
[the design review](doc/design_review.rst).

![Release 2.0: the routed cells by unit, with the clock gates marked](doc/gates.png)

The picture is drawn by `make gates_image` from the routed layout of the release run (run r31,
commit f185f37): the sixteen banks in two rows with their channels, the table and ring SRAMs in
the east column and the pass-through corridor with its two stage regions, the routed cells
coloured by unit and the 563 clock gates in black, each SRAM's gate beside its clock pin. The
routed layout of the same run is in [doc/layout.png](doc/layout.png), and release 1.2's placed
cells by unit in [doc/units.png](doc/units.png).

The design is **signed off** and released as **release 2.0**, a new layout on every layer of
release 1.2's function that draws less power and takes less area. Its stores load through clock
gates enabled from flops (563 gates, 22,531 of the 26,811 flops and all 22 SRAMs behind them,
against 157 gates and 12,369 flops in release 1.2), its data stores have no reset, each SRAM is
clocked only in its access cycles, and registers whose inverted output the read path can take
hold their data inverted. The ports, the pin order and side of every pin, the clocks, modes,
port budgets, the locked testbench and the ID value 0x5644_4D03 are release 1.2's, and every run
of the locked testbench gives release 1.2's figures. A whole `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit f185f37 into an empty build folder (run
r31) built release 2.0 from its RTL, rebuilt release 1.2 from its commit for the frozen
comparison, passed the project's own scripts and gave **SIGNOFF PASS** in both modes at the
slow, typical and fast corners, with the lock and release 1.2's ports and pin order compared, in
2 hours 55 minutes (release 2.0 to GDS in 44 minutes beside release 1.2's rebuild in 65, the
sign-off command 94 on 10 cores). Its figures are in `runs/signoff.csv`. `make release` on that
build (run r32) gave **SIGNOFF PASS** under the release bars in 81 minutes on 10 cores. Release
2.0 rests on commit f185f37 and runs r31 and r32; the baseline of the committed flow (run r29)
and the area attempts (run r30) led to it. The specification's Release 2.0 section gives the
clock gates, the register groups without a reset, the outline and the planned size, and the
integration notes say what a top that held release 1.2 must change.

## Targets

Release 2.0's figures from the sign-off of the release run (run r31, commit f185f37), with
release 1.2's run r23 in brackets; the runs and the closure records are in
[runs/](runs/index.rst).

| Target | Required | Measured | Source |
|---|---|---|---|
| Standard cells' power, TT, workload | <= 40 mW | 36.11 mW (50.79) | run r31, `make power-breakdown` |
| Total power (`power_mw`) | <= 150 mW | 127.63 mW (192.82), SRAMs 91.52 mW of it, 76 mW of that stated for their access energy | run r31 |
| Cell area (`cell_area_um2`) | <= 16,400 um2 | **16,502.3 um2, missed** (18,242.2) | run r31; attempts in run r30 |
| Setup, slow corner | no worse than +36.5 ps, or the loss traced | func +33.0 ps (+36.5), 3.5 ps less, traced in run r31; shift +825.7 ps (+827.6) | run r31 |
| Setup, typical and fast corners | slack >= 0 | func +152.8 / +202.7 ps, shift +859.0 / +876.9 ps | run r31 |
| Hold, SS / TT / FF, both modes | >= 0 after the 8 ps uncertainty | +29.0 / +15.9 / +8.9 ps (+28.5 / +19.7 / +10.6) | run r31 |
| Ports and pin order | release 1.2's | frozen check passed against release 1.2's rebuilt layout; views and abstract: the same pins, buses, arcs and order on every edge | run r31 |
| ID revision | 0x5644_4D03 | 0x5644_4D03 | run r31, testbench `id_revision` |
| TAIL check | TAIL refused behind HEAD or over 128 ahead | **missed**, as in release 1.2; `make tail-guard` fails with 50 errors | runs r18 and r19 |
| Outline | 46% starting utilization, aspect 1.5 | die 366.228 x 245.700 um (89,982.220 um2), core 361.908 x 241.380 um; 46.0% at the outline, 48.3% routed | run r31 |
| Cells | about 51,000 as placed (requirements' estimate) | 67,571 synthesized, 83,497 placed, 91,821 routed, of them 5,777 hold buffers and 1,370 clock buffers (release 1.2: 110,048, 3,213, 1,720) | run r31; specification, Planned size of release 2.0 |
| Macros | 22 SRAMs | 22, each behind a clock gate | run r31 |
| SLVT share | <= 32% of instances | 3.0% | run r31 |
| Cell list | only approved cells | every routed instance approved | run r31 |
| Scan chains | <= 350 flops, one clock each | 84 chains, all flushed at 10 ns; 75 spare flops outside them | run r31 |
| Throughput to back end and host | >= 0.9 beats per cycle | 0.948 and 0.948 | run r31, testbench workload |
| Equivalence and RTL match, routed netlist | pass | pass | run r31 |
| DRC | no marker beyond a stock block's | pass (sampled windows) | run r31 |
| LVS | pins and ports on their nets | pass (connectivity only, the kit has no device deck) | run r31 |
| Static IR drop | <= 3% per rail | VDD 0.92% (6.42 mV), VSS 0.88% (6.16 mV) (2.00%, 1.46%) | run r31 |
| Clocks | port skew <= 47 ps, clock-pin slew <= 60 ps at TT | 19.2 ps, 40.1 ps; `clk_core` insertion 317 to 405 ps at SS | run r31, `make clock-report` |
| Clock gates | enables from flops, no port input | worst enable +94.9 ps at SS, hold behind the gates +10.0 ps at FF | run r31, `make gate-report` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30) and 90% (18 of 20) with the second testbench; the locked testbench alone, which binds at a release, catches 17 of 20 (85%) | run r31 |
| Coverage | 90% of lines and branches | 100% of lines, 99.9% of branches (99.8% by the locked testbench alone) | run r31 |
| Read latency | <= 6 cycles | 4 at the requester, 5 at the port | specification |

## Earlier releases

Release 1.2 (commit 2312223, runs r23 and r24) is a change in metal alone on release 1.1's
spare cells: the ID register reads 0x5644_4D03. Release 1.1 (commit 773801b, runs r16 and r17)
fixed the bank-move refusal with a functional change on release 1.0's layout, and release 1.0
(commit bb53584, runs r11 and r12) is the first signed-off layout. `make release-1.0`,
`make release-1.1` and `make release-1.2` rebuild each of them to GDS from this checkout, taking
the release's commit out of the history into a folder of its own; in run r31, `make release-1.2`
rebuilt releases 1.0, 1.1 and 1.2 for the frozen comparison. Each release was signed off by
`make signoff` on its own commit against the limits of its time. The locked limits now hold
release 2.0's outline, so a sign-off of an earlier release against them fails `die_area_um2`
(goal 89,981 to 89,983 um2 against release 1.2's 94,007 um2) and the record check against
release 2.0's `runs/signoff.csv`; their figures stand in their runs' records.

## What is closed and what is open

Closed: the specification and review table, the two protocol models, the RTL of every unit at
full size, the self-checking testbench with the reset tests that the requirements name, the
approved cell list and its check, constraints for the func and shift modes, synthesis,
placement on the designed floorplan, clock trees, scan chains ordered by the trees' leaves,
routing with a repair stage after it, fill, GDS, the hand-off views, and the sign-off and release
of releases 1.0 (runs r11 and r12), 1.1 (runs r13 to r17) and 1.2 (runs r18 to r24). Release
2.0: the power breakdown of release 1.2 (run r25), the review rows 17 to 21, the RTL changes with
their measured gains, the RTL freeze and the outline (run r26), the first full pass (run r27),
the SRAM gates' sizing (run r28), the baseline sign-off of the committed flow (run r29), the
area attempts (run r30), the cause of the coverage build's crash, the second testbench for the
AXI pins through a core reset and the h2b order queue, the comparison of the views with release
1.2's, and the release run and release (runs r31 and r32). The pending list is empty.

`make signoff` runs the project's own scripts on the routed netlist, and each also runs on a
bad case that it must reject:

| Script | Routed design (run r31) | Bad case |
|---|---|---|
| scan shift | 84 of 84 chains flushed at 10 ns, 75 spare flops outside them | a chain whose scan enable is tied low |
| four-state run (DR-12) | 26 control outputs known over 64 cycles after reset | a clock gate closed through reset |
| cell list and SLVT share | every instance approved, SLVT 3.0% | a netlist with removed cells |
| floorplan | die and core against the frozen outline, utilization, macros, pins, chains, layers | low utilization, a flipped bank, a cut chain, a spare flop that drives a load, a grown die |
| views and abstract against release 1.2's | the same pins, buses, arcs and pin order on every edge; differences reported by corner | models with a removed pin and arc and a reversed bus; an abstract with a removed, an added, a moved and two swapped pins and a changed layer (`make test`) |
| netlist comparison of a change (in `make test`) | n/a in release 2.0 | a patch with a copied cell left out |

Skew and insertion delay at the port registers are judged by the sign-off command's clock
check, which the project does not duplicate; `make clock-report` gives each clock's insertion
and skew at each corner for the integration notes, and `make gate-report` the clock gates'
enable and hold slack. The level is flat, so flat cross-hierarchy timing does not apply.

Open in release 2.0:

- **cell area missed**: 16,502.3 um2 against at most 16,400 um2. Ten attempts are recorded in
  run r30; two are in the flow (hold repaired in each mode with `scan_en` held, and no DC clock
  gates in the tree), 332 um2 under the baseline at global route. What limits it: the flops are
  nearly 60% of the area and set by the RTL, the input pins' hold buffers follow from the
  derates on the clock tree's insertion against the port budgets, and the placement's buffers
  serve the stores' wide fan-outs;
- tool: the coverage build of the locked testbench stops with a null-pointer error in some
  folders, because the simulator (Verilator 5.046) emits the `&&` at `tb/vailima_bfm_pkg.sv:735`
  as a bitwise `&` and reads `current.started` while `current` is still null. Which operator it
  emits follows its memory layout (the checkout's and the build's paths, the folders' contents,
  the job count), not the design or the environment; it met runs r27 and r29 in this working
  folder. The folders of the release runs r31 and r32 were checked beforehand by building the
  coverage testbench alone there, which emitted `&&`, and both coverage checks passed. A
  one-line change to the locked testbench (`cfg_request current = new;` at line 634) would avoid
  it;
- two surviving mutants of the locked testbench in control logic: the reset term of the AXI W
  register's clock-gate enable held off, which the second testbench's `reset_pins` run catches
  (the W pins then keep the last beat through a core reset), and the push term held high in word
  9 of the h2b order FIFO, which then loads that word whenever the write pointer selects it. That
  changes a queued side only in a full FIFO, which the 32 contexts and the head register never
  allow (at most 31 entries are queued; the second testbench's `order_fill` run holds it at 31
  with the pointer on word 9 and sees no change), so no test at the ports reaches it and it stays
  a survivor. A formal proof that the FIFO never fills was tried and its induction did not close
  within 90 minutes, so it is not in `make mutant-proofs`. Survivors 16, 23 and 90 are proved
  without effect at the ports by `make mutant-proofs`;
- the RTL comparison of the routed netlist rests 8 of its 84,070 compare points on random
  cycles, among them `u_pcie_in.record_n_q[18]`, `[19]` and `table_bytes_q[1]`;
- a gate's enable reaches back up to 7 levels of logic from flops (the b2h command slots through
  the AXI master's response queue);
- the AXI master's write-data FIFO and W register sit in the central band beside the crossbar's
  readers that fill them, about 200 um from the AXI pins on the east edge (run r31's record
  gives the reason from the data flow and the outputs' slack);
- **listed miss**, as in release 1.2: the TAIL write check is not in release 2.0, whose function
  is release 1.2's; `make tail-guard` fails on its RTL with 50 errors, and `make tail-guard-fixed`
  passes. Firmware must keep TAIL moving forward and within 128 entries of HEAD on every release
  (integration notes);
- the power figures' SRAM share rests on the SRAMs' Liberty power, whose access energy the kit's
  models do not give: 76 mW of it is stated in the sign-off configuration;
- the place-and-route tool's own netlist-update command was not tried for the earlier changes
  (tools notes); the power grid has M8 straps over the SRAMs only, which the specification
  explains; the pipe 1 stage regions reach 0.14 um over the table and ring SRAMs; the timing
  views' clock-to-output arcs read up to 2.9 ps shorter than the block's own paths; the abstract
  was not tried on a routed top, and the LVS netlist was not compared with the GDS.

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
global placement to its constraints, macros and supplies (each check also shown failing on a bad
case), proves the global-placement netlist equal to the RTL, holds the placed design to the
floorplan and scan targets (and shows that check failing on a copy with five faults), shows the
SoC constraint generator refusing a constraint on an inner pin, runs the sign-off command's
early checks on it, and runs the netlist comparison of a functional change on a small case and
on that case with a copied cell left out, which it must reject, and shows the comparisons of the
timing views and of the abstract's pins rejecting their bad cases. `make model` runs the two
protocol models (outside CI). `make mutant-proofs` runs the SymbiYosys proofs that three
surviving mutants change nothing at the ports (outside CI, run r14; passed on release 2.0's
RTL). The sign-off configuration adds a second testbench
(`tests/bench/vailima_reset_fill_tb.sv`, runs `reset_pins`, `order_fill` and `reset_drop`) to the
coverage and mutant checks, since the locked testbench already has the twelve runs that the
command allows; it does not count at a release.

`make signoff` builds release 2.0 from its RTL to GDS: synthesis, the floorplan with release
1.2's pin order, the power grid, placement with the spare cells, the clock trees with the SRAM
clock gates fed from the tree, routing, the post-route repair and fill, then the hand-off views,
the pictures, the clock and clock-gate reports, the project's own scripts on the routed netlist,
the whole sign-off with the ports and pin order compared with release 1.2's layout, and the
power breakdown by group (`make power-breakdown`). `SIGNOFF_FLAGS=--release` applies the release
bars, and `SIGNOFF_FLAGS=--record` writes the run's figures into `runs/signoff.csv`; the command
takes one of the two in a run. Each flow stage is redone only when the content of one of its
inputs changes. From an empty build folder, `make -j2 signoff THREADS=8` builds release 2.0 and
rebuilds release 1.2's layout, the frozen check's start (`make release-1.2`), side by side: in
run r31 release 2.0 took 44 minutes to GDS and 52 with its views, pictures and reports, release
1.2's rebuild 65 minutes, the project's own scripts with the views comparison 10, and the
sign-off command 94 on 10 cores. A later change made on release 2.0's routed database sets
`ECO_BASE_DIR` and the other change variables of the Makefile, as releases 1.1 and 1.2 did on
theirs. `make tail-guard` runs the listed miss.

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
