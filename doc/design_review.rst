Design review
=============

The plan was reviewed against the requirements before design work. Each finding below has the
case that failed, its severity, the fix now in the specification, and the testbench run or flow
check that covers it. Testbench runs are named by their ``+test`` argument.

First review
------------

=====  ========  ===============================================  =================================  ===========================
No.    Severity  Failing case                                     Fix                                Covered by
=====  ========  ===============================================  =================================  ===========================
1      serious   with plain round-robin over six requesters,      two arbitration classes with the   ``workload``, ``split``
                 every host access to the bank that h2b reads     back end first and promotion of a
                 costs h2b a cycle, and h2b fell to 0.83 to 0.5   host request after 16 cycles;
                 lines per cycle                                  allocation avoids busy banks
2      serious   one descriptor per 256 B packet needs about      descriptors describe commands;     ``workload`` (256 B PCIe
                 0.9 register writes per control cycle            h2b matches packets to 16          packets)
                                                                  contexts per side by tag
3      serious   an inbound packet and a b2h command on one       packets at most 4 KB; b2h hands    ``reserve``
                 side could each hold segments the other needs,   over each packet when written and
                 and a 64 KB b2h command deadlocked alone         keeps a 32-segment reserve; a
                                                                  side keeps two banks
4      serious   under traffic a bank always holds live           two-phase move: the bank leaves    ``move``
                 segments, so a move that needed an empty bank    allocation at once and changes
                 was refused for ever                             side when its segments are free
5      serious   a read error mid-command sent bad data or        stop, drain, free the packets not  ``axi_error``
                 leaked segments                                  handed over, post an error
6      serious   free lists in an unreset SRAM gave an unknown    never-used counter per bank; the   ``resets``,
                 head at the first allocation                     list is read only after 32 uses    ``reset_minimum``,
                                                                                                     gate-level runs from
                                                                                                     random starts
7      serious   a push and a pop, or two pops within the read    one list operation in flight per   ``reuse``, ``random``, the
                 latency, handed out a segment still in a chain   bank; a pop waits for its read;    table pipeline model
                                                                  a free counts after its write
8      serious   the kit's SRAM models OR a write into the old    the project's own SRAM models      ``reuse``
                 word, so reused lines read back wrong
9      serious   a core reset alone left AXI bursts half sent     the core reset is the stream and   ``resets``,
                 and let the configuration slave accept a write   AXI ports' interface reset;        ``reset_alone``,
                 that the register file dropped                   ``cfg_`` ready low during it       ``reset_crossing``
10     serious   the floorplan regions added up to more than      widths re-budgeted to the core     floorplan check in CI
                 the core width
11     minor     the ring macros have no byte mask, so a 32-bit   128-bit staging register written   ``directed``
                 write would clobber its neighbour                to the ring in one cycle
12     minor     a synchronous reset never reached registers      the reset is part of every clock   four-state simulation
                 behind a gate that is off during reset           gate's enable
13     minor     a divided ``clk_ctl`` ran at 20 ns in shift      ``clk_ctl`` is its own 10 ns       shift mode sign-off, scan
                 mode                                             clock in shift mode                shift simulation
14     minor     16 um channels with 2 um halos left rows too     17 um channels, halo at most 1 um  tap rule of the early
                 narrow for taps                                                                     sign-off run
15     minor     reading "three-input stack" as three inputs      remove AOI and OAI cells with a    cell-list script and its
                 dropped AO and OA cells and kept AOI211          three-deep series stack            failing-netlist test
16     minor     one 128 B burst per segment covered only about   bursts of up to four segments      ``workload``
                 140 cycles of latency
=====  ========  ===============================================  =================================  ===========================

Second review
-------------

=====  ========  ===============================================  =================================  ===========================
No.    Severity  Failing case                                     Fix                                Covered by
=====  ========  ===============================================  =================================  ===========================
R1     serious   read bursts of one command returning out of      a packet is handed over only when  ``reorder``
                 order handed packet 1 to the host before         whole and after every earlier
                 packet 0                                         packet of its command
R2     serious   a one-beat packet's record was pushed before     the record is pushed only after    ``contexts``, ownership
                 its line write was granted, so h2b could read    the last line write is granted     model
                 the old line                                     and the last entry written
R3     serious   skew between the ``clk_core`` and ``clk_ctl``    the integration notes bound the    constraints, timing
                 ports was unbounded, so the bridge could fail    port skew and the constraints add  sign-off
                 hold                                             it to the inter-clock uncertainty
R4     serious   a core reset during a configuration access left  the slave's response state is on   ``resets``,
                 the master waiting for a response                the control reset; a cancelled     ``reset_crossing``
                                                                  access answers SLVERR
R5     serious   a 17th h2b command's data was dropped as         HEAD counts opened descriptors;    ``contexts``
                 unmatched while all contexts were busy           firmware sends data only after
                                                                  HEAD has passed the descriptor
R6     serious   an idle writer's spare segment blocked a bank    a spare in a leaving bank is       ``reserve``, ownership
                 move and, at two banks, the b2h reserve          returned; the spare counts         model
                                                                  towards the reserve
=====  ========  ===============================================  =================================  ===========================

After release 1.0
-----------------

This fault was found in the released design, and its fix changed the register interface.

=====  ========  ===============================================  =================================  ===========================
No.    Severity  Failing case                                     Fix                                Covered by
=====  ========  ===============================================  =================================  ===========================
A1     serious   a move request refused in the cycle in which     MOVE bit 2 reports a refusal, and  ``move_race``
                 the pending move completed left MOVE at state    a completion in the cycle of a
                 3, so firmware waiting for done after a          refusal sets the state to done
                 refusal waited for ever, and one refused a
                 cycle earlier read done as if it had been taken
=====  ========  ===============================================  =================================  ===========================

After release 1.1
-----------------

These faults were found in release 1.1. Release 1.2 fixes the first in metal and leaves the
second open.

=====  ========  ===============================================  =================================  ===========================
No.    Severity  Failing case                                     Fix                                Covered by
=====  ========  ===============================================  =================================  ===========================
B1     serious   ID read 0x5644_4D01 on releases 1.0 and 1.1,     fixed in 1.2: the low byte of ID   ``id_revision``
                 although MOVE bit 2 changed meaning in 1.1, so   counts releases and reads 0x03,
                 firmware could not tell which rule applied       and 0x01 means MOVE bit 2 may not
                                                                  be relied on
B2     serious   TAIL written at or behind HEAD while the engine  open: a TAIL write taking effect   ``tail_guard`` with
                 held the entry at HEAD let HEAD pass TAIL, and   only 1 to 128 entries ahead of     ``make tail-guard``, a
                 the engine took up to 255 stale descriptors      HEAD is specified for a later      listed miss on 1.2;
                 (b2h read them over AXI and sent their packets   release. In metal on release       ``make tail-guard-fixed``
                 to the hosts)                                    1.1's spare gates its path missed  on the RTL with the check
                                                                  the period by 675 ps at best, so
                                                                  firmware must keep TAIL moving
                                                                  forward and within 128 entries
                                                                  of HEAD
=====  ========  ===============================================  =================================  ===========================

Release 2.0
-----------

The release 2.0 change (power and area recovery in a new layout of the same function) was
reviewed against the requirements, the specification, the RTL and the constraints of release
1.2, hunting failures in ordinary operation, at limits and mode changes, and against the budgets.

=====  ========  ===============================================  =================================  ===========================
No.    Severity  Failing case                                     Fix                                Covered by
=====  ========  ===============================================  =================================  ===========================
17     serious   the registers that drive the AXI pins load on    every register that drives a pin   ``reset_alone``,
                 every free cycle from the queue's read entry:    keeps its reset, and one that      ``resets``,
                 without a reset the pins show the last burst     copies a store to a pin loads      ``reset_minimum`` on the
                 during a core reset, and with one they load the  only on a pop                      RTL and the routed
                 unreset entry 0 in the first cycle after it                                         netlist, four-state run
18     serious   a receive-FIFO word enabled by the port's valid  gate enables come from flops       slow-corner setup with
                 and ready puts the block's worst path, from      only: a FIFO word is enabled by    both stream ports'
                 ``pcie_in_tvalid``, on a clock gate's enable,    its one-hot write pointer and      budgets, and the worst
                 whose clock arrives early                        not-full                           gate-enable slack (run r27)
19     serious   the area removed from release 1.2's outline      release 2.0's outline is derived   floorplan check on the
                 leaves about 43.6% starting utilization, below   again at its RTL freeze at 46%     placed design; the
                 the 46% that sizes the core                      and an aspect of 1.5; the central  central band at global
                                                                  band is judged at global route     route (run r27)
20     serious   shorter data paths and gated branches bring      hold is at least 0 after the 8 ps  sign-off hold at the fast
                 fast-corner hold near the flow's 8 ps repair     uncertainty at every corner        corner in both modes
                 margin, so "no worse than +10.6 ps" is missed    and mode; slow-corner setup keeps  (run r27)
                 by design                                        release 1.2's margin or the loss
                                                                  is traced
21     serious   the SRAMs' Liberty power charges every clock     each SRAM is clocked through a     power breakdown of
                 edge whatever ``ce_in`` is, so 142 mW is a       gate opened in its access cycles;  release 1.2 (run r25)
                 floor for any change of enables                  the SRAMs' saving is reported      and of release 2.0
                                                                  apart from the standard cells'     (run r27)
=====  ========  ===============================================  =================================  ===========================

Release 2.2 review
------------------

The release 2.2 change (inbound segments freed at their last line read, the b2h reserve counting
the packet in progress, and the start hold bounded by b2h's share of the side) was reviewed
against the requirements, the specification and the changed RTL, working segment counts at
sides of two, three, four and eight banks, bank moves, held AXI channels, a stalled host output,
write errors and core resets. The first two findings were against an intermediate version of
the change and were fixed before its layout.

=====  ========  ===============================================  =================================  ===========================
No.    Severity  Failing case                                     Fix                                Covered by
=====  ========  ===============================================  =================================  ===========================
22     serious   h2b reads a burst's lines only after its AW      a burst's lines are read as the    ``review_cases``, W within
                 handshake, so WVALID waits for AWREADY, which    W FIFO allows; a segment whose     200 cycles with AWREADY
                 AXI4 forbids a master; with a slave that waits   last line is read waits, tagged    held and the inbound data
                 for WVALID before AWREADY the first write burst  with its burst, until that         still held in the credits
                 hangs and the side fills                         burst's AW is taken
23     serious   at two or three owned banks, or during a move    on a side of two or three banks a  ``review_cases``, b2h
                 from four, a host writing faster than h2b        first beat is also held once b2h   beside a host writing
                 drains the side starves b2h: at 64 segments      has been refused 16 cycles in a    every cycle at two and
                 its last 4 KB grant needs no finished inbound    row while finished inbound         three banks, each b2h and
                 data waiting, and at 96 the hold releases when   packets wait, until b2h is         inbound packet within
                 free and b2h's segments reach 32                 granted                            4,000 cycles
24     minor     at four banks two packets waiting for AW and a   the specification no longer        ownership model with
                 third in progress leave a b2h packet refused     claims it; on a side of two or     ``AW_HELD``
                 with 31 free segments until AW moves, against    three banks b2h may wait for
                 the claim that inbound data waiting for AW hold  inbound data that wait for AW
                 nothing b2h needs
25     minor     the integration notes, the model's rule list     restated from the new rules and    ``make model``, the rate
                 and the Throughput figures predate the change    the release's rate runs            runs at 16 and 12 banks
=====  ========  ===============================================  =================================  ===========================

The release's second change (the host class serving the stream output first, and a receive FIFO
of eight beats) and the routed change's two repair rounds were then reviewed by reading the RTL,
the testbenches, the ownership model and the flow scripts, with starvation, bank moves, widths
and clock gates checked. That review ran no simulation or layout.

=====  ========  ===============================================  =================================  ===========================
No.    Severity  Failing case                                     Fix                                Covered by
=====  ========  ===============================================  =================================  ===========================
26     serious   with round-robin in the host class, a bank's     the stream input's receive FIFO    ``make rates-12``, ``make
                 stream input and stream output take turns, and   holds eight beats; the fixed       arbiter-check``, the second
                 with 12 banks the stream output lost about a     order that served the stream       testbench's rate runs at 16
                 quarter of its cycles and the host output fell   output first is replaced by        banks
                 to 0.80 to 0.87                                  round-robin again and by rows 28
                                                                  to 30
27     minor     the routed change's slew round repairs with no   open: listed in the README; in     final report and sign-off
                 margin and is not timed again; a net just under  run r38 the round changed no net   of run r38
                 the limit there can fail sign-off
=====  ========  ===============================================  =================================  ===========================

The RTL's second change for release 2.2 (commits 0f89ec5 and c99e538) follows the 12-bank rate
runs. Monitors added to a copy of the RTL counted, for each crossbar requester, the cycles in which
it asked, was granted or lost and to which requester, the b2h engine's refusals at the reserve, and
each side's segments by holder. These rows come from those runs; no separate review was held.

=====  ========  ===============================================  =================================  ===========================
No.    Severity  Failing case                                     Fix                                Covered by
=====  ========  ===============================================  =================================  ===========================
28     serious   with 12 banks and a 480-cycle round trip the     while both flows hold segments on  ``make rates-12``
                 stream-out port of b2h's side lost about a       a side, inbound data take a third  (``long_both``,
                 fifth of its requests to h2b's reads, the        of its banks and outbound data     ``flood_long``), the second
                 stream-in port and b2h's writes; its backlog     the rest; b2h's binding avoids     testbench's rate runs at 16
                 filled the side, and b2h moved 0.84 to 0.90      only the readers' banks and        banks
                 beats a cycle                                    chooses among the next five
                                                                  entries, not three
29     serious   with both hosts sending on every cycle, inbound  on a side of fewer than eight      ``make rates-12``
                 packets waiting for h2b held up to half of a     banks the ports hold first beats   (``flood_long``, ``flood``)
                 12-bank side, and b2h was refused at the         while finished inbound packets of
                 reserve in about 70% of its requests             32 segments or more wait on both
                                                                  sides
30     minor     with two inbound banks on a side, a stream-in    the port takes another free bank   ``make rates-12``
                 port whose banks h2b was reading waited behind   of its side unless its first       (``short_both``, ``flood``)
                 it, and AXI W fell to 0.897 in one 64-cycle run  beats are held; each allocation
                                                                  client rotates past its own last
                                                                  bank
31     minor     a receive FIFO of 16 beats gave AXI W about      the FIFO stays at eight beats      synthesis of commit
                 0.01 more but needs about 2,400 flops, more                                         0f89ec5: 34 flops more than
                 than the 84 frozen scan chains of at most 350                                       commit 3ea7f19
                 flops can take
32     serious   with each flow held to its banks at all times,   a flow keeps to its banks only     the locked testbench's
                 a side with inbound traffic alone kept it to     while the other flow holds         ``split``, ``reserve`` and
                 three of its eight banks, and the locked         segments on the side, and the      ``last_segment`` runs
                 testbench's split run gave the back end 0.812;   banks mirror in the two halves     (commit c99e538)
                 with the inbound banks at other places in the
                 two halves, the reserve and last-segment runs
                 found the sides' activity different
=====  ========  ===============================================  =================================  ===========================
