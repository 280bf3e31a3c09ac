.. ===========================================================================
.. r07_clock_tree.rst  Tree buffers back at their loads, hold after routing
.. ===========================================================================

==========================================================
Run r07: Tree Buffers at Their Loads, Hold at Global Route
==========================================================

Sign-off of run r06 read 62.1 ps of clock transition at TT at one ring_clk
register, and the project's check 74.0 ps at SS at ring_clk leaf buffer
inputs (19 tree pins over 50 ps). The repair after global routing added
1,795 hold buffers to the 4,903 of the tree stage, since it repaired hold
with the slow corner's derates.

Cause
=====

A script on the r06 tree database (``build/pcu/results/asap7/pcu/base``,
4_cts.odb) listed every BUFx12f tree buffer with the centre of its loads.
The legalization that the flow runs right after the tree builder (its
largest move 20.2 um) had put tree buffers on the nearest free sites of the
dense rows: core_clk leaf buffers in two columns at x = 135 and 171 um with
their registers at 147 to 160 um, 12 to 20 um away, and the ring_clk branch
buffers ``clkbuf_3_1_0_ring_clk`` and ``clkbuf_3_4_0_ring_clk`` at x =
125.5 um, 25 um from the leaf buffers and the register that they drive in
the ring agent's gap (x = 96 to 106 um). One of those nets ran 45.8 um
below M6 after routing. The builder's placement was not the cause: its
sub-regions for ring_clk were 14 x 11 um.

The repair after global routing calls the flow's helper once for setup
and hold, with the derates that the constraints load (1.09 late at SS).

Fix
===

``cts_post.tcl`` now puts each leaf buffer, and each buffer that drives
leaf buffers, back on the free sites nearest the centre of its loads (with
one load, halfway to its driver), lowest level first, when it stands more
than 3 um away. The buffers are held FIRM while the repair's legalization
moves signal cells out of their way, and set PLACED again after it. Taps,
macros, hard blockages and buffers already put are the obstacles. The
trunk above is left where the builder balanced it: variant r07a moved it
as well (named r07 in the message of commit efc887a), and its insertion
delay then grew by about 25 ps over the register tree, which the gated
trees below it carried (171 ps of core_clk skew at the raw-word registers
of memory 3).

``global_route_pre.tcl`` wraps the flow's repair helper so that the stage
repairs setup first and then hold at the fast corner's derates with the
tree stage's 40 ps setup margin (``hold_repair.tcl``, shared with
``cts_post.tcl``).

Tree stage, r06 placement
=========================

The three trees below were built on the same r06 placement (stage reports
from ``report_stage.tcl`` on 4_cts.odb, placement parasitics, four
threads for the variants).

==================================== =========== =========== ===========
Figure                               r06         r07a        r07b
==================================== =========== =========== ===========
Tree buffers moved                   \-          814 (all)   785 (lower)
Worst clock transition at SS, core   49.9 ps     49.6 ps     49.4 ps
Worst clock transition at SS, ring   55.3 ps     49.4 ps     32.8 ps
Clock-net repair buffers             76          19          35
core_clk latency spread at SS        190 ps      171 ps      213 ps
ring_clk latency spread at SS        63 ps       49 ps       64 ps
Hold buffers at the tree stage       4,903       4,157       4,649
Setup WNS at SS with aging           +0.7 ps     +9.8 ps     +26.7 ps
Hold WNS at FF                       +1.2 ps     -7.0 ps     -3.3 ps
==================================== =========== =========== ===========

r07b is the committed form. Its largest core_clk latency is at three
``u_key_a.g_selector[10].s5_candidate`` registers behind a leaf net that
the builder joined to a far branch and that its own repair then buffered
four times (464 ps at the tree stage at SS); such registers were already
the late end of the r06 tree, and this is not addressed here.

Routed block, release run
=========================

The release run r07 (runs/r07_release.rst) built the committed form on a
placement of its own. Its figures against r06:

==================================== ================== ==================
Figure                               r06                r07
==================================== ================== ==================
Hold buffers, tree stage             4,903              2,504
Hold buffers, global route           1,795              428
Sign-off clock transition            62.1 ps at TT      within 50 ps
Own check, worst tree pin at SS      74.0 ps, 19 over   70.9 ps, 10 over
Port-register skew at SS             44.9 ps            86.9 ps, 7 over
Hold WNS at FF, sign-off             +7.7 ps            +2.1 ps
==================================== ================== ==================

The ring_clk tree now meets the limit. The pins over 50 ps in the
project's check are all core_clk leaf buffer inputs
(``clkbuf_leaf_279``, ``_273`` and ``_272`` at 69 to 71 ps, then
``_7``, ``_3``, ``_1`` and ``_280`` to ``_282``): with the leaf buffers
moved out to their registers, the nets of the branch buffers above them
spread over a larger area, and nothing in the stage limits their
transition; the clock-net repair works on wire length alone. The
port-register skew got worse at the raw-word registers of memory 5
(``u_bank.g_macro[5].raw[48]`` at 419 ps against a mean of 332 ps at SS).
Both were read from the routed block only; neither was traced further in
this session. The hold repair after global routing at the fast derates
added 428 buffers instead of 1,795, and 2 in the stopped first clone.
