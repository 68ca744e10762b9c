Record of the whole run
=======================

The sign-off command's record check compares the main figures of a whole run with
``runs/signoff.csv`` and passes when each lies within 2% (a slack within 2% of the period). In
run r06 the file did not exist, and the check failed:

::

    ERROR record       runs/signoff.csv has no row for vailima_bdm

Cause
-----

Nothing in the flow wrote the file. A later run with ``--record`` of the size, testbench and
placement checks wrote their figures only, so a whole run would have failed again on the timing,
power and drop figures that it lacked.

Fix
---

``make signoff`` passes ``SIGNOFF_FLAGS`` to the command, and the whole run r11 was made with
``SIGNOFF_FLAGS=--record`` from a clean checkout of commit 7e2a88f. In a recording run the
check compares nothing and reads N/A; it wrote every figure of the run into the file, which was
then committed. Every later whole run, the release run among them, is compared with it.

==========================  ===================  ===================
Figures in the file         before (run r06)     after (run r11)
==========================  ===================  ===================
rows                        11        20
timing slacks               none                 ``setup_slack_ns`` and ``hold_slack_ns``
power and drop              none                 yes
==========================  ===================  ===================

The release run r12 on the same build compared its figures with the file, and the check passed
with 22 of 22 items.
