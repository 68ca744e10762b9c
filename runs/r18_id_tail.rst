ID revision and TAIL check of release 1.2
=========================================

Release 1.2 was to fix two faults of release 1.1 as a change in metal on its spare cells. The
ID register (Vailima-BDM interface, Registers, row ID) read 0x5644_4D01 on both earlier
releases, so firmware could not tell whether MOVE bit 2 reported refusals. TAIL writes were not
checked (Vailima-BDM interface, Outcomes where requests meet, Descriptor rings and engines, row
"TAIL written while the engine runs"), so a TAIL moved back to or behind HEAD while the engine
held the entry at HEAD let HEAD pass TAIL, and the engine took stale descriptors. Release 1.2
fixes the ID alone. The TAIL check stays open as a listed miss.

Failing cases on release 1.1
----------------------------

The ``id_revision`` and ``tail_guard`` tests were written first and run on release 1.1's RTL
(commit 5d931c4, with ``+error_limit=200``). ``id_revision`` gave 9 errors and ``tail_guard``
50, among them:

::

    ERROR cycle 28: id_revision: ID reads 0x56444d01, expected 0x56444d03
    ERROR cycle 1398: tail_guard, h2b TAIL 129 ahead, ring empty: HEAD 0x00, wrote 0x81, reads 0x81, expected 0x00
    ERROR cycle 1478: tail_guard, h2b TAIL equal to HEAD, 1 pending: HEAD 0x00, wrote 0x00, reads 0x00, expected 0x01
    ERROR cycle 11036: tail_guard, b2h TAIL moved back to HEAD with an entry held: HEAD 0x01, wrote 0x01, reads 0x01, expected 0x04
    ERROR cycle 11900: axi AR at 0x5200008000 of 16 beats outside every b2h command
    ERROR cycle 11904: tail_guard, b2h moved back to HEAD with an entry held: HEAD 0x05 passed the expected TAIL 0x04 (TAIL reads 0x00)
    ERROR cycle 12504: tail_guard, b2h moved back to HEAD with an entry held: 2 AXI reads of stale entry 4 at 0x5200008000
    ERROR cycle 15694: tail_guard, h2b moved back to HEAD with an entry held: HEAD 0x14 passed the expected TAIL 0x11 (TAIL reads 0x0f)

Of the 50, 34 are refused writes read back as taken and 8 come from the held-entry cases. The
rest are AXI reads of stale entries and the packets sent from them.

ID fix
------

ID reads 0x5644_4D03, whose low byte is the revision. In this run the new value was
``ID_VALUE`` itself (commit 2eb50d7). For the metal change the revision bits were then set behind
the read multiplexer instead (commit 389829a), with the same value at the registers; run r19 has
the layout. ``id_revision`` passes in the directed run.

TAIL check taken back out
-------------------------

The check of commit d5db1fb (a new TAIL taken only 1 to 128 entries ahead of HEAD) could not be
made at timing in metal. In the layout trials of the change on release 1.1's routed database it
needed 58 to 228 spare gates across many clusters, and every mapping missed timing:

=============================================  ===================
Mapping onto the spare gates                   Slack at SS (ps)
=============================================  ===================
first mapping, the best                        -675
packed at one place                            -1891
NAND/NOR decomposition mapped for delay        -2114
packed and decomposed                          -4923
=============================================  ===================

The slack is that of the path from the register write data to TAIL against the 943 ps period
of ``clk_core``. ``reg_file.sv`` is therefore release 1.1's file with the new ID value (commit
2eb50d7). The reference model keeps the TAIL rule, off unless ``+tail_rule`` is given.
``tail_guard`` left the contexts run, and ``directed_registers`` again expects the TAIL write
0xA5 to read back as 0xA5, as on release 1.1.

``make tail-guard`` (``tb/tail_guard.mk``) runs ``tail_guard`` alone with the simulator and the
rule on, and fails on release 1.2's RTL with the same 50 errors:

::

    ERROR cycle 1378: tail_guard, h2b TAIL 255 ahead, ring empty: HEAD 0x00, wrote 0xff, reads 0xff, expected 0x00
    ERROR cycle 1398: tail_guard, h2b TAIL 129 ahead, ring empty: HEAD 0x00, wrote 0x81, reads 0x81, expected 0x00
    ERROR cycle 1478: tail_guard, h2b TAIL equal to HEAD, 1 pending: HEAD 0x00, wrote 0x00, reads 0x00, expected 0x01
    50 errors
    BENCH FAIL
    make: *** [tb/tail_guard.mk:22: tail-guard] Error 1

``make tail-guard-fixed`` runs it on a copy of the RTL in the build folder whose
``reg_file.sv`` is that of commit d5db1fb, and passes:

::

    FIGURE cycles 17130
    BENCH PASS

The sign-off command's compiled testbench of this run gives the same 50 errors for
``+test=tail_guard +tail_rule``. Without ``+tail_rule``, ``tail_guard`` stops at once with
``tail_guard: the model's TAIL rule is off, run with +tail_rule``.

Regression
----------

On commit d946381 (release 1.2's RTL, with the testbench, model and bench runs of this change),
``signoff run --only lock,design,bench,coverage,mutants`` on 6 cores gave:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        17 of 17 items passed, 274 s
    PASS  coverage     3 of 3 items passed, 283 s
    PASS  mutants      2 of 2 items passed, 907 s
    figures: bench_cycles=16390 bench_to_back_end_beats_per_cycle=0.948 bench_to_host_beats_per_cycle=0.948
      bench_split_to_back_end_beats_per_cycle=1 bench_split_to_host_beats_per_cycle=0.968
      bench_in_step_to_back_end_beats_per_cycle=0.945 bench_in_step_to_host_beats_per_cycle=0.943

=================================  =================  =================
Figure                             Release 1.1 (r16)  Release 1.2
=================================  =================  =================
bench runs passed                  12 of 12           12 of 12
workload, each way                 0.948              0.948
lines covered                      100%               100%
branches not covered               3                  3
mutants, all modules               28/30              28/30
mutants, control logic             18/20              18/20
=================================  =================  =================

``id_revision`` takes the directed run's last 400 cycles (13,402 to 13,802). The three
branches left uncovered are those of release 1.0, in ``b2h_mover.sv`` and ``h2b_contexts.sv``.
The four surviving mutants are those of run r14 (15 in ``h2b_mover.sv``, 23 in
``cfg_bridge.sv``, 90 in ``bank_move.sv`` and 110 in ``b2h_mover.sv``), none of them in the
register file. Run r14 proves three of them and argues the fourth to change nothing at the
ports, so no test can kill them, and ``make mutant-proofs`` passed again on this RTL. ``make
lint`` passed, and ``make reset-x`` gave 1,664 checks passed.

Unchecked
---------

The layout of release 1.2 was not built here; run r19 holds its frozen, equivalence, timing and
gate-level figures. ``tail_guard`` runs in the
simulator outside the sign-off command, and neither make target is part of ``make test``.
``make model`` and ``make model-faults`` were not run, since neither protocol model changed.
