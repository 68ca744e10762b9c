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
reset, ``tready`` and ``tvalid`` are low and the credits read zero.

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
takes write data. Responses may
return in any order across IDs, and in order within an ID. Any response other than OKAY is an
error of the command that issued the burst.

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
cfg_irq       out  1      OR of IRQ_STATUS and IRQ_ENABLE, registered on ``clk_ctl``
============  ===  =====  =====================================================================

The slave takes one access at a time. A write needs both its address and its data. Between a
waiting read and a waiting write the one that arrived first is taken, and the read on a tie.
The address readies rise again only after the previous response has been accepted, so the
master must not hold ``cfg_bready`` or ``cfg_rready`` back until it sees an address ready.
An access to an unmapped address reads zero and answers DECERR, and a write there has no effect.
A write to a read-only register has no effect and answers OKAY.

An access takes at least five ``clk_ctl`` cycles from its address handshake to the next
address handshake. ``cfg_awready`` and ``cfg_arready`` are registered on ``clk_ctl`` and fall at
the first ``clk_ctl`` edge after the core reset has taken effect, because that reset can begin
on a ``clk_core`` edge in the middle of a ``clk_ctl`` cycle. An address accepted at that edge is
answered with SLVERR.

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
on every writable field. A write with no strobe set has no side effect.

=======  ===========  ======  ====================================================================
Address  Name         Access  Fields
=======  ===========  ======  ====================================================================
0x0000   ID           RO      0x5644_4D01
0x0004   CONFIG       RO      [4:0] banks, [12:8] contexts per side (16), [23:16] ring entries (128)
0x0010   IRQ_STATUS   RW1C    [0] h2b completion posted, [1] b2h completion posted, [2] inbound
                              packet dropped, [3] bank move done
0x0014   IRQ_ENABLE   RW      same bits
0x0020   PART_MAP     RO      bit b: side of bank b (1 = PCIe); reset: upper half of the banks set
0x0024   LEAVING      RO      bit b: bank b is leaving its side
0x0028   MOVE         RW      write: [3:0] bank, [8] side, requests a move; read: [1:0] state
                              (0 idle, 1 pending, 2 done, 3 refused), [7:4] bank, [8] side
0x0030   UAS_FREE     RO      [9:0] the UAS credit
0x0034   PCIE_FREE    RO      [9:0] the PCIe credit
0x0040   BANK_FREE    RO      one word per bank at 0x0040 + 4 * bank: [5:0] free segments
0x0080   ERR_COUNT    RW      [15:0] inbound packets dropped, saturating; any write clears it (a
                              drop in the same cycle then counts 1)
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

================================  =================================================================
Case                              Outcome
================================  =================================================================
two requesters on one bank        the back-end requester first, then round-robin within a class;
                                  a host request waiting 16 cycles joins the back-end class; a
                                  read granted after a write sees its data
a free and an allocation on one   one list operation at a time: the second waits; a freed segment
bank                              is offered only after its table write
two allocations on one bank       the second waits for the first pop's head read
a bank move and an allocation     the request takes the bank out of allocation at once; an
in one cycle                      allocation granted in that cycle stands, and the move waits for it
                                  to be freed
a descriptor write and the        the write wins; the engine reads in the next cycle
engine's read of the ring
a register write and a core       the event wins for IRQ_STATUS bits (set wins over clear); the
event in one cycle                write wins for CTRL and TAIL
a register access and a core      no address is accepted after the first ``clk_ctl`` edge of the
reset                             core reset; an accepted
                                  access whose response is not yet presented answers SLVERR (a
                                  write may have taken effect before the reset cleared it); a
                                  presented response is held until accepted
two open contexts with one side   the context opened first takes the packet
and tag
================================  =================================================================
