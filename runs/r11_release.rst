.. ===========================================================================
.. r11_release.rst  Release run r11 from an empty build folder
.. ===========================================================================

==================================
Run r11: Release Run from Empty
==================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
5922ea2 with an empty build folder, on eight threads. Against r10 the flow
had the routed-block repair in two passes, sized by the timer, with the
band along a memory edge (39973c6, 5277b74). The stages before the filler
stage had the same inputs as in r10.

The filler stage stopped at the start of the repair's first pass with
``invalid command name "NULL"``: the repair looked up each net by the
timer's name, which for 6,027 bus and tree nets of this database lacks
the database's escapes. e1233e9 takes the net through the timer's handle.
The clone was moved to e1233e9 and the same command ran again in the same
build folder; its content stamps kept every stage up to detailed routing
and ran the filler stage and everything after it. The run is therefore one
build from empty on 5922ea2 up to routing and a second invocation on
e1233e9 from the filler stage on, not one uninterrupted command.

Flow
====

=================== ========== ==================================================
Stage               Time       Result
=================== ========== ==================================================
Synthesis to place  0:14       detailed placement at 29,358.5 um of
                               displacement (r10: 29,356.1, r09: 29,357.1)
Clock tree          0:07       no outlying leaf removed, 4,572 hold buffers
Global route        0:30       814 split buffers, 531 hold buffers (r10: 284),
                               no overflow
Detailed route      1:43       zero markers after 11 rounds
Filler, swap, ECO   0:50       81 pins over 80 ps before the threshold swap
                               and 20 after it; pass 1 resized 17 drivers
                               (one kept at its largest drive), 13 pins
                               over 80 ps after it in the flow's reading;
                               pass 2 resized 4 of 6 (two kept), 11 left;
                               zero markers after each pass
=================== ========== ==================================================

The run did not repeat r10 from detailed placement on, as r10 did not
repeat r09 (runs/r10_release.rst).

Sign-off
========

SIGNOFF FAIL, 26 checks passed; failed: clocks; open: electrical.

================================ ======================= =======================
Figure                           r11                     r10
================================ ======================= =======================
Setup WNS at SS with aging       +19.5 ps (through       +36.0 ps
                                 memory 1 of the
                                 microcode, an estimate)
Hold WNS (FF)                    +4.2 ps                 +4.3 ps
Router markers                   0                       0
Signal transition over 80 ps     11 at SS (87.1 ps at    2 at SS (80.6 ps), 0
                                 place21916/A), 2 at TT, at TT and FF
                                 3 at FF
Port-register skew, SS/TT/FF     67.9/49.1/39.2 ps       42.9/30.7/24.1 ps
Clock transition (sign-off)      32.5 ps                 37.4 ps
Static IR drop                   1.15% (8.1 mV) on VSS   1.02% (7.2 mV)
Power at TT                      78.5 mW                 78.4 mW
Placed cells                     63,447                  63,074
================================ ======================= =======================

Port-register skew at SS fails on five PHV input registers
(``u_input.s1_phv[467]`` 395 ps against a mean of 327 ps). A probe of r11's
tree database found them on ``clkbuf_leaf_18_u_input.phv_clk`` at
x = 77.9 um, hung from its branch buffer ``clkbuf_4_5__f_u_input.phv_clk``
at x = 21.6 um, 56 um away, behind two repeaters of the net repair: the
fault of r08 (runs/r09_clock_routing.rst). The outlying-leaf step of
``cts_post.tcl`` took only leaves of at most four registers
(``CTS_OUTLIER_LOADS``), and this leaf has five. The limit is eight from
the commit that adds this record; on r11's placement the tree stage then
moved the five registers to the nearest other leaf of their root (variant c15,
runs/r11_clock_tree.rst). That change has run at the tree stage only.

The transition pins over 80 ps are on nets that the repair could not take
under its limit: drivers at their largest drive (an AND2x6 read 78.9 ps
before pass 1 and 87.0 ps after its net was routed again) and wire-bound
buffers (``place22282``, BUFx16f, 90.4 ps in the flow's reading after
pass 2). Sizing alone does not reach these nets; they need repeaters.

Project checks
==============

Clock layers failed (396 of 407 upper clock nets with wire off M6 and
M7). Passed: aging slack (+19.5 ps with aging, +58.1 ps without), clock
transition at every tree pin at every corner in both modes (43.9 ps at SS,
38.2 ps at TT and 36.8 ps at FF, at ``clkbuf_leaf_278_core_clk_regs/A``,
with the tree stage of 5922ea2, that is without a56417d, on this
placement), SLVT share (5,770 of 63,447 cells, 9.1%), the floorplan, pin
and chain rules (48.00% starting utilization), the scan shift simulation
and the four-state reset simulation, each beside its bad input. The
project's checks ended at 13 passed and 1 failed.

Views
=====

``make views`` ran to the end and every check of the views passed: the
abstract (1,389 signal pins as placed), the top's constraints read alone,
the pin order (1,188 south pins), the four timing models against the block
(128 figures, constraints within 0.0 ps, late delays up to +14.7 ps) and
the GDS (the eight memories kept by reference). ``make pictures`` was not
run on r11, so the figures in ``doc/figures`` and ``runs/excerpts`` stay
those of r10.

Release
=======

No release is declared from r11. It fails port-register skew at SS and has
more signal pins over 80 ps than r10, so release 1.0 on r10 stands.
