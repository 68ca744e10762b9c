First full pass to GDS
======================

The design of commit cac4301 (the RTL frozen at cce795a) was taken from synthesis to GDS in one
make call on eight threads, in 29.5 minutes: placement, clock trees, global and detailed routing,
fill, extraction and the GDS merge. The flow's own timing after each stage, on its extracted or
estimated wires, with setup at the worst of the three clocks:

==========================  ============  ===========  ===========  ============
Stage                       Setup, slow   Hold, slow   Hold, fast   Setup, fast
==========================  ============  ===========  ===========  ============
placement (ideal clocks)    +23.7         +27.0        n/a          n/a
clock trees, repaired       +29.2         +19.4        +9.6         +197
global route, repaired      +17.8         +26.3        +12.2        +173
final, extracted            +17.5         +24.3        +4.5         +186
==========================  ============  ===========  ===========  ============

Figures are in ps, for ``clk_core``, which is the worst clock in every column. Hold repair at the
clock tree stage found 6,178 endpoints short and inserted 6,851 hold buffers, most of them on
scan-input paths, which are repaired with ``scan_en`` free. The detailed router finished with no
violation, the router's own check found none on the final database, and ``check_antennas`` found
none (ASAP7 has no antenna rules). The global router's log gives no overflow figure.

The final database holds 118,256 logic instances (SLVT 4.0%, every one on the approved list) and
22 macros, with a design area of 44,544 um2 (49% of the core), and about 1.55 million filler
cells. ``clk_core`` reaches its registers and SRAMs between 208 and 525 ps: the SRAM clock pins
are taken off the tree while it is built and hung back on buffers near their pins, which
leaves the SRAMs up to about 40 ps early against their registers.

The fast-corner hold slack of 4.5 ps is thin, because the repair aimed at a 10 ps margin.
