.. ===========================================================================
.. r07_transition.rst  Fan-out split at global route, threshold swap after
.. ===========================================================================

===================================================
Run r07: Fan-out at Global Route, Threshold Swap
===================================================

Sign-off of run r06 read 146 pins over the 80 ps signal transition limit at
SS (worst 96.5 ps), 19 at TT and 22 at FF, after the 20% repair margin at
global routing (runs/r06_transition.rst, attempts 1 to 3).

Where the misses were
=====================

A session on the r06 routed database with sign-off's SS parasitics
(``build/signoff/pcu/parasitics/SS.spef``) listed the pins over 80 ps with
their drivers. Of the first 101, 61 were loads of four placement buffers
that drive 31 to 59 pins over 10 to 18 um (``place22947``, a BUFx10 with 57
loads, alone had 28), 11 more loads of a BUFx5 with 18, and the rest long
nets of two to ten loads (35 to 66 um). The repair at global routing had
aimed these nets at 64 ps and sign-off read 86 to 93 ps, about 40% more.
The router's estimate counts no wire inside a routing cell, which on a net
of many loads leaves out most of the branches to its pins; the long nets
are the detours of attempt 2.

Attempt 4, repair with extracted parasitics on the routed block (eco7)
=======================================================================

``route_eco.tcl`` (with the start of the incremental global route moved
ahead of the repair, and the fan-out limit below lifted) ran on the r06
routed database: before 146 misses in the flow's extraction; its repair at
a 15% margin inserted 560 buffers on 489 nets and resized 44 cells, and
1,149 nets were taken up. The detailed router read 14,379 markers after
its first round (about 15 minutes on eight threads, next to other runs)
and 3,251 after its second, and the run was stopped to free the cores. Its
size is that of the r06a trial, whose markers did not reach zero in 10
rounds, so the buffering repair stays out of the flow.

Attempt 5, fan-out limit at global route (r07)
==============================================

``global_route_pre.tcl`` now sets a fan-out limit of 20 for the repair
after global routing (453 nets of r06 had more loads). In the r07 release
run the repair found 1,341 slew and 477 fan-out violations and inserted
3,237 buffers on 1,731 nets, against 2,423 on 1,237 for r06a, and global
routing ended without overflow. The split made it worse: the repair
used BUFx2 buffers of 20 loads each, which its estimate passed, and the
extraction of the routed block read 5,429 pins over 80 ps before the
threshold swap (flow extraction, slow and fast corners), 2,266 of the
2,317 left after it being loads of 117 such buffers. Sign-off of the run
read 2,430 pins over 80 ps at SS, 360 at TT and 126 at FF
(runs/r07_release.rst). The limit is out of the flow again (7d99596).

Attempt 6, threshold swap on the routed block (vt7, r07)
========================================================

A repair that changes no wire: ``route_vt_eco.tcl``, sourced by
``fill_pre.tcl`` with the router's database loaded, extracts it in a child
session and gives the driver of each pin over 73.6 ps (80 ps less 8%, for
the difference between the flow's and sign-off's extraction) at the slow
or fast corner the SLVT twin of its LVT cell, which has the same footprint
and pins. A swap that leaves hold at its output under 5 ps is undone. On
the r06 routed database (variant vt7, four threads):

====================================== ========== ==========
Flow extraction, slow and fast corners Before     After
====================================== ========== ==========
Pins over 80 ps                        133        58
Pins over 73.6 ps                      693        187
Drivers swapped to SLVT                \-         159
Setup WNS at SS with aging             +2.6 ps    +2.6 ps
Hold WNS at FF                         +4.3 ps    +4.3 ps
====================================== ========== ==========

The 58 left were loads of the same high fan-out buffers, now SLVT, which
attempt 5 splits before routing. Right after swapMaster the timer of that
session read -2,786 ps of setup, which a new session on the written
database and the same parasitics did not show; the stage reads the
parasitics again before its closing figures.

Sign-off of the r06 block with the threshold swap (variant vt7, the flow's
finishing stages on it, ``signoff run -D variant=vt7`` on six threads) read
63 pins over 80 ps at SS (worst 91.2 ps at ``wire38973/A``), none at TT and
22 at FF (82.6 ps at the loads of ``place22947``, which is SLVT already),
against 146, 19 and 22 for r06, with setup and hold met at every corner.
In the release run the swap gave 595 drivers their SLVT twins and took the
flow's count from 5,429 to 2,317.

What is left
============

On the r06 block the misses left are the loads of the high fan-out
placement buffers, whose drivers are SLVT now, and long nets of two to ten
loads. The next attempt is to split those nets at placement, where the
buffers are sized with the placement repair, or to size their drivers up
in the routed-block repair and route only their nets again.
