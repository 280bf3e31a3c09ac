.. ===========================================================================
.. r07_release.rst  make signoff from an empty build folder at e49c3c4
.. ===========================================================================

=================================================
Run r07: make signoff from an Empty Build Folder
=================================================

Run r07 is one ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
commit e49c3c4, with ``build/`` linked to an empty cache folder and the
Makefile's eight threads. It took every stage from the committed files to
GDS, then the sign-off command, the project's own checks and the views.
It started at 15:26 and ended at 18:46 (UTC); detailed routing ran next to
other runs for most of its time. An earlier clone of efc887a, started at
14:33 without the threshold swap, was stopped in detailed routing to give
r07 the cores; its global-route figures are quoted below as r07-1.

What the run changed against r06
================================

- Leaf and branch clock buffers put back at their loads after the tree
  builder's legalization (runs/r07_clock_tree.rst).
- Hold repaired at the fast corner's derates after global routing as well.
- A fan-out limit of 20 in the repair after global routing
  (runs/r07_transition.rst, attempt 5).
- The threshold swap on the routed block before the filler cells
  (runs/r07_transition.rst, attempt 6).
- Shared scan tracing and net renaming scripts, with no change to the
  result.

Stages
======

========================== =================== =================== ===============
Figure                     r06                 r07                 r07-1
========================== =================== =================== ===============
Hold buffers, tree stage   4,903               2,504               4,457
Hold buffers, global route 1,795               428                 2
Global-route repair        2,423 on 1,237 nets 3,359 on 1,818 nets 3,237 on 1,731
Global-route overflow      0                   0                   0
Router markers, rounds     0 after 12          0 after 16          \-
========================== =================== =================== ===============

The r06 repair figure is that of variant r06a on the same placement
(runs/r06_transition.rst). The repair after global routing found 477 fan-out
violations and split each of those nets with buffers of 20 loads, mostly
BUFx2. The router's estimate passed them at the 64 ps aim; the flow's
extraction of the routed block then read 5,429 pins over 80 ps at the slow
or fast corner, against 133 on r06. The threshold swap gave 595 drivers
their SLVT twins and left 2,317, of which 2,266 are loads of 117 of those
fan-out buffers (worst 162.7 ps). The fan-out limit is taken out of the flow
again (commit 7d99596), and the finding is kept as a comment in
global_route_pre.tcl.

Sign-off
========

The sign-off command (recorded in ``runs/signoff.csv``) gave **SIGNOFF FAIL**:
25 checks passed, among them routing, deck DRC, LVS, static IR drop, hold
at every corner, equivalence, gate-level simulation, crossings and power.

- slack: setup at SS -7.2 ps at two endpoints, from
  ``u_agent.u_executor.clear_active`` to write-data pins of memory
  ``u_key_a_layout0``; hold +2.1 ps.
- electrical (on its pending row): 2,430 pins over 80 ps at SS (worst
  162.7 ps at a load of a BUFx2 fan-out buffer), 360 at TT, 126 at FF.
- clocks: the clock transition passed at every corner, so the pending row
  for it was stale, which fails the check by itself; port-register skew
  86.9 ps at SS and 59.6 ps at TT against 50 ps (7 and 3 of 1,270
  registers, the latest ``u_bank.g_macro[5].raw[48]`` at 419 ps against a
  mean of 332 ps).

Project checks
==============

``make own-checks`` gave 10 passed and 4 failed. Every bad-input case
failed as it must (clock layers, aging slack, clock transition, SLVT share,
scan shift, four-state reset, pin order), and the floorplan rules (21
items), the SLVT share (9.9%), the starting utilization (48.00%) and the
four-state reset simulation passed. Failed:

- clock layers: 409 of 412 upper clock nets with wire below M6 beyond the
  0.110 um allowance (runs/r07_clock_layers.rst);
- aging slack: -7.2 ps at SS with aging, +33.0 ps without;
- clock transition at every tree pin: 70.9 ps at SS, 10 pins over 50 ps,
  all core_clk leaf buffer inputs (62.2 ps at TT, 59.9 ps at FF);
- scan shift: chain 6 does not give back its input at any length with the
  inversion that its 662 flip-flops give, while the other 11 chains shift.
  A copy of the bench that takes chain 6 with the other polarity found it
  shifting with 661 cycles of delay, so one element of the chain passes its
  input on at the same clock edge in this simulation, which has no cell
  delays. Sign-off's hold check in shift mode passed on the same block
  (+2.1 ps at FF), so this is most likely a race of the zero-delay clock
  trees in the simulation. The record first named the lockup latch as the
  likely place. A trace of every element of chain 6 over 750 cycles in the
  r07 netlist (the bench's simulation with each element's output sampled
  once a cycle) showed the latch working as intended and found the race at
  element 452, ``u_output.s8_key_a[67]``, which always took the new value
  of ``u_align.s2_phv[704]`` at the same edge. In the simulation the launch
  clock passes 10 zero-delay stages (a gated branch), the capture clock 18
  (with 8 delay buffers), and the new output reaches the scan input
  through three hold buffers before the capture edge, in the order that
  the simulator happens to take. Sign-off's shift-mode timing reads that
  path at +23.4 ps of hold at FF. The flip-flop and latch models of
  ``flow/checks/cell_models.tcl`` now give their outputs a 20 ps
  clock-to-output delay, less than a real cell's 26 to 46 ps, so that a
  capture always takes the data from before the edge. With it the check
  passed on the r07 and r06 netlists, with all 12 chains at the lengths
  counted in the netlist, and the check on a netlist with chain 3 cut
  failed as before. The bench and its rules are unchanged.

Views
=====

``make views`` wrote the abstract, the netlists, the pin and scan tables
and the four timing models, and then stopped at the check of the top's
constraints: the ring_clk register that the port delays take as reference
lies 8.4 ps from the clock's mean arrival at SS, against the 5 ps that
``mk/views.mk`` allows. The pin-order check, the model comparison, the GDS
check and the notes did not run. The views of r06 remain the hand-off
views (doc/integration.rst).

Release 1.0 is not declared: the run did not give SIGNOFF PASS, and four
of the project's checks and the views failed.
