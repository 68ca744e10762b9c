Runs
====

Each row is a run of the flow that decided something. The commit is the one whose files the run
was made from. Slacks are at the slow corner (SS, 0.63 V, 100 C) in func mode, from the
place-and-route tool's own timing with estimated wires and ideal clocks unless the record says
otherwise; runs r06, r10, r11, r12, r16, r17, r21, r23, r24, r27, r28, r29, r31, r32, r34, r35, r36, r38, r39 and r40 give the sign-off command's figures on the extracted layout. Hold is at the
fast corner once the clock trees are built. Cells count the placed standard cells without taps and fill.

======  =======  ===========  ========  ==========  =========  ========  =====  ==========  ==============================
Run     Commit   Stage        WNS (ps)  TNS (ns)    Hold (ps)  Overflow  DRC    Area (um2)  Record
======  =======  ===========  ========  ==========  =========  ========  =====  ==========  ==============================
r01     40654ee  synthesis    -132      -66.5       n/a        n/a       n/a    39,836      `First synthesis`_
r02     74d3993  placement    +24.2     0.0         +33.2      n/a       n/a    42,960      `First placement`_
r03     a7c4da0  placement    +23.7     0.0         +27.0      n/a       n/a    43,030      `Clean build of the test target`_
r04     a7c4da0  mutants      n/a       n/a         n/a        n/a       n/a    n/a         `Mutants`_
r05     cac4301  GDS          +17.5     0.0         +4.5       unknown   0      44,544      `First full pass to GDS`_
r06     1f0189d  sign-off     +25.2     0.0         +5.7       0         0      44,572      `Whole sign-off run`_
r07     382cc5c  mutants      n/a       n/a         n/a        n/a       n/a    n/a         `Reserve test by mirrored sides`_
r08     8b356a6  GDS (trial)  +5.7      0.0         +5.7       n/a       0      n/a         `M9 pitch trial`_
r09     1f0189d  views        n/a       n/a         n/a        n/a       n/a    n/a         `Hand-off views`_
r10     1f9c43c  trials       +48.8     0.0         +1.3       0         0      n/a         `Closure trials`_
r11     7e2a88f  sign-off     +37.6     0.0         +10.6      0         0      43,820      `Whole sign-off run, closed`_
r12     bb53584  release      +37.6     0.0         +10.6      0         0      43,820      `Release 1.0`_
r13     a27a5de  bench        n/a       n/a         n/a        n/a       n/a    n/a         `Bank move refusal`_
r14     7dac2bd  mutants      n/a       n/a         n/a        n/a       n/a    n/a         `Surviving mutants of release 1.0`_
r15     1100dbe  ECO trials   +36.7     0.0         +10.6      0         n/a    n/a         `Change stage on the routed database`_
r16     d3161e2  sign-off     +36.7     0.0         +10.6      0         0      43,933      `Whole sign-off run of release 1.1`_
r17     773801b  release      +36.7     0.0         +10.6      0         0      43,933      `Release 1.1`_
r18     d946381  bench        n/a       n/a         n/a        n/a       n/a    n/a         `ID revision and TAIL check of release 1.2`_
r19     409d460  ECO trials   +43.0     0.0         +11.3      0         0      n/a         `Metal change stage`_
r20     409d460  sign-off     n/a       n/a         n/a        0         n/a    43,933      `Whole sign-off run of release 1.2`_
r21     409d460  sign-off     +36.5     0.0         +10.6      0         0      43,933      `Whole sign-off run of release 1.2`_
r22     2312223  release      n/a       n/a         n/a        n/a       n/a    n/a         `Whole sign-off run of release 1.2`_
r23     2312223  sign-off     +36.5     0.0         +10.6      0         0      43,933      `Empty-build run of release 1.2`_
r24     2312223  release      +36.5     0.0         +10.6      0         0      43,933      `Release 1.2`_
r25     2312223  power        n/a       n/a         n/a        n/a       n/a    n/a         `Power of release 1.2 by group`_
r26     40fd773  trial route  +25.3     0.0         n/a        0         0      41,365      `Release 2.0 RTL and outline`_
r27     285c1cd  sign-off     +22.6     0.0         +6.8       0         0      42,515      `Release 2.0 first full pass`_
r28     26ae203  slack check  +55.1     0.0         +7.2       0         0      n/a         `SRAM clock gates sized up`_
r29     62e27b1  sign-off     +55.1     0.0         +7.2       0         0      42,526      `Release 2.0 baseline`_
r30     62e27b1  trial route  +15.4     0.0         n/a        0         n/a    42,167      `Release 2.0 area attempts`_
r31     f185f37  sign-off     +33.0     0.0         +8.9       0         0      42,188      `Release 2.0 release run`_
r32     f185f37  release      +33.0     0.0         +8.9       0         0      42,188      `Release 2.0`_
r33     34a3ab6  bench        n/a       n/a         n/a        n/a       n/a    n/a         `Throughput repair of the b2h engine`_
r34     68cf302  sign-off     +24.5     0.0         +5.3       0         0      44,231      `Release 2.1 sign-off run`_
r35     b9b4229  release      +24.5     0.0         +5.3       0         0      44,231      `Release 2.1`_
r36     0d1cd1c  sign-off     +5.3      0.0         +7.8       n/a       0      n/a         `Release 2.2 sign-off run`_
r37     f942ceb  GDS          n/a       n/a         n/a        n/a       n/a    n/a         `Port buffers, slew of the routed change and the timing audit`_
r38     4352aef  sign-off     n/a       n/a         n/a        0         0      n/a         `Release 2.2 sign-off run, stopped`_
r39     b3f57e2  sign-off     +24.4     0.0         +12.8      0         0      44,342      `Release 2.2 sign-off`_
r40     ea61bcd  sign-off     +26.5     0.0         +11.3      0         0      44,618      `Release 2.2 sign-off, second RTL`_
======  =======  ===========  ========  ==========  =========  ========  =====  ==========  ==============================

.. _First synthesis: r01_first_synthesis.rst
.. _First placement: r02_first_placement.rst
.. _Clean build of the test target: r03_test_target.rst
.. _Mutants: r04_mutants.rst
.. _First full pass to GDS: r05_first_full_pass.rst
.. _Whole sign-off run: r06_whole_signoff.rst
.. _Reserve test by mirrored sides: r07_reserve_mirror.rst
.. _M9 pitch trial: r08_m9_pitch_trial.rst
.. _Hand-off views: r09_views.rst
.. _Closure trials: r10_closure_trials.rst
.. _Whole sign-off run, closed: r11_whole_signoff.rst
.. _Release 1.0: r12_release.rst
.. _Bank move refusal: r13_move_refusal.rst
.. _Surviving mutants of release 1.0: r14_mutant_survivors.rst
.. _Change stage on the routed database: r15_eco_stage.rst
.. _Whole sign-off run of release 1.1: r16_whole_signoff.rst
.. _Release 1.1: r17_release.rst
.. _ID revision and TAIL check of release 1.2: r18_id_tail.rst
.. _Metal change stage: r19_metal_stage.rst
.. _Whole sign-off run of release 1.2: r20_whole_signoff.rst
.. _Empty-build run of release 1.2: r23_whole_signoff.rst
.. _Release 1.2: r24_release.rst
.. _Power of release 1.2 by group: r25_power_before.rst
.. _Release 2.0 RTL and outline: r26_rtl_changes.rst
.. _Release 2.0 first full pass: r27_first_pass.rst
.. _SRAM clock gates sized up: r28_sram_gates.rst
.. _Release 2.0 baseline: r29_baseline.rst
.. _Release 2.0 area attempts: r30_area_attempts.rst
.. _Release 2.0 release run: r31_release_run.rst
.. _Release 2.0: r32_release.rst
.. _Throughput repair of the b2h engine: r33_throughput.rst
.. _Release 2.1 sign-off run: r34_whole_signoff.rst
.. _Release 2.1: r35_release.rst
.. _Release 2.2 sign-off run: r36_whole_signoff.rst
.. _Port buffers, slew of the routed change and the timing audit: r37_flow_repairs.rst
.. _Release 2.2 sign-off run, stopped: r38_stopped_signoff.rst
.. _Release 2.2 sign-off: r39_whole_signoff.rst
.. _Release 2.2 sign-off, second RTL: r40_whole_signoff.rst

The closure of run r11 has a record for each class of miss that run r06 left:
`static IR drop <closure_ir_drop.rst>`_, `record of the whole run <closure_record.rst>`_,
`hold buffers <closure_hold_buffers.rst>`_, `clock insertion <closure_clock_insertion.rst>`_,
`fill <closure_fill.rst>`_ and `planned size <closure_planned_size.rst>`_.

Release 2.0's closure has a record for each class: the baseline's failures and the coverage
build's crash (`r27 <r27_first_pass.rst>`_, `r29 <r29_baseline.rst>`_), cell area and hold
buffers (`r30 <r30_area_attempts.rst>`_), and slack, cells, power, clocks and drop of the
release run (`r31 <r31_release_run.rst>`_).
