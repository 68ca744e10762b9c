Reserve test by mirrored sides
==============================

Run r04 left a mutant alive that sticks bit 3 of the PCIe free count in the b2h reserve
comparison (``credit_sum.sv``, ``side_free_q[sd] >= 10'd34`` with no spare held). It differs
from the design only at free counts of 40 and 41, where it refuses one b2h allocation that is
then granted a cycle later, once the spare is held. Free counts, bursts and data at the ports
end up the same, so no boundary run on its own can see it.

The reserve run now begins with the same steps on each side, from a fresh reset on the same
control-clock phase, with six of the side's banks moved away: one-beat packets that take a new
spare while a 6 KB b2h command allocates through free counts of 41 and 40, and held inbound data
that set the free count to 41, 40, 33, 32 and 31, where the credit must settle at 31 and no read
burst may start. The specification's symmetry rule then requires the two runs' port and AXI
activity to match cycle for cycle. The mutant breaks the match at change 46 (cycle 682), and so
does the same bit stuck on the UAS side; a reserve bound moved from 32 to 33 fails the credit
check itself. About 110 timing variants of the unchanged RTL gave no false mismatch.

The sign-off command's bench, coverage and mutant checks, on the testbench of commit 382cc5c
with the same draw of mutants:

=========  =============  ============  ================  ==========
Testbench  All modules    Control       Lines, branches   Bench time
=========  =============  ============  ================  ==========
r04        27/30 (90%)    16/20 (80%)   100%, 99.8%       about 8 s
r07        28/30 (93.3%)  16/20 (80%)   100%, 99.7%       9.6 s
=========  =============  ============  ================  ==========

The reserve run grew from 22,110 to 47,148 cycles. The survivors are those described in run r04:
the order queue's full bit in the h2b engine and the bridge's acknowledge, and in control logic
the resets of two registers that are written before they are read, a clock gate's reset term
and one extra table read. The netlist simulation was not run on
the new testbench; the next whole sign-off run does that.
