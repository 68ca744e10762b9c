First synthesis
===============

The RTL of commit 40654ee, with the buffer manager that commit 10767b4 added, was synthesized
at the slow corner with the approved cell list, every register kept
under its RTL name, and the func constraints. Synthesis estimated the clock missed by 46 ps with
its own wire model, and its worst path ran through the h2b context update (a 16-way address
select by side and index followed by a 36-bit add). Timed by the static timer with ideal wires,
only 29 endpoints failed, all in the h2b engine, the worst at -45 ps.

The count was far above the planned size of about 51,000 cells, and the bank count moves it
little:

=========  ========  ======  ============
NUM_BANKS  Cells     Flops   Area (um2)
=========  ========  ======  ============
16         91,542    28,813  39,836
12         87,269    28,045  33,722
=========  ========  ======  ============

The flops are the cause. The AXI write-data FIFO alone held 4,656 of them (32 beats of 145
bits). The h2b engine reserves FIFO room before it reads a buffer line, so 16 beats sustain one
beat per cycle, and the FIFO was halved (the h2b unit bench still measured 1.000 W beats per
cycle). The 32 command contexts (3,300 flops), the b2h segment ring (1,700), the two transmit
FIFOs and the bank read registers (2,048) make most of the rest, and each serves the function.
``NUM_BANKS`` stays at 16: 12 banks come only 4.7% closer to the planned size, and they would
give up a quarter of the 64 KB buffer and four of the 22 macros.

The scan chain count was fixed from this run at 84 (78 chains of about 323 flops on
``clk_core``).
