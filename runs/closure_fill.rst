Fill
====

The final database of run r06 held 1,534,602 filler cells beside 118,711 logic cells and 12,702
taps: the finish stage filled every gap in the rows with the kit's one- and two-site fillers
only. Every timing session of the whole sign-off run read those cells with the layout, and the
run took 4.3 hours on ten cores, of which six timing sessions took about 15 minutes each.

Fix
---

The finish stage now fills with the widest cells first: the decaps of 22, 14, 10, 6 and 4 sites
(``DECAPx10`` down to ``DECAPx1``), then the fillers of 2 and 1 site, each in the three
threshold-voltage flavours so that a gap takes the flavour of its neighbours. The decaps keep
their first-metal shapes inside the cell, away from the routed wires, and the router's DRC check
on the filled database found nothing. The sign-off DRC check passed on a trial layout filled
this way (run r10) and on the signed-off one.

Before and after
----------------

=================================  ==============  ==============
Figure                             r06             r11
=================================  ==============  ==============
filler cells                       1,534,602       64,574
decap cells                        0               170,264
fill cells in all                  1,534,602       234,838
of which one site                  39,454          36,539
taps                               12,702          12,702
sign-off command, whole run        4.3 h           1.5 h
=================================  ==============  ==============

The whole ``make signoff`` of run r11, from an empty build folder through synthesis, layout,
views and the project's own scripts to the command's verdict, took 2.2 hours. The decaps add leakage, which the power check counts; the leakage at TT was 2.91 mW in both
runs, so their share is below the figure's last digit. The six timing sessions of run r11 ran
at once and took about 20 minutes together.
