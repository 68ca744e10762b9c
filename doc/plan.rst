Vailima-BDM specification
=========================

Vailima-BDM is the bridge data mover of a portable SSD controller. It moves data between two
host-side stream ports and the flash back end through a shared 64 KB buffer. The UAS port
serves a USB device controller speaking UAS, and the PCIe port serves a USB4 or Thunderbolt
adapter tunneling PCIe. Both host controllers sit outside the block. The back end is reached
through a 128-bit AXI4 master on the system interconnect. Firmware configures the block over
a 32-bit AXI4-Lite slave at half the core clock.

The block is implemented flat on ASAP7 at 1.06 GHz (943 ps) with the yield-approved cell list.
The port and register level behaviour is specified in the interface description
(Vailima-BDM interface). This document gives the function of every unit, the pipeline, the
buffer organisation, resets, clocking, scan and the floorplan.

Units
-----

============  ============================  ==================================================
Unit          Instances                     Contents
============  ============================  ==================================================
stream_in     u_uas_in, u_pcie_in           receive FIFO, spare segment, line writes, table
                                            entries, inbound packet queue
stream_out    u_uas_out, u_pcie_out         outbound packet queue, chain walk, line reads,
                                            transmit FIFO, segment release
buffer        u_bufmgr                      segment table (two 256x64 macros), never-used
manager                                     counters, free lists, partition map, bank moves,
                                            credits, allocation
ring_engine   u_ring_h2b, u_ring_b2h        128-entry descriptor ring (two 128x64 macros),
                                            command contexts or packet cutting, bursts,
                                            completions
axi_master    u_axi                         AW, W, B, AR and R channels, W data FIFO
xbar          u_xbar                        six requester ports, a two-class arbiter per
                                            bank, bank muxes, read return buses
sram_bank     g_bank[0..15].u_bank          one 256x128 macro and its read data register
cfg_slave     u_cfg                         AXI4-Lite slave on clk_ctl
cfg_bridge    u_bridge                      request and acknowledge between clk_ctl and
                                            clk_core
reg_file      u_regs                        registers, in the core domain
pass_pipe     u_pass0, u_pass1              two clk_flash register stages of 272 bits
reset_sync    u_rst_core, u_rst_ctl,        two-stage reset synchronizer per clock domain
              u_rst_flash
============  ============================  ==================================================

The SRAMs, clock gates and synchronizers are used only through wrappers (``sram_bank``,
``table_ram``, ``ring_ram``, ``clock_gate``, ``reset_sync``). Every other cell is inferred.

Data flow
---------

Descriptors describe commands, not packets. Firmware writes a descriptor as four 32-bit words
into a staging register of the engine. The fourth word writes the 128-bit entry into both ring
macros in one cycle. Writing the ring's tail pointer starts the engine. Every AXI burst of either
engine holds at most 32 beats (512 B) of one packet and never crosses a 4 KB boundary.

Inbound (host to back end)
   An h2b descriptor opens a command context (side, tag, system address, byte count). Each
   side has 16 contexts. A descriptor is taken from the ring only when a context of its side
   is free, so the ring's head pointer counts the opened descriptors. Firmware must let the
   host send a command's data only after the head has passed that descriptor.

   A stream-in port writes each beat as one 16-byte line into its current segment. It holds one
   spare segment at all times, which becomes the current segment at the first beat of a packet
   and after every eighth line. A segment's table entry is written when the segment is full or
   at tlast, once the following segment is known. After the last line write of a packet has
   been granted and its last table entry written, the port pushes a packet record (head segment,
   tag, byte count) into its inbound queue. An inbound packet is at most 4 KB.

   The h2b engine takes the records of both sides in arrival order, finds the open context of
   that side and tag (the first opened if two match), and writes the packet's chain to the
   context's current address in AXI write bursts. The address then advances by the packet's
   byte count rounded up to 16, and the remaining count falls by the byte count. A segment is
   freed once the read of its last line has returned and the AW of that line's burst has been
   accepted. Its data are then in the W FIFO, and while the interconnect holds the address the
   inbound data keep their segments. A burst's lines are read as soon as the W FIFO has room, so
   W never waits for AWREADY. The command
   completes when the remaining count reaches zero or below and every burst of it has its
   response. A context whose remaining count has reached zero takes no further packets and only
   waits for its responses. A packet for its side and tag then goes to another open context of
   that side and tag, or is dropped and counted as a packet with no open context. A packet with
   no open context, or one that arrived longer than 4 KB, is freed and reported as an error. An
   oversize packet's record closes at 4,096 bytes, and the port drops the rest of its beats up to
   tlast.

   Completions of both sides are posted in ring order, so the contexts of a side form a circular
   list in opening order, and the oldest open context of either side posts first.

Outbound (back end to host)
   A b2h descriptor names the side, tag, byte count, system address and maximum packet size
   (128 B to 4 KB). The b2h engine takes one command at a time, cuts it into packets, allocates
   segments from the side, issues AXI read bursts, and writes the R beats into the segments. It
   takes the next command once every read burst of the current one has been issued, while fewer
   than eight commands that it has taken are without a completion. A packet is handed to its
   side's stream-out port when all its lines are written and its table entries are in place, and
   only after every earlier packet of the command has been handed over. Read data can return
   out of order across IDs, so this ordering rule keeps the packets of a command in order at the
   host. The stream-out port sends the lines with the tag and tlast, and frees each segment after
   its last line has been read.

   The engine keeps its allocated segments in a ring of 128 entries (16 KB) and releases a
   packet's entries when the packet is handed over, so that 16 read bursts of 512 B stay
   outstanding behind a partly written 4 KB packet. An entry's segment is granted ahead of its
   read burst, but fixed only by the entry's first beat. That beat may take instead the segment
   of one of the next five unbound entries of the same command, in a bank that no reader (the
   stream-out ports and h2b) is using or about to use, so that the engine's writes seldom meet
   the reads of the same bank. A table entry is written once its segment and the following one are fixed.

   The b2h engine allocates only while its side's free segments, the stream-in port's spare and
   the segments of the port's packet in progress come to more than 32. The packet in progress,
   at most 4 KB, can therefore always complete. On a side of two or three banks b2h may have to
   wait for inbound data that wait for AW, so an interconnect that holds AW until reads complete
   would stop b2h there.

   While the b2h engine has a command that still needs segments, each stream-in port holds the
   first beat of a packet once its side's free segments and b2h's segments on that side come to
   fewer than 192 (the 128-entry ring, a packet in the stream-out port and the reserve). Inbound
   data that arrive faster than h2b writes them out therefore leave b2h what it needs on both
   sides, including the side that its next command uses. On a side of fewer than eight banks the
   bound is the side's segments less 64, so that inbound data can always hold two 4 KB packets.
   That leaves b2h too little on a side of two or three banks, so there the port also holds first
   beats once b2h has been refused at the reserve for 16 cycles in a row, while finished inbound
   packets wait for h2b, and lets them go as soon as b2h is granted again. On a side of fewer
   than eight banks both ports also hold first beats while finished inbound packets of 32
   segments or more wait for h2b on each side: h2b then has two 4 KB packets of work, and hosts
   that offer more than h2b writes out leave the segments to b2h. A request that the port already
   presents to the crossbar is not withdrawn by the hold.

Throughput
   With 16 bursts outstanding in each direction, 12 to 16 banks and the reset partition, at
   least 0.9 beats per cycle are sustained in each direction for this workload. The interconnect
   keeps its readies high, answers each address handshake after a fixed round trip of up to 480
   core cycles (the first R beat, or B), and returns a burst's R beats back to back. b2h commands
   alternate between the sides, each large enough to keep the engine busy, with packets of 1 KB,
   2 KB or 4 KB. Inbound packets of the same sizes arrive on both ports, each port offering up to
   0.475 beats per cycle, or both ports offering a beat in every cycle. Both stream outputs keep
   tready high. The second testbench's rate runs measure this workload with 16 banks over 8,000
   cycles after 3,000 cycles of warm-up.

   ================  ==========  ======  ==================  ======  ========  ======
   Run               Round trip  Packet  Inbound per port    AXI R   Host out  AXI W
   ================  ==========  ======  ==================  ======  ========  ======
   rate_long_4k      480         4 KB    none                0.984   0.984     n/a
   rate_long_2k      480         2 KB    none                0.984   0.985     n/a
   rate_long_both    480         4 KB    0.475               0.983   0.986     0.945
   rate_long_seeds   480         4 KB    0.475, six seeds    0.983   0.986     0.932
   rate_short_both   64          1 KB    0.475               1.000   1.003     0.946
   rate_flood        64          4 KB    1 (every cycle)     0.996   0.994     0.995
   rate_flood_long   480         4 KB    1 (every cycle)     0.980   0.981     0.995
   ================  ==========  ======  ==================  ======  ========  ======

   The 16-bank figures are run r40's. ``rate_long_seeds`` gives the lowest figure of its six
   seeds in each column; a figure above 1 counts beats that the port had buffered before the
   window. ``make rates-12`` runs the bench on a copy of the RTL with 12 banks: each case several
   times, run N with seed N for the inbound pattern and the data and with phase N-1, which
   lengthens the reset and moves the register writes. The table below gives the lowest figure of
   each case's runs on commit c99e538.

   ===============  ==========  ======  ================  ====  ======  ========  ======
   Case, 12 banks   Round trip  Packet  Inbound per port  Runs  AXI R   Host out  AXI W
   ===============  ==========  ======  ================  ====  ======  ========  ======
   long_both        480         4 KB    0.475             8     0.965   0.970     0.931
   flood_long       480         4 KB    1 (every cycle)   8     0.940   0.941     0.978
   short_4k_both    64          4 KB    0.475             4     0.976   0.989     0.926
   short_both       64          1 KB    0.475             4     0.990   0.998     0.928
   flood            64          4 KB    1 (every cycle)   12    0.986   0.989     0.985
   ===============  ==========  ======  ================  ====  ======  ========  ======

   What holds the rates with 12 banks: the allocation's banks for each flow keep the stream-out
   port of b2h's side clear of h2b's reads and of the stream-in port, the b2h binding keeps b2h's
   writes off the readers' banks, and the first-beat hold while both sides have inbound packets
   waiting keeps hosts that offer more than h2b writes out from taking b2h's segments.

Buffer organisation
-------------------

The buffer has ``NUM_BANKS`` single-port banks of 256 lines of 16 B (16 banks, 64 KB). A bank
holds 32 segments of 128 B. A segment number has 9 bits, with the bank in bits 8 to 5 and the
slot in bits 4 to 0. The line address within a bank is the slot followed by the line number
within the segment.

Segment table
   One 64-bit entry for each of the 512 segments, in two 256x64 macros. Banks 0 to 7 use the
   first macro and banks 8 to 15 the second, so two table operations on different halves
   proceed in the same cycle.

   =====  ======  ===========================================================
   Bits   Field   Meaning
   =====  ======  ===========================================================
   8:0    next    following segment of the chain (when last is 0)
   16:9   tag     stream or TLP tag of the packet
   24:17  bytes   valid bytes in this segment, 1 to 128
   25     side    owner side (0 UAS, 1 PCIe)
   26     last    last segment of its packet
   63:27          zero
   =====  ======  ===========================================================

Free lists and never-used counters
   Each bank has a never-used counter and a free list threaded through the table's next field,
   with head and count registers. Allocation takes segment ``bank * 32 + counter`` while the
   counter is below 32, and pops the list after that. No table entry is therefore read before it
   was written, and credits are right from the first cycle after reset. A bank has at most one
   list operation in flight. A pop waits until its head read has returned, and the bank is not
   offered for allocation meanwhile. A free pushes the segment at the head by writing its entry,
   and the segment counts as free only once that write is done.

Allocation
   Each flow has its own banks on a side: inbound data (the stream-in ports) the banks whose
   place in their half of the banks is a multiple of three (0, 3, 6 and 8, 11, 14 with 16 banks;
   0, 3 and 6, 9 with 12), outbound data (b2h) the others. A flow keeps to its banks while the
   other flow holds segments on the side (b2h holds or allocates segments there, or inbound data
   hold more than the port's spare), and otherwise may take any bank of the side. A flow's reader
   then seldom meets the other flow's writer or reader. Allocation rotates, for each client past
   its own last bank, over the banks of the requesting side that are owned, not leaving and not
   empty. It takes the first of these that holds: one of the flow's banks that no other
   requester uses now or will use next (the current and next segment of each chain walk and of
   each writer); for a stream-in port whose first beats are not held, any such bank of the side;
   one of the flow's banks; any bank of the side.

Partition and bank moves
   At reset the lower half of the banks belongs to the UAS side and the upper half to the PCIe
   side. A move request marks the bank as leaving, which takes it out of allocation and out of
   its side's credit count at once. The move completes when all 32 segments of the bank are
   free and no list operation is in flight. The bank then changes side and the move status
   reads done. A writer whose spare segment lies in a leaving bank returns it and takes
   another, so an idle port never holds a move back. A move is refused for an invalid bank,
   for a bank already on the requested side, while another move is pending, or when it would
   leave a side with fewer than two banks. A refusal sets the refused bit of the move status and
   the state refused, and an accepted request clears the bit. A pending move that completes in
   the cycle in which a refusal is judged sets the state to done, so after a refusal while a move
   is pending the state always reaches done, and the refused bit tells firmware to ask again.

Credits
   A side's credit counter (``uas_credit``, ``pcie_credit``) is the number of free segments in
   the banks that the side owns and that are not leaving. It is computed by a pipelined sum and
   lags events by at most three cycles. Credits are advisory, and ``tready`` remains the flow
   control. After reset a side's credit reads 32 segments per bank until its stream-in port has
   taken its spare, and 32 per bank less one from then on while the side is idle. The spares are
   granted one a cycle, UAS first, so the UAS credit drops in the fourth cycle after the reset
   and the PCIe credit in the fifth.

Symmetry
   The two sides follow the same rules through the same pipeline stages. From reset, with 16
   banks and the reset partition, the same requests on either side with the other side idle give
   the same port and AXI activity in the same cycles, for requests that begin in the fourth cycle
   after the reset or later. Before that the PCIe spare arrives a cycle after the UAS spare. After
   bank moves the allocator's state can differ between the sides, so the activity can differ
   too.

Crossbar and pipeline
---------------------

The six requesters are the two stream-in ports and the b2h engine (writers), and the two
stream-out ports and the h2b engine (readers). A host requester may use only the banks of its
own side. The b2h and h2b requesters may use every bank.

Each requester port holds a two-entry request queue whose head is the request register, so its
ready signal comes from registers. Each bank's arbiter grants in one cycle under the partition
mask. The back-end class (b2h, h2b) is served ahead of the host class (the four ports), by
round-robin within each class. A host request that has waited 16 cycles joins the back-end
class. Plain round-robin over six requesters would hold h2b below 0.9 lines per cycle, because
every host access to the bank that h2b is reading costs it a cycle. At one bank the host class
holds at most the stream input and the stream output of the bank's side, which take turns
while both ask; the allocation's banks for each flow keep such meetings rare, and the input's
receive FIFO of eight beats absorbs most of its waits.

=====  ===================================================================  =====================
Cycle  Action                                                               Where
=====  ===================================================================  =====================
A      the request register drives its bank's arbiter, which grants; the    arbiters in the
       grant returns to the port, which moves the request into its access   middle of the bank
       register and pops the queue; the bank's select is registered         field
B      the registered select drives the bank's address, write data and      bank channel
       enable muxes; the SRAM captures them at the end of the cycle
C      the SRAM reads; its output is registered beside the bank             bank channel
D      the bank register drives the return bus of the reader that was       spine
       granted; the reader registers the line
=====  ===================================================================  =====================

A read therefore returns at the requester port 4 cycles after its request was accepted, with no
contention. A stream-out port adds one output register, so a line reaches ``uas_out_tdata`` 5
cycles after its request. Both figures are within the six cycles that the block may take from a
port request to port data. A write is visible to every read granted after it.

Each reader has one 128-bit return bus, an AND-OR of all banks' read registers. Each writer
broadcasts its access register along the spine. The registers on these paths have clock gates,
and every clock gate's enable includes its domain's synchronous reset, so gated registers reset
too.

Descriptors, contexts and completions
-------------------------------------

=======  =======  =============================================================
Bits     Field    Meaning
=======  =======  =============================================================
39:0     addr     system address, 16-byte aligned (bits 3:0 are ignored)
63:40    count    command byte count; a zero count completes at once with OK
71:64    tag      stream or TLP tag
72       side     0 UAS, 1 PCIe
75:73    mps      b2h only: maximum packet size 128 << mps bytes (6 and 7: 4 KB)
95:80    id       command id, returned in the completion
=======  =======  =============================================================

Other bits are reserved and ignored. Completions are posted in ring order, from a 16-entry queue
per engine, with status 0 (OK), 1 (an AXI response was not OKAY) or 2 (h2b: a packet exceeded
the command's remaining bytes, and the whole packet was written). A command with both faults
posts status 1.

Ring pointers
   HEAD and TAIL are 8-bit values, the ring index and a wrap bit. The engine fetches the entry at
   HEAD while HEAD differs from TAIL, holds it until its mover can take it, and then advances
   HEAD. Release 1.2 takes every TAIL write with byte 0 strobed, as releases 1.0 and 1.1 do.

   A later release is to take a TAIL write only if the new TAIL is 1 to 128 entries ahead of
   HEAD, that is (TAIL - HEAD) modulo 256 lies in 1 to 128, with HEAD as it reads in the cycle in
   which the write takes effect. Any other write would leave TAIL as it was, and firmware would
   see the refusal when TAIL reads back its old value. TAIL equal to HEAD is refused because the
   engine may already hold the entry at HEAD and would take it, and HEAD would then pass TAIL and
   run on through up to 255 stale entries. The rule needs no new register bit. It is not in
   release 1.2, which is a change in metal on release 1.1's spare cells. Mapped onto the spare
   gates the check takes 58 to 228 of them across many clusters, and its path from the register
   write data to TAIL misses the 943 ps period by 675 ps at the slow corner in the best of the
   layout trials.

Error handling
--------------

On a read error response the b2h engine issues no read of the command later than the cycle after
it takes the failing beat, and at most four reads issued before then can still appear on the AR
channel afterwards, from the AXI master's address queue. The engine waits for the command's
outstanding bursts, frees the segments of every packet not handed over, and posts status 1. It
takes no further command and issues no read of another command until those segments are free.
The packets already handed over are whole and correct. On a write error response the h2b engine
finishes the command and posts status 1. An inbound packet without an open context,
or longer than 4 KB, is freed and counted in the error registers, and no command is affected.

Rules from the protocol models
------------------------------

Segment ownership and the buffer manager's table pipeline were model-checked before the buffer
manager was written. The models, what they leave out and their counterexamples are described in
Protocol models. They settled these rules:

- A stream-in record and a b2h hand-over wait until every line write of the packet has been
  granted and every table entry write is done.
- A stream-in spare whose bank is leaving is returned and replaced. The spare counts towards the
  b2h reserve, and the reserve test uses the exact free count of the side's owned banks that are
  not leaving, less a grant still in the output register, plus the spare and the segments of the
  port's packet in progress. A count that lags in either direction either breaks the reserve or
  stops a 4 KB packet one segment short at a side of two banks, so the packet's count falls to
  zero as soon as its closing beat is presented.
- A b2h burst ends at the end of its packet.
- A move request while another move is pending is refused, and the pending move goes on. The
  request sets the refused bit and state 3, or state 2 if the pending move completes in the
  cycle in which the request is judged. From the cycle after a request is registered,
  allocation masks the bank. The bank's free segments leave the credit count in the cycle the
  move is accepted, and a free into that bank in the same cycle is not added to the credits.
- A segment is freed only after every line write and table write to it is done.
- Allocation decides from candidates computed a cycle earlier, so a bank is never granted in two
  consecutive cycles, and two pops on one bank are at least four cycles apart. The pop's table
  read has the highest priority and is issued in the cycle after the grant, free pushes come
  next, and client reads and writes last.
- A table read returns three cycles after acceptance and a table write is done two cycles after
  acceptance. Each client can issue one table request every two cycles.

Resets
------

Each clock domain has its own active-low reset input, synchronized by two flops of that clock.
The synchronized reset asserts two edges after the input falls and releases two edges after it
rises. Every register then resets synchronously. ``test_mode`` holds the synchronized resets
inactive.

===============  =========================  ==================================================
Reset            Minimum length             Clears
===============  =========================  ==================================================
``rst_core_n``   8 ``clk_core`` cycles      every core register: buffer manager, rings,
                                            contexts, AXI master, stream ports, register file,
                                            the core half of the bridge
``rst_ctl_n``    4 ``clk_ctl`` cycles       the AXI4-Lite slave and both halves of the bridge
``rst_flash_n``  4 ``clk_flash`` cycles     both pass-through pipes
===============  =========================  ==================================================

The minimum covers the two synchronizer stages and one clearing edge, with margin, and for the
core reset also two ``clk_ctl`` edges, because the bridge's control half must see it.

``rst_core_n`` is also the interface reset of the ``uas_``, ``pcie_`` and ``axi_`` ports. The
host controllers and the interconnect port are reset with it, as AXI requires of a shared
reset, so outstanding transactions are forgotten on both sides. While the core domain is in
reset, no stream or AXI port accepts a transfer or presents one, the credits read zero, and the
AXI4-Lite slave accepts no address. An AXI4-Lite access that the slave has accepted and that the
core reset cancels is answered with SLVERR, and a response already presented is held until it
is accepted. A control-clock reset alone clears only the AXI4-Lite interface and the bridge. A
flash reset alone clears the pass-through pipes, whose outputs read zero until new data arrive.

Identification
--------------

The ID register reads 0x5644_4D03. Its low byte is the revision, which moves when firmware can
see a difference: release 1.0 reads 0x01, and release 1.1, built before this rule, also reads
0x01 where it should have read 0x02. Release 1.2 reads 0x03. Release 2.0 changes the layout and
the power, not what firmware sees, so it keeps 0x03. A revision of 0x03 or more tells firmware that MOVE bit 2
reports a refused move request. With 0x01, firmware must not rely on it, since on release 1.0
MOVE bit 2 reads 0 after a refusal. No release so far checks TAIL writes.

A later change made in metal alone moves the revision to a higher value that only sets bits, so
0x07 and then 0x0F. The revision bits are set behind the read multiplexer, whose output is kept
as a net, so setting a further bit takes one gate on that bit, while clearing a bit would take
the constant out of logic that other registers share.

Reset tests
-----------

The testbench checks the resets in four tests that run in this order in one testbench run,
``+test=reset_minimum,reset_alone,reset_crossing,resets``, because the sign-off command allows
twelve runs in all. Each test after the first starts from a reset of all three domains. The run starts every register of the block at a random value (the
simulator's random initialization), so ``reset_minimum``, which must come first, applies the
first reset to a random state. The testbench holds the block's assertions off until the
synchronized core reset has asserted, because the synchronizers can report either level before.

Every reset pulse is measured at its pin in cycles of its own clock and compared with the length
that the test asked for. Before each reset in traffic the testbench checks that both stream
inputs are sending, packets are due on both stream outputs and AXI reads and writes are
outstanding. Outcomes are checked against the reset rules above and the interface description
(Vailima-BDM interface, Outcomes where requests meet). In the table, the first cycle after a reset is the first
rising edge of its clock at which the synchronized reset is inactive.

====  ==================================  ====================  ========================================  ======
Item  Case                                Tests                 Checked                                   Status
====  ==================================  ====================  ========================================  ======
1     core reset alone in traffic, with   ``reset_alone``,      stream and AXI ports idle and credits     passes
      a register read in flight           ``resets``            zero during the reset; the read answered
                                                                as item 10 says; every register at its
                                                                reset value after it; traffic then
                                                                completes
2     control reset alone in traffic,     ``reset_alone``,      the slave idle during the reset; the      passes
      with a register write in flight     ``resets``            write lands whole or not at all; core
                                                                registers, completions and traffic
                                                                unaffected
3     flash reset alone in traffic        ``reset_alone``,      pass-through outputs zero from the reset  passes
                                          ``resets``            until new data have passed; register
                                                                access and traffic unaffected
4     access in the first cycle after     ``reset_alone``,      beats offered on both stream inputs in    passes
      the core reset                      ``reset_minimum``     that cycle are taken (dropped and
                                                                counted, as no context is open); a
                                                                register read or write waiting at the
                                                                slave is taken after the reset and sees
                                                                reset values
5     access in the first cycle after     ``reset_alone``,      a register read or write presented in     passes
      the control reset                   ``reset_minimum``     that cycle gets its own answer, never
                                                                that of an access the reset cut
6     access in the first cycle after     ``reset_alone``,      the beat on each pass-through input in    passes
      the flash reset                     ``reset_minimum``     that cycle reaches the outputs two
                                                                cycles later
7     all resets together at their        ``reset_minimum``     every register at its reset value, idle   passes
      minimum lengths, from the random                          credits and free counts, items 4 to 6,
      start                                                     then traffic on both sides in both
                                                                directions
8     each reset alone at its minimum     ``reset_minimum``     core: a value other than the reset value  passes
      length                                                    in IRQ_ENABLE, PART_MAP (after a bank
                                                                move), the staging words, CPL_COUNT and
                                                                ERR_COUNT, all back at reset values;
                                                                control: a read response presented and
                                                                not accepted is dropped, core registers
                                                                keep their values and ``cfg_irq``
                                                                returns; flash: as item 3
9     all resets together at their        ``reset_minimum``     as item 7                                 passes
      minimum lengths, in traffic
10    core reset falling in each          ``reset_crossing``,   OKAY with the old value if the response   passes
      ``clk_core`` cycle of a register    ``resets``            was presented before the reset acted;
      read and of a register write, from                        SLVERR if the address was taken before
      before the address to after the                           and the response not presented, or if it
      response, with the response taken                         was taken at the first ``clk_ctl`` edge
      at once and held                                          of the reset; OKAY with reset values if
                                                                taken after the reset; no address taken
                                                                later in the reset; a write not answered
                                                                OKAY after the reset leaves no trace
11    control reset falling in each       ``reset_crossing``,   an answered write has landed; a write to  passes
      ``clk_ctl`` cycle of a register     ``resets``            DESC_W3 advances DESC_INDEX once or not
      read and of a DESC_W3 write                               at all, and not later; the next access
                                                                gets its own answer
12    flash reset falling, and rising,    ``reset_crossing``    the beat is at the outputs two cycles     passes
      in each ``clk_flash`` cycle around                        after its input exactly when the reset
      one beat in the pass-through                              acts after that cycle or ends before the
      stages                                                    first stage takes the beat, and in no
                                                                other cycle
====  ==================================  ====================  ========================================  ======

Only the first reset of the run acts on a random state. The later ones act on the state that
the tests leave. The sign-off command's gate-level simulation repeats every run from three
random starts and from all ones.

ID and TAIL tests
-----------------

``id_revision`` ends the run ``+test=directed,reset_outputs,id_revision``. ``tail_guard``
checks the TAIL rule of a later release and is in none of the bench runs, because release 1.2's
RTL does not have the rule and the bench runs must pass on the released RTL. It stays in the
testbench as a listed miss. ``make tail-guard`` runs it alone on the current RTL with the
reference model's rule switched on by ``+tail_rule``, and fails on release 1.2. ``make
tail-guard-fixed`` runs it on a copy of the RTL whose register file has the check, and passes.
Without ``+tail_rule`` the model takes every TAIL write, as the RTL does, and ``tail_guard``
reports an error at once. The status column gives the outcome on release 1.2's RTL. The writes
that the rule takes behave the same with or without it.

====  ==================================  ====================  ========================================  ========
Item  Case                                Tests                 Checked                                   Status
====  ==================================  ====================  ========================================  ========
1     ID read at each byte address and    ``id_revision``       0x5644_4D03 every time; with revision     passes
      after a write with each strobe                            0x03 or more, a refused move sets MOVE
                                                                bit 2
2     TAIL writes against a still HEAD    ``tail_guard``        refused, TAIL keeps its value: equal to   listed
      (engine disabled), each engine,                           HEAD on an empty ring and with entries    miss
      HEAD at 0x00 and at 0xF8                                  pending, 1 and 64 behind, 129 and 255
                                                                ahead, a write without the byte 0
                                                                strobe; taken: 1, 2, 12 and 128 ahead,
                                                                and across the wrap of the 8-bit value
3     the entries up to TAIL taken        ``tail_guard``        HEAD stops at TAIL after 12, 128 and 108  passes
                                                                entries and after 12 across the wrap;
                                                                one completion for each, none for the
                                                                stale entries past TAIL
4     TAIL moved back to HEAD and 1       ``tail_guard``        both writes refused; the held entry and   listed
      behind it while the engine holds                          the rest up to the old TAIL taken, HEAD   miss
      the entry at HEAD (b2h waiting                            never past TAIL, no AXI read of the
      for AR, h2b with 16 contexts open)                        stale entries, no completion after
5     TAIL moved back to HEAD + 1 while   ``tail_guard``        write taken; the held entry taken, HEAD   passes
      b2h holds the entry at HEAD                               stops at the new TAIL, no AXI read or
                                                                completion of the two entries withdrawn
====  ==================================  ====================  ========================================  ========

Second testbench
----------------

A second testbench top, ``vailima_reset_fill_tb``, drives the block with the main testbench's
reference model and port models and has runs of its own, because the main testbench's twelve
runs are fixed: ``+test=reset_pins``, ``+test=order_fill`` and ``+test=reset_drop`` below, and
the seven rate runs of the Throughput paragraph (``rate_long_4k``, ``rate_long_2k``,
``rate_long_both``, ``rate_long_seeds``, ``rate_short_both``, ``rate_flood``,
``rate_flood_long``). A rate run fails when AXI R or the host output moves fewer than 0.9 beats
per cycle, or AXI W does with inbound traffic, and it also compares every packet and write beat
with the model. ``request_hold`` keeps the UAS side at two banks with inbound packets, b2h and h2b
on them, so that the start hold rises while first beats wait at a full crossbar queue, and fails
on the stream input's ``request_held`` assertion. ``review_cases`` holds AWREADY and requires W
within 200 cycles while the credits still show the inbound data, then runs b2h beside a host that
writes in every cycle on sides of two and three banks, where every b2h packet and every inbound
packet must come within 4,000 cycles of the one before. The synchronized core reset asserts at the second ``clk_core`` edge after ``rst_core_n``
falls, so the payload pins are checked from the third edge until the edge at which the
synchronized reset releases, that is in seven cycles of a reset of the minimum length.

====  ==================================  ====================  ========================================  ======
Item  Case                                Tests                 Checked                                   Status
====  ==================================  ====================  ========================================  ======
1     core reset of 8 cycles after the    ``reset_pins``        every AXI output, the stream readies and  passes
      traffic has drained, with the AW,                         valids and the credits read zero in each
      W and AR registers holding the                            checked cycle; the held beat is dropped;
      last transfer (a partial last                             writes and a read on both sides then
      beat); core reset of 12 cycles on                         complete
      a one-beat burst held by
      ``axi_awready`` and ``axi_wready``
      low
2     all 32 h2b contexts opened before   ``order_fill``        OPENED and CPL_COUNT with every context   passes
      any data arrive, twice with the                           open; completions in ring order with
      sides interchanged, UAS data in                           their index, id and status; every line
      ring order and PCIe data newest                           written once with its data; OPENED,
      first; then 64 commands served                            CPL_COUNT and CPL after the drain
      oldest first, so that each
      completion lets one descriptor in
3     core reset of 8 cycles with both    ``reset_drop``        no assertion fails; ``tvalid`` low with   passes
      receive FIFOs full (AXI writes                            ``rst_core_n``; stream and AXI outputs
      held by ``axi_awready`` and                               idle and credits zero in each checked
      ``axi_wready`` low), the host                             cycle; both ``tready`` back after the
      dropping ``tvalid`` in the cycle                          reset; a write on each side and a read
      in which ``rst_core_n`` falls                             then complete
====  ==================================  ====================  ========================================  ======

A host that shares the core reset drops ``tvalid`` in the cycle in which ``rst_core_n`` falls,
two edges before the synchronized reset reaches the stream inputs. The assertion that a waiting
beat is held until it is taken is therefore checked only while both ``rst_core_n`` and the
synchronized reset are high.

The h2b order queue has 32 one-bit words but never holds more than 31 sides, because a side has
at most 16 open contexts and the side of the oldest open one sits in the head register. Its full
state is therefore not reachable, and a fault that shows only in a full queue cannot be seen at
the ports. ``order_fill`` holds the queue at 31 sides while its write pointer passes every word.

Clocking
--------

``clk_core`` (943 ps) clocks every unit but the AXI4-Lite slave and the pass-through pipes. It
has one tree for the flops, the clock gates and the 22 SRAM clock pins. ``clk_ctl`` is divided by
two from ``clk_core`` outside the block, with rising edges aligned, and enters on its own port.
The bridge paths between the two are timed as synchronous, so ``clk_ctl`` has its own tree
balanced to the core tree. In test mode the SoC's clock controller bypasses its divider, and in
shift mode ``clk_ctl`` is a 10 ns clock in phase with ``clk_core``. ``clk_flash`` (1,250 ps) is
asynchronous to both and serves only the pass-through stages and their reset synchronizer, so no
path crosses between it and the other clocks.

Scan and clock gating
---------------------

Scan replacement uses the kit's SDFH flops, which have only an inverted output, so the chains
invert. Chains hold at most 350 flops, each within one clock, and the pass-through flops form
chains of their own. The first synthesis gave about 26,500 flops, so the block has
``SCAN_CHAINS`` = 84 scan inputs and outputs: five chains on ``clk_flash`` (the four pass-through
stages and the flash reset synchronizer), one on ``clk_ctl`` and 78 on ``clk_core``, which holds
about 25,200 flops, or about 323 a chain. Clock gates
take ``scan_en`` on their test enable. The reset synchronizers are scannable flops.

The chains are first stitched by location after a first global placement. Once the clock trees
are built, each clock's flops are stitched again in the depth-first order of its tree's leaves,
nearest first within a leaf, and cut into that clock's chains at near-equal lengths. Neighbours on
a chain then share a leaf buffer or clock gate, so the scan inputs see almost no skew and need few
hold buffers. A chain that would end on a synchronizer's first stage is reversed.

Cell list
---------

Synthesis, placement, the clock tree and every repair step use only the approved cell list,
generated from the installed kit's Liberty at build time. It removes every fractional-drive
logic cell (such as ``xp33``, ``x1p5`` and ``x5p33``), whatever its class, so hold buffers, clock
inverters and the clock gates ICGx2p67DC, ICGx5p33DC and ICGx6p67DC go too. The kit has no flop
or latch with a fractional drive, and its fillers (FILLERxp5 among them) have no logic and stay.
The list also removes every AOI and OAI cell with three transistors in series (three or more
input groups, or a group of three inputs, such as AOI211, AOI221 and AOI31), and every SLVT
flop, latch and clock gate. AO and OA cells stay, and nothing is added, so the kit's decks
still apply. SLVT stays at or below 32% of instances.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) a core cycle has 943 ps less 28 ps of uncertainty, with
5% derates on cells and nets. The SRAM models have a typical view only, so their 218 ps
clock-to-output is derated by 10% to 240 ps and their 50 ps setup and hold to 55 ps. The paths
that set the clock are the arbitration round trip in cycle A, the select fan-out to the bank
muxes in cycle B, and the return bus in cycle D, each up to about 300 um of wire.

Port budgets
   A port's budget is the part of the cycle taken by the logic outside the block, counted from
   the mean clock arrival at the block's port registers, with a ``BUFx4_ASAP7_75t_R`` driver and
   a 10 fF load. The block keeps the period less the budget and the setup uncertainty for its
   port register and the gates and wire between it and the pin. The outside share grows with the distance
   to the attached logic. The adjacent USB controller takes 40% of the period, the PCIe adapter
   farther away 50%, the interconnect on the east edge 45%, the AXI4-Lite master 55% of the
   half-rate clock, and the logic at each end of the pass-through buses 40%.

   ===========================  =============  ======  =======  ===========  =====
   Ports                        Clock          Period  Outside  Uncertainty  Block
   ===========================  =============  ======  =======  ===========  =====
   ``uas_``                     ``clk_core``   943     380      28           535
   ``pcie_``                    ``clk_core``   943     470      28           445
   ``axi_``                     ``clk_core``   943     425      28           490
   ``cfg_``                     ``clk_ctl``    1,886   1,040    28           818
   ``pass0_``, ``pass1_``       ``clk_flash``  1,250   500      38           712
   ``scan_en``, ``test_mode``   ``clk_core``   943     470      28           445
   ``scan_in``, ``scan_out``    chain's clock  943     470      28           445
   every port (shift)           all, 10 ns     10,000  3,000    38           6,962
   ===========================  =============  ======  =======  ===========  =====

   Times are in ps. A scan port on a ``clk_ctl`` or ``clk_flash`` chain has that clock's period
   and keeps more. Every port has a minimum delay of 0 ps, so its hold is met inside the block.
   The PCIe ports leave the block the least, and the worst setup path of run r11 enters at
   ``pcie_in_tvalid`` and ends in the PCIe receive FIFO with 37.6 ps of slack at SS.

Hold margin
   Hold is checked with 8 ps of uncertainty (48 ps between ``clk_core`` and ``clk_ctl``) and the
   5% derates. The flow repairs hold at the slow and fast corners with a further 10 ps of
   margin, after the clock trees and again on the global routes, because detailed routing and
   extraction move the figures, and once more with 8 ps on the extracted routes after detailed
   routing. In run r06, without the last repair, the fast-corner hold slack fell from +11.3 ps
   on the global routes to +6.0 ps on the extracted layout, and sign-off measured +5.7 ps at FF.
   In run r11 the flow's final fast-corner hold slack was +8.4 ps and sign-off measured +10.6 ps
   at FF, with 3,213 hold buffers, 74 of which end at scan inputs.

Floorplan
---------

The die is a rectangle 1.5 times as wide as it is tall. Its core is sized so that the cells and
macros fill 46% of it after scan replacement and taps, before any buffering, because the
crossbar is wire-bound. The widths and figures of this section are those of releases 1.0 to 1.2;
release 2.0 scales the same regions to its own outline (Release 2.0, Size and outline). From
west to east the core holds these regions:

=====================  ========  ==========================================================
Region                 Width     Contents
=====================  ========  ==========================================================
host                   54.5 um   stream ports (UAS north, PCIe south), AXI4-Lite slave,
                                 bridge, register file
bank field             201.8 um  north row of banks 0 to 7 flush with the top edge, south
                                 row of banks 8 to 15 flush with the bottom edge, and a
                                 central band with the spine and the sixteen arbiters
pass-through corridor  50.8 um   no macros; the four pass-through buses run north, with
                                 stage 1 at one third and stage 2 at two thirds of the height
macro column           16.7 um   segment table macros in the north-east, ring macros in the
                                 south-east, mirrored so that their pins face east
east                   43.9 um   buffer manager, ring engines, AXI master, AXI pins
=====================  ========  ==========================================================

The bank field and the macro column are fixed by the macros. The 151.6 um that they leave of
the 370.062 um core are shared by the host, the corridor and the east region in the proportions
of their first budget, 41, 40 and 33 um. The bank rows are 84 um tall, so the central band between them is 78.8 um high.

.. image:: density.png
   :width: 100%

The picture shows the placement density of run r11 in 10 um bins. The placed cells fill the
regions as follows (cell area over row area, fill excluded):

==========================  =========  =========  ============================================
Region                      Density    Peak bin   Holds
==========================  =========  =========  ============================================
central band                51.3%      62.4%      crossbar, arbiters, stream ports, buffer
                                                  manager, the b2h engine's west part
north and south bank rows   16 to 21%  68.1%      bank channels: muxes, read registers, hold
                                                  buffers beside the bank pins
corridor                    36.4%      69.9%      pass-through stages in their bands, and the
                                                  ring engines' logic around them
east of the macro column    19.7%      61.2%      AXI master and the ring engines beside their
                                                  SRAMs and the AXI pins
west strip                  5.5%       60.9%      port buffers and the first stream-port
                                                  registers, at the level of the pins
==========================  =========  =========  ============================================

Timing-driven placement draws the stream ports' logic east into the central band, next to the
crossbar that their data feed, so the host strip holds little beyond the port buffers, and its
north and south ends (1.6% and 3.1%) and the north-east corner (3.8%) are nearly empty. Giving
that area to the wire-bound band was tried (run r10): a host strip of 38.6 um with 21 um
channels changed neither the overflow (none in both) nor the worst gcell (120% against 119%),
and raised the share of the die above what detailed routing can fill from 2.4% to 2.9%. The
central band's height is fixed by the 84 um bank rows, so area from the strip reaches the
channels only, and the floorplan keeps its regions.

Each bank row is four pairs. A pair is a mirrored bank (pins east), a 17 um channel, and an
unmirrored bank (pins west), so both banks' pins face the channel, which holds that pair's
muxes, hold buffers and read registers. A bank is 16.72 um wide, so a pair is 50.44 um and the
bank field 201.8 um wide. The channel width is set by the taps: rows narrower than 14 um beside
a macro get none, and with a row halo of at most 1 um a side a 17 um channel keeps 15 um rows.
The cells do not set it, since in run r06 those placed in the eight channels fill 12% to 29% of
their rows. Macro origins lie on whole sites and on the M4 and M5 tracks, a 0.432 um grid (the
least common multiple of 54, 36 and 48 nm), so as placed each channel is 17.408 um and the bank
field 203.8 um. The corridor starts where the placed field ends, so it is 50.8 um wide. Its east
edge is taken before the macro column is snapped, so the pipe 1 stage regions reach 0.14 um over
the table and ring SRAMs, where no cell can stand. The macros block M1
to M4, so the spine and the corridor are the only places where those layers are free across the
block.

Each half of the corridor, 25.4 um wide, carries one 272-bit bus. Its pins at each edge (272,
and the flash clock and reset on the south edge of pipe 0) take 29% of the 926 pin positions
that M5 and M7 offer there at one track apart, and its 272 wires take 17% of the 1,631 vertical
tracks of M3, M5 and M7. Each stage region is a 14 um band across its half, and in run r11 the
cells placed in the four bands fill 31% to 35% of them.

Signals use M1 to M7. The power grid has the M1 and M2 rails under the rows, M9 straps 1.2 um
wide at a 7.5 um pitch over the whole core, and M8 straps 1.6 um wide at a 10 um pitch
over the SRAMs, which join the M9 straps into a mesh there. Via stacks run from the M9 straps
down to the rails and to the SRAMs' M4 supply pins. Each stack is four cuts wide, so that its
landing pads on M5 (366 nm) and M7 (396 nm) stay within those layers' maximum widths and off the
widths that the kit's rules bar. The M8 straps stop at the rows: a horizontal M8 strap there
would cover the other net's horizontal rails along their whole length, and no stack could reach
them. This departs from an M8 and M9 mesh over the whole core; the rows are fed by the M9 straps
alone. The static IR drop is at most 3% on each rail. The drop analysis gives each SRAM its own
Liberty power at the workload (about 3.0 mW) plus a stated macro power of 4 mW for each bank and
2 mW for each smaller macro, so a bank draws about 7.0 mW and a table or ring SRAM about 5.0 mW,
which is stricter than the 4 mW and 2 mW of the macros alone.

The M9 pitch, the distance between two straps of one net, is set by the SRAMs, which take their
supply only from stacks under M9 straps. Every SRAM must lie under at least two straps of each
net wherever the pattern falls on it. A 16.72 um SRAM holds at least (16.72 - 1.2) / pitch whole
straps of a net, rounded down, so the pitch must be at most 15.52 / 2 = 7.76 um. At 12 um a
ring SRAM could lie under one VSS strap against two VDD straps, and run r06 measured 3.84% of
drop on VSS there. The pitch is 7.5 um, so every SRAM lies under two or three straps of each net and
takes stacks of both nets in proportion to its width, and the 370.062 um core carries 49 straps
of each net, which are the block's supply pins.

RTL freeze and outline
----------------------

Release 1.0's RTL was frozen at commit cce795a, and release 2.0's is given in its own section.
From there on an RTL change needs a reason from a report, a review or a failing test. The outline
is fixed from the first synthesis at 46% starting utilization and an aspect of 1.5:

=============  =====================  =============
Outline        Size                   Area
=============  =====================  =============
die            374.382 x 251.100 um   94,007 um2
core           370.062 x 246.780 um   91,324 um2
=============  =====================  =============

The cells take 16,672 um2: 14,288 um2 as synthesized (run r05), 1,931 um2 more once the 26,490 flops are
replaced by scan flops, and 453 um2 of taps. With the 22 macros (25,321 um2) they need
41,993 / 0.46 = 91,289 um2 of core. An aspect of 1.5 gives a width of sqrt(1.5 x 91,289) =
370.04 um and a height of 246.70 um, rounded up to whole sites (6,853 x 0.054 = 370.062 um) and
rows (914 x 0.27 = 246.780 um). The cells and macros then fill 46.0% of the core. The core is
inset 2.16 um on every side, the least common multiple of the row height (0.27 um), the site
width (0.054 um) and the M1 to M5 track pitches (0.036 and 0.048 um), so that rows, sites and
those tracks keep the same grid from the die's origin.

Planned size
------------

The requirements estimated about 51,000 standard cells as placed. The frozen RTL synthesizes to
88,502 standard cells beside the 22 macros, and run r11 placed that netlist at 104,446 cells and
routed it at 109,016, without taps and fill. The planned size is therefore 105,000 standard
cells as placed and 110,000 routed. Run r06 routed the same netlist at 118,711 cells, 12,426 of
them hold buffers, before the scan chains were ordered by the clock tree's leaves.

===========  ======  ===========  =========  ======  =======  ============  =============  =======
Netlist      Flops   Clock gates  Inverters  Logic   Buffers  Hold buffers  Clock buffers  Total
===========  ======  ===========  =========  ======  =======  ============  =============  =======
synthesized  26,490  157          14,185     47,424  246      0             0              88,502
placed       26,490  157          13,831     47,549  16,419   0             0              104,446
routed       26,490  157          13,737     47,549  16,150   3,213         1,720          109,016
===========  ======  ===========  =========  ======  =======  ============  =============  =======

The routed netlist of run r11 holds these cells by unit:

========================  ======  ===========  =========  ======  =======  ============  =============  =======
Unit                       Flops  Clock gates  Inverters   Logic  Buffers  Hold buffers  Clock buffers    Total
========================  ======  ===========  =========  ======  =======  ============  =============  =======
buffer manager             1,093            8      1,461   4,043      315           303              0    7,223
h2b ring engine            5,787           68      2,802   9,627      927            70              0   19,281
b2h ring engine            3,929            6      3,085   9,125      680            15              0   16,840
stream-in ports (2)        2,190            0      2,174   2,884      557         1,046              0    8,851
stream-out ports (2)       3,898            2      1,572   6,140    1,045            60              0   12,717
crossbar                   2,301           21      1,527   8,369    6,069           421              0   18,708
bank read registers (16)   2,048           16         16   2,064       52             3              0    4,199
AXI master                 3,505           28        504   2,020    1,020           429              0    7,506
configuration                645            8        564   1,640      556           838              0    4,251
pass-through               1,088            0         23   1,632    2,210            21              0    4,974
clock, reset and scan          6            0          9       5    2,719             7          1,720    4,466
total                     26,490          157     13,737  47,549   16,150         3,213          1,720  109,016
========================  ======  ===========  =========  ======  =======  ============  =============  =======

Both tables are written by ``scripts/cell_breakdown.py`` (``make cell-breakdown``) from the
synthesized netlist and the placed DEF and routed netlist of run r11. It sorts cells by their
cell and instance names and reads no Liberty. Synthesis leaves the combinational cells unnamed,
so each of them goes to the unit that most of its loads belong to, or, where it drives only
SRAMs, to the unit of its drivers. Buffers and gates that only carry a clock, a reset,
``scan_en`` or ``test_mode`` go to the clock, reset and scan row.

Most of the difference is registers. Flops are 26,490 of the cells, most of them in storage
that the function needs at 128 bits: the AXI write-data FIFO (2,320), the stream ports' transmit
and receive FIFOs (3,514), the 32 h2b command contexts (3,528), the b2h segment ring (about
1,700), the completion queues (826), the bank read registers (2,048) and the crossbar's request,
access and return registers (1,929). The kit's flops have only an inverted output, which costs
13,737 inverters, and every register resets synchronously, which puts a gate in front of about
12,000 flops. The selects of these 128-bit stores are built from AO and OA cells (AO32 and OA332
alone make 18,458), since the cell list removes the AOI and OAI cells with three-deep stacks.
Placement adds about 16,000 buffers for slew, load and wire length, most of them on the
crossbar's spine and return buses, on the ``scan_en`` and reset trees and on the pass-through
buses. The clock trees add 1,720 buffers and hold repair 3,213, of which 74 end at scan inputs.

Release 1.1
-----------

Release 1.1 is the routed database of release 1.0 with one functional change made on it, and
with spare cells added for later changes in metal alone. The change is the MOVE register's
refused bit and the completion that wins over a refusal judged in its cycle (Vailima-BDM
interface, Outcomes where requests meet, Bank moves). The pins, the outline, the clock tree and
the place of every cell of release 1.0 are kept.

The build rebuilds release 1.0 first, in ``build/base``, from its own RTL. That RTL is the
current one with ``flow/release_1.1_rtl.patch`` taken back out, and its files must match the
checksums in ``flow/release_1.0_rtl.sha256``. The current RTL is then synthesized as usual,
and the change is found and made in two stages.

``scripts/eco_diff.py`` compares the new netlist with release 1.0's routed netlist. Registers
keep their names in both, so each register output, port and SRAM output is given the same
random patterns in both netlists, and every net gets a signature. The patterns of each input
are drawn with densities from 1/32 to 31/32, so that wide compares and one-hot selects are
reached too. A register's data input or an output whose signature differs marks the change, as
does every register that release 1.0 lacks. From each such input the new netlist's logic is
copied back, cell by cell, until it reaches a net whose signature, or its complement, some net
of the routed netlist carries. Cells of the routed netlist that are left without loads are
removed. The patched routed netlist is then proved equal to the new netlist with the registers
cut (the ABC ``cec`` command), and each point that the proof finds unequal is added to the
change until the proof passes, so no net is trusted on its patterns alone.

``flow/eco_change.tcl`` makes the patch on a copy of release 1.0's database:

1. The copied cells are placed at the middle of the placed pins they connect to, and the new
   register joins its unit's clock leaf and scan enable.
2. The fill comes out in a window of 8 um by 1.8 um around each new cell and each spare cluster.
   Every other cell is held in place while the legalizer puts the new cells into the freed
   sites, and the stage stops if a cell of release 1.0 has moved.
3. The new flop joins the chain of its clock leaf, after the nearest flop on that leaf whose
   scan output feeds the next scan input directly. The chain grows to 324 flops, within the
   350 of the scan rules.
4. The freed sites that the new cells leave are filled again, decaps first.
5. The nets whose pins changed lose their wires and are routed again. All other wires stay.
6. On the extracted routes, setup is repaired with every cell of release 1.0 held: the new
   cells are sized and buffers inserted, with a 40 ps margin. Release 1.0's slowest path has
   43 ps at the slow corner in the flow's timing, so the margin reaches only the paths that the
   change slowed. Each hold endpoint that the change leaves under 8 ps then gets a buffer in
   front of it. Each repair places, fills and routes its cells in the same way.

In run r16 the change copied 37 cells and added the refusal flop, and removed the 24 cells of
the old select tree and next-state logic that were left without loads. The setup repair added
17 buffers and the hold repair none, and 436 nets were routed again. With the spare cells,
1,056 cells were added, and none of release 1.0 was resized or moved.

A first version read every net of release 1.0 through a buffer beside the net's driver, to keep
the added load off release 1.0's paths. That buffer then stood in series with the repair's
buffers on the new logic's slowest path, and left 36 ps at the slow corner where the version
without it keeps release 1.0's 43 ps (run r15).

Spare cells
~~~~~~~~~~~

The next functional fix is to be made in metal alone, so the base layers carry spare gates. A
cluster holds 13 cells, all regular-Vt, with their inputs tied to the cluster's own tie cell and
their outputs open:

==============  =====  ============================================================
Cell            Count  Use
==============  =====  ============================================================
INVx2           2      inversion, and a buffer in pairs
NAND2x1         2      any function with the NOR gates and inverters
NOR2x1          2
AOI21x1         1      an and-or in one stage, such as an enable beside a set
OAI21x1         1      an or-and in one stage, such as a clear beside a hold
AO22x1          1      a two-way select with one inverter
OA21x2          1      an or-and with drive for a longer wire
BUFx4           1      a buffer for a new long net or a slew repair
SDFHx1          1      a state bit, on no chain, clock and scan pins tied low
TIELOx1         1      ties the other inputs
==============  =====  ============================================================

Most fixes of a state machine or a register field need a few gates of two-level logic and
perhaps a flop, which the NAND, NOR and inverter pairs build on their own. The AO and OA cells
save a level where a select or an enable is added, and the buffer carries a new net across a
region. A cluster takes 1.44 um2, and the 77 clusters 111 um2.

The clusters are spread so that every free point of the core lies within 25 um of one, which
puts neighbouring clusters at most about 50 um apart. One cluster stands in each pass-through
stage band, as a member of that band's region. The rest start from a 36 um lattice, each
point moved to the nearest free point outside the SRAMs and their 1.5 um halo, and clusters are
added at the farthest uncovered point until no free point is left uncovered:

=====================  ========
Region                 Clusters
=====================  ========
host strip             14
bank channels (8)      16
central band           18
corridor               11
stage bands (4)        4
beside the macro       3
column
east                   11
total                  77
=====================  ========

The 77 clusters hold 1,001 cells. A cluster's nearest neighbour lies 19 to 35 um away.

Release 1.2
-----------

Release 1.2 is release 1.1 changed in metal alone: it sets the revision in the ID register's low
byte (Vailima-BDM interface, Registers, row ID). Every cell of release 1.1, fill included, stays
where it is, and only the spare cells' wiring and the nets they touch change. Its build, on commit
2312223, rebuilt release 1.1 below it in ``build/base11`` and release 1.0 below that in
``build/base``. From release 2.0 on, ``make release-1.0``, ``make release-1.1`` and
``make release-1.2`` rebuild each of them to GDS from its own commit.

The register read multiplexer is built on the knowledge that one select at most is set, so a
revision bit inside it has no small equivalent in the routed netlist: copying the new read logic
of bit 1 took 42 spare gates and missed the slow corner by 352 ps. The RTL therefore keeps the
multiplexer's output as a net and sets the revision bits behind it (``REVISION_SET`` in
``reg_file.sv``), which also serves the next change of the revision.

The change is found and made in four steps:

1. ``scripts/eco_diff.py`` compares the new netlist with release 1.1's routed one as for release
   1.1, and then looks for an input pin of the routed netlist where one new gate, fed by the
   pin's old net and one signal of the new netlist, sets every register input in the pin's
   fan-out to its new value. Candidates are found on the random patterns and each is proved in
   its own cone before it is taken. The most register inputs at once come first, then signals
   that bring registers new to that logic, then the pin whose net has the fewest logic levels
   from the registers, since the slowest read paths run through the late pins.
2. The patch is mapped onto the spare cells' kinds with ABC, cone by cone, and the whole patched
   netlist is proved equal to the new netlist with the registers cut.
3. ``flow/eco_metal.tcl`` gives each gate the free spare of its kind nearest the pins it
   connects to, in a few rounds, and connects it. A used spare's inputs leave the tie net.
4. Nets that lose a pin (the tie net, and a net whose load moved) are routed anew on M2 to M4.
   Nets that only gain a pin keep their wiring, and the router extends it, never above the
   highest layer those nets already use. The routing runs in a scratch copy in which every other
   net is held as special wiring, and the touched nets' wiring is spliced back into the design
   by name. The stage then lists every layer on which a touched net gained or lost a shape.

For the revision the change drives the D input of ``_112087_`` (an AND4 of the read logic of
bit 1) with its old net ANDed with the inverted select of ID, through three spare gates of
cluster 0, which stands in the first stage band of pass-through 0:

=================  ======  ====  ====================================================
Spare cell         Kind    Used  Function
=================  ======  ====  ====================================================
``spare_0_0``      INVx2   yes   the old net's complement
``spare_0_1``      INVx2   yes   the select of ID, from the select flop's QN
``spare_0_4``      NOR2x1  yes   the old net and not the select, into ``_112087_/D``
=================  ======  ====  ====================================================

Six nets are touched: three new ones, the tie net of cluster 0 and the net whose load moved,
which are routed anew, and the select flop's output net, which keeps its wiring and gains a
branch. The change alters M1 to M5 and V1 to V4, because that output net already runs on M5;
V5 and everything above it are unchanged. The spare cells left are 998 of 1,001: the 76 other
clusters whole, and cluster 0 without its two INVx2 and one of its NOR2x1. By kind, 152 INVx2
and 153 NOR2x1 are left, and every other kind is whole. By region, the stage bands have 49 of
their 52 spare cells left, and every other region all of its own.

The TAIL check that was specified with the revision is not in release 1.2. Mapped onto the spare
kinds it took 58 to 228 gates spread over many clusters, and its path from the register write
data to TAIL missed the slow corner by 675 ps at best (run r18). Its test, ``make tail-guard``,
fails on release 1.2 and passes on the RTL with the check (``make tail-guard-fixed``).

Release 2.0
-----------

Release 2.0 is a new layout, on every layer, of release 1.2's function, made to draw less power
and take less area. The ports, the pin order and side of every pin, the clocks, the modes, the
port budgets and the ID value 0x5644_4D03 stay as they are, and so does the testbench. Its
targets, each on the same workload at the same period, are the standard cells' power at the
typical corner at most 40 mW (release 1.2: 50.8 mW), the total at most 150 mW (192.8 mW), the
standard-cell area at most 16,400 um2 (18,242 um2), setup at the slow corner no worse than
release 1.2's +36.5 ps unless the record traces the loss, and hold at least 0 after its 8 ps
uncertainty at every corner.

Release 1.2's power on the workload (run r25, ``make power-breakdown``) put 142.0 mW in the
SRAMs, 66.0 mW of it their Liberty power, which charges 1.345 pJ on every clock edge whatever
``ce_in`` is, at access duties of 22% (banks), 39% (tables) and 0.3% (rings). Of the standard
cells' 50.8 mW, the flops' clock pins drew 19.6 mW and the clock network 11.7 mW, mostly for the
14,122 flops behind no clock gate, the flops' data 4.6 mW and the combinational logic 14.9 mW.
Four changes follow from it.

Gated storage
~~~~~~~~~~~~~

Each store written a word at a time loads that word through a clock gate (``clock_gate``, the
approved ICGx1) in place of a multiplexer that holds its old value. A gate's enable comes from
flops: a FIFO word is enabled by its one-hot write pointer and a registered not-full flag, so
the word at the pointer loads every cycle while the FIFO has room and the port's valid or ready
only moves the pointer. No port input reaches a gate's enable, because the gate's clock arrives
one or two buffer levels before its flops'. Where a register that drives a pin must hold while
the receiver stalls (the stream output registers, the AXI address and W registers), the ready
selects the load in front of the register, and the gate opens on the queue's valid. Registers
that load every cycle, the pass-through stages among them, stay ungated. ``scan_en`` opens every
gate in shift mode, and a gate in front of registers that keep a reset is open during reset
(review item 12). ``fifo`` keeps a plain register for words narrower than 4 bits, where a gate
costs more than the multiplexers it removes.

The clock gates and the flops behind them, as synthesized (``scripts/cell_breakdown.py
--gates``):

========================  ===========  ===========  ===========  ===========  ===========  ===========
Unit                      Gates, 1.2   Behind, 1.2  Others, 1.2  Gates, 2.0   Behind, 2.0  Others, 2.0
========================  ===========  ===========  ===========  ===========  ===========  ===========
buffer manager                      8          347          747           19          455          639
h2b ring engine                    68        3,299        2,488          215        5,147          696
b2h ring engine                     6          600        3,329          128        3,311          714
stream-in ports (2)                 0            0        2,190           34        2,032          176
stream-out ports (2)                2          306        3,592           72        3,668          282
crossbar                           21        1,872          429           21        1,872          429
bank read registers (16)           16        2,048            0           32        2,048            0
AXI master                         28        3,428           77           32        3,452           76
configuration                       8          469          176           10          546           99
pass-through                        0            0        1,088            0            0        1,088
clock, reset and scan               0            0            6            0            0            6
total                             157       12,369       14,122          563       22,531        4,205
========================  ===========  ===========  ===========  ===========  ===========  ===========

Release 2.0 has 26,736 flops against 26,491, the one-hot write pointers and not-full flags of the
FIFOs. The 22 SRAM gates (one a macro) are counted in the bank read registers, buffer manager
and ring engines. A gate's enable reaches back at most a few levels of logic from flops: the
b2h command slots through the AXI master's response queue (7 levels), the b2h read request
through the AR queue's count (6), and the stream ports' entry and record gates (5).

Resets
~~~~~~

The reset stays on every register whose value a pin or a decision can see before the register is
written: valid bits, pointers, counters, state machines, credits, the configuration registers,
and every register that drives a pin, since the interface description gives the outputs during
and after each reset. A register that copies a store to a pin loads only on a pop, not in every
cycle in which it is free (review item 17). Data stores inside the block lose the reset:

===========================================  =====================================================
Registers without a reset                    Why nothing reads them before a write
===========================================  =====================================================
every ``fifo`` and AXI queue word            read only at the read pointer while the count is not
                                             zero, and the word at the write pointer is never counted
bank read registers (16 x 128)               reach the return bus only through ``read_owner_d_q``,
                                             set the cycle after the capture
crossbar queue entries and access payload    seen only through ``head_select_q`` and ``select_q``,
                                             set after the push or grant that loaded them
crossbar return data (3 x 128)               taken only on ``read_valid``, which rises after the load
buffer manager holding registers and         used only under the holder's valid bit, the tag
read data, table port address and data       compare of ``read_pending`` included, or with ``we_q``
                                             and ``ce_q``
configuration slave addresses and write      leave only under the held flags, set at the handshake
data; register file request and read data    that loads them, or under ``valid_q``
b2h command slots (index, id, tag, side,     read only between head and tail, or for ring entries
tail bytes)                                  that name accepted slots
b2h segment ring (segment, last, end,        read only between the packet start and the
command), its table registers and the        allocation pointer, under ``retire_exists_q`` or
binding choice                               ``table_act_q``, or with ``bind_pick_valid_q``
b2h slot, beat, read request, completion,    used only with their valid bit, set by the same load
record and free registers
ring engines' held descriptor and index      read only with ``cmd_valid``
h2b contexts' tag, id, index, address and    the tag compare is ANDed with ``ctx_valid_q`` and
remaining count                              ``ctx_active_q``, set by the same open; the rest are
                                             copied only at the close of an open context
h2b slot segment lists and contexts          only entries below ``slot_count_q`` are released, and
                                             each was written by the append that raised it
h2b plan, AW and W registers, release and    read only while ``plan_loaded_q``, the valid bits or
completion registers, walker position        ``release_busy_q`` are set, or after ``job_take``
stream input head, tag, entry, table and     read only while ``in_packet_q``, ``entry_valid_q``,
record registers                             ``table_write_valid`` or ``record_valid_q`` is set
stream output walk and segment fields        used only through ``segment_push`` and
                                             ``request_valid``, which need the walk's valid bits
===========================================  =====================================================

The completion status, index and id of the h2b contexts now load only on ``close``; in release 1.2
they loaded from context 0 in every free cycle, the first after reset too. The AXI payload pins
now read zero after a reset until the first transfer and then hold the last one while valid is
low, where release 1.2 showed the queue's read entry; the interface leaves the payload free while
valid is low. The cycle-level behaviour at the ports is otherwise that of release 1.2: every bench
run gives the same figures (16,390 cycles of workload, 0.948 beats per cycle each way).

SRAM clocks
~~~~~~~~~~~

Each SRAM's clock passes through its own clock gate, inside ``sram_bank``, ``table_ram`` and
``ring_ram``, enabled by the macro's ``ce``: the OR of the bank channel's select flops, the table
port's ``ce_q`` flop, or the ring engine's descriptor write or fetch (about 5 levels from
register-file and ring-engine flops, with no pin on the path). The clock tree stage sizes each
gate up to ICGx4 for the SRAM's 25 fF clock pin, takes it off ``clk_core`` before the tree is
built, sets it beside the SRAM's clock pin, and feeds it from the net above the nearest leaf
buffer, at the tree level whose arrival is nearest the
registers around the SRAM; the bank read path is timed with the gate in the tree. The saving is
the model's: a real macro would charge little for an edge with ``ce_in`` low, so the SRAMs'
saving is reported apart from the standard cells'.

The tree builder may size the other 541 gates, but not to the DC gates (ICGx2p67DC to ICGx8DC),
which take 0.700 um2 each against 0.321 um2 for an ICGx5 and brought 800 more clock buffers
behind them; buffers behind the smaller gates drive the branches instead. Hold is repaired once
with ``scan_en`` at 0 and once at 1, as the func and shift modes hold it, so the ``scan_en``
paths to the scan enables, which neither mode times, get no hold buffers (run r30).

Inverted outputs
~~~~~~~~~~~~~~~~

The kit's flops have only an inverted output, so a register that holds the true value needs an
inverter wherever its reader wants the true value. Where the read path and the write side can
both absorb the inversion, release 2.0 keeps the data inverted in the register (``_n_q``), and a
register that keeps a reset resets to the inverted value, so every pin reads what it read
before. This holds for the crossbar's return data and access payload, the table ports' write
data, the bridge's write data and the AXI4-Lite read data, the arbiters' back-end round-robin masks, the
stream output data and keep and the stream input record, the FIFOs' one-hot write pointers, the
h2b writer's W and AW registers with the AXI W and address registers, the R queue words, four
h2b context registers, and the b2h read data, read address, records, completions, ring pointer,
line counts and held index. The b2h ring SRAMs store each descriptor inverted, so its held
register loads the macro's output directly. A copy between two registers is free when they hold
opposite polarities, so chains alternate. Flops whose output drives an inverter fell from 5,465
to 3,843, and the synthesized cell area by 114 um2; each change was kept only where the area
fell.

Size and outline
~~~~~~~~~~~~~~~~

The RTL of release 2.0 synthesizes to 67,571 standard cells (release 1.2: 88,699):

========================  ======  ===========  =========  ======  =======  ======
Unit                       Flops  Clock gates  Inverters   Logic  Buffers   Total
========================  ======  ===========  =========  ======  =======  ======
buffer manager             1,094           19      1,320   3,585        2   6,020
h2b ring engine            5,843          215      1,384   7,210        4  14,656
b2h ring engine            4,025          128      1,211   5,661        4  11,029
stream-in ports (2)        2,208           34        325     817        0   3,384
stream-out ports (2)       3,950           72      1,002   2,719        3   7,746
crossbar                   2,301           21        815   7,630       54  10,821
bank read registers (16)   2,048           32         96     684        0   2,860
AXI master                 3,528           32        251   1,740        8   5,559
configuration                645           10        475   1,497        0   2,627
pass-through               1,088            0         11   1,632        0   2,731
clock, reset and scan          6            0         10       6      116     138
total                     26,736          563      6,900  33,181      191  67,571
========================  ======  ===========  =========  ======  =======  ======

Against release 1.2 (26,491 flops, 157 gates, 14,406 inverters, 47,340 logic cells), the hold
multiplexers, the synchronous-reset gates of the data stores and the inverters account for the
21,128 cells fewer. The outline is derived by the rule that sized release 1.0
(``scripts/outline.py``): the synthesized cells (12,452.2 um2), their scan replacement
(1,949.1 um2 for 26,736 flops) and the taps (0.496% of the core, as on release 1.0's floorplan)
with the 22 macros (25,320.8 um2) fill 46% of the core at an aspect of 1.5. That needs
87,293.5 um2, a width of 361.857 um and a height of 241.238 um, rounded up to whole sites
(6,702 x 0.054 = 361.908 um) and rows (894 x 0.27 = 241.380 um), inside the same 2.16 um inset:

=============  =====================  ===============
Outline        Size                   Area
=============  =====================  ===============
die            366.228 x 245.700 um   89,982.220 um2
core           361.908 x 241.380 um   87,357.353 um2
=============  =====================  ===============

The floorplan keeps its regions and the macro arrangement, scaled to the new core: the host strip
is 51.6 um wide (54.5 um in release 1.2), the bank field 203.9 um as placed, the corridor 47.9 um
(50.7 um), the macro column 16.7 um and the east region 41.5 um (43.9 um). The bank rows stay
84 um tall, so the central band between them narrows from 78.8 um to 73.4 um; it was judged at
global route before the outline was frozen (run r26). Every pin keeps its edge, its layer and its
order on the edge from release 1.2's routed layout (``signoff/release_1.2_pins.def``, written by
``scripts/frozen_extract.py``), at a place scaled with the die's height on the west and east
edges and with the corridor on the north and south edges, on the first free track of its layer.
The sign-off configuration compares the ports and the pin order with release 1.2's routed
layout in its ``[frozen]`` table; that check needs the layout's cells, so ``make signoff``
rebuilds release 1.2 from its commit (``make release-1.2``) for it. The spare-cell clusters of release 1.1 are placed again in the new outline
(``flow/spare_cells.tcl``) by the placement stage, for later changes in metal.

RTL freeze
~~~~~~~~~~

The RTL of release 2.0 is frozen at commit bdc8b68, and its outline at commit 285c1cd. From
there on an RTL change needs a reason from a report, the review table or a failing test.

Planned size of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements estimated about 51,000 standard cells as placed, before the RTL existed.
Release 2.0 synthesizes to 67,571 standard cells beside the 22 macros, is placed at 83,497 and
routed at 91,821, without taps and fill (release 1.0: 88,502, 104,446 and 109,016; releases 1.1
and 1.2 route 110,048). The planned size of release 2.0 is therefore 84,000 standard cells as
placed and 92,000 routed, 1.8 times the estimate. The routed netlist holds these cells by unit:

========================  ======  ===========  =========  ======  =======  ============  =============  ======
Unit                       Flops  Clock gates  Inverters   Logic  Buffers  Hold buffers  Clock buffers   Total
========================  ======  ===========  =========  ======  =======  ============  =============  ======
buffer manager             1,094           19      1,258   3,694      424           437              0   6,926
h2b ring engine            5,843          215      1,328   7,212      898           187              0  15,683
b2h ring engine            4,025          128      1,193   5,665      500           109              0  11,620
stream-in ports (2)        2,208           34        325     823      440         1,939              0   5,769
stream-out ports (2)       3,950           72        939   2,720    1,154            63              0   8,898
crossbar                   2,301           21        812   6,131    5,848           861              0  15,974
bank read registers (16)   2,048           32         71   2,174      305           208              0   4,838
AXI master                 3,528           32        223   1,749    1,117           912              0   7,561
configuration                645           10        464   1,502      576         1,011              0   4,208
pass-through               1,088            0         11   1,632    1,680            49              0   4,460
clock, reset and scan          6            0          4       5    2,098             1          1,370   3,484
spares and their ties         75            0        150   2,100       75             0              0   2,400
total                     26,811          563      6,778  35,407   15,115         5,777          1,370  91,821
========================  ======  ===========  =========  ======  =======  ============  =============  ======

The table is written by ``make cell-breakdown`` from the routed netlist of the release run (run
r31), whose synthesized netlist is the Size and outline table's. The flops are 29% of the cells
and nearly 60% of the cell area, and their number is set by the 128-bit stores that the function
needs (Planned size). The gated stores take 21,000 hold-multiplexer, reset and inverter cells of
release 1.2 away, but placement still adds 15,000 buffers on the same wide fan-outs as before,
5,800 of them on the crossbar's spine and return buses. The hold buffers sit mostly on the input
pins' paths to the port registers (the stream-in ports, the AXI read queue and the AXI4-Lite
slave) and on the SRAMs' data pins; run r30 traces their causes. The last row holds the 975
cells of the 75 spare clusters and the tie cells that hold their inputs low.

Release 2.1
-----------

Release 2.1 is release 2.0 with the b2h engine's 128-entry segment ring and segment binding,
the stream-in ports' start hold (Data flow), the stream input's assertion disabled while
``rst_core_n`` is low (Second testbench) and the cell list of the Cell list section, laid out
anew in release 2.0's outline with release 2.0's flow. It synthesizes to 79,488 standard cells,
is placed at 97,669 and routed at 107,003 (run r34). The routed netlist holds these cells by
unit:

========================  ======  ===========  =========  ======  =======  ============  =============  =======
Unit                       Flops  Clock gates  Inverters   Logic  Buffers  Hold buffers  Clock buffers    Total
========================  ======  ===========  =========  ======  =======  ============  =============  =======
buffer manager             1,104           19      1,201   3,459      483           926              0    7,192
h2b ring engine            5,843          215      1,285   7,220      937           396              0   15,896
b2h ring engine            5,100          320      3,200  14,190    2,375           211              0   25,396
stream-in ports (2)        2,230           34        385     901      407         1,214              0    5,171
stream-out ports (2)       3,950           72        941   2,698    1,183           189              0    9,033
crossbar                   2,301           21        775   6,464    5,915           585              0   16,061
bank read registers (16)   2,048           32         61   1,857      291            41              0    4,330
AXI master                 3,528           32        168   1,733    1,404           939              0    7,804
configuration                645           10        494   1,490      630         1,299              0    4,568
pass-through               1,088            0          0   1,632    1,912             1              0    4,633
clock, reset and scan          6            0          8       6    2,198             0          2,301    4,519
spares and their ties         75            0        150   2,100       75             0              0    2,400
total                     27,918          755      8,668  43,750   17,810         5,801          2,301  107,003
========================  ======  ===========  =========  ======  =======  ============  =============  =======

The b2h ring engine grows from 11,620 to 25,396 cells. Its 64 added ring entries bring 1,075
flops and 192 clock gates with the segment fields' own gates, and the binding's choice, which
reads the bank, command and bound flag of four consecutive entries and the segment of the chosen
one, brings most of the 8,525 added logic cells. The choice is also the slowest path at the slow
corner, at +24.5 ps (run r34).

Release 2.2
-----------

Release 2.2 is release 2.1 with the inbound segment release, the b2h reserve and the start hold
of the Data flow section, a first beat that already waits at the crossbar kept there, receive
FIFOs of eight beats, the allocation's banks for each flow and the wider b2h binding, laid out
anew in release 2.0's outline with release 2.0's flow. It synthesizes to 84,045 standard cells,
is placed at 101,464 and routed at 109,484 (run r40). The routed netlist holds these cells by
unit:

========================  ======  ===========  =========  ======  =======  ============  =============  =======
Unit                       Flops  Clock gates  Inverters   Logic  Buffers  Hold buffers  Clock buffers    Total
========================  ======  ===========  =========  ======  =======  ============  =============  =======
buffer manager             1,128           19      1,394   3,859      465           516              0    7,381
h2b ring engine            5,206          139      1,268   6,719      788           130              0   14,250
b2h ring engine            5,096          320      3,563  17,266    2,230           153              0   28,628
stream-in ports (2)        3,458           42        331   1,001      420         1,483              0    6,735
stream-out ports (2)       3,950           72        950   2,712    1,130           175              0    8,989
crossbar                   2,301           21        529   6,762    5,406           583              0   15,602
bank read registers (16)   2,048           32         71   2,092      292            59              0    4,594
AXI master                 3,529           32        181   1,725    1,277         1,335              0    8,079
configuration                645           10        496   1,501      612         1,402              0    4,666
pass-through               1,088            0          0   1,632    1,702             6              0    4,428
clock, reset and scan          6            0          6       7    2,212             0          1,501    3,732
spares and their ties         75            0        150   2,100       75             0              0    2,400
total                     28,530          687      8,939  47,376   16,609         5,842          1,501  109,484
========================  ======  ===========  =========  ======  =======  ============  =============  =======

Against release 2.1, the h2b ring engine loses 637 flops and 76 clock gates with the write slots'
segment lists, and the stream inputs gain 1,236 flops and 8 clock gates with the deeper receive
FIFOs. Against run r39's layout of the first RTL of release 2.2 (commit 3ea7f19), the b2h ring
engine gains 3,943 cells, most of them in the binding's choice among six entries, which reads each
entry's segment, command and bound flag from the 128-entry ring in parallel, and the crossbar 175
with the host class's round-robin pointers; the clock tree has 1,501 buffers against 2,348. The
routed database's setup repair may swap threshold voltages as well as size and buffer, and it times
the routes on their SPEF read back, since the extraction alone left the placement's wire estimates
in place. A second round repairs slew and capacitance on the new routes with ``scan_en`` free. The
placement keeps each port's buffer by holding the net between the port and the buffer. The SLVT
share is 5.9%.
