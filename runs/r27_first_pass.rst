Release 2.0 first full pass
===========================

This run took release 2.0's frozen RTL (commit bdc8b68) through the whole flow in its own outline
and through the sign-off command in both modes at every corner: ``make signoff THREADS=8
SIGNOFF_LAYOUT_CORES=12`` from an empty build folder, on commit 285c1cd with the committed
changes up to ca71bd4 in its working tree (the clock-gate report, the gate count script and the
tools notes, which the run did not use). The flow took 25 minutes to GDS, the views, pictures
and reports 13, and the sign-off command 91 on 12 cores, while other runs shared the machine.

Layout
------

========================================  ====================  ====================
Figure                                    Release 1.2 (r23)     Release 2.0 (r27)
========================================  ====================  ====================
die                                       374.382 x 251.100 um  366.228 x 245.700 um
die area                                  94,007.320 um2        89,982.220 um2
placed cells, flow (design area)          n/a                   41,234 um2, 47%
global route                              no overflow           no overflow; tightest
                                                                gcell 121%, 2.9% of the
                                                                die above 100%
detailed route                            0 violations          0 violations
routed standard cells                     110,048               93,015
cell area (sign-off)                      18,242.2 um2          16,829.1 um2
utilization, routed                       48.1%                 48.7%
hold buffers                              3,213                 6,067
clock buffers                             1,720                 2,190
clock gates                               157                   563
SLVT share                                2.9%                  3.5%
spare cells                               77 clusters, 1,001    75 clusters, 975
========================================  ====================  ====================

.. image:: ../doc/gates.png
   :width: 100%

The picture (``make gates_image``) shows the routed cells by unit with the 563 clock gates marked
in black: the SRAM gates beside each SRAM's clock pin, the FIFO and store gates among their units'
cells, the h2b engine's contexts and lists in the south of the corridor and the b2h ring in its
north.

Sign-off
--------

``SIGNOFF FAIL vailima_bdm (not signed off): 25 passed; failed: coverage, frozen, electrical,
goals, record``. The five:

.. code-block:: text

   ERROR coverage  run test=workload of vailima_tb does not pass: %Error:
                   tb/vailima_bfm_pkg.sv:735: Null pointer dereferenced
   ERROR frozen    .../frozen/start.v holds no cell in vailima_bdm
   FAIL  electrical slew/func/SS: 22 pins over; worst g_bank[9].u_bank.u_ram_gate.u_icg/GCLK
                   0.3882 ns (at most 0.32)  (and slew/shift/SS, the same pins)
   FAIL  goals     die_area_um2/min: 89982 (at least 94006)
   FAIL  record    cell_area_um2, core_area_um2, die_area_um2, power_mw, synth_cells and
                   wire_length_um differ from release 1.2's recorded figures

- coverage: the coverage build of the locked testbench stops in the first cycle after the control
  reset, inside the AXI4-Lite master model, before the block has taken any input. The simulator
  emitted the test at ``tb/vailima_bfm_pkg.sv:735``, ``active && cycle - current.started >
  4000``, as a bitwise ``&`` in C++, so ``current.started`` is read while ``current`` is still
  null. A passing build emits ``&&`` there, and its C++ differs from the failing build's in
  nothing else once the paths are set aside:

  .. code-block:: text

     failing  if (VL_UNLIKELY((((IData)(this->__PVT__active)
                               & VL_LTS_IQQ(64, 0x0000000000000fa0ULL, (... cycle
                                 - VL_NULL_CHECK(this->__PVT__current, ..., 735)->__PVT__started)
     passing  if (VL_UNLIKELY((((IData)(this->__PVT__active)
                               && VL_LTS_IQQ(64, 0x0000000000000fa0ULL, (... cycle
                                 - VL_NULL_CHECK(this->__PVT__current, ..., 735)->__PVT__started)

  The simulator's choice follows its own memory layout, which the checkout's path, the output
  folder's path and contents and the job count (``--output-groups``) move, and which glibc's
  allocator settings flip either way. The command line, the optimization level (``-O1``) and the
  variables that make exports are the same in both builds, and the same paths give the same
  result from a shell or from a recipe:

  ===============================  =======================  ====  ===========  =======
  Checkout                         Started                  Jobs  Emitted      Verdict
  ===============================  =======================  ====  ===========  =======
  run r27's                        ``make signoff``         12    ``&``        fail
  clean, path as long as r27's     command                  2     ``&``        fail
  clean, path as long as r27's     recipe, ``make -j 10``   2     ``&``        fail
  clean, shorter path              command                  2     ``&``        fail
  clean, shorter path              recipe, ``make -j 10``   2     ``&``        fail
  clean, other paths               command                  2     ``&&``       pass
  clean, other paths               recipe, ``make -j 10``   2     ``&&``       pass
  ===============================  =======================  ====  ===========  =======

  The passing builds reach 100% of lines and 99.75% of branches. Random initial values play no
  part: ``active`` is cleared by the model's constructor, and the failing build also stops with
  ``+verilator+rand+reset+2``. The reset run passes in every build because it queues a read
  before the control reset ends, so ``current`` is set before the first check. A 30-line class
  with a preceding ``&&`` in the same function shows the same fault with the default allocator
  and passes with glibc's thread cache off. It is a fault of the tool, and CI's clean checkout
  passes by the same chance. A one-line change to the locked testbench avoids it: declaring
  ``cfg_request current = new;`` (line 634) leaves no null handle behind any test of
  ``active``, or line 735 can test ``active`` in an ``if`` of its own, as ``sample()`` does.
- frozen: the start was the extract of release 1.2's outline and pins, which the check turns into
  a netlist and refuses for having no cell. The start is now release 1.2's routed layout rebuilt
  from commit 2312223 (``make release-1.2``, 60 minutes beside the sign-off run): its DEF has
  release 1.2's SHA-256 (e0c39a48...), and the DEFs of releases 1.0 and 1.1 that it rebuilt on
  the way have run r23's (ecff0aad... and d48c41e1...). ``signoff run --only frozen`` on this
  layout then gave ``PASS frozen 2 of 2 items passed`` (ports and pin order).
- electrical: the SRAMs' clock gates are the RTL wrapper's one-drive ICGx1, and each drives its
  SRAM's 25 fF clock pin. The clock tree stage now sizes them to ICGx4, and run r28 passed the
  check on that layout.
- goals: the locked die-area goal still holds release 1.2's outline; the pending row was written
  under the goal's name without the ``/min`` of its item, so the command refused it
  (``nothing fails under the pending row``), and it is now keyed
  ``vailima_bdm:goals:die_area_um2/min``.
- record: ``runs/signoff.csv`` holds release 1.2's signed-off figures; it stays so until release
  2.0 is signed off, and the items are listed as open.

Every other check passed: lock, design, bench, mutants (93.3% of all and 85.0% of control
mutants), gatesim, size, equiv (6 of 6), rtl (7 of 7, 8 of 84,070 compare points resting on
random cycles, among them ``u_pcie_in.record_n_q[18]``, ``[19]`` and ``table_bytes_q[1]``),
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
slack, clocks, sdc, constrained and exceptions.

Timing
------

The sign-off command's slack in ps, after the uncertainties (release 1.2's run r23 in brackets):

=====  =====  ===============  ===============
Mode   Corner Setup            Hold
=====  =====  ===============  ===============
func   SS     +22.6 (+36.5)    +29.8 (+28.5)
func   TT     +149.7 (+150.9)  +14.8 (+19.7)
func   FF     +199.5 (+199.2)  +6.8 (+10.6)
shift  SS     +814.6 (+827.6)  +29.8 (+28.5)
shift  TT     +851.0 (+866.5)  +14.8 (+19.7)
shift  FF     +870.0 (+886.8)  +6.8 (+10.6)
=====  =====  ===============  ===============

Hold is at least 0 after its 8 ps uncertainty at every corner. The slow-corner setup slack is
13.9 ps below release 1.2's. The worst path enters at ``pcie_in_tdata[100]`` and ends in word 2
of the PCIe receive FIFO. That word now takes the pin through its input buffer alone, where
release 1.2's hold multiplexer stood, so the fast corner's hold repair put ten buffers on the
path (``hold30230`` to ``hold32784``, 298 ps at SS), and the word's clock, behind its gate, arrives
52 ps before the mean clock arrival of the port registers that the input budget counts from:

.. code-block:: text

   0.4700    0.9262 v input external delay
   ...      1.2759 v u_pcie_in.u_receive_fifo.g_word[2].word_q[100]$_DFF_P_/D
   0.0286   1.3183 ^ clkbuf_0__028685_/Y (BUFx24_ASAP7_75t_L)
            1.2985   data required time
            0.0226   slack (MET)

The loss is the hold delay on the stream inputs' short paths; 2,056 of the 6,067 hold buffers sit
in the two stream-in ports. The flow's clock-gate report (``make gate-report``, on the flow's own
extraction) gives the worst gate enable +101.5 ps of setup at the slow corner (the bank 5 SRAM
gate, from its channel's select flops) and the worst input behind a gate +10.6 ps of hold at the
fast corner, on 22,531 gated flops.

Clocks: port skew 23.5 ps at SS (at most 47.2), clock-pin slew 37.6 ps at TT (at most 60). The
``clk_core`` insertion at SS, from the flow's clock report without derates, is 379 to 461 ps
(release 1.2: 333 to 384), because each gated branch adds its gate and its own buffers.

Power and drop
--------------

``make power-breakdown`` on this run's sign-off folder, at the typical corner on the workload
(run r25 for release 1.2):

===================  ===========  ===========
Group                Release 1.2  Release 2.0
===================  ===========  ===========
SRAMs, Liberty       66.03        15.52
SRAMs, stated        76.00        76.00
clock network        11.67        10.01
flops' clock pins    19.57        9.16
flops' data          4.63         5.57
combinational logic  14.92        14.02
standard cells       50.79        38.76
total (power_mw)     192.82       130.28
===================  ===========  ===========

The SRAMs' saving (50.5 mW) is the Liberty model's, which charges every clock edge; a real macro
would charge little for an edge without an access. The standard cells' 12.0 mW fewer come almost
all from the flops' clock pins and the clock network: on the workload 5,596 flops are clocked
at the full rate against 14,974, the FIFO words at their write pointers and the pass-through
stages among them. The flops' data draw 0.9 mW more, because a word at its pointer loads the
write data in every cycle while its FIFO has room. Static drop: VDD 0.92%
(6.42 mV, at the segment table SRAM), VSS 0.89% (6.23 mV), against 2.00% and 1.46%, since the
SRAMs draw less at the analysis power.

Targets
-------

- Standard cells at most 40 mW: 38.76 mW, met. Total at most 150 mW: 130.28 mW, met.
- Cell area at most 16,400 um2: 16,829.1 um2, missed by 429 um2. Against the synthesis (12,452.2
  um2 and 1,949.1 um2 of scan replacement), the hold buffers (6,067, twice release 1.0's) and the
  clock buffers of the gated branches are the growth; both come from the gated branches' later
  clocks at the stream ports and the crossbar, and are the next closure work.
- Setup at SS: +22.6 ps, 13.9 ps below release 1.2's, traced above. Hold at least 0: met.

Not run here: the release bars, the views comparison (release 2.0 is a new layout), and a
second sign-off of the layout with the SRAM gates sized up (run r28 checks that change).
