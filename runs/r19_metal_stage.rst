Metal change stage on release 1.1's routed database
===================================================

These trials built the stage that makes release 1.2 in metal alone, on release 1.1's routed and
filled database (the build of run r16), and chose the RTL form of the ID revision. Each trial ran
the netlist comparison on the changed RTL's synthesis, then ``flow/eco_metal.tcl``,
``flow/eco_metal_route.tcl``, the splice and ``flow/eco_metal_finish.tcl`` on 8 threads (about
7 minutes). Slacks are the stage's own, at the slow corner on the extracted routes, for
``clk_core`` at 943 ps.

Finding the change
------------------

A copy of the new logic from the changed register inputs back to nets of the routed netlist,
as release 1.1 was made, gave 102 cells for both faults, full adders among them. Mapped onto the
spare kinds that became far more gates, so the comparison gained a search for one input pin
where a single new gate sets the register inputs in its fan-out right. Candidates found on the
random patterns alone were often wrong: with 2,048 patterns a net that matches on the few
patterns where old and new differ is easy to find. Each candidate is therefore proved in its
own cone with ABC's ``cec`` before it is taken, and one run refused 219 of them this way.

The ID revision first changed ``ID_VALUE``. Synthesis builds the read multiplexer on the
knowledge that at most one select is set, so the new bit 1 is not the old bit ORed with the
select of ID outside that knowledge, and the sign-off equivalence check, which compares
register by register, refused the two-gate change ``old | select`` (``u_regs.rdata_q[1]``, run
in a scratch checkout). The only rectifications equal to the new netlist copied its read logic:

====================================================  =====  ===============
ID change                                             Gates  Slack SS (ps)
====================================================  =====  ===============
copy of the new read logic of bit 1                   42     -352.2
``old | select`` at ``rdata_q[1]/D``                  2      (equivalence refused)
revision behind a kept read multiplexer, first pin    2      -9.4
revision behind a kept read multiplexer, early pin    3      +43.0
====================================================  =====  ===============

With the multiplexer's output kept as a net and the revision bits ORed in behind it, the
rectification exists and is exact. The first pin it found, ``_126732_/B3``, lies at the end of
the slowest read path, from ``u_ring_b2h.u_cpl_fifo.read_ptr_q[2]`` through ten levels, and the
two gates cost it 9.4 ps too many. The search now prefers the pin whose net has the fewest logic
levels from the registers, and took ``_112087_/D`` (three gates in cluster 0), which leaves the
read path as it was.

Routing only the touched nets
-----------------------------

Every untouched net is held as special wiring in a scratch copy of the design. The touched nets
were routed four ways, for the first patch of both faults (195 nets touched):

===============================================  ========================================
Routing of the nets that only gain pins          Result
===============================================  ========================================
all touched nets limited to M2-M4                the gaining nets were routed anew on M2-M4
                                                 and lost their M5-M7 wiring
no limit                                         wiring kept, but new branches reached M8,
                                                 M9 and the pad layer
their own wiring held as special                 the router found no way into their pins
                                                 (DRT-0073)
no limit above their highest layer               wiring kept (only segments split where a
                                                 branch joins), branches at or below it
===============================================  ========================================

The last is the stage. Nets that lose a pin are routed anew on M2-M4. For release 1.2 the only
net that gains a pin, the select flop's output, already runs on M5, so the change reaches M5.

TAIL check
----------

The mappings of the TAIL check are in run r18. In the best of them the path from the register
write data to TAIL ran through ten spare gates in eight clusters, 100 to 155 ps each with the
wire between clusters, and missed the period by 675 ps, so release 1.2 leaves the check out.

Unchecked
---------

The trials' slacks are the stage's own timing, not the sign-off command's. Only the last ID
form went through the whole sign-off (run r20).
