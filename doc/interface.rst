Vailima-BDM interface
=====================

This is what is seen at the block's ports and registers. The function behind them is in the
Vailima-BDM specification. Times are in cycles of the clock named for each port.

Clocks, resets and test
-----------------------

===============  ===  ======  ==============================================================
Port             Dir  Width   Description
===============  ===  ======  ==============================================================
clk_core         in   1       core clock, 943 ps
clk_ctl          in   1       control clock, ``clk_core`` divided by two, rising edges aligned
clk_flash        in   1       flash clock, 1,250 ps, asynchronous
rst_core_n       in   1       core reset, active low, asynchronous input
rst_ctl_n        in   1       control reset, active low, asynchronous input
rst_flash_n      in   1       flash reset, active low, asynchronous input
scan_en          in   1       scan shift enable, 0 in functional mode
test_mode        in   1       test mode, 0 in functional mode; holds the resets inactive
scan_in          in   84      scan chain inputs
scan_out         out  84      scan chain outputs (0 until the chains are stitched)
===============  ===  ======  ==============================================================

Each reset must be held low for at least its minimum length with its clock running:
``rst_core_n`` 8 ``clk_core`` cycles, ``rst_ctl_n`` 4 ``clk_ctl`` cycles, ``rst_flash_n`` 4
``clk_flash`` cycles. A reset takes effect two edges of its clock after it falls and ends two
edges after it rises.

Host stream ports
-----------------

The UAS and PCIe ports have the same set of signals, with the prefixes ``uas_`` and ``pcie_``.
All are on ``clk_core``.

=============  ===  =====  ====================================================================
Port           Dir  Width  Description
=============  ===  =====  ====================================================================
*_in_tdata     in   128    inbound line, byte 0 in bits 7:0
*_in_tkeep     in   16     byte enables
*_in_tlast     in   1      last beat of a packet
*_in_tid       in   8      stream tag (UAS) or TLP tag (PCIe), taken from the first beat
*_in_tvalid    in   1
*_in_tready    out  1
*_out_tdata    out  128    outbound line
*_out_tkeep    out  16
*_out_tlast    out  1
*_out_tid      out  8      the command's tag
*_out_tvalid   out  1
*_out_tready   in   1
*_credit       out  10     free segments of 128 B on this side (advisory)
=============  ===  =====  ====================================================================

Both directions follow AXI4-Stream. ``tkeep`` is all ones on every beat but the last. On the
last beat it is a contiguous run of ones from bit 0, at least one. A packet's length is 16 bytes
for each beat but the last, plus the ones of the last beat's ``tkeep``. A last beat whose
``tkeep`` is all zeros breaks the rule and counts as one byte, so that no packet is empty. An inbound packet must
not exceed 4,096 bytes. A longer one is accepted to its tlast, its first 4,096 bytes are kept,
and it is dropped and counted as an error. Outbound ``tdata``, ``tkeep``, ``tid`` and ``tlast``
are undefined while ``tvalid`` is low.

The credit counters lag buffer events by at most three cycles. While the core domain is in
reset, ``tready`` and ``tvalid`` are low and the credits read zero. An input can hold ``tready``
low before the first beat of a packet while the b2h engine has a command and inbound data take
more than their share of the side (Outcomes where requests meet, Segments and the segment
table).

AXI4 master
-----------

All signals are on ``clk_core``. Every burst is INCR with 16-byte beats, so the interconnect
ties AxSIZE to 4 and AxBURST to INCR, and the block has no port for them, nor for AxCACHE,
AxPROT, AxLOCK or AxQOS.

==============  ===  =====  ==================================================================
Port            Dir  Width  Description
==============  ===  =====  ==================================================================
axi_awid        out  4      burst slot of the h2b engine
axi_awaddr      out  40     16-byte aligned
axi_awlen       out  8      beats less one, at most 31
axi_awvalid     out  1
axi_awready     in   1
axi_wdata       out  128
axi_wstrb       out  16     all ones but on a packet's last beat
axi_wlast       out  1
axi_wvalid      out  1
axi_wready      in   1
axi_bid         in   4
axi_bresp       in   2
axi_bvalid      in   1
axi_bready      out  1
axi_arid        out  4      burst slot of the b2h engine
axi_araddr      out  40     16-byte aligned
axi_arlen       out  8      beats less one, at most 31
axi_arvalid     out  1
axi_arready     in   1
axi_rid         in   4
axi_rdata       in   128
axi_rresp       in   2
axi_rlast       in   1
axi_rvalid      in   1
axi_rready      out  1
==============  ===  =====  ==================================================================

No burst crosses a 4 KB boundary. At most 16 write bursts and 16 read bursts are outstanding.
W beats follow the order of their AW bursts. A burst's W beats can reach the port before its
AW has been accepted, as AXI allows, so the interconnect must not wait for AWREADY before it
takes write data. An ID is issued again only after the response to its previous burst (the B
response, or the R beat with RLAST) has been accepted, so each ID has at most one burst
outstanding, and responses may return in any order. Any response other than OKAY is an error of
the command that issued the burst.

While the core domain is in reset, ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``,
``axi_bready`` and ``axi_rready`` are low. From the first ``clk_core`` edge after the reset has
taken effect, every other AXI4 output reads zero as well.

Configuration slave
-------------------

All signals are on ``clk_ctl``.

============  ===  =====  =====================================================================
Port          Dir  Width  Description
============  ===  =====  =====================================================================
cfg_awaddr    in   16     byte address; bits 1:0 are ignored
cfg_awvalid   in   1
cfg_awready   out  1      low while the core domain is in reset
cfg_wdata     in   32
cfg_wstrb     in   4
cfg_wvalid    in   1
cfg_wready    out  1
cfg_bresp     out  2      OKAY, SLVERR (cancelled by a core reset) or DECERR (unmapped)
cfg_bvalid    out  1
cfg_bready    in   1
cfg_araddr    in   16
cfg_arvalid   in   1
cfg_arready   out  1      low while the core domain is in reset
cfg_rdata     out  32
cfg_rresp     out  2
cfg_rvalid    out  1
cfg_rready    in   1
cfg_irq       out  1      high while a bit is set in both IRQ_STATUS and IRQ_ENABLE, registered
                          on ``clk_ctl``
============  ===  =====  =====================================================================

The slave holds at most one read and one write, and a write needs both its address and its data.
While the slave holds no access and no response, ``cfg_arready``, ``cfg_awready`` and
``cfg_wready`` are all high, so every channel presented in that cycle is taken. Once it holds a
read or part of a write, it takes only the missing channel of that write. It therefore holds a
read and a write together only when the read's address was taken in the same cycle as the
write's first channel, and the write's missing channel is then taken whenever it is presented.

Accesses are served one at a time in the order of their first handshake, and a read before a
write taken in the same cycle. Because the readies rise together, a read and a write that are
both waiting at that moment tie, and the read is served first. The write's response can then be
accepted before the read's, as AXI4-Lite allows. The readies rise again at the edge at which the
slave holds no access and its last response is accepted, so the master must not hold
``cfg_bready`` or ``cfg_rready`` back until it sees an address ready. Address handshakes are at
least five ``clk_ctl`` cycles apart, except between a read and a write that are held together
and after the address of an access that a core reset cancelled.

An access to an unmapped address reads zero and answers DECERR, and a write there has no effect.
A write to a read-only register has no effect and answers OKAY. A read answered SLVERR returns
zero. ``cfg_awready`` and ``cfg_arready`` are registered on ``clk_ctl`` and fall at
the first ``clk_ctl`` edge after the core reset has taken effect, because that reset can begin
on a ``clk_core`` edge in the middle of a ``clk_ctl`` cycle. An address or a write's data
accepted at that edge belongs to a cancelled access, which is answered with SLVERR.

Pass-through buses
------------------

=========  ===  =====  ==============================================================
Port       Dir  Width  Description
=========  ===  =====  ==============================================================
pass0_in   in   272    from the NAND interface (south): 256 data bits, 16 sideband
pass0_out  out  272    to the LDPC decoder (north), two ``clk_flash`` cycles later
pass1_in   in   272
pass1_out  out  272
=========  ===  =====  ==============================================================

Each output equals its input two ``clk_flash`` cycles earlier. While the flash reset is active
and until new data have passed both stages, the outputs are zero.

Registers
---------

Registers are 32 bits wide at byte addresses. Reserved bits read zero. Byte strobes are honoured
on every writable field. A write with no strobe set has no side effect. After reset every
register reads zero except ID, CONFIG, PART_MAP, UAS_FREE, PCIE_FREE and BANK_FREE, which read
their stated values.

=======  ===========  ======  ====================================================================
Address  Name         Access  Fields
=======  ===========  ======  ====================================================================
0x0000   ID           RO      0x5644_4D03; [7:0] is the revision (0x01 on releases 1.0 and 1.1)
0x0004   CONFIG       RO      [4:0] banks, [12:8] contexts per side (16), [23:16] ring entries (128)
0x0010   IRQ_STATUS   RW1C    [0] h2b completion posted, [1] b2h completion posted, [2] inbound
                              packet dropped, [3] bank move done
0x0014   IRQ_ENABLE   RW      same bits
0x0020   PART_MAP     RO      bit b: side of bank b (1 = PCIe); reset: upper half of the banks set
0x0024   LEAVING      RO      bit b: bank b is leaving its side
0x0028   MOVE         RW      write: [3:0] bank, [8] side; any strobe requests a move, and a field
                              whose byte is not strobed keeps its last value; read: [1:0] state
                              (0 idle, 1 pending, 2 done, 3 refused), [2] the last request was
                              refused (0 at reset), [7:4] bank and [8] side of the last request,
                              refused or taken
0x0030   UAS_FREE     RO      [9:0] the UAS credit
0x0034   PCIE_FREE    RO      [9:0] the PCIe credit
0x0040   BANK_FREE    RO      one word per bank at 0x0040 + 4 * bank: [5:0] free segments; the
                              words of banks beyond the count in CONFIG read zero and answer OKAY
0x0080   ERR_COUNT    RW      [15:0] inbound packets dropped, saturating; a write with any strobe
                              set clears it (a drop in the same cycle then counts 1)
0x0084   ERR_LAST     RO      [7:0] tag, [8] side, [9] oversize, of the last dropped packet
=======  ===========  ======  ====================================================================

Each engine has the same block of registers, the h2b engine at 0x0100 and the b2h engine at
0x0200.

=======  ===========  ======  ====================================================================
Offset   Name         Access  Fields
=======  ===========  ======  ====================================================================
0x00     DESC_W0      RW      staging bits 31:0
0x04     DESC_W1      RW      staging bits 63:32
0x08     DESC_W2      RW      staging bits 95:64
0x0C     DESC_W3      RW      staging bits 127:96; a write also copies the staging register into
                              ring entry DESC_INDEX and increments DESC_INDEX
0x10     DESC_INDEX   RW      [6:0]
0x14     TAIL         RW      [7:0] ring index and wrap bit
0x18     HEAD         RO      [7:0] descriptors taken by the engine
0x1C     CPL          RO      [31] valid, [30:29] status, [22:16] ring index, [15:0] id; a read
                              removes the completion, and an empty queue reads zero
0x20     CPL_COUNT    RO      [7:0] completions waiting
0x24     OPENED       RO      [7:0] HEAD; h2b only: [20:16] open UAS contexts, [28:24] open PCIe
                              contexts
0x28     CTRL         RW      [0] enable
=======  ===========  ======  ====================================================================

The ring is empty when HEAD equals TAIL. Firmware must not write a ring entry between HEAD and
TAIL. The staging register is written to the ring in one cycle, so the engine reads an entry
either wholly old or wholly new.

Outcomes where requests meet
----------------------------

Each place where two requests can meet on one address or resource is listed here with its
outcome. Cycles are ``clk_core`` cycles.

Buffer banks
~~~~~~~~~~~~

The requesters are, in this order, the UAS and PCIe stream-in ports, the b2h engine, the UAS and
PCIe stream-out ports and the h2b engine. Each presents one request at a time, to one bank.

================================  =================================================================
Case                              Outcome
================================  =================================================================
two requesters on one bank in     One is granted and the others try again in the next cycle. The
one cycle                         back-end class (b2h, h2b, and a host request that has gone 16
                                  cycles without a grant) is served ahead of the host class. Each
                                  bank keeps a round-robin pointer for each class, and the first
                                  requester of the class after the one last granted in it wins, in
                                  the order above. At one bank the host class holds at most the
                                  stream-in and stream-out ports of the bank's side, so while both
                                  ask in the host class they take turns.
a read and a write of one line    A bank performs one access a cycle, in grant order. A read
                                  granted after a write returns the written data, and a read
                                  granted before it returns the old data. The bank's SRAM never
                                  sees a read and a write in one cycle, so its read-during-write
                                  behaviour does not arise, and there is no bypass. The SRAM's
                                  output after a write is undefined and is never captured.
================================  =================================================================

Segments and the segment table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer manager allocates for the two stream-in ports and the b2h engine, and takes frees from
all six requesters. Banks 0 to 7 use one table macro and banks 8 to 15 the other.

================================  =================================================================
Case                              Outcome
================================  =================================================================
allocation requests from          One segment is granted a cycle, by round-robin over the three
several clients in one cycle      clients. The b2h engine is granted only while its side's free
                                  segments, the stream-in port's spare and the segments of the
                                  port's packet in progress come to more than 32.
inbound packets while the b2h     While the b2h engine has a command that still needs segments,
engine has a command              each stream-in port holds the first beat of a packet while its
                                  side's free segments and the b2h engine's segments on that side
                                  come to fewer than 192. On a side of fewer than eight banks the
                                  bound is the side's segments less 64. On a side of two or three
                                  banks the port also holds a first beat once the b2h engine has
                                  been refused there for 16 cycles in a row, while finished inbound
                                  packets still wait for h2b, until the engine is granted again.
                                  On a side of fewer than eight banks both ports also hold first
                                  beats while finished inbound packets of 32 segments or more wait
                                  for h2b on each side. Its ``tready`` falls when the receive FIFO fills behind that
                                  beat. Beats of a packet already started are not held, nor a
                                  first beat that already waits at the crossbar.
two allocations from one bank     A bank is never granted in two consecutive cycles. Once its 32
                                  never-used segments have been handed out, a grant pops its free
                                  list, and the bank is not offered again until the head read has
                                  returned, so two pops of one bank are at least four cycles
                                  apart.
a free and an allocation on one   A freed segment waits in its client's holding register and
bank in one cycle                 becomes free only when its table write is done, so it is never
                                  the segment granted in that cycle. Once a bank's never-used
                                  segments are gone, it is not offered for allocation while a push
                                  to it is selected or a push or pop of it is in flight, and a
                                  push waits while a pop of its bank is in flight, so the list
                                  operations of one bank follow each other. While the never-used
                                  segments last, a grant and the end of a push can fall in one
                                  cycle, and BANK_FREE then does not change.
frees from several clients in     Each client has its own holding register, and its free waits
one cycle                         while it is full. Each table macro takes one push a cycle, by
                                  round-robin over the six clients.
a table entry read while it is    Each table macro takes one access a cycle: a pop's head read
written                           first, then a push, then the clients' reads and writes by
                                  round-robin. Accesses to one entry take effect in that order. A
                                  read accepted after a write returns the new entry and one
                                  accepted before it the old entry. There is no bypass, and the
                                  macro's undefined output after a write is never used. A free
                                  waits while a read of the same segment's entry is held, because
                                  its push rewrites the entry's next field.
================================  =================================================================

Bank moves
~~~~~~~~~~

================================  =================================================================
Case                              Outcome
================================  =================================================================
a move request and an             The request takes the bank out of allocation at once. An
allocation in one cycle           allocation granted in that cycle stands, and the move waits for
                                  that segment to be freed.
a move while the bank's           LEAVING is set and the bank's free segments leave the side's
segments are in use               credit, while PART_MAP keeps the old side. Segments in use are
                                  read, written and freed as usual, by the old side's host ports
                                  too. Frees into the bank count in BANK_FREE but not in the
                                  credit. A stream-in port whose spare lies in the bank returns it
                                  and takes another, unless a beat is already writing into it.
                                  The move completes when BANK_FREE reads 32 and no list
                                  operation is in flight. PART_MAP then changes, LEAVING clears,
                                  the new side's credit rises by 32 and IRQ_STATUS bit 3 is set.
                                  While a segment of the bank stays in use, the move stays
                                  pending.
a move request while another      The request is refused, MOVE bit 2 is set and MOVE reads state
move is pending                   3, and the pending move goes on. When it completes, MOVE reads
                                  state 2 with bit 2 still set. A refusal judged in the cycle in
                                  which the pending move completes reads state 2 at once, because
                                  the completion wins the state. Either way firmware waits for
                                  state 2 and asks again, and it knows its own request was taken
                                  when bit 2 reads 0. A request is judged one cycle after the
                                  register write reaches the core domain.
================================  =================================================================

Descriptor rings and engines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  =================================================================
Case                              Outcome
================================  =================================================================
a descriptor write and the        The write wins and the fetch waits a cycle. An entry is written
engine's fetch in one cycle       whole, so the engine reads it wholly old or wholly new. The
                                  ring macros' undefined output after a write is never captured.
a descriptor written at HEAD      The engine keeps its fetched copy and takes it, not the new
after the engine fetched it       entry. Firmware must not write an entry between HEAD and TAIL.
TAIL written while the engine     The engine fetches while HEAD differs from TAIL, from the cycle
runs                              after the write. TAIL is not checked, so it must only move
                                  forward and stay within 128 entries of HEAD. If TAIL is moved
                                  back while the engine holds the entry at HEAD, the engine still
                                  takes that entry, HEAD passes TAIL, and stale entries are taken
                                  until HEAD comes round to TAIL. A check that refuses such writes
                                  is specified for a later release and is not in release 1.2.
CTRL enable cleared while the     No descriptor is taken from the next cycle on. A fetched entry
engine runs                       not yet taken is dropped and read again once enable is set, so
                                  HEAD stops at once. Commands already taken run to their
                                  completions, and open h2b contexts still take packets.
DESC_W0 to DESC_W3 or DESC_INDEX  Only the staging register and the index change. The ring changes
written while the engine runs     only at a DESC_W3 write.
a CPL read and a completion       The read returns and removes the oldest completion, and the new
posted in one cycle               one is queued behind it. With 16 completions queued, the engine
                                  waits to post.
inbound records of both sides in  The h2b engine takes the UAS record first.
one cycle
two open contexts with one side   The context opened first takes the packet.
and tag
================================  =================================================================

Registers and resets
~~~~~~~~~~~~~~~~~~~~

================================  =================================================================
Case                              Outcome
================================  =================================================================
a register write and a core       Only IRQ_STATUS and ERR_COUNT are changed by both. For
event in one cycle                IRQ_STATUS the event wins (set wins over clear). ERR_COUNT
                                  cleared in the cycle of a drop reads 1.
a write and the next access       Every effect of a write is in place before the next access
                                  reaches the registers, a move request's MOVE state and LEAVING
                                  bit included. ``cfg_irq`` follows a write to IRQ_STATUS or
                                  IRQ_ENABLE no later than the edge at which ``cfg_bvalid`` rises.
a register access and a core      No address is accepted after the first ``clk_ctl`` edge of the
reset                             core reset. An access of which any part is held when the reset
                                  takes effect, and whose response is not yet presented, is
                                  cancelled and answers SLVERR. A write among them that had
                                  reached the register file may have taken effect before the reset
                                  cleared it. A cancelled write that still lacks its data takes it
                                  during or after the reset, and one that lacks its address takes
                                  it after the reset, and neither has an effect. A presented
                                  response is held until accepted. After the reset,
                                  ``cfg_arready`` and ``cfg_awready`` rise at the first ``clk_ctl``
                                  edge at which the slave holds no access and no response. Until
                                  then only the missing channel of a cancelled write is ready.
a register access and a control   The slave and the bridge are cleared, and an access not yet
reset                             answered gets no response. A write that had reached the register
                                  file takes effect there. The AXI4-Lite master must therefore be
                                  reset with ``rst_ctl_n``. ``cfg_irq`` is low from the first
                                  ``clk_ctl`` edge after the control reset has taken effect until
                                  the reset ends, and follows IRQ_STATUS and IRQ_ENABLE again from
                                  the first ``clk_ctl`` edge after it.
================================  =================================================================
