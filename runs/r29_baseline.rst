Release 2.0 baseline
====================

This run is the first whole sign-off of the committed flow of release 2.0, with the SRAM clock
gates sized up (commit 26ae203) and the locked limits on release 2.0's outline: ``make signoff
THREADS=8`` on commit 62e27b1 in the build folder of run r28, with release 1.2's rebuilt layout
copied in from run r27's. Every stage was redone from the floorplan, whose script had changed in
text only, and gave run r28's layout again. The whole target took 2 hours 12 minutes, 77 of
them in the sign-off command, which ran in both modes at every corner on 10 cores while the area
trials of run r30 ran beside it.

Verdict: ``SIGNOFF FAIL vailima_bdm (not signed off): 28 passed; failed: coverage; open:
record; not applicable: antenna, rebuilt, levels, faults``.

.. code-block:: text

   ERROR coverage  run test=workload of vailima_tb does not pass: %Error:
                   tb/vailima_bfm_pkg.sv:735: Null pointer dereferenced
   PASS  goals     4 of 4 items passed
   OPEN  record    16 of 22 items passed
         fail cell_area_um2: 16840, recorded as 18242 (within 365) [open: ...]
   PASS  frozen    2 of 2 items passed
   PASS  electrical 13 of 13 items passed

- coverage: the simulator's fault of run r27 (recorded there), met again in this folder: the
  coverage build emitted the ``&&`` of the testbench's AXI4-Lite model as ``&``. It is a fault of
  the tool, whose outcome follows the folder, so no pending row stands for it.
- record: ``runs/signoff.csv`` held release 1.2's figures, listed in the pending list.
- goals: the die-area goal now holds release 2.0's outline and passes.

Figures against run r27:

==========================  ==========================  ==========================
Figure                      Run r29                     Run r27
==========================  ==========================  ==========================
func setup SS / TT / FF     +55.1 / +165.2 / +216.0 ps  +22.6 / +149.7 / +199.5 ps
func hold SS / TT / FF      +31.1 / +19.2 / +7.2 ps     +29.8 / +14.8 / +6.8 ps
shift setup SS / TT / FF    +814.3 / +853.5 / +874.1    +814.6 / +851.0 / +870.0
cell area                   16,840.1 um2                16,829.1 um2
power, TT, workload         130.31 mW                   130.28 mW
static drop                 0.92% (6.42 mV)             0.92% (6.42 mV)
clock skew, port skew       36.1 ps, 21.1 ps            n/a, 23.5 ps
clock slew                  37.5 ps                     37.6 ps
mutants                     93.3% / 85.0%               93.3% / 85.0%
==========================  ==========================  ==========================

The layout is run r28's, so its slack is run r28's to the tenth of a picosecond. This run is the
baseline for the area attempts (run r30) and for the release run (run r31).
