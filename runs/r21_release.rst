.. ===========================================================================
.. r21_release.rst  Release run r21: in-place repair stage, signed off
.. ===========================================================================

=======================================================
Run r21: Release Run of the Reset-Fault ECO, Signed Off
=======================================================

Release run r21 finishes the engineering change of 83c03ab from release
run r20's filler-stage block (``runs/r20_release.rst``). r20 failed
sign-off on one pin: ``wire31940/A`` at 80.71 ps against 80 ps at SS, the
far load of the 75 um ``scan_enable`` trunk driven by ``wire31942``. The
new stage 5_4_eco (``flow/scripts/route_pin_eco.tcl``, d4d9288) resizes
such a driver in place and keeps its net's wire.

r21's build folder is a copy of r20's, in a clean clone of d4d9288, later
moved to 8a6f72a (``signoff/pending`` without the slew row) before the
sign-off step. The stamps of synthesis to the filler stage equal r20's,
since no input of those stages changed after 8141e9a. ``make finish`` ran
therefore only the new stage and the finish stage, on eight threads, and
``make signoff SIGNOFF_ARGS=--record`` then found the flow up to date.

Which commit ran each stage
===========================

============================ ==========================================
Stages                       Commit (run)
============================ ==========================================
Synthesis to global route    f183328 (r18)
Clock passes, detailed route 4e7d55a (r20)
Filler stage                 8141e9a (r20)
Stage 5_4_eco, finish        d4d9288 (r21)
Sign-off, checks, views      8a6f72a (r21)
============================ ==========================================

Each stage's input hash at 8a6f72a equals the one that its run wrote, so
``make`` at 8a6f72a takes the folder as built. No run has yet built this
layout from an empty folder at one commit.

Stage 5_4_eco
=============

From ``reports/5_4_eco.rpt`` (24 minutes, 03:27 to 03:51):

============================ =================================================
Step                         Outcome
============================ =================================================
Before (fresh session)       setup +17.5 ps, hold +2.7 ps, 1 signal pin over
                             80 ps, 1 driver over the 76 ps limit
                             (``wire31942``, BUFx10 SLVT, 80.7 ps)
Masters tried                BUFx12 fits (77.2 ps, setup +16.5 ps);
                             BUFx12f refused (its A pin loses the contact of
                             the wire's M1 pad at 71.325, 44.865 um); BUFx16f
                             fits (71.5 ps, setup +21.4 ps, hold +2.7 ps),
                             taken
Room                         one filler cell out; ``place26511`` (BUFx6f)
                             moved 0.432 um right; its input pin left its
                             routing cell, and ``_17401_`` got 12 box guides
Routing                      2 nets taken off; trial 1 routed (47 markers
                             after the first round, 0 after the second), and
                             the stage's own route ended with 0 markers after
                             2 rounds; 0 of 417 upper clock nets, 0 of 2
                             routed nets and 0 of 2 resized drivers' nets
                             with a terminal that their wire misses
After (fresh session)        setup +21.4 ps, hold +2.7 ps, no signal pin over
                             80 ps, no clock pin over 50 ps, no driver over
                             the limits
============================ =================================================

A probe compared the wires of r20's and r21's final blocks: ``net31941``
(the trunk, 110.2 um on M6 and 16.9 um on M5) and ``scan_enable_buffered``
are the same shapes in both; ``_17401_`` and ``net26510``, the moved cell's
nets, were routed again (M2 to M5). The probe ``runs/probes/pin_eco_fits.tcl``
on r20's final block gives the stage's pin test for ``wire31942``: BUFx12,
BUFx16f and BUFx24 fit, BUFx12f is refused, and the landings moved 0.2 um
right are refused, as a bad input must be.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` at 8a6f72a: **SIGNOFF PASS**, 28
groups passed; not applicable: frozen, antenna, rebuilt, levels, faults
and record. Its figures are in ``runs/signoff_r21.csv`` and
``runs/signoff.csv``.

=============================== ===========================================
Item                            r21
=============================== ===========================================
Verdict                         SIGNOFF PASS
Setup at SS with aging          +21.4 ps (+44.7 ps without aging, own check)
Hold                            +6.1 ps at FF, +10.7 ps at TT, +11.8 ps at SS
Signal transition               0 pins over 80 ps; worst 76.0 ps at SS
                                (``place26854/A``), 68.1 ps at TT, 66.3 ps at
                                FF; ``wire31940/A`` reads 71.6 ps on the
                                final block with the flow's extraction (probe)
Clock transition (sign-off)     37.6 ps at TT
Port-register skew, core_clk    33.9 ps at SS, 26.7 ps at TT, 23.0 ps at FF
Static IR drop                  1.11% on VDD (7.77 mV), 1.06% on VSS
Routing, DRC, LVS               0 violations, 0 opens, 0 shorts; deck of
                                258 rules passed; LVS passed
Equivalence                     499 outputs, 7,941 registers and 592 macro
                                inputs proved equal to the synthesized
                                netlist
Crossings                       passed in both modes
Cells                           47,376 synthesized; 63,592 placed and routed
                                (own check)
Power at TT                     79.08 mW (the memories' power rests on an
                                assumed figure, as in r14)
Bench, gate-level simulation    16 of 16 items (12 runs); 24 of 24
Coverage, mutants               100% of lines and branches; 27 of 30, 18 of
                                20
=============================== ===========================================

Project checks: 14 passed and clock layers failed (15 of 417 upper clock
nets with wire off M6 and M7, the remaining row of ``signoff/pending``; the
clock wire is r20's). Clock transition at every tree pin passed (43.4 ps
at SS, 38.5 ps at TT, 37.2 ps at FF). Each check's bad input failed as
expected. The views were written and their checks passed (13 views).
``make pictures`` on r21's build folder wrote ``doc/figures`` and
``runs/excerpts``.

Run r22
=======

r22 builds the same flow from an empty folder: a clean clone of 6305e3a
(whose flow files equal 8a6f72a's), ``make finish`` on eight threads,
started at 04:25. Its synthesized database equals r18's byte for byte; its
floorplan does not. ``flow/scripts/macros.tcl`` adds each channel's read
registers to its group in the order of ``lsort -unique`` on their object
handles, which are memory addresses, and r22's groups list the same
members in another order; this is the first difference found, and whether
it alone makes the later ones was not tested. After placement most
cells of r22 stand elsewhere than in r18 (a sorted comparison of the two
blocks' component lines, probe), and r22's clock passes found 425 upper
clock nets against r18's 417. Later stages of r22:

============================ =================================================
Stage                        Outcome
============================ =================================================
Global route                 no overflow
Clock passes, detailed route 0 markers; 425 upper nets restored, none open,
                             8 with wire below M6 over 0.110 um
Filler stage                 pass 1: setup +13.4 ps, hold +3.1 ps, no signal
                             pin over 80 ps, 0 markers, trial 1 routed with no
                             net taken off; pass 2: one repeater
                             (``place25647``, 76.8 ps); pass 3: nothing to do;
                             at the end setup +13.4 ps, hold +3.1 ps, no pin
                             over the limits (fresh session)
Stage 5_4_eco                no driver over the limits; the block passes
                             unchanged
============================ =================================================

r22's finish stage wrote its final block, GDS and extraction (07:45). Its
sign-off has not run, so r22 is not signed off and decides nothing about
the release.
