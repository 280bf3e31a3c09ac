.. ===========================================================================
.. r20_release.rst  Release run r20: reset-fault ECO, routed again
.. ===========================================================================

=========================================================
Run r20: Release Run of the Reset-Fault ECO, Routed Again
=========================================================

Release run r20 lays out the engineering change of 83c03ab from release run
r18's global route (``runs/r18_release.rst``): r18's sign-off failed
routing and drc on the router's patches that the clock passes had dropped
(mended by 4e7d55a), and electrical on an output port that the filler
stage's repair did not read (mended by c316430). r20's build folder is a
copy of r18's, in a clean clone of 4e7d55a; the stamps of synthesis to
global route equal r18's (no input of those stages changed since f183328),
so ``make route`` ran the clock passes and detailed routing again, on eight
threads.

Stages
======

============================ =================================================
Stage                        Outcome
============================ =================================================
Clock passes (4e7d55a)       417 upper nets, 1,760 pins, none open, 15 stacks
                             over 0.110 um (longest 0.188 um); 5,188 router
                             patches kept by the merge, none lost
============================ =================================================
