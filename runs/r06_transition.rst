.. ===========================================================================
.. r06_transition.rst  Signal transition repair before and after routing
.. ===========================================================================

=====================================
Run r06: Signal Transition Repair
=====================================

Sign-off of run r05 found 1,432 pins over the 80 ps signal transition limit
at SS (worst 105 ps), 56 at TT and 46 at FF, although the repair after global
routing had left none on the router's estimate. The misses were inputs of
placement buffers and of gates driven by long nets of the pin band and of
the channels, where the extracted routed wires came out heavier than the
global-route estimate.

Attempt 1, repair on the routed block (r05)
============================================

A repair stage on the routed r05 database added 603 buffers on 505 nets
and took up the wires of the 1,778 nets they touched. The detailed router
then took the whole block up again (1,315,836 markers at 30% of its first
round) and was stopped. The cause was found in r06: extraction in the same
session orders the wires of every net, and the router reads ordered wires
as new work. ``flow/scripts/route_eco.tcl`` therefore extracts in a session
of its own on a written database.

Attempt 2, repair margin at global route (r06)
==============================================

The repair after global routing now aims 20% under the transition and
capacitance limits (``global_route_pre.tcl``). On the r06 global route it
found 1,339 nets over the reduced limits and inserted 2,423 buffers on 1,237
nets (variant r06a). Sign-off of the routed r06a block read 111 pins over
80 ps at SS and 3 at TT and FF, against 1,432, 56 and 46 in r05. The worst
pins are long nets whose routed wire detoured in the densest tiles
(``place22681/A`` at 211 ps, ``load_slew36462/A`` at 173 ps).

Attempt 3, incremental repair on the routed block (r06a)
========================================================

``route_eco.tcl`` reads the routed database, extracts it in a separate
session, repairs with a 15% margin, legalizes the new and resized cells
with every other cell locked, takes up the wires of the nets whose pins
changed and routes them again from incremental global routes. On the r05
database it brought the misses from 1,432 to 13 at SS, but the 3,151 nets it
took up left 590 router markers after 10 rounds (57 minutes). On the r06a
database its repair from global-route estimates stopped with RSZ-0074 (a
net whose global route reached 2 of its 3 pins). With placement estimates
instead it added 546 buffers on 494 nets for the 111 misses and routed
1,139 nets again:

::

  Markers after round   0      1     2     3    4    5    6    7    8    9
  route_eco, r06a       11724  2856  2067  825  624  527  511  458  387  345

It ended with 186 markers and unrouted nets after 32 minutes, so the stage
is not part of the flow (``make route-eco`` runs it for evaluation). The
transition misses of the final run stay listed in ``signoff/pending`` with
this record. The repair placed its buffers in the densest rows of the
south band, where the strap keep-outs and the hold buffers leave least
room. A repair that sizes the drivers instead of adding buffers, or one
that repairs with the extracted parasitics for all nets, is the next
attempt.

Findings after the run
======================

A read of the repair stage on the r05 and r06a databases, done after the
r06 records were written, found:

- Extraction in the same session rewrites the wires of all 62,697 nets,
  which is why the detailed router took the r05 block up again.
  ``route_eco.tcl`` and ``route_vt_eco.tcl`` therefore extract in a child
  session on the database as written.
- 413 nets in r05 (292 in r06) share their driver's instance name, and the
  SPEF reader takes their inner nodes for pins of that instance and drops
  them. In r05 this moved hold at FF from +1.9 to -6.0 ps in the stage
  report. The renaming now lives in ``net_names.tcl``, which the final
  report, both repair stages and ``report_stage.tcl`` source.
- The unrouted nets of the r06a trial were new nets without global routes.
  Opening ``global_route -start_incremental`` before ``repair_design`` gave
  no unrouted net in a trial session.
- None of the repair-stage runs on r05 ended below 500 router markers.
