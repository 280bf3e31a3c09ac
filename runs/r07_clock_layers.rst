.. ===========================================================================
.. r07_clock_layers.rst  Upper clock nets off M6 and M7 after detailed route
.. ===========================================================================

==================================================
Run r07: Upper Clock Wire off M6 and M7, by Class
==================================================

In run r06 the project's clock layer check failed 450 of the 456 clock nets
above the leaves: each has a wire shape below M6 longer than the 0.110 um
pin-stack allowance of specification section 9.1. The global routes of all
of them were on M6 and M7 apart from single routing cells
(runs/r06_clock_layers.rst).

Classes in r06
==============

A script read, for every failing net of the r06 routed block, its longest
shape below M6, its wire on M6 and M7 and the spread of its pins:

========================================================== ==== ==========
Class                                                      Nets Worst
========================================================== ==== ==========
No wire on M6 or M7 at all                                 51   45.8 um
Longest shape below M6 at most 0.3 um                      83   0.3 um
Longest shape below M6 from 0.3 to 1 um                    208  1.0 um
Longest shape below M6 over 1 um                           108  \-
========================================================== ==== ==========

Fifty of the 51 nets without M6 or M7 wire join pins 0.3 to 6.3 um
apart: 30 clock-gate output nets of the executor's masks
(``u_agent.u_executor.u_masks.g_program[*].gated_clk`` and their first
buffers), nine raw and data gate nets of the memories, nine nets between
the builder's delay buffers (``delaynet_*_core_clk``) and two others. The
router joined them below M6 instead of climbing to M6 and back. The 51st,
``clknet_3_4_0_ring_clk``, is the ring_clk branch net of the clock
transition miss (runs/r07_clock_tree.rst), with 45.8 um below M6. In the
other classes the net does run on M6 and M7, and the wire below M6 is the
detailed router's way from the pin to its first free M6 track, for
example 0.41 um of M4 and 0.29 um of M3 at the GCLK pin of
``u_align.u_s4_gate.u_icg``. The detailed router takes no layer range per
net: ``set_routing_layers -clock`` binds the global router only (OpenROAD
issues 7684 and 7858).

Attempts
========

1. Run r06: a non-default rule on the upper clock nets keeps the global
   router's two-dimensional stage on their layers, which removed every
   M4 and M5 guide (runs/r06_clock_layers.rst).
2. Run r07: the leaf and branch buffers are put back at their loads
   (runs/r07_clock_tree.rst). In the release run r07 the longest shape
   below M6 on a ring_clk net is 3.9 um (r06: a 45.8 um net without M6
   wire), and the worst on any net 9.4 um, but the check failed 409 of the
   412 upper nets (r06: 450 of 456), so the pin-access wire remains on
   nearly every net.
3. A variant with four sites of placement padding around every clock
   tree cell, to leave the router free tracks at the pins (pad7, on the
   r06 placement), was stopped in global routing to free the cores for
   the release run; it has no result.

No attempt on the detailed router's pin access reached a routed block in
this session. The miss stays listed in signoff/pending.
