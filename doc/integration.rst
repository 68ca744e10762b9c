Vailima-BDM integration notes
=============================

The block is delivered flat, as one hard macro. ``make views`` builds every view that the SoC top
needs from the routed database into ``build/views``: the GDS, the routed netlists, the
parasitics, the abstract, the timing models at the slow, typical and fast corners, the
constraints of both modes and the approved cell list. This page gives what the views do not.

Clocks
------

``clk_core`` (943 ps) and ``clk_ctl`` (1,886 ps) must come from one source. ``clk_ctl`` is
``clk_core`` divided by two, and its rising edges must coincide with rising edges of
``clk_core``. The configuration bridge between the two domains has no synchronizer, since its
paths are timed as synchronous. The arrival of the two clocks at the block's ports may differ by
at most 40 ps in either direction. The block's constraints add this skew to the uncertainty
between the two clocks, for setup and for hold.

In test mode the SoC's clock controller bypasses its divider, so that in scan shift every clock
runs at 10 ns and ``clk_ctl`` is in phase with ``clk_core``. ``clk_flash`` (1,250 ps) is
asynchronous to both and only clocks the pass-through stages.

The block's clock trees start at its clock ports. Their insertion delay, from the port to the
clock pins of the registers and SRAMs, without derates, is (run r11, ``make clock-report``):

=============  ======  ================  =====  ===============
Clock          Corner  Insertion (ps)    Skew   Mean at ports
=============  ======  ================  =====  ===============
``clk_core``   slow    332.8 to 383.8    51.0   343.9
``clk_core``   typ     256.4 to 299.2    42.8   267.8
``clk_core``   fast    210.8 to 251.7    41.0   224.6
``clk_ctl``    slow    344.4 to 364.8    20.4   347.0
``clk_ctl``    typ     256.3 to 270.6    14.3   259.3
``clk_ctl``    fast    205.3 to 219.1    13.8   208.9
``clk_flash``  slow    146.7 to 163.7    16.9   145.4
``clk_flash``  typ     114.1 to 126.5    12.4   114.3
``clk_flash``  fast    95.8 to 106.5     10.7   96.9
=============  ======  ================  =====  ===============

Skew is the spread between the earliest and the latest clock pin, SRAMs included. The last
column is the mean arrival at the port registers, from which the port budgets count; the timing
models and the SoC constraints carry it, so the SoC balances its trees to the block's ports
against these figures. ``clk_ctl`` is delayed inside the block until its mean arrival meets that
of ``clk_core``, so the two ports must be balanced to each other within the 40 ps above.

Resets
------

The three resets are asynchronous active-low inputs and are synchronized inside the block. Each
must be held for its minimum length with its clock running: 8 ``clk_core`` cycles, 4 ``clk_ctl``
cycles and 4 ``clk_flash`` cycles. They may be asserted and released in any order and alone or
together; the testbench runs each alone, all together and each in every cycle of a transfer
between clocks. ``rst_core_n`` is also the interface reset of the stream ports and the AXI4
master, so the USB and PCIe host controllers and the interconnect's slave port on that link must
be reset with it. ``rst_ctl_n`` is likewise the interface reset of the AXI4-Lite slave: an access
in flight when it is asserted gets no response, so the master on that port must be reset with
it. ``test_mode`` holds every synchronized reset inactive.

Test ports and chains
---------------------

=================  =========  ==========================================================
Port               Width      Use
=================  =========  ==========================================================
``test_mode``      1          held at 1 in every test mode, which holds the synchronized
                              resets inactive
``scan_en``        1          1 in shift, which also opens every clock gate; 0 in capture
                              and in functional mode
``scan_in``        84         chain inputs
``scan_out``       84         chain outputs; the flops have an inverted output only, so
                              each chain inverts or not by its length
=================  =========  ==========================================================

Chains 0 to 3 hold the four pass-through stages (272 flops each) and chain 4 the flash reset
synchronizer, all on ``clk_flash``. Chain 5 holds the 167 flops of ``clk_ctl``, and chains 6 to
83 the 25,233 flops of ``clk_core`` at 323 or 324 each. A chain has one clock and at most 350
flops. Shift runs at 10 ns with a budget of 3.0 ns on every port. The chains are ordered by the
clock tree's leaves, so their order changes with each layout; the routed netlist gives it.

Interfaces
----------

The AXI4 master issues only INCR bursts of 16-byte beats, at most 32 beats, none across a 4 KB
boundary. Tie AxSIZE to 4 and AxBURST to INCR at the interconnect, and choose AxCACHE, AxPROT,
AxLOCK and AxQOS there. Write data can reach the port before its address is accepted, as AXI
allows, so the interconnect must not wait for AWREADY before it accepts W beats. Up to 16 write
and 16 read bursts are outstanding, with IDs 0 to 15 in each direction.

The configuration slave has a 16-bit byte address and decodes only the registers listed in the
interface description. Its ports are timed on ``clk_ctl``, as is ``cfg_irq``.

Firmware must enable the h2b engine's data for a command from the host only after the command's
descriptor has been opened, that is after the engine's HEAD has passed it.

Firmware and releases
---------------------

Firmware tells the releases apart by the low byte of the ID register:

=======  ===========  ==================================================================
Release  ID           Firmware may rely on
=======  ===========  ==================================================================
1.0      0x5644_4D01  not MOVE bit 2, which reads 0 after a refusal
1.1      0x5644_4D01  the same as 1.0, since it reads the same value; MOVE bit 2 is
                      present but cannot be told apart
1.2      0x5644_4D03  MOVE bit 2 after a refused move request
2.0      0x5644_4D03  the same as 1.2, from which it cannot be told apart
2.1      0x5644_4D03  the same as 2.0, from which it cannot be told apart
=======  ===========  ==================================================================

Any revision of 0x03 or more has MOVE bit 2. No release checks TAIL writes, release 1.2
included, so on every release firmware must move TAIL only forward, keep it within 128 entries
of HEAD and never move it back while the engine runs. A TAIL moved back while the engine holds
the entry at HEAD lets HEAD pass TAIL, and the engine then takes stale entries. A check is
specified for a later release, whose revision will tell firmware that it is there.

Pins and budgets
----------------

=============================  ============  =========================================
Prefix                         Edge          Budget of the SoC side (func mode)
=============================  ============  =========================================
``uas_``                       west, north   380 ps of ``clk_core``
``pcie_``                      west, south   470 ps of ``clk_core``
``cfg_``                       west, middle  1,040 ps of ``clk_ctl``
``clk_core``, resets, test     west, middle  clocks and resets
``axi_``                       east          425 ps of ``clk_core``
``pass0_``, ``pass1_`` in      south         500 ps of ``clk_flash``
``pass0_``, ``pass1_`` out     north         500 ps of ``clk_flash``
``scan_``, ``test_mode``       west          470 ps of the chain's clock; 3.0 ns of 10 ns in shift
=============================  ============  =========================================

The host ports face the USB and PCIe controllers on the west, the AXI4 master faces the
interconnect on the east, and the pass-through buses run straight through the corridor from the
NAND interface below the block (inputs on the south edge) to the LDPC decoder above it (outputs
on the north edge). Budgets are counted from the mean clock arrival at the block's port
registers, with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load at each port; every port has a
minimum delay of 0.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. Their pins are the 49 M9 straps of each net, 1.2 um
wide, one of each net every 7.5 um, across the whole die height; the SoC joins them from above.
M8 straps across the M9 straps over the SRAMs complete the mesh there. Signals use M1 to M7.

The block's own static drop, with ideal supplies at its M9 straps, the testbench workload at the
typical corner and each SRAM at its Liberty power plus 4 mW (banks) or 2 mW (smaller SRAMs), is
2.00% (14.0 mV) on ``VDD`` and 1.46% (10.2 mV) on ``VSS`` (run r11). Of the 3% that the whole supply path
may drop, the SoC's grid and bumps to the block's straps may therefore take 1.00% (7.0 mV) on
``VDD`` and 1.54% (10.8 mV) on ``VSS``.

Release 1.1
-----------

Release 1.1 changes one register field and adds spare cells. Nothing else changes for the SoC:

- ``MOVE`` gains bit 2, which reads 1 when the last move request was refused and 0 after reset
  and after an accepted request. A refusal judged in the cycle in which the pending move
  completes no longer leaves ``MOVE`` at state 3: the state reads 2, with bit 2 set. Firmware
  that polls ``MOVE`` after a refusal therefore always sees the pending move complete, and
  tells from bit 2 whether its own request was taken. The interface description gives the
  whole rule.
- The pins, their shapes, layers and order, the outline and the supply straps are those of
  release 1.0, so the abstract's pins are unchanged and the SoC's floorplan and routing stand.
- 77 spare clusters of 13 cells each lie across the core for later changes in metal alone. They
  appear in the netlists, the GDS and the LVS netlist, with inputs tied low and outputs open.
  Each spare flop has its clock and scan pins tied low and is on no chain, so the chains keep
  their ports and count; one chain on ``clk_core`` has 324 flops.
- The views are built again from the changed layout (run r16). The abstract is equal to release
  1.0's byte for byte. Of the 3,566 timing arcs of each Liberty model, 16 differ by more than
  1 ps at the slow corner and 4 at the fast one, the most a clock-to-output arc of
  ``axi_wdata[88]`` (5.6 ps slow, 3.2 ps fast) and the minimum period of ``clk_core``
  (5.6 ps slow). The clock insertion and skew of the table above moved by 0.3 ps at most.
  That comparison was made outside the repository and counted neither the early
  clock-to-output groups nor the transition tables. The committed comparison of release 1.1
  with release 1.0 finds 4,812 groups a model and 26, 19 and 12 over 1 ps at the slow, typical
  and fast corners, the largest 6.9 ps (an early ``cell_fall`` of ``pcie_credit[2]``).

Release 1.2
-----------

Release 1.2 is release 1.1 changed in metal alone. For the SoC:

- ``ID`` reads 0x5644_4D03 (see Firmware and releases above). Nothing else that firmware sees
  changes. TAIL writes are still unchecked, as in releases 1.0 and 1.1.
- Every cell of release 1.1, fill included, stands where it stood, and no cell was added,
  removed or resized. Three spare cells of one cluster now carry the change. Only M1 to M5 and
  V1 to V4 changed; V5 to M9 are those of release 1.1.
- The pins, their shapes, layers and order, the outline and the supply straps are unchanged, so
  the abstract's pins stand.
- The views are built again from the changed layout and compared with release 1.1's arc by arc
  with ``scripts/compare_views.py`` (``make views-compare``, part of ``make signoff``), which
  fails on a missing or added pin or arc, a changed direction, a delay or constraint moved by
  more than 10 ps or a transition moved by more than 10%. None of the 4,812 arcs of each model
  moved by more than 1 ps (runs r20 and r23). The largest difference, 1.00 ps at the slow
  corner, is the setup arc of ``pass0_in[239]`` against ``clk_flash``, whose register stands
  beside the used spare cells. The abstract holds the same lines as release 1.1's.

Release 2.0
-----------

Release 2.0 is release 1.2's function in a new layout on every layer, in a smaller outline, made to
draw less power. The ports with their directions, widths and bit order, the edge, layer and order
of every pin, the clocks, modes, resets and port budgets and the ID value 0x5644_4D03 are those of
release 1.2. Firmware sees no difference, and TAIL writes are still unchecked. Every view is new,
so a top that held release 1.2 takes all of them again.

The layout, clock and timing figures of this section are those of the release run r31 at commit
f185f37, which built the block from an empty build folder with
``make signoff SIGNOFF_FLAGS=--record`` under the locked limits of commit 62e27b1, and so are
the power and drop figures.

Outline and pins
~~~~~~~~~~~~~~~~

=======  ====================  ====================
Outline  Release 1.2           Release 2.0
=======  ====================  ====================
die      374.382 x 251.100 um  366.228 x 245.700 um
core     370.062 x 246.780 um  361.908 x 241.380 um
=======  ====================  ====================

The die is 8.154 um narrower and 5.400 um lower, and the core keeps its 2.16 um inset. Every
signal pin keeps its edge, its layer and its place in the order along the edge. Its position is
scaled with the die's height on the west and east edges and with the pass-through corridor on the
north and south edges, so the pins moved along their edges by 3.3 um on average and by 5.5 um at
most (``pass1_out[261]``). The abstract gives the shape of every pin. The positions below are pin
centres in um, counted from the south end of the west and east edges and from the west end of the
north and south edges (run r31):

=====  =======  ====  ==================  ==================  ===========================================
Edge   Length   Pins  Span, release 2.0   Span, release 1.2   First and last pin
=====  =======  ====  ==================  ==================  ===========================================
west   245.700  929   70.908 to 167.952   72.444 to 171.600   ``pcie_in_tdata[63]``, ``uas_in_tdata[49]``
north  366.228  544   262.908 to 302.172  266.172 to 307.596  ``pass0_out[105]``, ``pass1_out[258]``
east   245.700  400   37.836 to 168.972   38.652 to 172.620   ``axi_awaddr[32]``, ``axi_rdata[106]``
south  366.228  546   260.752 to 300.012  263.888 to 305.388  ``pass0_in[0]``, ``pass1_in[92]``
=====  =======  ====  ==================  ==================  ===========================================

Where the pins are densest, those of one layer stand on consecutive tracks at the layer's pitch,
0.048 um on M4 and M5 and 0.064 um on M6 and M7. On the west edge (550 pins on M4, 379 on M6) the
median spacing of each layer is its pitch, on the north and south edges (M5 and M7) twice the
pitch, and on the east edge 0.384 um on M4 and 0.512 um on M6. By interface:

========================  =====  =====  ==================
Pins                      Edge   Count  Span, release 2.0
========================  =====  =====  ==================
``pcie_``                 west   320    70.908 to 98.320
``scan_``, ``test_mode``  west   170    98.364 to 113.148
``cfg_``                  west   115    113.168 to 142.544
``uas_``                  west   320    142.572 to 167.952
``axi_``                  east   400    37.836 to 168.972
``pass0_out``             north  272    262.908 to 281.916
``pass1_out``             north  272    283.692 to 302.172
``pass0_in``              south  272    260.752 to 280.208
``pass1_in``              south  272    282.012 to 300.012
========================  =====  =====  ==================

The clock and reset pins stand among them: ``clk_core`` at 100.044 and ``rst_core_n`` at 100.048
on the west edge, ``clk_ctl`` at 120.684 and ``rst_ctl_n`` at 122.220, and on the south edge
``rst_flash_n`` at 260.816 and ``clk_flash`` at 280.764 (release 1.2: 102.156, 102.160, 123.276,
124.860, 263.952 and 285.084).

The supply pins are 48 M9 straps of each net, against 49, with the same 1.2 um width, 7.5 um
pitch and first strap. The left edges of the ``VDD`` straps run from x = 8.31 to 360.81 um and
those of the ``VSS`` straps from 4.56 to 357.06 um, and the straps span y = 2.15 to 243.55 um
(release 1.2: up to 368.31 um, 364.56 um and 248.95 um). M1 to M9 are still obstructed over the
whole die.

Clock trees
~~~~~~~~~~~

The clock trees are built again. Their insertion delay, from the port to the clock pins of the
registers and SRAMs without derates, is read from ``build/clock/slow.rpt``, ``typical.rpt`` and
``fast.rpt`` (``make clock-report``), and the mean arrival at the port registers from
``build/pnr/reports/views_arrival_slow.txt``, ``_typical`` and ``_fast``, which the views carry
(run r31):

=============  ======  ==============  ====  =============
Clock          Corner  Insertion (ps)  Skew  Mean at ports
=============  ======  ==============  ====  =============
``clk_core``   slow    317.3 to 405.1  87.8  331.0
``clk_core``   typ     246.5 to 319.6  73.2  260.0
``clk_core``   fast    206.6 to 270.6  64.0  220.1
``clk_ctl``    slow    327.6 to 343.5  16.0  330.4
``clk_ctl``    typ     235.6 to 246.9  11.3  238.0
``clk_ctl``    fast    183.2 to 192.1  8.9   185.0
``clk_flash``  slow    148.9 to 168.4  19.5  148.4
``clk_flash``  typ     118.8 to 135.4  16.6  120.5
``clk_flash``  fast    102.6 to 117.4  14.9  105.3
=============  ======  ==============  ====  =============

The latest ``clk_core`` pins are the SRAMs' clock pins (bank 1's at the slow corner), which now
take their clock through a gate of their own, so the skew grew against the table of the Clocks
section, which release 1.2 keeps. The mean arrival at the port registers, from which the budgets
and the SoC constraints count, is 4.5 to 12.9 ps earlier for ``clk_core`` and 3.0 to 8.4 ps later
for ``clk_flash``. ``clk_ctl`` arrives 16.7, 21.4 and 23.9 ps earlier at the slow, typical and fast
corners, and so leads ``clk_core`` by 0.6, 22.0 and 35.1 ps (release 1.2: it trailed by 3.2 ps at
the slow corner and led by 8.4 and 15.7 ps). Release 2.0's constraints carry these means, and a
top that balanced its trees against release 1.2's must balance them again.

Timing views
~~~~~~~~~~~~

``make views-release-compare`` compares release 2.0's Liberty models with release 1.2's at every
corner, and the abstract with release 1.2's. Release 1.2's views are built by its own commit in the
folder of ``make release-1.2`` when they are missing (``make release-1.2-views``). The comparison
fails on a pin, bus or arc that is missing or added, on a changed direction, bus width, bit order
or pin order, and on an abstract pin with another name, direction, layer or edge or out of its
order on the edge. Delays, transitions and coordinates are reported without a bound in
``build/pnr/reports/views_release_compare.txt`` and ``pins_release_compare.txt``. In run r31 it
passed: each model holds release 1.2's 2,419 signal pins, 40 buses, 2 supply pins and 4,812 arcs,
and the abstract its 2,421 pins.

Every arc moved, since every path was placed and routed again. Each arc counts with its largest
difference, signed, over the points of its tables. Release 1.2's points beyond the end of a
release 2.0 axis are left out (42 arcs of the scan ports, whose load or slew limits changed), and the
clock-to-output arcs are also read at the budgets' 10 fF load and the smallest input slew. In ps
(run r31):

=======  =========================  =========================  ========================================
Corner   Delays and checks          Transitions                Clock-to-output at 10 fF
         (4,812 arcs)               (2,492 arcs)               (2,492 arcs)
=======  =========================  =========================  ========================================
slow     mean 43.7, largest -337.6  mean 47.7, largest -452.5  mean 39.6 (signed +15.0), largest -254.8
typical  mean 29.3, largest -248.2  mean 34.9, largest -305.9  mean 28.5 (signed +14.0), largest -192.7
fast     mean 22.5, largest -198.5  mean 30.4, largest -259.3  mean 23.8 (signed +13.9), largest -161.1
=======  =========================  =========================  ========================================

The largest delay differences are ``clk_ctl`` outputs that now come out earlier (``cfg_rdata[19]``
and ``cfg_rdata[6]``), and the largest transition differences are on ``scan_out`` pins
(``scan_out[82]`` and ``scan_out[71]`` faster, ``scan_out[55]`` and ``scan_out[56]`` slower). The
report lists the ten largest of each kind at each corner. By interface, as the mean signed
difference in ps, where a positive figure is a later output or a longer setup or hold requirement
at the port:

==========  =========================  ===========  ==========
Ports       Clock-to-output at 10 fF,  Setup, slow  Hold, fast
            slow, typical, fast
==========  =========================  ===========  ==========
``axi_``    +62.5, +47.6, +39.7        +62.7        -17.7
``uas_``    +28.4, +22.4, +19.8        +88.4        -27.4
``pcie_``   +23.2, +16.1, +12.8        +27.4        -12.5
``cfg_``    -159.5, -121.1, -98.9      -111.2       +24.3
``pass0_``  +1.6, +7.4, +10.9          -0.2         +6.8
``pass1_``  +2.6, +7.8, +11.3          -6.6         +10.6
``scan_``   +4.7, +3.8, +3.5           +40.0        -15.4
==========  =========================  ===========  ==========

The AXI4 outputs moved most against the SoC, by up to +182.1 ps at the slow corner. Against
release 2.0's constraints, read alone with the routed block (``views_check_func_slow.rpt`` and
``views_check_func_fast.rpt``, without derates), every interface keeps positive slack at its ports,
so a top that keeps to the budgets of the Pins and budgets section keeps its timing. A top that
timed its paths to the block with release 1.2's models beyond those budgets must time them again.
The worst slack in ps, setup at the slow corner and hold at the fast corner:

======================  ===  ==========  ==========  =========  =========
Ports                   Way  Setup, 1.2  Setup, 2.0  Hold, 1.2  Hold, 2.0
======================  ===  ==========  ==========  =========  =========
``uas_``                in   142.1       99.9        50.0       67.6
``uas_``                out  161.3       107.7       77.4       88.1
``pcie_``               in   98.6        102.8       57.6       65.2
``pcie_``               out  99.0        90.2        64.7       86.7
``cfg_``                in   350.5       557.4       58.8       34.3
``cfg_``                out  348.2       556.3       72.5       66.6
``axi_``                in   124.7       132.4       59.2       61.7
``axi_``                out  149.9       127.4       51.8       52.4
``pass0_``, ``pass1_``  in   504.2       493.5       29.6       30.4
``pass0_``, ``pass1_``  out  332.1       377.1       87.7       87.0
======================  ===  ==========  ==========  =========  =========

The input pins' own capacitance averages 1.10 fF (release 1.2: 1.23 fF), the largest 20.2 fF on
``scan_en`` (21.8 fF on ``scan_in[1]``), and that of the output pins 0.42 fF (1.63 fF).
Seventeen ``scan_out`` pins and ``cfg_rdata[19]`` have another ``max_capacitance``, 92.16 or
184.32 fF, which the models give. The constraints differ from release 1.2's only in the mean clock
arrivals above.

Power and drop
~~~~~~~~~~~~~~

At the typical corner on the testbench workload (``make power-breakdown``, runs r25 and r31), in
mW:

=========================  ===========  ===========
Group                      Release 1.2  Release 2.0
=========================  ===========  ===========
clock network              11.67        7.59
flops' clock pins          19.57        9.11
flops' data                4.63         5.48
combinational logic        14.92        13.93
standard cells             50.79        36.11
SRAMs, Liberty model       66.03        15.51
SRAMs, stated macro power  76.00        76.00
total                      192.82       127.63
=========================  ===========  ===========

The SRAM rows rest on the kit's abstract SRAM model and are estimates. Its Liberty power charges
every clock edge whatever ``ce_in`` is, so the gate on each SRAM's clock takes 50.5 mW off it. A
real macro draws little on an edge without an access, so that saving is the model's. The model's
access energy is therefore not relied on: the macro power is stated separately, as the
specification's limits give it, 4 mW per bank and 2 mW per smaller SRAM, the same in both
releases, and the SoC's power plan should put its macros' own figures there. The standard cells
draw 14.7 mW less, most of it in the flops' clock pins and the clock network.

The block's own static drop in run r31, computed as for release 1.2, is 0.92% (6.42 mV) on ``VDD``
and 0.88% (6.16 mV) on ``VSS``. The SoC's grid and bumps may therefore take 2.08% (14.6 mV) on
``VDD`` and 2.12% (14.8 mV) on ``VSS`` of the 3%, against 1.00% and 1.54% for release 1.2. Most of
the lower drop comes from the SRAMs' lower Liberty power, the model's saving above, so a top that
puts its macros' own figures in must check the block's drop with them.

What a top must change
~~~~~~~~~~~~~~~~~~~~~~

A top that held release 1.2 keeps its pin assignment, bus order, clocks, resets, budgets and
firmware, and changes the following:

- The block's outline and place in the floorplan, for the die of 366.228 x 245.700 um.
- Every route to a signal pin, which ends at the abstract's new position on the same edge and
  layer, in the same order.
- The supply connections from above, which must land on the 48 straps of each net at their new
  length.
- Every view: GDS, netlists, parasitics, abstract, timing models and constraints. The constraints
  are still read with ``vailima_bdm_corner`` set.
- The clock balance at the block's ports, against the mean arrivals above.
- The timing of the top's paths to the block, with the new models, where they go beyond the
  budgets.
- The test program. The chains keep their number, clocks and ports, and chains 0 to 5 keep their
  flops. Chains 6 to 83 hold 25,479 flops of ``clk_core`` at 326 or 327 each (release 1.2: 25,234
  at 323 or 324), because the FIFOs' write pointers and not-full flags add flops, and 75 spare
  flops stand outside the chains (77). The order follows the new clock trees and each chain's
  inversion its length, so both are taken from the routed netlist.
- The power and drop budgets, with the figures above.
- A top testbench that compares the AXI4 master's payload pins while their valid is low. They now
  read zero after a reset until the first transfer and then hold the last one, where release 1.2
  showed the queue's read entry. The interface leaves them free while valid is low.

Release 2.1
-----------

Release 2.1 is release 2.0 with four repairs, in a new layout of release 2.0's outline. The b2h
engine keeps 16 read bursts in flight at round trips up to 480 cycles and chooses a segment's
bank when its data arrive, a stream-in port holds the first beat of a packet while inbound
traffic keeps b2h at its side's reserve, the stream input's assertion no longer fires when a
host drops ``tvalid`` at the shared core reset, and the approved cell list removes the clock
gates with fractional drives. The ports, the edge, layer and order of every pin, the outline,
the clocks, modes, resets, port budgets, registers and the ID value 0x5644_4D03 are release
2.0's, so firmware cannot tell the two releases apart by the ID. The figures of this section
are those of run r34 at commit 68cf302.

For the SoC:

- A stream input can hold ``tready`` low before the first beat of a packet, for at most 1,536
  cycles a packet, while the b2h engine is refused at its side's reserve (interface, Outcomes
  where requests meet). A host that waits for ``tready`` needs no change.
- The throughput figure holds for the workload that the specification's Throughput paragraph
  states, with 16 banks. With 12 banks the inbound direction falls to 0.63 to 0.75 beats per
  cycle beside b2h traffic.
- Every view is new, since every path was placed and routed again. The clock trees are deeper,
  because the b2h ring has 128 more clock gates, so the clock arrives later at the ports:

  =============  ======  ==============  ====  =============
  Clock          Corner  Insertion (ps)  Skew  Mean at ports
  =============  ======  ==============  ====  =============
  ``clk_core``   slow    363.2 to 448.6  85.4  376.2
  ``clk_core``   typ     276.9 to 339.2  62.3  294.5
  ``clk_core``   fast    227.8 to 278.6  50.8  248.6
  ``clk_ctl``    slow    368.7 to 384.8  16.2  370.9
  ``clk_ctl``    typ     263.1 to 276.9  13.8  267.0
  ``clk_ctl``    fast    203.2 to 216.2  12.9  207.6
  ``clk_flash``  slow    148.9 to 165.5  16.6  147.8
  ``clk_flash``  typ     117.0 to 129.9  12.9  117.3
  ``clk_flash``  fast     97.5 to 109.6  12.1   99.7
  =============  ======  ==============  ====  =============

  The mean ``clk_core`` arrival at the port registers is 45.2, 34.5 and 28.5 ps later than
  release 2.0's at the slow, typical and fast corners, and the constraints carry it, so a top
  balanced against release 2.0 must balance its trees again.
- The test program takes the chains' order and inversion from the routed netlist again. Chains 6
  to 83 hold 26,586 flops of ``clk_core`` at 340 or 341 each (release 2.0: 25,479 at 326 or
  327), and 75 spare flops stand outside the chains.
- The power and drop budgets. At the typical corner on the workload the block draws 132.73 mW,
  the standard cells 41.25 mW of it and the SRAMs 91.49 mW (release 2.0: 127.63, 36.11 and
  91.52 mW). Its own static drop is 0.91% (6.38 mV) on ``VDD`` and 0.89% (6.26 mV) on ``VSS``, so
  the SoC's grid and bumps may take 2.09% and 2.11% of the 3%.

Release 2.2
-----------

Release 2.2 is release 2.1 with a throughput repair, in a new layout of release 2.0's outline. An
inbound segment is freed once its last line is read and its burst's AW is taken, the b2h reserve
counts the stream-in packet in progress, the start hold keeps b2h's share of each side, a first
beat that waits at the crossbar is kept, each stream input has a receive FIFO of eight beats, and
while both flows hold segments on a side, inbound and outbound data are allocated in banks of their
own. The ports, the edge, layer and order of every pin, the outline, the clocks, modes, resets,
port budgets, registers and the ID value 0x5644_4D03 are release 2.1's. The figures of this section
are those of run r40 at commit ea61bcd.

For the SoC:

- A stream input holds ``tready`` low before the first beat of a packet while the b2h engine has
  a command and the side's free segments and b2h's segments there fall below the bound of the
  interface's Outcomes where requests meet. There is no longer a limit of 1,536 cycles a packet.
  A host that waits for ``tready`` needs no change.
- The throughput figure holds for the workload that the specification's Throughput paragraph
  states, with 12 to 16 banks and round trips up to 480 cycles. On a side of fewer than eight
  banks a stream input also holds the first beat of a packet while finished inbound packets of
  32 segments or more wait for h2b on both sides, so hosts that offer more than the back end
  writes out see ``tready`` low between packets more often.
- Every view is new. The clock arrives at the ports about as in release 2.1 (``make
  clock-report`` and the sign-off command's clock check, run r40):

  =============  ======  ==============  ====  =============
  Clock          Corner  Insertion (ps)  Skew  Mean at ports
  =============  ======  ==============  ====  =============
  ``clk_core``   slow    341.7 to 419.9  78.2  372.6
  ``clk_core``   typ     263.0 to 331.8  68.7  292.9
  ``clk_core``   fast    216.8 to 282.2  65.4  248.5
  ``clk_ctl``    slow    364.1 to 381.3  17.2  372.3
  ``clk_ctl``    typ     263.4 to 277.6  14.2  270.3
  ``clk_ctl``    fast    206.0 to 219.3  13.3  212.3
  ``clk_flash``  slow    145.2 to 161.9  16.7  160.5
  ``clk_flash``  typ     112.0 to 126.3  14.3  125.4
  ``clk_flash``  fast     93.4 to 106.4  13.0  105.7
  =============  ======  ==============  ====  =============

  The mean ``clk_core`` arrival at the port registers is 3.6, 1.6 and 0.1 ps earlier than release
  2.1's at the slow, typical and fast corners, and the constraints carry it, so a top balanced
  against release 2.1 should check its trees again.
- The test program takes the chains' order and inversion from the routed netlist again. Chains 6
  to 83 hold 27,198 flops of ``clk_core`` at 348 or 349 each (release 2.1: 26,586 at 340 or 341),
  and 75 spare flops stand outside the chains.
- The power and drop budgets. At the typical corner on the workload the block draws 134.30 mW,
  the standard cells 41.73 mW of it and the SRAMs 92.57 mW (release 2.1: 132.73, 41.25 and
  91.49 mW). Its own static drop is 1.28% (8.99 mV) on ``VDD`` and 0.95% (6.62 mV) on ``VSS``, so
  the SoC's grid and bumps may take 1.72% and 2.05% of the 3%.

Views
-----

====================================================  ==============================================================
File                                                  Content
====================================================  ==============================================================
``vailima_bdm.gds``                                   layout, merged and filled as ``make gds`` writes it; the SRAMs
                                                      are empty cells, since the kit has no layout for them
``vailima_bdm.v``                                     routed netlist for simulation and timing, without fill, decap
                                                      and tap cells
``vailima_bdm_lvs.v``                                 routed netlist with every cell and the ``VDD`` and ``VSS``
                                                      connections, for LVS
``vailima_bdm_slow.spef``, ``_typical``, ``_fast``    parasitics of the routed layout
``vailima_bdm.lef``                                   abstract of the block
``vailima_bdm_slow.lib``, ``_typical``, ``_fast``     timing models of func mode
``vailima_bdm_func.sdc``, ``vailima_bdm_shift.sdc``   constraints at the block's ports
``approved.txt``                                      the approved cell list of the build
====================================================  ==============================================================

The abstract has the die outline, every signal pin with its layer (M4 to M7) and placed shape on
the edge that the table above gives, and the M9 straps of ``VDD`` and ``VSS`` as supply pins. M1
to M9 are obstructed over the whole die, so the SoC routes nothing across the block and reaches
its signal pins at the die edge.

The kit has one set of extraction rules. The three parasitic files come from one extraction and
are equal, as in the sign-off command, which times its slow (max RC), typical and fast (min RC)
corners on the same parasitics. The corners differ in the Liberty that is read with them.

Each timing model is written with only its corner loaded, from the func constraints without a
driving cell on the clock ports, and each session compares the model's port arcs with the
block's own paths at that corner (run r11). The check arcs hold the block's 5% derates and the
delay arcs hold none, so the SoC derates the block's delay arcs as its own cells and adds no
check derate for it. Against the block's own paths the setup and hold arcs agree within 0.9 ps,
and the clock-to-output arcs read up to 2.5 ps short at the slow corner (late) and 2.9 ps short
(early), so the SoC keeps 3 ps on paths from the block's outputs.

The constraints are generated from the block's by ``flow/views_sdc.tcl``. They name only the
block's ports and source no other file. They hold the clocks, uncertainties, case values on
``scan_en`` and ``test_mode``, the reset bounds, the 10 fF loads and the ``BUFx4_ASAP7_75t_R``
drivers of the data inputs. Derates are left to the SoC. Port delays count from the clock edge at
the clock port: the block's mean clock arrival at its registers is added to each input's budget
and taken from each output's. Set ``vailima_bdm_corner`` to ``slow``, ``typical`` or ``fast``
before reading a file, since that arrival depends on the corner.

``approved.txt`` is generated at build time by ``scripts/cell_list.py`` from the kit's Liberty.
``scripts/check_cells.py`` holds a netlist or DEF to it:

::

    python3 scripts/check_cells.py --approved approved.txt --macro fakeram_256x128 \
      --macro fakeram_256x64 --macro fakeram7_128x64 --slvt-max-pct 32 vailima_bdm.v
