Vailima-BDM integration notes
=============================

The block is delivered flat, as one hard macro with its GDS, LEF, Liberty views at the slow,
typical and fast corners, the routed netlist, extracted parasitics and the constraints of both
modes. This page lists what the SoC top must provide around it.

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

Resets
------

The three resets are asynchronous active-low inputs and are synchronized inside the block. Each
must be held for its minimum length with its clock running: 8 ``clk_core`` cycles, 4 ``clk_ctl``
cycles and 4 ``clk_flash`` cycles. ``rst_core_n`` is also the interface reset of the stream ports
and the AXI4 master, so the USB and PCIe host controllers and the interconnect's slave port on
that link must be reset with it. ``rst_ctl_n`` is likewise the interface reset of the AXI4-Lite
slave: an access in flight when it is asserted gets no response, so the master on that port must
be reset with it. ``test_mode`` holds every synchronized reset inactive.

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

Pins and budgets
----------------

=============================  ===========  =====================================
Prefix                         Edge         Budget of the SoC side (func mode)
=============================  ===========  =====================================
``uas_``                       west, north  380 ps of ``clk_core``
``pcie_``                      west, south  470 ps of ``clk_core``
``cfg_``                       west, middle 1,040 ps of ``clk_ctl``
``axi_``                       east         425 ps of ``clk_core``
``pass0_``, ``pass1_`` in      south        500 ps of ``clk_flash``
``pass0_``, ``pass1_`` out     north        500 ps of ``clk_flash``
``scan_``, ``test_mode``       west         3.0 ns of 10 ns in shift mode
=============================  ===========  =====================================

Budgets are counted from the mean clock arrival at the block's port registers, with a
``BUFx4_ASAP7_75t_R`` driver and a 10 fF load at each port.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` on M9 straps, with M8 straps across them over the
SRAMs; the SoC joins the M9 straps, which are the block's supply pins, from above. Signals use M1 to M7. The static IR drop inside the block is at most 3% on each rail,
measured from the block's top straps. The SoC grid's own drop adds to it.
