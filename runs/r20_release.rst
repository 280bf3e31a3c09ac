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
Detailed route (4e7d55a)     zero markers after 17 rounds (59,456 after the
                             first), 565,883 um of wire, 875,223 vias, 63
                             minutes; 417 nets restored, none open
============================ =================================================

The router's check on the routed block in the box (100,40)-(140,60) um
found no minimum-area marker, where the same check on r18's routed block
found 125 (probe). The two blocks showed 66 and 76 other markers there (end
of line, corner and metal spacing, and three of minimum width on r20) that
the router's own rounds did not report; the sign-off tool leaves such
markers at a bare check's tile edges out.

The ``make route`` target ends with the filler stage, which started at
4e7d55a and was stopped by hand after its first trial, so that the filler
stage runs at 8141e9a with the port reading of c316430 (``make finish``
after ``git pull`` in the same clone).

Filler and finish stages (8141e9a)
==================================

============================ =================================================
Step                         Outcome
============================ =================================================
Before repair                setup +4.3 ps, hold -7.1 ps, 18 signal pins over
                             80 ps
Threshold swaps              30 cells to SLVT, setup +13.8 ps
Pass 1                       13 drivers resized, the three ``ring_out_data``
                             port drivers (BUFx3 to BUFx4: 72.0, 69.9 and
                             66.2 ps) and ``scan_out_buffer_0`` among them;
                             11 repeaters; the two clock gates' SE pins moved
                             to scan-enable tree leaves; ``wire31942`` kept
                             (80.7 ps, far loads at 13.8 ps of setup slack,
                             none movable); 83 hold buffers; 225 nets routed
                             again, 8 of them without guides (67 drawn);
                             trial 1 stopped with DRT-1231 at
                             ``u_output.out_key_b[117]$_SDFF_PN0_/SE``, trial
                             2 routed with 5 nets taken off (741 to 0 markers
                             in 8 rounds), and the repair's route matched it
After pass 1                 setup +17.5 ps, hold +2.7 ps, 1 signal pin over
                             80 ps (``wire31940/A``, 80.7 ps), 0 markers
Pass 2                       nothing to resize or repeat (``wire31942`` kept)
Stage time                   62 minutes, 20.0 GB peak
Finish                       final block, GDS, extraction and report
============================ =================================================

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` in the same clone: **SIGNOFF FAIL**,
27 groups passed and one failed.

- Failed: electrical, slew at SS in both modes: one pin over,
  ``wire31940/A`` at 80.71 ps against 80 ps. It is the far load of
  ``wire31942`` (BUFx10, SLVT), the ``scan_enable`` trunk that runs 75 um
  east to ``wire31940``. At TT and FF the same pin reads 72.0 and 68.5 ps.
- Passed: routing (no marker, the minimum-area breaks of r18 gone), drc
  (V1.M2.EN.2 gone), crossings in both modes, LVS, equivalence, parasitics,
  setup and hold at every corner in both modes (setup +21.4 ps at SS, hold
  +6.1 ps at FF), clocks (port-register skew 33.9 ps at SS for
  ``core_clk``), IR drop (1.11% on VDD, 1.06% on VSS), power (79.08 mW),
  the bench (16 of 16), coverage, mutants and gate-level simulation.

Figures of the run are in ``runs/signoff_r20.csv`` (written by
``signoff run --record``).

Probes after the run, on r20's final block:

- Threshold swaps alone do not mend the pin: the far load ``wire31940`` to
  LVT gives 80.45 ps and costs 6 ps of setup; the driver to LVT gives
  86.2 ps; the other loads to SLVT give 80.74 to 80.78 ps.
- On r18c's final block a BUFx12f driver read 74.6 ps in place, with the
  old wire. Run r20b (below) showed that the routed repair cannot get there.

Run r20b
========

r20b is a copy of r20's build folder at the detailed route, in a clone of
a885fed, whose repair sends a kept wire-bound driver with no movable far
load to sizing. ``wire31942`` went to BUFx12f (75.7 ps in the repair's own
timing), was legalized one row up, and its net was routed again: after
pass 1 its far load read 137.8 ps and setup fell to -6.6 ps; pass 2 took it
to BUFx24, with 130.7 ps and -3.4 ps. The run was stopped in pass 3, and
a885fed was reverted (61392bd). A probe read the trunk's wire (net
``net31941``): in r20 it runs 110.2 um on M6 and 16.9 um on M5, with under
3 um below; in r20b, routed again by the repair after the driver moved one
row (270 nm), it runs 68.6 um on M6, 57.8 um on M5, 45.0 um on M4 and
15.9 um on M3. The repair's incremental routing put the trunk on the more
resistive lower layers; the sized driver did not make up for that.
