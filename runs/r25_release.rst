.. ===========================================================================
.. r25_release.rst  Release run r25: a clean build of 05abf83
.. ===========================================================================

==================================================
Run r25: Clean Build of 05abf83, from Empty Folder
==================================================

r25 is ``make finish`` and then ``make signoff SIGNOFF_ARGS=--record`` in
a clean clone of 05abf83 with ``build`` linked to an empty folder, on
eight threads (``NUM_CORES`` in the Makefile), started on 2027-01-01 at
14:05. It is the first clean build with the repeatable floorplan
(321f49a), the tree stage's port-register pass (de45d3c) and the filler
stage's hold of the upper clock wire with its stop FLW-0948 (0b0ef38,
05abf83). Outcome: GDS at 17:15; **SIGNOFF FAIL** on signal transition at
one pin (``wire31940/A``, 83.8 ps at SS against 80 ps) and on the pending
row of port-register skew, which passes (28.1 ps at SS against 50 ps).
The commits after 05abf83 that record it change no stage's inputs
(``*_INPUTS`` in the Makefile); they change ``signoff/pending``, which the
sign-off command reads (below).

Stages
======

Times are the ``.done`` files' (2027-01-01).

============================ =================================================
Stage (05abf83)              Outcome
============================ =================================================
Synthesis to placement       done at 14:14
Tree stage                   done at 14:23; port-register pass: 208
                             registers moved or lifted with their leaf,
                             ``core_clk`` at most +27 ps from the mean
                             (``u_input.s1_program_one_hot[33]``),
                             ``ring_clk`` at most -25 ps (placement
                             estimate); 4,592 hold buffers
Global route                 done at 14:38; no overflow; setup +10.2 ps,
                             hold +2.7 ps (flow report); 384 hold buffers
Clock passes                 417 upper nets, 1,749 pins, 0 markers, none
                             open; 5,198 router patches kept by the merge;
                             9 stacks over 0.110 um below M6
Detailed route               done at 15:41 (44 min 52 s in the router);
                             566,179 um of wire, 874,921 vias; 417 upper nets
                             back on their merged wire, none open, 9 over
                             0.110 um below M6
============================ =================================================

Each figure above that r23's record gives (``runs/r23_release.rst``)
equals r23's, the detailed route's wire length and via count included, so the block repeats from an
empty folder to the detailed route (r23's database was not at hand for a
byte comparison).

Filler stage
============

From its report (``5_3_size_eco.rpt``); done at 17:09 (1 h 28 min):

============================ =================================================
Step (05abf83)               Outcome
============================ =================================================
Setup                        19 cells to SLVT, setup -1.5 to +12.8 ps
Pass 1                       11 drivers resized; ``wire31950`` (49.2 ps)
                             kept on its upper nets; 12 repeaters; 69 hold
                             buffers; 185 nets routed again; trial 1
                             routed; 0 markers; then setup +12.5 ps, hold
                             +3.1 ps, 2 signal pins over 80 ps, 0 clock pins
                             over 50 ps (fresh session)
Pass 2                       1 driver resized, 1 repeater, 4 nets routed
                             again, 0 markers; the same figures
Pass 3                       ``place21454`` BUFx4 to BUFx10 (SLVT, 90.0 to
                             74.7 ps), the resize at which r23's third pass
                             lost six upper nets' wire; 2 nets routed again,
                             0 markers, no upper net without wire; setup
                             +12.5 ps, hold +3.0 ps, 1 signal pin over 80 ps
                             (``wire31942``, 83.9 ps, far loads at 15.5 ps of
                             setup slack, no repeater), 0 clock pins over
                             50 ps
============================ =================================================

So the hold of the upper clock wire (``size_eco_hold_upper``) kept every
upper net's wire through the three incremental global routes of the stage,
and FLW-0948 did not fire.

Stage 5_4_eco and finish
========================

Stage 5_4_eco (``5_4_eco.rpt``, done at 17:11) judged the block at setup
+12.5 ps, hold +3.0 ps, one signal pin over 80 ps and two drivers over
its limits, and resized neither: every larger master of ``wire31942``
(83.8 ps) loses a contact of the wire's M1 with a pin, and of
``wire31950`` (49.2 ps at a clock pin, over the stage's 47.5 ps) BUFx12
fits but was refused for hold (2.1 ps against the stage's 3.0 ps) and the
others lose a contact. The block passed through unchanged. The finish
stage (done at 17:15, flow report ``6_report``) read setup +12.5 ps, hold
-0.2 ps (one endpoint), one pin over its transition limit, 66,058 cells.

The ``scan_enable`` trunk ``net31941`` (driver ``wire31942``, far load
``wire31940``) was routed again in the filler stage: against the detailed
route, 4.4 um of M7 and 3.8 um of M4 appeared on it and M6 fell from
109.8 to 106.6 um. The stage's judge read ``wire31942`` at 76.1 ps before
pass 1 and 83.9 ps after it; which step of pass 1 took its wire off was
not read (the incremental global router runs without its verbose report).
r23's filler stage at 2fb89a4, which had no hold of the upper wire, read
``wire31942`` at 84.4 ps in its second pass as well, so the rise does not
come from the hold.

The probe ``runs/probes/wire_signatures.tcl`` wrote each net's wire (its
shapes' longer sides by layer, its vias) and each cell's master and place
for the detailed route (``5_2_route.odb``) and the filler stage's result
(``5_route.odb``), and ``runs/probes/wire_changes.py`` compared them (the
detailed route against itself gives 0 changes). Of the 63,887 nets with
wire in both (by name), 313 changed their wire: 113 have a cell that is
new or changed master or place, and 200 have none, ``net31941`` among
them. Whether the incremental global router (the nets
it holds as changed, or those it routes again around a routing cell over
capacity) or the detailed router's own rip-up changed those 199 was not
read.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` in the same clone (05abf83), with
the flow up to date, at 17:31; the sign-off command took 12 min.
**SIGNOFF FAIL**, 26 groups passed; failed: ``clocks`` and
``electrical``. Figures in ``runs/signoff_r25.csv`` and
``runs/signoff.csv``.

============================ =================================================
Group                        Outcome
============================ =================================================
clocks                       16 of 17; the failing item is the pending row
                             ``pcu:clocks:port_skew/*``, under which nothing
                             failed ("remove the row"). Port-register skew,
                             ``core_clk``, func mode: 28.1 ps at SS, 23.4 ps
                             at TT, 21.4 ps at FF, 0 of 1,269 over, worst
                             ``u_input.s1_program_one_hot[33]`` (0.361 ns
                             against a mean of 0.333 ns at SS); ``ring_clk``
                             23.1 ps at SS (limit 250 ps); shift mode
                             69.7 ps at SS (limit 500 ps); clock transition
                             33.9 ps at TT
electrical                   11 of 13; ``slew/func/SS`` and
                             ``slew/shift/SS``: ``wire31940/A`` at 83.8 ps
                             (limit 80 ps), 1 pin; 75.6 ps at TT, 72.5 ps at
                             FF
slack                        36 of 36; setup +12.5 ps at SS (into
                             ``u_bank.u_key_a_layout0.u_macro/wd_in[0]``),
                             hold +6.0 ps at FF, +9.3 ps at TT and SS
routing, drc, lvs            0 violations, 0 shorts, 0 of 65,081 nets open;
                             deck of 258 rules clean; LVS trace passed
ir, power                    1.28% (8.97 mV) on VDD, 1.15% on VSS; 79.08 mW
                             at TT
other groups                 lock, placement, size, structure, grid,
                             crossings, design, macros, bench, parasitics,
                             corners, equiv, coverage, rtl, gatesim, mutants,
                             constrained, exceptions, sdc, goals passed
============================ =================================================

The project's checks in the same command: 15 of 16 passed, each bad input
rejected as it should be, ``check-upper-wire-fault`` among them (417 upper
nets with wire; FLW-0948 naming ``core_clk`` once its wire was taken off).
Clock layers failed: 9 of 417 upper clock nets with wire off M6 and M7
beyond the 0.110 um allowance (0.111 to 0.219 um, all on M4). Aging slack
+12.5 ps with aging and +52.8 ps without; clock transition at every tree
pin 49.2 ps at SS, 43.5 ps at TT, 42.3 ps at FF; SLVT share 8.6%. The 13
hand-off views were written and checked. ``make pictures`` on the same
folder wrote the pictures in ``doc/figures`` and the excerpts in
``runs/excerpts``.

With the pending rows of the commit that records this run (the
port-skew row removed, a row for each failing slew item), the sign-off
command's ``--only electrical,clocks`` on the same folder read electrical
OPEN (both items on their rows) and clocks PASS, so the block stands at
SIGNOFF OPEN: not signed off.
