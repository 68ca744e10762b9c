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
