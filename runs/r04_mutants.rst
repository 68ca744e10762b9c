Mutants
=======

The sign-off command's mutant check drew 30 mutants over all modules and 20 more in control
logic. On the testbench of commit a7c4da0 it caught 25 of 30 (85% needed) and 16 of 20. The
survivors showed four weaknesses of the testbench: no AXI slave raised its ready only after
seeing valid, free counts were checked only at the end of some runs, no run moved the bank
holding the PCIe spare, and no run reached the b2h reserve boundary. The testbench gained all
four, with a core reset landing on a pending move and outstanding reads. It then caught 27 of 30
and 16 of 20, and the twelve runs take about 8 s together.

=======================  ======  ======
Testbench                All     Control
=======================  ======  ======
before                   25/30   16/20
after                    27/30   16/20
=======================  ======  ======

Three mutants over all modules still survive. One sticks a bit of the b2h reserve comparison
(``credit_sum.sv``) and is a weakness of the testbench: the boundary run sets the free count
that the PCIe credit register shows, and the mutant survives it, so the next step is the same
run on the UAS side and at free counts of 40 and 41. One changes the order queue's full bit in
the h2b engine, which matters only if a record arrives at a full queue, and the stream-in
queues refuse records before that. One changes the bridge's acknowledge by a cycle that the
register file's fixed two-cycle answer never exposes. The four control survivors change a reset
of a register that is written before it is read, a clock gate's reset term one cycle before the
gate opens anyway, or add one table read, which only a cycle-exact check would see.
