.. ===========================================================================
.. r08_transition.rst  High fan-out nets split by location before routing
.. ===========================================================================

=====================================================
Run r08: High Fan-out Nets Split Before Global Route
=====================================================

On the r06 block with the threshold swap (vt7), sign-off read 63 pins over
the 80 ps signal transition limit at SS and 22 at FF, most of them loads
of placement buffers with 18 to 57 loads (runs/r07_transition.rst).

Cause
=====

A session on the vt7 routed database read the 63 pins with placement
parasitics and then with sign-off's SS parasitics
(``build/signoff/vt7/parasitics/SS.spef``), and ``report_net`` gave the
capacitance of their nets both ways:

======================= ====== ========== ========== ========= =========
Driver                  Loads  Wire, est. Wire, SPEF Slew, est Slew, SPEF
======================= ====== ========== ========== ========= =========
place22947 (BUFx10)     56     4.86 fF    7.84 fF    43.5 ps   82.6 ps
place21164              30     4.36 fF    4.18 fF    72.9 ps   84.6 ps
place22859              18     6.69 fF    9.50 fF    47.3 ps   83.9 ps
place26698              11     12.70 fF   18.37 fF   62.0 ps   84.1 ps
======================= ====== ========== ========== ========= =========

The load of a 56-pin net rose by only 12% (27.4 fF against 24.4 fF), while
the slew at its far pins doubled: the resistance of the routed branches to
many pins, which neither the placement nor the global-route estimate
models, slows the far loads. A repair that sees either estimate cannot
find these nets, and the fan-out limit of r07 split them with BUFx2
buffers of 20 loads that were just as slow once routed.

Fix
===

``global_route_pre.tcl`` splits every signal net of more than 24 loads
(``FANOUT_SPLIT_LOADS``) before routing. Its loads are halved along the
longer side of their spread until each group holds at most 16
(``FANOUT_SPLIT_GROUP``), and each group gets a BUFx4f
(``FANOUT_SPLIT_BUFFER``) at its centre, placed by ``insert_buffer`` and
legalized with the rest. Clock nets, nets with a port, and nets into clock
pins or memories are left alone. The repair after global routing then
works on nets of at most 16 loads, and the threshold swap of the routed
block stays as it was. On the r07 tree database the step split 295 nets
with 814 buffers (9,787 loads, at most 16 a buffer) and left the setup WNS
of the placement estimate unchanged. The same figures came out in the
global-route stage of variant c5 and of the release run r08.

In the release run r08 the step split 295 nets with 814 buffers before
routing, the flow's extraction read 83 pins over 80 ps before the
threshold swap and 3 after it, and sign-off read 4 pins over 80 ps at SS
(worst 81.7 ps at ``wire31425/A``, a clock-net repair buffer's input) and
none at TT and FF, against 2,430, 360 and 126 in r07. Variant c9, the same
placement with a different tree, read 7 at SS in sign-off's electrical
check (worst 90.6 ps at ``place21320/A``), so the pins left over 80 ps
move with the tree and the routing, and the limit is not yet met with
margin.
