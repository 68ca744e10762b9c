Release 2.2 sign-off run, stopped
=================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit 4352aef built release 2.2 with the
stream output served first in the host class and the eight-beat receive FIFOs (commit 3ea7f19),
and the routed change of commit 4352aef, from its RTL to GDS. The sign-off command passed every
check it reached in 2,880 s, except that ``electrical`` failed on the pending list alone:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2880 s
   FAIL  electrical   13 of 15 items passed, 2870 s
           fail pending/slew/*: nothing fails under the pending row vailima_bdm:electrical:slew/*: remove the row
           fail pending/port_buffers: nothing fails under the pending row vailima_bdm:electrical:port_buffers: remove the row

The rows of run r36 that the flow's fixes had cleared were taken off the pending list (commit
b3f57e2), and the run was stopped before the timing audit and the mutants, so that run r39
could sign off the same layout. The final report of the flow had no slew or capacitance
violator, and the routed change's second round repaired no net.
