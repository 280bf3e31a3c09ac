.. ===========================================================================
.. r12_route_repeaters.rst  Repeaters on wire-bound nets of the routed block
.. ===========================================================================

=========================================================
Run r12: Repeaters on Wire-Bound Nets of the Routed Block
=========================================================

Release run r11 (runs/r11_release.rst) left 11 signal pins over the 80 ps
transition limit at SS, 2 at TT and 3 at FF, after the routed-block repair
of ``flow/scripts/route_size_eco.tcl`` had run its two sizing passes. A
probe of r11's final block, with sign-off's SS parasitics, read:

- ``_34528_``: AND2x6 (the largest AND2) at 75.1, 41.4 um, 49.8 ps at its
  output; one load beside it and eight loads 38 to 46 um east, at 84.9 to
  87.1 ps. The net loses 37 ps along its wire; the step from AND2x4 in
  r11's first pass had changed the far loads by 0.1 ps.
- ``net26697``: BUFx24 (the largest buffer) at 20.6, 33.6 um, ten loads
  over 35 x 21 um, 80.7 to 82.3 ps at the far ones.
- The pins over the limit had 261 to 466 ps of setup slack.

These nets are wire-bound: a larger driver does not lower the transition
that the wire's resistance adds. r11's first pass had also offered only
three larger drives, so ``scan_in_buffer_8`` stayed at 88.7 ps on BUFx6f in
that pass and needed the second.

Change (3492655)
================

``size_eco_sort`` splits the drivers over the limits. A signal net whose
worst load reads more than 20 ps over its driver's output, or whose driver
has no larger drive, goes to ``size_eco_repeat``; the others are sized as
before, now over every larger drive of the function and threshold. Clock
nets stay with sizing.

``size_eco_repeat`` takes the loads further from the driver than half the
furthest one, and gives them to a BUFx12f (SLVT) placed half-way from the
driver to their centroid, so that each of the two nets carries about half
of the wire. A net with a port, or whose far loads have less than 40 ps of
setup slack, is left as it is and listed. The repeaters are legalized with
the resized cells (every other cell locked), and their two nets are routed
again with the resized cells' nets, by incremental global and detailed
routing. The script writes each repeater's distance from its point after
legalization to ``reports/5_3_size_eco.rpt``.

Trial on r11's routed block (variant t1)
========================================

Variant t1 took r11's filler-stage database with the filler cells removed
as its routed database and ran the flow's filler stage on it
(``make do-5_3_fillcell``, six threads, 24 minutes), then the final stage,
and ``signoff run signoff/pcu.toml -D variant=t1 --only
electrical,timing,clocks``. Figures from ``5_3_size_eco.rpt`` and
sign-off's report:

================================ ================================ ==========
Figure                           t1                               r11
================================ ================================ ==========
Drivers over 76 ps, pass 1       4, each wire-bound or at its     18
                                 largest drive
Repeaters                        4 (7 of 10, 8 of 9, 4 of 7 and   \-
                                 1 of 2 loads), placed 0.5 to
                                 1.1 um from their points
Nets routed again                8, zero markers after pass 1     45 and 8
Signal pins over 80 ps, flow     0 after pass 1 (pass 2 found no  11
                                 driver over 76 ps)
Signal pins over 80 ps, sign-off none at SS, TT or FF             11/2/3
Setup at SS with aging           +19.5 ps                         +19.5 ps
Hold at FF                       +4.6 ps                          +4.2 ps
Port-register skew at SS         67.9 ps (r11's tree)             67.9 ps
================================ ================================ ==========

The repeated nets were ``_34528_`` (37.2 ps lost on its wire), the BUFx24
net of ``place26698`` (65.0 ps), ``_54553_``'s INVx6 net (24.5 ps) and the
two loads of ``_61719_``, an AND4x2 at its largest drive (1.6 ps lost on
the wire: this net is drive-bound, and the repeater takes one of its two
loads). Sign-off's electrical group passed every item but the pending row
of signal transition, which it asks to remove, since nothing failed under
it.

What this trial did not show
============================

- t1 started from r11's repaired block, so its first pass met only the
  four nets that sizing had left. The full stage, with both sizing and
  repeaters on a block fresh from detailed routing, first runs in release
  run r12.
- The split rule gives the far half of the loads to the repeater whatever
  their spread; a net whose far loads lie in two directions would take a
  repeater between them. None of the four nets was of that form; this was
  not studied further.
- Port-register skew stays r11's, since t1 keeps r11's tree.
