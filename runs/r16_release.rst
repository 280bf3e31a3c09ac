.. ===========================================================================
.. r16_release.rst  Release run r16: stopped in the filler stage
.. ===========================================================================

===================================================
Run r16: Release Run With the Clock Passes, Stopped
===================================================

Release run r16 built the block from an empty build folder at commit
7671fe5, the first full run with the route stage's clock passes
(runs/r15_clock_route.rst): a clean clone, ``build/`` a link to an empty
folder, ``make signoff SIGNOFF_ARGS=--record`` on the Makefile's eight
threads, started at 21:40.

Stages
======

========================= ===================================================
Stage                     Outcome (run r16)
========================= ===================================================
Synthesis to placement    done in 12 min
Clock tree                done
Global route              zero overflow; stage report: setup +10.3 ps,
                          hold +2.3 ps, 302 hold buffers, 65,543 instances
Clock passes              second stacks round: 26 stacks over 0.110 um
                          (longest 0.309 um); upper pass 417 nets, zero
                          markers; merged: 24 of 417 with wire below M6
                          over 0.110 um
Detailed route            zero markers after 15 rounds, 1 h 04 min; the
                          restore gave 417 nets their wire back, 24 of
                          them over the allowance
Filler stage              stopped: the threshold-voltage repair (102 to
                          30 pins over 80 ps) and the sizing repair
                          (12 repeaters, setup +2.5 to +14.4 ps) ran, and
                          the router's incremental session stopped in its
                          second round with DRT-1231, "Pin
                          u_agent.u_executor.u_masks.g_program[17].bits[2]
                          $_DFF_P_/SI does not have access point"
Finish and sign-off       finish not run; ``signoff run``: SIGNOFF FAIL,
                          the function levels (lock, size, design, bench,
                          coverage, mutants) passed, and every level that
                          reads the layout stopped with ERROR, since there
                          was no ``6_final.odb``; the project's checks of
                          the layout failed at setup for the same reason
========================= ===================================================

The run's global route differs from r14's (65,856 instances, setup
+15.2 ps): r14's stages ran at several commits (its record), r16's at one.
Its clock figures are those of the sixth attempt on a new placement (26
stacks, against 24 on r14's).

The stop
========

The sizing repair puts its repeaters and resized cells in place with a
legalization (21 cells moved, at most 3.7 um) and routes the touched nets
again in an incremental session of the detailed router. Since the route
stage the upper clock nets carry fixed wire, pads and via stacks down to
their pins included, which no router session may take up. A cell that the
legalization moves beside such a stack can lose every access point of a
pin; the router then stops. That the flip-flop named in the error was
moved by the legalization, or which fixed shape covers its SI pin, was not
traced: the stage wrote no database before it stopped. Variant v16
(runs/r16_clock_straps.rst), with the same clock passes and the tree
cells held in place, passed the same stage.

What is needed: the repair's legalization must keep cells from sites
where a fixed clock stack blocks their pins, or the touched pins' access
must be checked before the router starts (for example ``pin_access`` on
the moved cells, with the move undone where a pin has no access point).
Neither was made.

Release 1.1 (r14, bbed069) stays the release. The run's ``--record``
rewrote ``runs/signoff.csv`` in its clone with the failed levels; that file
was not taken into the project, which keeps r14's record.
