Port buffers, slew of the routed change and the timing audit
============================================================

Run r36 left three failures untraced. Run r37 was the flow alone, synthesis to GDS, on commit
f942ceb (release 2.2's RTL of run r36 with the first two fixes below), in a build folder of its
own, with ``make gds views`` at eight threads. No sign-off run was made on it.

Port buffer of ``rst_flash_n``
   The placement's setup repair takes out buffers (4,625 in run r36), and one of them was the
   input buffer of ``rst_flash_n``, so the port met its synchronizer's flop directly. The placement
   script now marks the net between each port and its one buffer as not to be touched, right after
   the ports are buffered. In run r37 2,410 port nets were held and every port net of the placed
   DEF has a buffer.

Slew on the routed change
   Run r36's two slew pins were an inverter pair that the routed change's setup repair added,
   49 um apart, driving 28.5 fF from an INVx1. Run r37 had two such pairs, about 40 um apart, with
   0.49 to 0.53 ns of slew at the slow corner in the final report. A repair of slew and
   capacitance after the change's legalization (commit f942ceb) found nothing, because the stage
   did not time the routed parasitics. After extraction the timer gave one of the nets 8.3 fF
   of wire, and 29.6 fF once the extracted SPEF was written and read back, which is what the
   final stage does. The 8.3 fF is most likely the placement's estimate, which extraction alone
   did not replace. Commit 4352aef makes the routed change do the same after each routing,
   repair timing on it, and add a second round of slew and capacitance repair with ``scan_en``
   free.

   Run again on run r37's routed database, the new stage left no slew or capacitance violator at
   the slow corner, with ``scan_en`` free, on its own SPEF:

   .. code-block:: text

      eco timing: 430 nets routed again
      eco limits: 0 nets routed again

   The second round repairs with no margin and its result is not timed again. On run r37's
   routed database and in run r38 it changed no net.

Timing audit
   The sign-off command's timing audit of func mode at the slow corner reads every data pin on one
   thread. It took 50 minutes in run r34 and had not finished after the default time-out of 60 in
   run r36, which ran beside other jobs. The project's sign-off configuration now sets a patience of
   5.
