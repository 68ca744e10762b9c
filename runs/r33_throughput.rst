Throughput repair of the b2h engine
===================================

Release 2.0 moved well under 0.9 beats per cycle from the back end to the host at round trips
that the specification covers, and the b2h engine starved while the hosts offered more inbound
data than the back end took. This record gives the measurements that found the two limits, the
changes tried against them and the figures of the changes kept (commits fd8df3c to 34a3ab6).

Every figure comes from the second testbench's rate runs, built by the simulator (Verilator
5.046) from the commit's RTL, with 16 banks unless stated. The interconnect model keeps its
readies high, answers each address handshake after a fixed round trip L (first R beat, or B),
and returns a burst's R beats back to back. Four b2h descriptors of 76,000 bytes alternate
between the sides. Rates are counted over 8,000 cycles after 3,000 cycles of warm-up. The
12-bank figures come from a copy of the testbench with the block's ``NUM_BANKS`` set to 12,
which is not committed. The stall counts come from probes bound into the units of an
uncommitted copy.

Release 2.0's RTL
-----------------

====================  =====  ======  ===============  ===========  ===========  ===========
Run                   L      Packet  Inbound          16 banks     12 banks     Bursts
                                                      R / out / W  R / out / W  in flight
====================  =====  ======  ===============  ===========  ===========  ===========
``rate_long_4k``      480    4 KB    none             0.679 /      0.678 /      12.9
                                                      0.687 / -    0.687 / -
``rate_long_2k``      480    2 KB    none             0.817 /      0.817 /      14.0
                                                      0.810 / -    0.816 / -
``rate_long_both``    480    4 KB    0.475 per port   0.664 /      0.660 /      12.6
                                                      0.658 /      0.654 /
                                                      0.932        0.918
``rate_short_both``   64     1 KB    0.475 per port   0.867 /      0.797 /      6.9
                                                      0.811 /      0.762 /
                                                      0.925        0.914
``rate_flood``        64     4 KB    every cycle      0.068 /      0.000 /      0.2
                                                      0.130 /      0.000 /
                                                      0.999        0.999
====================  =====  ======  ===============  ===========  ===========  ===========

At L = 480 the engine's 64-entry segment ring was full in 87% to 90% of the cycles, and all 16
burst slots were busy in only 18% to 28%. The ring releases a packet's entries at its hand-over,
so with 4 KB packets at most two packets were in flight. In ``rate_flood`` the engine asked for a
segment in every cycle and was refused in 99% of them at the 32-segment reserve, which the
flooding hosts kept the side at.

Ring depth
----------

A ring of 128 entries raised ``rate_long_4k`` to 0.984 / 0.988 and ``rate_long_2k`` to 0.984 /
0.998, but ``rate_long_both`` reached only 0.884 / 0.853 / 0.897 and ``rate_short_both`` 0.935 /
0.837 / 0.925. The engine's issue then waited for segments in 2,086 cycles because the stream-out
ports fell behind and their packet queues filled.

The segment table macros were busy in 38% to 48% of the cycles of these runs (pops, pushes and
client accesses together), so they were not the limit. The stream-out ports were: in
``rate_long_both`` they had a read refused by the crossbar in 813 and 1,124 of their 4,014 and
4,755 busy cycles. The refusals by the winner of the bank:

===============  ============  ===  ========  ============  ===
Loser            UAS/PCIe in   b2h  h2b       UAS/PCIe out  
===============  ============  ===  ========  ============  ===
UAS out          234           300  279       0
PCIe out         257           524  344       0
b2h              2             0    335       3
===============  ============  ===  ========  ============  ===

This is close to what random segment placement gives: each other stream holds a bank of the side
for a segment at a time, so a stream meets another in about one bank in eight per active stream.
A lost cycle cannot be made up, because every stream runs near its port's one beat per cycle.
A b2h segment was chosen a round trip before its write, when nobody knows which banks the
readers will use.

Arbitration trials, ring of 128, R / out / W:

=========================================  ===================  ===================  =================
Change                                     ``rate_long_both``   ``rate_short_both``  ``rate_flood``
=========================================  ===================  ===================  =================
host promotion after 4 cycles, not 16      0.897/0.852/0.921    0.904/0.831/0.913    0.868/0.849/0.947
one round-robin class for all              0.774/0.775/0.851    0.774/0.770/0.852    0.797/0.798/0.831
hosts fixed high, engines promoted         0.769/0.771/0.821    0.743/0.744/0.792    0.820/0.820/0.837
stream-out ports in the back-end class     0.860/0.864/0.902    0.840/0.841/0.883    0.810/0.810/0.913
the same, promotion after 4                0.821/0.829/0.892    0.821/0.819/0.876    0.815/0.815/0.894
stream-out and h2b high, b2h promoted      0.783/0.780/0.934    0.748/0.750/0.933    0.801/0.794/0.967
=========================================  ===================  ===================  =================

Each moved the loss from one stream to another, since every one of them runs near its limit.

Segment binding
---------------

An entry's segment is now fixed by its first beat, which may take instead the segment of one of
the next three unbound entries of its command in a bank that no other requester reports as in
use or next. With it ``rate_long_both`` gave 0.949 / 0.932 / 0.938 and ``rate_short_both`` 0.955 /
0.970 / 0.924, and the stream-out ports' refusals in ``rate_long_both`` fell to 532 and 903.
Offering fewer candidates was worse: with two, ``rate_long_both`` gave AXI W 0.813 and
``rate_short_both`` host out 0.854; with three, AXI W 0.818.

Start hold
----------

Variants of the hold at a stream-in port's packet starts, with the binding in place unless
stated:

==================================================================  ==================  =================  ======================
Hold                                                                ``rate_long_both``  ``rate_flood``     Other
==================================================================  ==================  =================  ======================
none                                                                0.949/0.932/0.938   0.032/0.064/0.997
while b2h asks and 64 or fewer are free, before the binding         0.884/0.853/0.897   0.927/0.934/0.946  12 banks: W 0.73, 0.60
from 32 or fewer free to more than 64, while b2h asks               0.951/0.935/0.940   0.851/0.877/0.965
the same, while the command needs segments                          0.960/0.960/0.873   0.885/0.913/0.968
from a refusal at the reserve to more than 64, while the command    0.960/0.960/0.873   0.882/0.920/0.950  reserve run failed
needs segments
from 16 refusals in a row to more than 64 free                      0.948/0.940/0.937   0.886/0.910/0.936
the same, to 96 free                                                0.948/0.940/0.937   0.910/0.928/0.960
the same, ended after 128 or 256 cycles                             0.948/0.940/0.937   R 0.056 and 0.241
the same, the port waiting at most 128 or 255 cycles a packet       0.948/0.940/0.937   R 0.241 and 0.517
the same, the port waiting at most 1,536 cycles a packet (kept)     0.948/0.940/0.937   0.901/0.926/0.967  reserve run passes
==================================================================  ==================  =================  ======================

Without the refusal count the hold took packet starts from inbound traffic that only dipped to
the reserve, which cost AXI W. The locked testbench's ``reserve`` run failed with the hold that
ended only at more than 64 free segments ("4 KB PCIe packet not taken beside b2h at the reserve
boundary"): its PCIe side has two banks with 23 segments held, so that many can never be free,
and b2h's command runs past the run's 3,000-cycle window. A hold that ends after a fixed time
ends while the port is inside a packet, where it has no effect, so b2h starved again. The port's
own limit of 1,536 cycles at a packet start lets the reserve run's packet in and leaves b2h its
window in ``rate_flood``.

Scan chains
-----------

The 128-entry ring with its binding flags took the core domain's scan flops to between 27,379
and 27,456, and scan stitching stopped on a chain of 352 flops, above the limit of 350 for the
78 core chains that the ports allow. The ring's seven-bit byte field is needed only in a
command's last entry, and its value is the command's byte count modulo 128, so it moved into
the eight command slots (896 flops out, 56 in). The rate runs give the same figures after it.

Figures of the repaired RTL
---------------------------

Commit 34a3ab6, R / out / W:

===================  =================  =================
Run                  16 banks           12 banks
===================  =================  =================
``rate_long_4k``     0.984/0.985/-      0.984/0.984/-
``rate_long_2k``     0.984/0.984/-      0.984/0.985/-
``rate_long_both``   0.948/0.940/0.937  0.959/0.970/0.632
``rate_short_both``  0.955/0.970/0.924  0.970/0.999/0.752
``rate_flood``       0.901/0.926/0.967  0.962/0.972/0.962
===================  =================  =================

The locked testbench passes its 17 items, and its workload moves 0.962 beats per cycle to the
back end and 0.960 to the host (release 2.0: 0.948 and 0.948). ``reset_pins``, ``order_fill``
and ``reset_drop`` pass.

Not met or not checked:

- with 12 banks the inbound direction stays under 0.9 in ``rate_long_both`` and
  ``rate_short_both``, because six banks a side cannot hold both directions' data in flight with
  the reserve;
- ``rate_flood`` clears 0.9 at AXI R by 0.001;
- inbound and outbound traffic at full rate on one side was not measured on the repaired RTL;
- ``rate_short_both`` is the only run with random inbound gaps, and only its default seed runs.
