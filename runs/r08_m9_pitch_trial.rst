M9 pitch trial
==============

Run r06 failed the static drop on VSS (3.84%) at the four ring SRAMs. Each is 16.72 um wide, so
with M9 straps at a 12 um pitch it lies under two VDD straps but one VSS strap, and gets 9 or 10
VSS via stacks against 20 for VDD. This run tried the M9 straps at a 7.5 um pitch, which puts
at least two straps of each net over every SRAM, on a copy of the repository at commit 8b356a6
with only that value changed in the power grid script. The flow ran from the power grid to GDS,
and the sign-off command's power and drop checks ran on the result. The committed flow keeps
the 12 um pitch, since the other checks of a whole run have not been made on this layout.

==========================  ===========  ===========
Figure                      r06 (12 um)  r08 (7.5 um)
==========================  ===========  ===========
VSS stacks, ring SRAM       9 or 10      27 to 30
VDD stacks, ring SRAM       20           20
M9 pin shapes a net         31           49
VDD drop                    2.48%        2.00%
VSS drop                    3.84%        1.46%
power, TT workload          193.8 mW     193.4 mW
setup, slow (flow)          +19.5 ps     +5.7 ps
hold, fast (flow)           +6.0 ps      +5.7 ps
==========================  ===========  ===========

Both rails then meet the 3% limit, with the SRAMs still at their Liberty power plus the stated
macro power. The slow-corner setup slack in the flow's own timing fell by 14 ps, and its cause
was not traced; the detailed router again finished with no violation. DRC, LVS, timing at sign-off and the other checks were not run on
this layout, so the change waits for a whole sign-off run.
