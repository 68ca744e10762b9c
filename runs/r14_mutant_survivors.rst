Surviving mutants of release 1.0
================================

The sign-off command's mutant check of release 1.0 caught 28 of the 30 mutants drawn over all
modules and 16 of the 20 in control logic, within the bars, and left six survivors. Two of them
change what the ports show, and each now has a test that fails with it. The other four change
nothing that a legal environment can see at the ports. Three of these are proved with
SymbiYosys (``make mutant-proofs``, about 12 s), and the fourth is argued below. They stay
survivors for the sign-off command, which does not decide them within its own time limit, and
the mutant check now catches 28 of 30 and 18 of 20.

=======  ======================  ========================================  =========================
Mutant   Place                   Change                                    Outcome
=======  ======================  ========================================  =========================
93       ``axi_master.sv:157``   the W output gate's enable loses its      killed by ``reset_outputs``
                                 reset term
103      ``bank_list.sv:31``     ``free_count_q > 6'd1`` becomes           killed by ``last_segment``
                                 ``> 6'd0`` in bank 3
15       ``h2b_mover.sv:106``    bit 16 of ``~{1'b0, order_full_q}``       proved without effect
                                 stuck at 0
23       ``cfg_bridge.sv:109``   ``!request_q`` inverted in                proved without effect
                                 ``ack_q & !request_q``
90       ``bank_move.sv:74``     the reset of ``accept_q`` removed         proved without effect
110      ``b2h_mover.sv:568``    the reset of ``slot_cmd_q`` removed       argued without effect
=======  ======================  ========================================  =========================

The new tests were shown to kill their mutants on the sign-off command's mutated netlist of the
release, built with the command's own simulator options and the new testbench, and run once
with no mutant selected and once with the mutant (``+signoff_mutant=N``, as in
``mutants/runs/N.log.cmd``).

W payload in reset (mutant 93)
------------------------------

The W output register (``axi_w_q``) sits behind a clock gate whose enable is
``w_load | !rst_n``. Without the reset term the register clears only when the gate opens for a
load, and ``w_load`` is low while a beat waits (``axi_wvalid_q`` high, ``axi_wready`` low). A
core reset that takes effect on a waiting beat therefore leaves its data, strobes and last bit
on ``axi_wdata``, ``axi_wstrb`` and ``axi_wlast`` for one more cycle, with ``axi_wvalid``
already low. The testbench checked only the valid and ready outputs during a reset, and the
interface description did not say what the other AXI outputs read. It now does (Vailima-BDM
interface, AXI4 master): every other AXI4 output reads zero from the first ``clk_core`` edge
after the reset has taken effect.

The test ``reset_outputs`` (run ``+test=directed,reset_outputs``) applies two core resets of the
minimum length in traffic. Before the first, the AXI slave stops taking AW, W and AR, so a beat
waits at the port. Before the second, the slave takes beats at full rate. Every AXI output is
checked in each cycle of both resets after they have taken effect.

::

    no mutant     cycle 9281: core reset
                  cycle 9673: core reset
                  BENCH PASS
    mutant 93     cycle 9281: core reset
                  ERROR cycle 9283: axi outputs not zero in core reset: aw 0 0x0000000000 0 0,
                        w 0x513e31ab648fceade278653d55b2a512 0xffff 0 0, ar 0 0x0000000000 0 0
                  cycle 9673: core reset
                  ERROR cycle 9675: axi outputs not zero in core reset: ...
                  BENCH FAIL

Last free segment of a list (mutant 103)
----------------------------------------

A bank hands out its first 32 segments from its never-used counter and pops its free list
after that. A pop reads the next pointer of the head, except for the last free segment, after
which the list is empty. The mutant reads it there too, in bank 3 only. The read keeps the bank
busy until it returns and takes a slot of the table port, so a free into the bank in that time
waits, and the bank's free count and the side's credit rise a few cycles late. Counts, data and
order are unchanged. The earlier runs check counts and data, which the mutant keeps, and none
compared timing while a bank ran at its last free segment.

The test ``last_segment`` (run ``+test=reuse,last_segment``) uses the mirrored method of run r07.
Each side in turn, from a fresh reset on the same ``clk_ctl`` phase, keeps two banks (2 and 3,
or 10 and 11), moves its other six away and receives 32 KB in 4 KB packets while the AXI slave
answers each write burst after 1,000 cycles. Inbound data then fill both banks, and the
segments that a write response frees are allocated again at once, so the banks keep reaching
their last free segment. The specification's symmetry rule requires the two runs to show the
same port and AXI activity cycle for cycle. Without a mutant they do, with 563 changes on each
side for seeds 1 to 4.

::

    no mutant     last-segment runs: 563 and 563 port changes
                  BENCH PASS
    mutant 103    ERROR cycle 35406: UAS and PCIe last-segment runs differ: 464 and 563 port changes
                  ERROR cycle 35406: UAS and PCIe last-segment runs differ at change 104:
                        cycle 1804 0x0000003802 against cycle 1802 0x0000003802
                  BENCH FAIL

Order queue full bit (mutant 15)
--------------------------------

The h2b engine keeps the arrival order of inbound records in 16 entries with a thermometer of
the occupied ones. Bit 16 of ``first_free`` equals ``order_full_q[15]`` and is used only in
``shift_first[15]``, the place of a record pushed while the order is full and one record is
popped. The mutant forces it to zero, which would store a PCIe record as UAS. The order holds
one entry for each record in the two stream-in packet queues, which hold 8 each and take a
push only when not full, even in a cycle with a pop. A full order means both queues are full,
so no record can be pushed then.

``tests/proofs/h2b_order_room.sby`` checks the unchanged ``h2b_mover`` with both packet queues
built as in ``stream_in``. The contexts, walker and writer are cut out, so their outputs are
free. The contexts' intake is assumed to take only a side that is offered and one side at a
time, which the record selection of ``h2b_contexts`` gives. k-induction with z3 proves that the
thermometer counts exactly the queued records, marks as many PCIe entries as the PCIe queue
holds, and never meets a push while full. The mutated term is therefore zero in the design
too, and both versions compute the same next state in every cycle. A cover reaches a full order
with a pop at step 9, and with queues of 9 entries the proof fails at step 9.

::

    [build/proofs/h2b_order_room_prove] summary: successful proof by k-induction.
    [build/proofs/h2b_order_room_full] summary:   reached cover statement ... step 9
    [build/proofs/h2b_order_room_deep_queue] summary:   failed assertion ... h2b_order_room.sv:132 ... step 9

Bridge acknowledge (mutant 23)
------------------------------

The mutant clears the bridge's acknowledge in the first core cycle that sees it together with
the request, rather than once the request has fallen. The request rises only at ``clk_ctl``
edges, and the register file answers exactly two core cycles after the request, from two
registers that the core reset clears. The acknowledge therefore rises at the core edge in the
middle of a ``clk_ctl`` cycle, and the request falls at the next edge, which is a ``clk_ctl``
edge. The mutant clears the acknowledge at that same edge, one core cycle early, while the
request is already low and before a new request can be taken.

``tests/proofs/bridge_ack.sby`` places the bridge and its mutated copy side by side in
multiclock mode, with ``clk_ctl`` derived from ``clk_core`` as the interface gives it, both
reset synchronizers, reset pins low at the start and each reset at its minimum length, access
inputs that change at ``clk_ctl`` edges, and the register file's two-stage answer shared by
both. PDR proves every port of the two bridges equal in every step once both domains have been
reset. A cover reaches a completed write. With a three-cycle answer the same check fails at
step 35 on ``done_valid`` and ``regs_request``, which shows what the mutant would do with a
slower register file.

::

    [build/proofs/bridge_ack_prove] DONE (PASS, rc=0)
    [build/proofs/bridge_ack_access] summary:   reached cover statement ... step 31
    [build/proofs/bridge_ack_slow_answer] summary:   failed assertion ... bridge_ack.v:198 ... step 35

Bank move accept reset (mutant 90)
----------------------------------

Without its reset, ``accept_q`` takes ``request_q && !refuse`` in reset too. ``request_q`` is
reset, so ``accept_q`` is zero from the second edge of any reset, and the two versions differ
only in the first cycle of a reset. In that cycle ``accept`` and ``move_mask`` reach only the
buffer manager's credit and allocation logic, whose registers are held in reset like every
other core register, and the ports show the reset values.

``tests/proofs/bank_move_accept.sby`` starts both versions of ``bank_move`` from any state in
reset and allows resets of two cycles or more (the specification asks for eight). PDR proves
every output equal whenever the reset is inactive. A cover reaches a completed move at step 6.
With resets of one cycle the check fails at step 1, because the mutant can then accept a move
that the reset cancelled.

::

    [build/proofs/bank_move_accept_prove] DONE (PASS, rc=0)
    [build/proofs/bank_move_accept_move] summary:   reached cover statement ... step 6
    [build/proofs/bank_move_accept_short_reset] summary:   failed assertion ... bank_move_accept.sv:88 ... step 1

Burst slot command reset (mutant 110)
-------------------------------------

``slot_cmd_q[i]`` is read only by ``s1_cmd_q <= slot_cmd_q[r_id]`` when an R beat with ID
``i`` is accepted. The interconnect is reset with the core, so outstanding bursts are forgotten
on both sides, and AXI returns R beats only for an outstanding AR of the same ID. Every AR that
the b2h engine issues takes its ID from ``slot_pick_q`` in the ``issue_fire`` cycle that also
writes ``slot_cmd_q[slot_pick_q]``. Each read therefore returns a value written since the last
core reset, and the reset value is never used. No other logic reads the register. A test would
need an R beat that the interconnect may not send. This one is argued and not proved, because a
proof would need a model of the AXI slave around the whole b2h engine.

Result
------

``signoff run signoff/vailima_bdm.toml --only design,bench,coverage -j 3`` on commit 7dac2bd:

::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        17 of 17 items passed, 336 s
    PASS  coverage     3 of 3 items passed, 341 s
    SIGNOFF PARTIAL vailima_bdm (not signed off): 3 passed; not run: lock, mutants, gatesim, ...

==============================  ===============  ===============  ============  ============
Run                             Cycles, before   Cycles, now      Time, before  Time, now
==============================  ===============  ===============  ============  ============
``directed,reset_outputs``      9,090            13,402           0.44 s        0.61 s
``reuse,last_segment``          22,234           35,818           0.63 s        1.75 s
all twelve runs                                                   9.7 s         10.7 s
==============================  ===============  ===============  ============  ============

Times are the simulator's wall time per run as the sign-off command logs it, before for release
1.0 and now for commit 7dac2bd. The same check repeated on commit bb188cc, which changes only
the proofs and the documents, passed again with 9.6 s over the twelve runs (306 s for the
check), so the wall time varies by about 1 s with the machine's load.

Lines stay at 100% and branches at 99.7%. The mutant check, run alone on the same commit
(``--only mutants -j 3``, 662 s), drew the same mutants as the release, and the new runs caught
mutants 93 and 103 with the lines shown above.

::

    PASS  mutants      2 of 2 items passed, 662 s
          note: survivor 15 (all): rtl/h2b_mover.sv:106: bit 16 of '~{1'b0, order_full_q}' stuck at 0 ...
          note: survivor 23 (all): rtl/cfg_bridge.sv:109: '!request_q' inverted in 'ack_q & !request_q' ...
          note: survivor 90 (control): rtl/bank_move.sv:74: ... in the logic of u_bufmgr.u_move.accept_q
          note: survivor 110 (control): rtl/b2h_mover.sv:568: ... in the logic of u_ring_b2h.g_b2h.u_mover.slot_cmd_q

===============  ============  ============
Testbench        All modules   Control
===============  ============  ============
release 1.0      28/30         16/20
commit 7dac2bd   28/30         18/20
===============  ============  ============

The netlist simulation was not run on the new testbench. The next whole sign-off run does that.
