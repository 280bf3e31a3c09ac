.. ===========================================================================
.. r09_release.rst  Release run r09 from an empty build folder
.. ===========================================================================

==================================
Run r09: Release Run from Empty
==================================

One ``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
44d4352 with an empty build folder, on eight threads. Against r08 the flow
had the scan chain ends and starts moved to flip-flops near the mean
(72c199c, 9d37241), the gate fan-out cap (5cac996) and the outlying-leaf
step (44d4352, runs/r09_clock_routing.rst). The driver upsizing ECO of
runs/r09_transition.rst came after this commit and is not in r09.

Flow
====

The stages ran as below (elapsed times on eight threads, with a four-thread
variant on other cores).

=================== ========== ==================================================
Stage               Time       Result
=================== ========== ==================================================
Global placement    5:12       295 nets later split as in r08
Placement repair    2:24
Clock tree          7:41       no outlying leaf, 22 gates hung higher, 93
                               drivers upsized, 2 chain ends and 2 chain starts
                               moved, 1,052 hold buffers (r08: 4,451)
Global route        28:36      814 split buffers, repair 2,464 buffers on 1,255
                               nets, 201 hold buffers, no overflow, setup
                               +11.2 ps
Detailed route      2:19:44    1 marker left after 20 rounds (M3 spacing of
                               net ``_00941_`` to memory ``u_table_b``)
Filler, swap        3:58       77 pins over 80 ps before the threshold swap,
                               25 after it (151 drivers to SLVT), setup -3.0 ps
Final report        6:25
=================== ========== ==================================================

The tree builder gave a different tree at eight threads than in the
six-thread variants c9 to c11 on the same placement: the memory 7 raw-word
gate came 25 ps before the mean instead of 83 ps after it, and the mask
gate of program 0 was no longer late. The tree stage then needed 1,052
hold buffers instead of about 4,450.

Sign-off
========

SIGNOFF FAIL, 25 checks passed; failed: routing and slack; open:
electrical (record in ``runs/signoff_r09.csv``). Clocks, deck DRC, LVS, IR
drop, hold, equivalence, gate-level simulation and the bench passed.

================================ ======================= =======================
Figure                           r09                     r08
================================ ======================= =======================
Setup WNS at SS with aging       -3.0 ps (2 endpoints,   +16.6 ps
                                 memory write data)
Setup WNS at SS without aging    +36.8 ps                +50.7 ps
Hold WNS (FF)                    +6.0 ps                 +6.7 ps
Router markers                   1                       0
Signal transition over 80 ps     28 at SS (95.5 ps), 1   4 at SS (81.7 ps), 0
                                 at TT, 0 at FF          at TT and FF
Port-register skew at SS         31.2 ps, 0 over         83.8 ps, 9 over
Port-register skew at TT, FF     24.8 ps, 21.8 ps        61.3 ps, 48.8 ps
Clock transition (sign-off)      34.0 ps                 31.1 ps
Static IR drop                   1.00% (7.0 mV)          1.10% (7.7 mV)
Power at TT                      78.4 mW                 78.4 mW
Placed cells                     62,978                  63,107
================================ ======================= =======================

The port-register skew is met at every corner for the first time. The
worst setup path runs from ``u_agent.u_executor.clear_active`` to the
write data of memory ``u_microcode1`` (-3.0 ps, the figure rests on the
memory's typical-only view). Setup lost 14 ps from global routing to the
routed block, more than the 10 ps margin of the repair. The worst
transition pins are inputs of a placement buffer (``place22383/A``,
95.5 ps) and a repair buffer (``wire37065/A``, 92.1 ps). The single
router marker is an M3 spacing between a signal wire and the obstruction
of memory ``u_table_b``, at (137.889, 77.465) um beside its pin edge.

Project checks
==============

Failed: aging slack (-3.0 ps with aging, +36.8 ps without), clock layers
(403 of 414 upper clock nets with wire off M6 and M7) and clock
transition at every tree pin at SS (52.9 ps at the clock pin of the mask
gate ``g_program[25]``, 4 pins over 50 ps, against 79.7 ps and 16 pins in
r08); at TT it passed (49.6 ps). Passed: SLVT share (5,768 of 62,978
cells, 9.2%), the 21 floorplan, pin and chain rules, the scan shift
simulation of all 12 chains on the routed netlist and the four-state reset
simulation, each beside its bad input, which failed as it must. The
project's checks ended at 11 passed and 3 failed.

Views
=====

``make views`` ran to the end in the release run for the first time and
every check of the views passed: the abstract (1,389 signal pins, VDD and
VSS on 9 M9 and 18 M8 straps each), the top's constraints read alone
(reference pins within 5.0 ps of each corner's own, largest difference
1.2 ps, core_clk at FF), the pin order (1,188 south pins, with the swapped
pair of the bad input rejected), the four timing models against the block
(128 figures, late delays up to +14.7 ps) and the GDS (the eight memories
kept by reference), and the notes were written. Since r09 failed setup
and routing, the integration notes keep the r08 figures.
