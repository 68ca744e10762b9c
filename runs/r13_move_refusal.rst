Bank move refusal
=================

In release 1.0 a move request refused in the cycle in which the pending move completed left
MOVE at state 3, and only IRQ_STATUS bit 3 and PART_MAP showed the completion. Firmware that
waits for state 2 after a refusal before it asks again waited for ever. Because MOVE [7:4] and
[8] read back the last bank and side written, firmware refused a cycle or more before the
completion read state 2 once the pending move was done, and could not tell that its own request
had not been taken. The cause is in ``bank_move.sv``: a request is judged one cycle after the
register write reaches the core (``request_q``), and in the completion cycle the refusal's
assignment of state 3 came after the completion's assignment of state 2.

Failing case
------------

The ``move_race`` test was added to the ``move`` run first and run on the release RTL (commit
43b95a2). Bank A is held pending by a 1 KB packet that the UAS host does not take, and the host
is released a chosen number of cycles into the trial, while the request for bank B is queued at
cycle 40. A scan of release delays finds the first one at which B is refused, which is the delay
whose request is judged in A's completion cycle, and the completion is seen 27 cycles after the
release in every trial. The three alignments then run with the firmware's steps:

::

    move_race: release at 22, request at 40,   taken, completion seen 27 cycles after the release
    move_race: release at 23, request at 40, refused, completion seen 27 cycles after the release
    ERROR cycle 21674: move_race, judged in the completion cycle: request 1, for bank 7, reads MOVE 0x00000173, expected 0x00000176
    ERROR cycle 22874: move_race, judged in the completion cycle: request 1, for bank 7, MOVE still reads 0x00000173 after 40 polls
    ERROR cycle 23106: move_race, judged in the completion cycle: PART_MAP 0xff02, banks 1 and 7 must both be on the PCIe side
    ERROR cycle 23866: move_race, judged one cycle before the completion: request 1, for bank 7, reads MOVE 0x00000172, expected 0x00000176
    ERROR cycle 24130: move_race, judged one cycle before the completion: PART_MAP 0xff02, banks 1 and 7 must both be on the PCIe side
    ERROR cycle 24140: move_race: refusals 010 after, in and before the completion cycle, expected 011

The request judged one cycle after the completion was taken and passed.

Fix
---

MOVE read gains bit 2, set by a refused request and cleared by an accepted one, and a completion
in the cycle of a refusal leaves the state at 2. After a refusal while a move is pending, MOVE
always reaches state 2, with bit 2 still set, and firmware asks again. A refusal with no move
pending still leaves state 3. The interface description, the specification, the review table and
the table pipeline model state the rule. The model also checked the request against the pending
flag after the completion had cleared it, which accepted a request that the RTL refuses. It now
uses the flag at the start of the cycle.

Runs after the fix
------------------

On commit a27a5de, ``make lint`` and ``make reset-x`` passed (1,664 checks), and ``signoff run
--only design,bench,coverage`` and then ``--only mutants`` gave:

::

    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        17 of 17 items passed, 404 s
    PASS  coverage     3 of 3 items passed, 410 s
    PASS  mutants      2 of 2 items passed, 972 s

=========================  =================  =================
Figure                     Release 1.0        After the fix
=========================  =================  =================
``move`` run cycles        11,298             23,192
bench simulation time      7.8 s              11.8 s
lines                      100%               100% (1,943)
branches                   99.7%              99.7% (878 of 881)
mutants, all modules       28/30              28/30
mutants, control logic     16/20              16/20
=========================  =================  =================

The ``move`` run now ends with ``move_race``, whose trials each start from a fresh reset. The
uncovered branches are those of release 1.0, in ``b2h_mover.sv`` and ``h2b_contexts.sv``.

No mutant of the draw fell in the refused bit. The six survivors are those that run r07
describes: the h2b order queue's full bit, the bridge's acknowledge, and in
control logic a lost reset of ``accept_q`` in ``bank_move.sv`` (it is written every cycle from
the request register, so only a reset in the cycle after an accepted request could show it), a
lost reset in the AXI master's write clock gate, one extra table read in ``bank_list.sv`` and
the reset value of ``slot_cmd_q`` in ``b2h_mover.sv``. ``make model`` passed after the change to
the table pipeline model (ownership 3,635,136 states in 142 s, table pipeline 213,782 states in
31 s).

Not run: the netlist simulation, ``make model-faults``, and the layout, whose RTL is now older
than this change. The signed-off layout of run r11 is therefore not a layout of this RTL until
the level is rebuilt.
