.. ===========================================================================
.. r09_clock_routing.rst  Routed clock branches, outlying leaves, pin stacks
.. ===========================================================================

==========================================================
Run r09: Routed Clock Branches, Outlying Leaves, Pin Stacks
==========================================================

This record covers the clock misses left by release run r08 and variant c9
(runs/r08_release.rst, runs/r08_clock_tree.rst): the clock transition at
``clkbuf_leaf_30_core_clk_regs/A``, the two PHV input registers over the
port-register skew limit, and the upper clock wire off M6 and M7.

Clock transition at a leaf buffer input
=======================================

In r08 (79.7 ps) and in c9 (74.1 ps) the worst tree pin at SS is the input
of ``clkbuf_leaf_30_core_clk_regs``. A probe on the c9 routed database
(``6_final.odb`` with its ``6_final.spef``) gave the net
``clknet_5_8__leaf_core_clk_regs``:

- driver ``clkbuf_5_8__f_core_clk_regs`` (BUFx24, the largest of the
  ladder) at (79.9, 50.2) um, eight leaf buffers within 9 um of it, and
  ``clkbuf_leaf_30`` at (111.1, 51.8) um, 33 um to the east;
- extracted wire: 58 um on M6, 96 um on M7 and 3 um on M2 to M5, 19.7 fF;
- resistance from the driver to ``clkbuf_leaf_30/A``: 2,027 ohm, of
  which 1,222 ohm in four M7 segments; the M6 rate of the extraction rules
  (about 12 ohm per um) would give about 400 ohm for a straight 33 um.

The global route guides of the net (``route.guide`` of c9) leave the
driver's side at x = 76 um on M7 southwards to y = 8 um, cross on M6 at
y = 8 um, and climb again on M7 at x = 116 um to y = 52 um: a detour of
about 90 um. M6 is the only horizontal clock layer, and between x = 82 and
111 um it is taken by the crossbar's signal wires from y = 15 to 52 um
(M6 demand is 20.8% of the block in r08, almost all of it over the
crossbar). The tree stage estimates the straight Steiner branch and reads
under 41 ps there. The upsizing of clock-net drivers (runs/r08_clock_tree.rst)
cannot help, since the driver is already the largest buffer.

No fix has been run. A fix needs the clock branches to keep a straight M6
route across the crossbar, for example by routing the upper clock nets
before the signal nets and holding their guides, which the global router
as installed does not offer in one run, or by a tree that does not branch
across the crossbar at this level. The miss stays listed in
signoff/pending with its attempts: tree buffers at their loads (r07),
drivers upsized by transition (r08), the gate fan-out cap (c9).

Port registers on an outlying leaf
==================================

In r08 two PHV input registers, ``u_input.s1_phv[460]`` and ``[466]``,
were clocked 370.9 ps after the edge at SS against a mean of 317.6 ps
(+53.3 ps; the other 766 stage-1 PHV registers at most +42.4 ps). A probe of
the clock path on the r08 database, and again on the c10 tree database,
found them on a leaf of their own, ``clkbuf_leaf_18_u_input.phv_clk`` at
(77.5, 27.8) um, hung from the branch buffer ``clkbuf_4_5__f_u_input.phv_clk``
at (21.0, 30.5) um, 59 um away. The net repair of the tree stage put two
repeaters (``max_length31481``, ``wire31480``) on that branch, which made
the two registers later than the rest.

Fix (``cts_post.tcl``, "Outlying leaves"): a leaf buffer of at most
``CTS_OUTLIER_LOADS`` (4) registers that stands more than
``CTS_MAX_WIRE_LENGTH`` (50 um) from its branch buffer gives its registers
to the nearest other leaf of the same clock root (the same clock gate or
port buffer above) within ``CTS_OUTLIER_REACH`` (20 um), if that one keeps
at most ``CTS_OUTLIER_LEAF_LOADS`` (20) loads, and is removed. The step
runs before the gate lift, the net repair and the driver sizing, so the
later steps see the new loads.

On the r08 placement (variant c11, the flow at this commit from the tree
stage on) the step found one outlying leaf and no other:

.. code-block:: text

   cts_post: 2 registers of outlying leaf clkbuf_leaf_18_u_input.phv_clk (59 um from its branch buffer) moved to clknet_leaf_51_u_input.phv_clk
   cts_post: 1 outlying leaves removed, 2 registers moved

The two registers are now 7 um from their leaf buffer, which drives 12
registers. The rest of the tree stage report is that of c10: worst tree
pin 41.4 ps at SS, setup +0.3 ps and hold +2.9 ps in the flow's view.

Sign-off's clock check alone on the routed variant c9 (5cac996, chain
ends moved, chain starts not yet) read port-register skew of 83.8 ps at SS
(4 of 1,270 over) and 60.0 ps at TT (1 over), worst at
``u_bank.g_macro[7].raw[58]``, the first flip-flop of chain 10, which the
chain-start step of 9d37241 replaces (c11: ``u_version.active_version[47]``
at -6 ps from the mean at the tree stage).

Upper clock wire off M6 and M7
==============================

A probe of the r08 routed database classified every wire shape of an
upper clock net below M6 that is longer than the 0.110 um pin-stack
allowance of specification section 9.1 by its distance to the nearest pin
of the net:

=========================================== ====== ===========================
Distance to the nearest pin of the net      Shapes Layers
=========================================== ====== ===========================
Touching the pin                            1,303  M2 393, M3 484, M4 262, M5 164
Within 0.6 um (one routing cell)            908    M2 271, M3 186, M4 248, M5 203
0.6 to 2 um                                 53     M2 7, M3 9, M4 9, M5 28
Farther                                     50     M5 39, M4 10, M3 1
=========================================== ====== ===========================

Ninety-six per cent of this wire is on the way from a pin to its first M6
track. The stack from the pin steps sideways on M2 to M5 where the tracks
above the pin are taken by the pin access and wires of neighbouring cells,
since the detailed router takes no layer range per net (OpenROAD issues 7684
and 7858) and the global route guide of the pin's routing cell spans every
layer from M1 to M6.

Attempt 3 (variant pad8): three sites (0.162 um) of placement padding on
each side of every cell on an upper clock net, 1,338 cells, on the c10
tree database, legalized (largest move 11.3 um), then global routing,
detailed routing (four threads, 20 rounds, one marker left) and the clock
layer check on the routed database:

========================================== ============ ============
Figure                                     r08          pad8
========================================== ============ ============
Upper clock nets failing the check         404 of 412   407 of 414
Shapes over 0.110 um touching a pin        1,303        1,278
Shapes over 0.110 um within 0.6 um of a pin 908          902
Shapes over 0.110 um farther from a pin    103          123
========================================== ============ ============

The padding left the pin-access wire as it was, so the sideways steps are
not caused by neighbouring cells holding the tracks above the pins. They
come from the detailed router's choice of access point and path inside the
pin's routing cell, which the flow does not control. The variant is not
used further. Its single router marker, an M3 spacing between a signal
wire and the obstruction of memory ``u_table_b`` at y = 77.46 um, is the
same kind and place as the one marker of release run r09
(runs/r09_release.rst).
