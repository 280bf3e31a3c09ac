.. ===========================================================================
.. r13_release.rst  Release run r13 from an empty build folder
.. ===========================================================================

================================
Run r13: Release Run from Empty
================================

``make signoff SIGNOFF_ARGS=--record`` started on a clean clone of commit
a9684d6, with an empty build folder, on eight threads. Against r12's
starting commit ec8a1c9, only the filler stage had changed. Nets without a
wire are named and routed again (354b154). The strap keep-outs stay until
the routed-block repair has placed its cells (2483556). A repeater that the
router leaves without a wire is taken out again (408553e). The database is
written when nets stay unrouted (a9684d6).

While the filler stage ran, the clone moved once, to ec33cde, before the
sign-off step. That commit took the port-register skew row out of
``signoff/pending``, because sign-off fails a pending row under which
nothing fails. A probe of the routed block had read 35.3 ps at SS. The
commits in between changed records, ``runs/probes``, the pending rows and
``flow/checks/clock_layers.tcl``, which now uses a shared procedure and gave
the same output on r12's routed block. None of these files is an input of a
flow stage.

The verdict is SIGNOFF FAIL. Routing fails on one M3 spacing marker and
hold at FF fails by 6.1 ps, both left by the routed-block repair. Signal
transition is open with 13 pins over 80 ps. Port-register skew passed at
32.2 ps. Release 1.0 on r10 stands.

Flow
====

The table gives each stage's wall time and its result.

=================== ========== ==================================================
Stage               Time       Result
=================== ========== ==================================================
Synthesis to place  0:10       detailed placement at 29,357.3 um of
                               displacement (r12: 29,357.5)
Clock tree          0:07       r11's five-register outlying leaf moved to
                               ``clknet_leaf_52_u_input.phv_clk``; 79 tree
                               drivers upsized, 4 clock nets split, 4,664
                               hold buffers
Global route        0:25       814 split buffers, 944 hold buffers (836
                               endpoints; r12: 335), no overflow, setup
                               +10.5 ps at SS with aging
Detailed route      1:25       zero markers
Filler stage        1:54       threshold swap, two repair passes, 3 markers
                               left (see below)
Finish              0:07       final block, 63,927 cells
=================== ========== ==================================================

The placement differs from r12's by 0.2 um of total displacement, and
global routing needed almost three times r12's hold buffers. Runs do not
repeat from detailed placement on.

Routed-block repair
===================

Lines from ``reports/5_3_size_eco.rpt`` (flow extraction, worst of the
flow's corners):

.. code-block:: text

   before         setup   -0.4 ps, hold  -2.0 ps,  30 signal pins over 80 ps,  3 clock pins over 50 ps
   after setup    setup   21.1 ps, hold  -2.0 ps,  30 signal pins over 80 ps,  3 clock pins over 50 ps
     resized wire31465      BUFx6f_ASAP7_75t_SL  58.5 ps -> BUFx12f_ASAP7_75t_SL 46.9 ps
     resized delaybuf_16_core_clk  BUFx12f_ASAP7_75t_L 50.5 ps -> BUFx24_ASAP7_75t_L 47.1 ps
     kept    wire37406      95.0 ps, far loads at 38.4 ps of setup slack
     repeat  place22643     82.4 ps (24.4 ps lost on the wire), 2 of 2 loads to route_repeater_1 at 152.7 79.5 um
     repeat  place22392    134.9 ps (71.6 ps lost on the wire), 2 of 2 loads to route_repeater_5 at 152.2 78.5 um
   routing: 1 markers left
   routing: 2 nets without a wire: route_repeater_6_net route_repeater_8_net
   after pass 1   setup   23.1 ps, hold  -4.7 ps,  13 signal pins over 80 ps,  2 clock pins over 50 ps
     resized wire31465      BUFx12f_ASAP7_75t_SL 57.0 ps -> BUFx24_ASAP7_75t_SL  53.9 ps
   routing: M3 blocked at 136506 77423 153226 77472 (dbu) for the new route
   routing: 3 markers left
   after pass 2   setup   23.1 ps, hold -13.8 ps,  13 signal pins over 80 ps,  4 clock pins over 50 ps

The first pass resized 8 drivers and put 13 repeaters, and 51 nets were
routed again. Three faults of the repair appear here:

1. **Repeater points on a memory.** The points of ``route_repeater_1`` and
   ``route_repeater_5`` lay on ``u_table_b`` (136.5 to 153.2 um by 77.5 to
   99.1 um). Legalization moved them 3.6 and 3.0 um, to the channel. The
   input net of ``route_repeater_1`` (``net22642``, from ``place22643`` at
   132.2, 73.8 um) then kept an M3 spacing marker at the memory's lower
   edge (138.213, 77.465 um). It stayed through the pass-1 round cap, the
   reroute after the repeaters were taken out, and the second pass, which
   blocked M3 along that edge. Sign-off's routing check found the same
   marker.
2. **Clock drivers resized against hold.** ``wire31465`` is a repair
   buffer that global routing put in the core clock tree, between
   ``clkbuf_3_4_0_core_clk_regs`` and the four ``clkbuf_5_18/19`` drivers.
   It went from BUFx6f to BUFx12f in the first pass and to BUFx24 in the
   second. Hold in the flow's view fell from -2.0 to -4.7 and then to
   -13.8 ps. The repair's hold guard reads slack at a resized cell's
   outputs, and a clock driver has no timed data there. Sign-off's worst
   hold path at FF has its capture clock through ``wire31465``.
3. **Repeater nets without a wire.** As in r12, two of the repeaters'
   output nets had no wire after routing, with the router at its markers.
   408553e took both repeaters out again, so their drivers ``_55044_`` and
   ``place24272`` kept their nets. The stage did not write the database at
   that point, so the cause is still not known.

``wire37406`` (95.0 ps) was left alone in both passes, since its far loads
had 38.4 ps of setup slack against the repeater's 40 ps floor.

Sign-off
========

The sign-off command ran on the final block in both modes at SS, TT and
FF. Its record is in ``runs/signoff_r13.csv``. ``runs/signoff.csv`` stays
r10's, the release run.

=============================== ================================ ===============
Item                            r13                              r10
=============================== ================================ ===============
Verdict                         SIGNOFF FAIL                     SIGNOFF OPEN
Routing                         1 M3 spacing marker (fail)       0
Hold at FF                      -6.1 ps, 30 endpoints (fail)     +4.3 ps
Setup at SS with aging          +23.1 ps                         +36.0 ps
Signal transition               13 pins at SS, TT and FF, worst  2 pins at SS,
                                91.5, 90.3 and 95.0 ps at        80.6 ps
                                ``place24394/A`` (open)
Port-register skew at SS        32.2 ps                          42.9 ps
Clock transition (sign-off)     32.8 ps                          37.4 ps
Static IR drop                  1.06% (7.4 mV)                   1.02% (7.2 mV)
Deck DRC, LVS, equivalence      pass                             pass
Cells, cell area                63,927, 8,802.8 um2              63,074, 8,733 um2
=============================== ================================ ===============

The worst hold path runs from ``u_bank.g_macro[4].data[53]`` to
``u_key_a.g_selector[12].s5_hit[1]``. Its capture clock passes
``wire31465`` (BUFx24, SLVT) and ``clkbuf_5_19__f_core_clk_regs``. The
port-register skew passed with the outlying leaf moved, as the probe had
shown, and its row is no longer in ``signoff/pending``.

Project checks and views
========================

The project's checks ran on the final block in the same command. Eleven
passed and three failed:

- Clock layers: 403 of 413 upper clock nets have wire off M6 and M7 (the
  row in ``signoff/pending`` and runs/r13_clock_layers.rst).
- Clock transition at every tree pin: 60.5 ps at SS, 59.5 ps at TT and
  61.3 ps at FF at ``clkbuf_5_18__f_core_clk_regs/A`` (4, 2 and 2 pins over
  50 ps). That pin is on ``net31464``, the output net of ``wire31465``. The
  net carries four BUFx24 inputs, because the tree stage split
  ``clknet_5_18`` and ``clknet_5_19`` onto copies of their drivers.
- Floorplan rules: chains/ends failed on chain 2. The walk back from
  ``scan_out[2]`` stopped after 16 buffers, and 17 lie between the chain's
  last flip-flop (``u_bank.g_macro[2].data[7]``) and the port. Sixteen of
  them are repair buffers routed round the south edge. The scan shift
  simulation passed on all 12 chains, so the chain is whole. 8148a34
  removes the bound, and the rules then pass on r13's block (21 of 21).
  The rules' bad case now cuts ``scan_out[0]`` from its chain, and the
  rules fail chains/ends on it.

Aging slack passed (+23.1 ps with aging, +54.8 ps without), and so did the
SLVT share (9.1%) and the scan shift and four-state reset simulations.
Every other item of the floorplan rules passed, the starting utilization
of 48.00% among them. Each check's bad case failed as it must.

``make views`` stopped on the same bound in ``flow/views/scan_chains.tcl``
("chain 2 does not end on scan_out[2]"), which c290127 removes. That one
file was then checked out into the clone, and ``make views`` ran again in
the same build folder without any flow stage running again (see below).

Fixes for the next run (54700e7)
================================

- A repeater's point inside a memory, or within 2 um of it, goes to the
  nearest side outside.
- Clock-driver resizes are undone together when the worst hold falls under
  the margin and more than 0.5 ps below its figure before them.
- The database is written as soon as a net without a wire is found, so the
  unrouted repeaters can be studied.

The filler stage was run again with 54700e7 on r13's routed block (variant
t2, six threads), while r13's sign-off ran. See the section below.

Variant t2: the fixes on r13's routed block
===========================================

Variant t2 ran the filler stage of 54700e7 on r13's ``5_2_route.odb`` with
six threads. It started from the same threshold swap (30 pins over 80 ps,
setup +21.1 ps after 35 cells to SLVT, hold -2.0 ps). Lines of its first
pass:

.. code-block:: text

   undone  3 clock drivers, hold -2.0 ps before, -5.0 ps after, -2.0 ps undone
   repeat  place22643     82.4 ps (24.4 ps lost on the wire), 2 of 2 loads to route_repeater_1 at 155.2 79.5 um
   repeat  place22392    134.9 ps (71.6 ps lost on the wire), 2 of 2 loads to route_repeater_5 at 151.2 75.5 um
   routing: 0 markers left
   routing: 4 nets without a wire: route_repeater_2_net route_repeater_4_net route_repeater_6_net route_repeater_8_net

- The three clock-driver resizes (``wire31465``, ``wire31463``,
  ``delaybuf_16_core_clk``) took the worst hold from -2.0 to -5.0 ps before
  any routing, and were undone. The cost that r13 paid in hold came from
  them.
- The repeater points on ``u_table_b`` went to its side (155.2 um) and
  below it (75.5 um). The router ended the pass with zero markers, where
  r13 had kept one at that memory's edge.
- Four repeater nets had no wire. t2 wrote the database at that point
  (``5_3_size_eco_bare_1.odb``). Each of the four nets had no routing
  guide, while their input nets had guides. The incremental global router
  had not routed them: their repeaters had moved 0.0 to 0.4 um in
  legalization. Repeater 7 also moved 0.3 um and got guides, so the move
  alone does not decide it.

t2 was stopped in its repeat routing after the first pass, to free the
threads for the probe below. Its second pass and sign-off figures are not
known.

Probe g1 (``runs/probes/bare_net_guides.tcl``, six threads) read t2's
database. It gave the four nets to the global router with
``grt::add_net_to_route`` and ran ``global_route``. The four nets got 19,
17, 37 and 95 guides, and the other 65,315 nets kept theirs. The repair
now does the same for any net that it routes again and that is left
without guides after the incremental global route. That change has not
yet run in the flow. g1's detailed router then ended with zero markers
(93 after its first round) and no net without a wire, so the four nets
were routed with their new guides.
