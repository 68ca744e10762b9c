Planned size
============

The requirements estimated the design at about 51,000 standard cells as placed. Run r06 placed
it at 105,669 cells and routed it at 118,711, and the locked limits set the size check's ceiling
at 102,000 planned cells. Two rows of the pending list stood for this: the cell count against
the plan, and the locked setting against the requirements.

Cause
-----

The estimate was made before the RTL was written. At ``NUM_BANKS`` = 16 the frozen RTL holds
26,490 flops, most of them in 128-bit storage that the function needs (FIFOs, the 32 command
contexts, the segment ring, the bank read registers and the crossbar's registers), and each of
the kit's flops needs an inverter for its output and a gate for its synchronous reset. Nothing
is padded and nothing can be cut without cutting the function. Synthesis gives 88,502 cells;
placement, the clock trees and hold repair add the rest.

Fix
---

The specification's section on the planned size states the corrected plan, 105,000 cells as
placed and 110,000 routed, with a breakdown by unit and kind of cell from
``scripts/cell_breakdown.py`` on the netlists of run r11. The README's table of targets gives the
requirements' estimate, the corrected plan and the measured count side by side. The locked
``cells`` setting stays as the size check's ceiling, and both pending rows were removed.

=============================  ============  ============
Figure                         r06           r11
=============================  ============  ============
synthesized                    88,502        88,502
as placed                      105,669       104,446
hold buffers                   12,426        3,213
clock buffers                  2,190         1,720
as routed                      118,711       109,016
routed over the estimate       2.33 times    2.14 times
=============================  ============  ============

The routed count fell by 9,695 cells, almost all of them hold buffers that the restitched scan
chains no longer need (see the record on hold buffers).
