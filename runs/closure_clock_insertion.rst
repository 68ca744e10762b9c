Clock insertion
===============

In run r06 ``clk_core`` reached its registers 404 to 474 ps after its port at the slow corner,
half the 943 ps period. The derates take 5% of the part of two paths' clocks that they do not
share, and the tree branched at its root, so nearly all of the insertion counted against setup
and hold.

Causes
------

The tree builder's report and the stage logs of run r06 gave these parts of the depth:

- The tree was built from regular-Vt buffers (``BUFx4`` to ``BUFx24``), 11 levels and 2,054
  buffers for 25,233 sinks. Each level took about 40 ps at SS.
- The leaves aim at 55 ps of slew at the registers at SS, which holds a leaf to about 27 sinks,
  so the tree needs some 1,500 leaves and, branching two ways, 11 levels.
- The 157 clock gates sit in the tree, and the builder reached a gate 214 ps before its last
  register. Their registers' branches carry the gate's delay on top of the buffers.
- The SRAM clock pins were already taken off the net before the tree and hung on the register
  tree next to them afterwards, and the tree was already built with the resistance of M5
  (``set_wire_rc -clock -layer M5``), a third of the platform's default clock wire. Neither was a
  cause left to remove.
- ``clk_core`` enters on the west edge, so the root drives about 180 um to the middle of the
  sinks before the first branch.

Fix
---

The tree is built from low-Vt buffers of the same sizes (``BUFx8`` to ``BUFx24``). On the
placement of run r06 this alone gave 360 to 385 ps in 10 levels and 1,077 buffers, against 460
to 488 ps. A slew aim of 75 ps with 40 sinks a leaf took two more levels off but let the skew
reach 38 ps and the slew at a register 84 ps at SS, close to the sign-off command's 60 ps at TT,
so the aim stays at 55 ps (run r10). The clock gates are the RTL's and stay. The port stays on
the west edge with the other host-side pins.

Before and after
----------------

Insertion from the clock port to every clock pin of a register or SRAM on the rising edge,
without derates, and skew between the earliest and the latest pin, in ps, from
``make clock-report`` (one corner a session) on the routed layouts of run r06 and run r11.

=============  ======  =====================  =========  =====================  ==========
Clock          Corner  r06 insertion          r06 skew   r11 insertion          r11 skew
=============  ======  =====================  =========  =====================  ==========
``clk_core``   SS      404.2 to 473.7         69.6       332.8 to 383.8         51.0
``clk_core``   TT      299.8 to 346.7         46.9       256.4 to 299.2         42.8
``clk_core``   FF      235.3 to 273.8         38.4       210.8 to 251.7         41.0
``clk_ctl``    SS      439.5 to 463.4         23.9       344.4 to 364.8         20.4
``clk_ctl``    TT      310.6 to 331.1         20.5       256.3 to 270.6         14.3
``clk_ctl``    FF      234.1 to 254.9         20.8       205.3 to 219.1         13.8
``clk_flash``  SS      196.1 to 216.2         20.1       146.7 to 163.7         16.9
``clk_flash``  TT      146.0 to 160.0         14.0       114.1 to 126.5         12.4
``clk_flash``  FF      115.5 to 127.9         12.4       95.8 to 106.5          10.7
=============  ======  =====================  =========  =====================  ==========

The skew of ``clk_core`` includes the SRAM clock pins, whose buffers are placed to match the
registers around each SRAM within about 12 ps, so it is wider than the register tree's own
(17.7 ps at SS by the tree builder). ``clk_ctl`` is delayed at its root until its mean arrival
meets that of ``clk_core``, so it follows ``clk_core``'s insertion. The mean arrival at the port
registers, which the port budgets count from, was 343.9 ps (``clk_core``), 347.0 ps
(``clk_ctl``) and 145.4 ps (``clk_flash``) at SS in run r11.
