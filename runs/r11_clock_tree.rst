.. ===========================================================================
.. r11_clock_tree.rst  Delay buffers at their loads, split of far loads
.. ===========================================================================

===========================================================
Run r11: Delay Buffers at Their Loads, Split of Far Loads
===========================================================

Release run r10 left the project's check of clock transition at every
tree pin open: 56.6 ps at SS, 53.6 ps at TT and 55.4 ps at FF at the
clock pin of the mask gate ``g_program[27]``, with 8, 6 and 5 pins over
50 ps (runs/r10_release.rst). This record covers the cause on r10's
databases and three tree-stage variants on r10's placement.

Cause
=====

Probes of r10's tree database (``4_cts.odb``) and routed database
(``6_final.odb`` with ``6_final.spef``) gave two nets.

``delaynet_1_core_clk`` carries seven of the eight pins over the limit at
SS. Its driver, the builder's delay buffer ``delaybuf_1_core_clk``, stood
at x = 170.6 um, 16 um west of its own driver ``clkbuf_2_3__f_core_clk``
(x = 186.3 um) and 20 to 25 um west of its ten loads at x = 190 to 196 um:
seven mask gates hung from it by the gate step of ``cts_post.tcl`` and
three leaf buffers. Its routed wire is 27.0 um on M6, 11.0 um on M7 and
10.2 um on M2 to M5. The step that puts tree buffers back at their loads
took only buffers named ``clkbuf_*``, so the builder's delay buffers kept
the places that the legalization after the builder gave them. The same
probe found seven delay buffers without loads, left when every gate below
them had been hung higher; each was still a load on the net above.

``clknet_5_10__leaf_core_clk_regs`` carries the eighth pin,
``clkbuf_leaf_18_core_clk_regs/A`` (55.1 ps at SS). Its driver is a
BUFx24, the largest drive of the sizing ladder, at x = 94.3 um with eight
leaf buffers at x = 81 to 114 um and this one at x = 47.6 um. The sizing
step could do no more for it.

The extraction of r10's routed database before the filler stage's repair
(``5_2_route.odb``, extracted with the kit's rules and read by the
project's check) gave 56.9 ps at SS, 52.0 ps at TT and 52.3 ps at FF
(9, 5 and 4 pins over), all at ``g_program[27]``: the routed-block repair
moved the worst pin by 0.3 ps.

Fix
===

``cts_post.tcl`` (0492617):

- counts the builder's delay buffers as tree buffers, so a delay buffer
  that drives leaf buffers, or is one level above them, is put at the
  centre of its loads with the leaf and branch buffers;
- removes, once the gates are hung higher, every tree buffer without
  loads, and a buffer above that is left without loads by that;
- splits a net whose driver is a BUFx24 and whose loads still read over
  the 35 ps slew target after the sizing: the loads nearer its farthest
  load than to the driver take a copy of the driver, fed from the same
  net and put beside it;
- reports the largest move of a tree cell in the final legalization and
  the ten worst clock pin transitions after it.

Tree stage, r10 placement
=========================

Three variants ran the tree stage on r10's ``3_place.odb`` with six
threads. The transition is the tree-stage report's (``report_stage.tcl``,
clock wires at the M6 rate) and the script's own estimate at the flow's
clock wire rate; the gate offset is the script's figure for the gated
registers farthest from their clock's mean arrival.

======= ====================================== ========== ========== ========= ===========
Variant Change                                 Worst      Gate       Hold      core_clk
                                               tree pin   offset     buffers   latency
                                                                               skew
======= ====================================== ========== ========== ========= ===========
r10     as released                            49.8 ps    -53 ps     4,572     156.1 ps
c12     delay buffers at loads, dangling       47.2 ps    +86 ps     3,377     \-
        buffers removed, drivers of nets that  (flow
        took gates put at their loads          rate)
c13     c12 without the driver move, far      58.2 ps    -40 ps     4,564     142.1 ps
        loads split, copy at its loads
c14     c13 with the copy beside the driver    39.2 ps    -40 ps     4,556     142.1 ps
======= ====================================== ========== ========== ========= ===========

In c12 the move of the drivers of nets that took gates (44.9 um for
``delaybuf_23_core_clk``) made the raw-word registers of memory 6 arrive
86 ps after their clock's mean, and that move was taken out. In c13 the
copy at its far loads lengthened the net above and read 58.2 ps at its
own input. In c14 ``delaybuf_1_core_clk`` stands at its loads, four
delay buffers without loads are gone, two nets are split
(``clknet_5_10__leaf_core_clk_regs``, one of nine loads, and
``clknet_5_18__leaf_core_clk_regs``, two of nine), the final legalization
moved no tree cell more than 10.4 um, and the worst tree pin reads
39.2 ps (``clkbuf_0`` of the gated clock of ``g_program[7]``). Setup at
the tree stage is +30.3 ps at SS (r10: +44.3 ps) and hold +2.6 ps at FF
(r10: +2.3 ps).

Global route of c14
===================

Zero overflow (M6 at 20.7%, M7 at 2.7%), 814 split buffers, 244 hold
buffers (r10: 284), and setup +14.2 ps at SS in the flow's view after the
repair (r10: +11.1 ps).

Routed c14
==========

Detailed routing of c14 on seven threads ended at zero markers. Its
routed database (``5_2_route.odb``, before the filler stage's repair) was
extracted with the kit's rules and read by the project's checks, as r10's
routed database was above:

================================= ====================== ======================
Figure (routed, before repair)    c14                    r10
================================= ====================== ======================
Clock transition, worst tree pin  41.0 / 37.1 / 36.5 ps  56.9 / 52.0 / 52.3 ps
at SS / TT / FF (func)            (clkbuf_leaf_41_       (g_program[27])
                                  core_clk_regs/A)
Tree pins over 50 ps              0 / 0 / 0              9 / 5 / 4
Upper clock nets off M6 and M7    401 of 415             399 of 408
================================= ====================== ======================

The check of clock transition passes at the three corners on c14's routed
database; the check of clock layers still fails, as in every run before
(runs/r09_clock_routing.rst). The shift mode was not read on c14.

The filler stage of c14 (threshold swap and routed-block repair) was
stopped in its first pass, with about 17 GB in use beside the same stage of
release run r11, so that the release run kept the memory. c14 has no final
database and no sign-off run; port-register skew, setup and hold of the
new tree at sign-off are therefore not known yet.

State
=====

The fix is in the flow from a56417d and in no release run yet: release run
r11 ran the tree stage of 5922ea2 (runs/r11_release.rst). The item stays
in ``signoff/pending`` until a release run shows it.

Tree stage, r11 placement
=========================

Release run r11 failed port-register skew at SS on five PHV input
registers behind an outlying leaf of five registers (runs/r11_release.rst).
Variant c15 ran the tree stage of a56417d with ``CTS_OUTLIER_LOADS``
raised from four to eight on r11's ``3_place.odb`` with four threads:

- the five registers of ``clkbuf_leaf_18_u_input.phv_clk`` (59 um from its
  branch buffer) moved to ``clknet_leaf_53_u_input.phv_clk`` and the leaf
  was removed; ``clkbuf_leaf_0_core_clk_regs`` was reported as an
  outlying leaf with no other leaf of its root within reach, and kept;
- three tree buffers without loads were removed and four nets were split
  (one of them, ``delaynet_25_core_clk``, gave six of its seven loads to
  the copy);
- the gated registers lie within -39 ps of their clock's mean;
- the tree-stage report reads 38.7 ps at the worst tree pin, core_clk
  latency skew 146.7 ps, setup +28.3 ps at SS with aging (+60.7 ps
  without), hold +2.2 ps at FF, and 4,511 hold buffers (r11: 4,572).

c15's global route was started at landing; it has not been read, and c15
has not been routed.
