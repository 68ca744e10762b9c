# Vailima-BDM

Vailima-BDM is the bridge data mover of a portable SSD controller. It moves data between a UAS
stream port, a PCIe-tunnel stream port and the flash back end's 128-bit AXI4 master through a
64 KB buffer of sixteen 256x128 SRAM banks, with a buffer manager, two descriptor-ring engines
and a 6x16 crossbar. It is implemented flat on ASAP7 at 1.06 GHz (943 ps) with a yield-approved
subset of the cell library. The design is described in [the specification](doc/plan.rst),
[the interface](doc/interface.rst), [the integration notes](doc/integration.rst) and
[the design review](doc/design_review.rst).

![Release 2.2: the routed cells by unit, with the clock gates marked](doc/gates.png)

The picture is drawn by `make gates_image` from the routed layout of run r40 (commit ea61bcd,
with the RTL of commit c99e538): the sixteen banks in two rows with their channels, the table and ring SRAMs
in the east column and the pass-through corridor with its two stage regions, the routed cells
coloured by unit and the 687 clock gates in black. The routed layout of the same run is in
[doc/layout.png](doc/layout.png), and release 1.2's placed cells by unit in
[doc/units.png](doc/units.png).

**Status.** Release 2.2 is signed off: its whole sign-off (run r40, commit ea61bcd, with the
RTL of commit c99e538) gave **SIGNOFF PASS** with 29 checks passed, and its figures are in
`runs/signoff.csv`. The project's own scripts on the routed netlist passed in the same run. Its
throughput holds 0.9 beats per cycle in each direction with 12 to 16 banks at round trips up to
480 cycles, and each bank's host class is round-robin again. The pending list is empty, but
release 2.2 is not released: the release run (`make release`) has not been made, and cell area
and the standard cells' power are missed, as in release 2.1. Release 2.1 (run r35) is the last
release. The figures below are release 2.2's from run r40; the commits after ea61bcd change
documents and run records only.

## Targets

Release 2.2's figures from the sign-off of run r40 (commit ea61bcd), with release 2.1's run r34
in brackets; the runs and the closure records are in [runs/](runs/index.rst).

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput to back end and host, 16 banks | >= 0.9 beats per cycle in each direction | AXI R, host output and AXI W at least 0.980, 0.981 and 0.932 in the second testbench's seven rate runs (0.901, 0.926 and 0.924 in five); the locked testbench's workload 0.987 and 0.992 (0.962 and 0.960), its split run 1.000 and 0.999 | run r40; specification, Throughput |
| Throughput, 12 banks | the same; the architects accept 12 to 16 banks | AXI R, host output and AXI W at least 0.940, 0.941 and 0.926 over `make rates-12`'s 36 runs at round trips of 64 and 480 cycles | `make rates-12` on commit c99e538 |
| Standard cells' power, TT, workload | <= 40 mW | **41.73 mW, missed** (41.25) | run r40, `make power-breakdown` |
| Total power (`power_mw`) | <= 150 mW | 134.30 mW (132.73), SRAMs 92.57 mW of it, 76 mW of that stated for their access energy | run r40 |
| Cell area (`cell_area_um2`) | <= 16,400 um2 | **18,932.1 um2, missed** (18,545.1) | run r40 |
| Setup, slow corner | no worse than release 1.2's +36.5 ps, or the loss traced | func +26.5 ps (+24.5), 10.0 ps under release 1.2's, traced to the b2h engine's table pointer through the table entry's byte count (`u_ring_b2h.g_b2h.u_mover.table_bytes_q[7]`); shift +597.6 ps (+811.9) | run r40 |
| Setup, typical and fast corners | slack >= 0 | func +166.9 / +224.3 ps, shift +710.0 / +771.4 ps | run r40 |
| Hold, SS / TT / FF, both modes | >= 0 after the 8 ps uncertainty | +32.5 / +20.3 / +11.3 ps (+30.0 / +20.3 / +5.3) | run r40 |
| Ports and pin order | release 1.2's | frozen check passed against release 1.2's rebuilt layout: no port or pin order changed | run r40 |
| ID revision | 0x5644_4D03 | 0x5644_4D03 | run r40, testbench `id_revision` |
| TAIL check | TAIL refused behind HEAD or over 128 ahead | **missed**, as in release 1.2; `make tail-guard` fails with 50 errors | runs r18 and r19 |
| Outline | 46% starting utilization, aspect 1.5 | die 366.228 x 245.700 um, core 361.908 x 241.380 um (release 2.0's); 51% routed (50.6%) | run r40 |
| Cells | about 51,000 as placed (requirements' estimate) | 84,023 synthesized, 101,464 placed, 109,484 routed, of them 5,842 hold buffers and 1,501 clock buffers (79,488, 97,669, 107,003, 5,801 and 2,301); specification, Release 2.2 | run r40 |
| Macros | 22 SRAMs | 22, each behind a clock gate | run r40 |
| SLVT share | <= 32% of instances | 5.9% (7.0%) | run r40 |
| Cell list | only approved cells; the list removes every fractional-drive logic cell, clock gates included | every routed instance approved; 393 cells approved | run r40 |
| Scan chains | <= 350 flops, one clock each | 84 chains, all flushed at 10 ns, at most 349 flops a chain (341); 75 spare flops outside them | run r40 |
| Equivalence and RTL match, routed netlist | pass | pass | run r40 |
| DRC | no marker beyond a stock block's | pass (sampled windows) | run r40 |
| LVS | pins and ports on their nets | pass (connectivity only, the kit has no device deck) | run r40 |
| Static IR drop | <= 3% per rail | VDD 1.28% (8.99 mV), VSS 0.95% (6.62 mV) (0.91%, 0.89%) | run r40 |
| Clocks | port skew <= 47 ps, clock-pin slew <= 60 ps at TT | port skew 38.8 ps (40.0), clock-pin slew 40.4 ps (34.7); `clk_core` insertion 342 to 420 ps at SS (363 to 449) | run r40, `make clock-report` |
| Clock gates | enables from flops, no port input | 687 gates; worst enable +30.1 ps at SS, hold behind the gates +11.8 ps at FF (+63.1, +5.6) | run r40, `make gate-report` |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30, 2 more proved equivalent) and 80% (16 of 20) with the second testbench; the locked testbench alone, which binds at a release, catches 86.7% and 70% | run r40 |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches (99.9% and 99.5% by the locked testbench alone) | run r40 |
| Read latency | <= 6 cycles | 4 at the requester, 5 at the port | specification |

## Earlier releases

Release 2.1 (commit 68cf302, runs r34 and r35) is release 2.0 with the b2h engine's throughput
repair, the start hold of inbound packets, the stream input's assertion at the shared core reset
and the cell list without fractional-drive clock gates, in a new layout; its figures are in
brackets in the table above and in run r34's record. Release 2.0 (commit f185f37, runs r31 and r32) is release 1.2's function in a new layout that
draws less power and takes less area: its stores load through clock gates enabled from flops,
its data stores have no reset, and each SRAM is clocked only in its access cycles, all of which
release 2.1 keeps. Release 1.2 (commit 2312223, runs r23 and r24) is a change in metal alone on
release 1.1's spare cells: the ID register reads 0x5644_4D03. Release 1.1 (commit 773801b, runs r16 and r17)
fixed the bank-move refusal with a functional change on release 1.0's layout, and release 1.0
(commit bb53584, runs r11 and r12) is the first signed-off layout. `make release-1.0`,
`make release-1.1` and `make release-1.2` rebuild each of them to GDS from this checkout, taking
the release's commit out of the history into a folder of its own; in run r31, `make release-1.2`
rebuilt releases 1.0, 1.1 and 1.2 for the frozen comparison. Each release was signed off by
`make signoff` on its own commit against the limits of its time. The locked limits now hold
release 2.0's outline, so a sign-off of an earlier release against them fails `die_area_um2`
(goal 89,981 to 89,983 um2 against release 1.2's 94,007 um2) and the record check against
`runs/signoff.csv`, which holds release 2.2's figures; their figures stand in their runs'
records.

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
1.2's, and the release run and release (runs r31 and r32). Release 2.1: the b2h engine's
throughput at long round trips and beside inbound traffic, with the five rate runs of the second
testbench that fail on release 2.0's RTL (run r33); the hold of inbound packet starts that keeps
b2h moving while the hosts offer more than the back end takes; the stream input's assertion at
the shared core reset, with the `reset_drop` run; the approved cell list without fractional-drive
clock gates, with a bad case for the cell check; the specification's statement of the workload
that the throughput figure holds for; the whole sign-off of the new layout (run r34); and its
release run (run r35). Release 2.2: the inbound segments freed at their last line read, the b2h
reserve with the packet in progress, the start hold by b2h's share of the side, the waiting first
beat kept at the crossbar and the eight-beat receive FIFOs, with the second testbench's runs
`rate_long_seeds`, `rate_flood_long`, `request_hold` and `review_cases`; the design review rows
22 to 32; the placement's held port buffers, the routed change's repair on its read-back SPEF and
the audit's patience (run r37); the throughput with 12 banks at round trips up to 480 cycles
(inbound and outbound data in banks of their own while both hold segments on a side, the b2h
binding that avoids the readers' banks among six entries, the first-beat hold while both sides
have inbound packets waiting), with `make rates-12`'s 36 runs, which fail on commit 3ea7f19's
RTL and pass on commit c99e538's; the round-robin host class of each bank arbiter, with its unit
testbench (`make arbiter-check`), which fails on commit 3ea7f19's arbiter; and the whole sign-off
of the new layout (run r40). The pending list is empty.

`make signoff` runs the project's own scripts on the routed netlist, and each also runs on a
bad case that it must reject:

| Script | Routed design (run r40) | Bad case |
|---|---|---|
| scan shift | 84 of 84 chains flushed at 10 ns (28,455 flops, at most 349 a chain), 75 spare flops outside them | a chain whose scan enable is tied low |
| four-state run (DR-12) | 26 control outputs known over 64 cycles after reset | a clock gate closed through reset |
| cell list and SLVT share | every instance approved, SLVT 5.9% | a netlist with removed cells, a fractional-drive clock gate among them |
| floorplan | die and core against the frozen outline, utilization, macros, pins, chains, layers | low utilization, a flipped bank, a cut chain, a spare flop that drives a load, a grown die |
| views and abstract against release 1.2's | the same pins, buses, arcs and pin order on every edge (2,421 pins, 4,812 arcs in each corner's model) | models with a removed pin and arc and a reversed bus; an abstract with a removed, an added, a moved and two swapped pins and a changed layer (`make test`) |
| netlist comparison of a change (outside `make test`) | n/a, release 2.2 is laid out anew | a patch with a copied cell left out |

Skew and insertion delay at the port registers are judged by the sign-off command's clock
check, which the project does not duplicate; `make clock-report` gives each clock's insertion
and skew at each corner for the integration notes, and `make gate-report` the clock gates'
enable and hold slack. The level is flat, so flat cross-hierarchy timing does not apply.

Open in release 2.2:

- **cell area missed**: 18,932.1 um2 against at most 16,400 um2 (release 2.0: 16,502.3 um2). The
  128-entry b2h ring with its gates and the segment binding, whose choice among six entries reads
  the ring six times in parallel, add the most, and the eight-beat receive FIFOs 1,236 flops; no
  area attempt was made on release 2.1 or 2.2. What limits it otherwise is release 2.0's: the
  flops are most of the area and set by the RTL, the input pins' hold buffers follow from the
  derates on the clock tree's insertion against the port budgets, and the placement's buffers
  serve the stores' wide fan-outs;
- **standard cells' power missed**: 41.73 mW at the typical corner on the workload against at
  most 40 mW (release 2.0: 36.11 mW), the clock network 10.35 mW of it with 1,501 clock buffers
  (run r40). No power attempt was made;
- the routed change's second round repairs slew and capacitance with no margin, and its result
  is not timed again before the final stage (design review row 27); in run r40 it changed no net;
- surviving mutants with the second testbench (run r40): 3 of 30 in all logic, 2 more proved
  equivalent, and 4 of 20 in control logic. 17 (the h2b order queue's full bit in the
  free-context search), 25 (the bridge's acknowledge term) and 90 (the reset term of the bank
  move's accept register) are proved without effect at the ports by `make mutant-proofs`, which
  passed again on commit c99e538's RTL. 100 (the push term held high in word 9 of the h2b order
  FIFO) changes a queued side only in a full FIFO, which the 32 contexts never allow. No test
  catches 30 (bit 8 of the stream-out banks in b2h's binding hint, which costs only a bank
  choice), 94 (the binding pointer's step, which costs only throughput) or 101 (the free list's
  read threshold); each still needs a better test;
- the RTL comparison of the routed netlist rests 10 of its 89,227 compare points on random cycles
  (the owned-segment counts of the credit sum among them, run r40);
- the simulator (Verilator 5.046) emits the locked testbench's `&&` at `tb/vailima_bfm_pkg.sv:735`
  as a bitwise `&` in some folders; since the locked testbench creates its request object at its
  declaration, that no longer reaches a null handle, and CI runs `make test` in its checkout;
- the locked testbench's `move` run compares BANK_FREE read after the move may have completed, so
  an allocation on the bank's new side can fail it; an intermediate RTL of release 2.2 (commit
  0c8e979) failed it that way, the current RTL passes;
- a gate's enable reaches back up to 18 cells, buffers included, from flops (run r34): the b2h
  table-write gate through the ring's bound flags has the worst enable slack (+30.1 ps at SS in
  run r40);
- the AXI master's write-data FIFO and W register sit in the central band beside the crossbar's
  readers that fill them, about 200 um from the AXI pins on the east edge (run r31's record
  gives the reason from the data flow and the outputs' slack);
- **listed miss**, as in release 1.2: the TAIL write check is not in release 2.2; `make
  tail-guard` fails on its RTL with 50 errors, and `make tail-guard-fixed` passes. Firmware must
  keep TAIL moving forward and within 128 entries of HEAD on every release (integration notes);
- the power figures' SRAM share rests on the SRAMs' Liberty power, whose access energy the kit's
  models do not give: 76 mW of it is stated in the sign-off configuration;
- the place-and-route tool's own netlist-update command was not tried for the earlier changes
  (tools notes); the power grid has M8 straps over the SRAMs only, which the specification
  explains; the pipe 1 stage regions reach 0.14 um over the table and ring SRAMs; the timing
  views' clock-to-output arcs read up to 2.9 ps shorter than the block's own paths (run r11); the
  abstract was not tried on a routed top, and the LVS netlist was not compared with the GDS.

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

The test command is `make test`, which CI runs through `.ci/run` in its checkout. `make test` lints the RTL, runs the
sign-off command's lock, design, testbench, coverage and mutant checks, checks the cell list
against a bad netlist, runs the four-state check, synthesizes and places the design, holds the
global placement to its constraints, macros and supplies (each check also shown failing on a bad
case), proves the global-placement netlist equal to the RTL, holds the placed design to the
floorplan and scan targets (and shows that check failing on a copy with five faults), shows the
SoC constraint generator refusing a constraint on an inner pin, runs the sign-off command's
early checks on it, shows the comparisons of the timing views and of the abstract's pins
rejecting their bad cases, and runs the bank arbiter's unit testbench (`make arbiter-check`) on
the RTL and on a bad arbiter whose host class serves the stream output first, which it must
reject (`make arbiter-check-negative`). `make model` runs the two
protocol models (outside CI). `make mutant-proofs` runs the SymbiYosys proofs that three
surviving mutants change nothing at the ports (outside CI, run r14; passed again on release
2.2's RTL of commit c99e538). The sign-off configuration adds a second testbench (`tests/bench/vailima_reset_fill_tb.sv`,
runs `reset_pins`, `order_fill`, `reset_drop`, the seven rate runs `rate_long_4k`,
`rate_long_2k`, `rate_long_both`, `rate_short_both`, `rate_flood`, `rate_long_seeds` and
`rate_flood_long`, `request_hold` and `review_cases`) to the coverage and mutant checks, since
the locked testbench already has the twelve runs that the command allows; it does not count at a
release. `make rates-12` runs the second testbench's rate test with 12 banks, 36 runs that
differ in reset length, register-write timing and data (outside CI, about two minutes).

`make signoff` builds release 2.2 from its RTL to GDS: synthesis, the floorplan with release
1.2's pin order, the power grid, placement with the spare cells, the clock trees with the SRAM
clock gates fed from the tree, routing, the post-route repair and fill, then the hand-off views,
the pictures, the clock and clock-gate reports, the project's own scripts on the routed netlist,
the whole sign-off with the ports and pin order compared with release 1.2's layout, and the
power breakdown by group (`make power-breakdown`). `SIGNOFF_FLAGS=--release` applies the release
bars, and `SIGNOFF_FLAGS=--record` writes the run's figures into `runs/signoff.csv`; the command
takes one of the two in a run. Each flow stage is redone only when the content of one of its
inputs changes. From an empty build folder, `make -j2 signoff THREADS=8` builds the release and
rebuilds release 1.2's layout, the frozen check's start (`make release-1.2`), side by side: in
run r31 release 2.0 took 44 minutes to GDS and 52 with its views, pictures and reports, release
1.2's rebuild 65 minutes, the project's own scripts with the views comparison 10, and the
sign-off command 94 on 10 cores. Run r34, which started with release 1.2's rebuild in place, took 13 minutes from synthesis to detailed routing, 16 more to the sign-off command, and 91 minutes of sign-off on 10 cores; run r39's sign-off took 105 minutes, 56 of them in the timing audit, and run r40's 92 minutes with the project's own scripts beside it. `make tail-guard` runs the listed miss.

The change stage on a routed database is not part of release 2.2's build or of CI, since
release 2.2 is laid out anew. A later change sets `ECO_BASE_DIR` and the other change variables
of the Makefile. The cell change (`flow/eco_change.tcl`) ran at commit 773801b for release 1.1,
the metal change (`flow/eco_metal.tcl`, `flow/eco_metal_route.tcl`, `flow/splice_routes.py`,
`flow/eco_metal_finish.tcl`) at commit 2312223 for release 1.2, and the netlist comparison of a
change (`scripts/eco_diff.py`, with `make eco-diff-case` and `make eco-diff-negative`) at both.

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
