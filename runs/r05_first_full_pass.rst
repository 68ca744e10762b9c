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

Figures are in ps, for ``clk_core``, which is the worst clock in every column. The stage report
lists each clock's hold slack ahead of its setup slack, and this table was not checked against
the path report, so its slow-corner setup and hold columns may be swapped (run r06 reads them
from the path report). Hold repair at the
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

A whole sign-off run of this layout was started with ``make signoff`` (four cores) and stopped
with the session after 72 minutes. The project's own scripts passed on the routed netlist
first: the scan shift through all 84 chains, the four-state run, the cell list (SLVT 4.0%) and
the floorplan check. The command's checks that finished:

::

    PASS  size         2 of 2 items passed
    FAIL  structure    4 of 6 items passed
            fail constant_output: 8 constant outputs not listed ... axi_araddr[0] ...
            fail unread_input: 4 unread inputs not listed ... cfg_araddr[0] ...
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 3 crossings with no [[crossing]] entry: rst_core_n ...
    FAIL  drc          3 of 5 items passed
            fail rule/M5.W.3: 206 of 'M5 horizontal width may not be an even integer multiple ...'
            fail rule/M7.W.2: 5524 of 'Max. horizontal width of M7 : 640nm' ...
    PASS  mutants      2 of 2 items passed
    PASS  placement    4 of 4 items passed

Its timing reports at the slow corner were complete: func setup +28.0 ps and hold +23.1 ps,
shift hold +23.1 ps, and the worst slew 46 ps inside its limit. The typical and fast corners and
the layout, power, drop and LVS checks were not judged. The structure and crossing failures are
answered in the configuration (the low address bits are constant or unread by design, and the
resets enter their synchronizers), and the two DRC rules are open. The run spent most of its
time on about 1.55 million small filler cells, so the next pass fills with larger cells first.
