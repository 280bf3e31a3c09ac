.. ===========================================================================
.. r08_release.rst  Release run r08 from an empty build folder
.. ===========================================================================

==================================
Run r08: Release Run from Empty
==================================

One ``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
94b873f with an empty build folder (``build`` linked to an empty cache
folder), on eight threads. Against the release run r07 the flow had the
fan-out split before global routing (runs/r08_transition.rst), the clock
gates hung nearer the register mean and the tree drivers sized by
transition (runs/r08_clock_tree.rst), a setup repair margin of 10 ps, and
the scan simulation's clock-to-output delay (runs/r07_release.rst, scan
shift). The scan chain ends and starts, and the gate fan-out cap, came
after this commit and are not in r08.

Flow
====

The stages ran as below (elapsed times on eight threads, with other runs
on the remaining cores).

=================== ========== ==================================================
Stage               Time       Result
=================== ========== ==================================================
Global placement    4:53       chains stitched as in r07
Placement repair    1:49
Clock tree          6:24       28 gates hung higher, 83 drivers upsized, 4,451
                               hold buffers (gates at most +86 ps from the mean)
Global route        22:15      295 nets split by 814 buffers, repair 2,598
                               buffers on 1,311 nets, 373 hold buffers, no
                               overflow, setup +14.7 ps
Detailed route      1:39:59    0 markers after 12 rounds
Filler, swap        3:05       83 pins over 80 ps before the threshold swap,
                               3 after it (159 drivers to SLVT)
Final report        6:00       cell area 11,693 um2 with fill, 62%
=================== ========== ==================================================

Sign-off
========

SIGNOFF FAIL, 26 checks passed; failed: clocks and electrical (record in
``runs/signoff_r08.csv``). Routing, deck DRC, LVS, IR drop, setup and hold
in both modes at every corner, equivalence, gate-level simulation and the
bench passed.

================================ ======================= ==================
Figure                           r08                     r07
================================ ======================= ==================
Setup WNS at SS with aging       +16.6 ps                -7.2 ps
Hold WNS (FF)                    +6.7 ps                 +2.1 ps
Signal transition over 80 ps     4 at SS (81.7 ps), 0 at 2,430, 360, 126
                                 TT, 0 at FF
Port-register skew at SS         83.8 ps, 9 over         86.9 ps, 7 over
Clock transition (sign-off)      31.1 ps                 within 50 ps
Static IR drop                   1.10% (7.7 mV)          1.00%
Power at TT                      78.4 mW                 \-
Placed cells                     63,107                  63,039
================================ ======================= ==================

The nine port registers over 50 ps at SS are five scan-out registers
(chains 2, 3, 9, 10 and 11: raw-word registers of memories 2, 3 and 7, and
``u_agent.u_executor.u_masks.g_program[0].bits[0]`` at +83.7 ps), the
first registers of two chains, which sample scan_in (raw-word registers
of memories 3 and 7, +60.9 and +82.8 ps), and two PHV input registers
(``u_input.s1_phv[460]`` and ``[466]``, +53.3 ps). The gate of
``g_program[0]`` was hung from a net 60 um away, which the clock-net
repair then buffered, and ended later than before. The four transition
misses are the inputs of a clock-net repair buffer (``wire31425``) and of
a placement buffer (``place27327``) at 81.4 to 81.7 ps; at TT and FF the
worst pin is a clock tree pin (``clkbuf_leaf_30_core_clk_regs/A``,
75.7 ps).

Project checks
==============

Passed: aging slack (+16.6 ps at SS with aging, +50.7 ps without), SLVT
share (5,805 of 63,107 cells, 9.2%), the 21 floorplan, pin and chain rules,
the scan shift simulation (all 12 chains, with the clock-to-output delay
of ``flow/checks/cell_models.tcl``) and the four-state reset simulation,
each beside its bad input. Failed: clock layers (404 of 412 upper clock
nets with wire off M6 and M7 beyond the pin-stack allowance) and clock
transition at every tree pin (79.7 ps at SS at
``clkbuf_leaf_30_core_clk_regs/A``, 16 pins over 50 ps, among them nine
mask gates hung on one delay-buffer net).

Views
=====

``make views`` wrote the abstract (1,389 signal pins, VDD and VSS on 9 M9
and 18 M8 straps each), the netlists, the pin and scan tables and the
four timing models, and then stopped at the check of the top's
constraints: the ring_clk reference register lies 7.9 ps from the clock's
mean at SS, against 5 ps. The ring_clk registers arrive in three groups,
none within 5 ps of the mean, and the same register is the reference that
the block's constraints take at every corner. The check was changed after
the run to compare the top's reference with each corner's own (commit
2955dc4). Run by hand on the r08 views afterwards, from the commit after
it: the corrected check passed (largest difference 0.5 ps, core_clk at
FF), the pin order passed (1,188 south pins), the timing models passed
against the block (128 figures, late delays up to +14.7 ps), and the GDS
check passed (the eight memories kept by reference). The views' notes
were not written.
