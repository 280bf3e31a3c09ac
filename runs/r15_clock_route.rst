.. ===========================================================================
.. r15_clock_route.rst  Upper clock nets routed first, as fixed wire
.. ===========================================================================

=====================================================
Run v15: Upper Clock Nets Routed First, as Fixed Wire
=====================================================

This is the sixth attempt at the clock layer check
(``flow/checks/clock_layers.tcl``; PCU Design Specification, section 9.1).
runs/r13_clock_layers.rst found that the detailed router itself puts the
lower-layer wire of the upper clock nets at their pins, and that held to M6
and M7 it builds no stack below them. It named the only fix in view: draw
the stacks and the upper wire apart from the signal routing and keep them
fixed. This record is that fix, ``flow/scripts/clock_route.tcl``, and the
runs that measured it.

Method
======

The route stage of the Makefile now runs the script's passes before the
flow's detailed routing, each in an OpenROAD session of its own, since the
detailed router reads a block's terminals only once a session (a second
``detailed_route`` in the same session stopped with DRT-0104 on a terminal
made after the first).

- **access**: the router's access points of every pin (``pin_access``).
- **stacks**: each of the 1,758 pins of the 416 upper nets goes to a net of
  its own, whose other terminal is a pad on M6 (0.080 x 0.032 um) over the
  pin's access point, on the nearest M6 track and M5 column clear of the
  supply straps and of other pads. The router joins pin and pad on M2 to
  M6. The pass runs twice; the second time each pad sits over the point
  where the router entered the pin in the first.
- **upper**: each upper net, its pins replaced by its stacks' M6 shapes, is
  routed on M6 and M7 alone with its double-spacing rule.
- **merge**: each net gets its pads (as ``FIXED`` M6 wire, first), its
  upper wire, its stacks and its pins back, and every other net its global
  routing guides back. For the flow's detailed routing the merged wire is
  set aside and the net carries the same shapes as special wire.
- **restore**: the last hook of the flow's detailed routing
  (``POST_DETAIL_ROUTE_TCL``) gives each upper net its merged wire back.

Probes on release run r14's global route
========================================

The passes ran ``flow/scripts/clock_route.tcl`` at the commits named in
the table, pass by pass, on a copy of r14's ``5_1_grt.odb`` with six to
eight threads, from a scratch wrapper; ``runs/probes/clock_route_passes.sh``
is the same wrapper, committed afterwards. Run on r14's block at 4f549fb
(its default then ran one stacks pass, not the route stage's two), it gave
35 stacks over 0.110 um, zero markers in each pass, the 685,122 guides read
back, the layer ranges set back to signal 2 to 7 and clock 6 to 7, and 29
of 416 nets over the allowance, as cr1.
The clock layer check ran on the merged database, before any signal
routing.

============================================ ======== ============ ==========
Pads placed over                             Stacks   Longest      Upper nets
                                             > 0.110  below M6     failing
============================================ ======== ============ ==========
Pin box centre (first trial, not committed)  200      0.339 um     not merged
Preferred access point (cr1, ba2dc65)        35       0.270 um     29 of 416
Entry in a first round (cr2, aa4ab59)        24       0.261 um     21 of 416
============================================ ======== ============ ==========

The upper-net count is the clock layer check's, on the merged database
with the upper nets given their merged wire back (the restore pass, run in
a session of its own). Each routing pass ended without a marker: 1,758
stacks with zero markers in each round, and the 416 upper nets on M6 and
M7 with zero markers (544 after the first round of the router). r14's
routed block had 402 of 416 nets failing. The 21 nets of the last row: 18
with 0.111 to 0.147 um and 3 with 0.198 to 0.261 um on M2 to M4, and
``core_clk`` (0.135 um) and ``ring_clk`` (0.243 um) at the root buffers.

What is left
------------

- **Pins under the M5 straps.** The root buffers of both clocks,
  ``core_clk_port_buffer`` and ``ring_clk_port_buffer``, stand at x = 101.6
  to 101.7 um, under the strap pair at 101.424 to 101.736 um; their pads
  lie 0.24 um aside and the stacks run 0.135 and 0.243 um on M4. The same
  holds for a few buffers beside the memories' straps. No stack can reach
  M6 there within the allowance: the tree cells must stand clear of the
  strap columns, which is a clock-tree stage change (not made).
- **Long pins.** On clock gate CLK pins the router enters the pin at one
  end and runs 0.111 to 0.135 um on M4 to the pad; the second round moved
  some pads over the entry, but in the sample read
  (``u_align.u_s2_gate.u_icg/CLK``), where the router entered the pin's M2
  shape at x = 75.609 um, no pad over that point passed the placement
  rules and the pad stayed over the preferred access point at 75.753 um.
  Which rule refused it was not traced.

Variant v15 on r14's global route
=================================

A clone at each commit, with a copy of r14's build folder, ran the route
stage. Only the route stage and later ones were to run, since every
earlier stage's input hash was unchanged.

- **v15a (ba2dc65)**: the merged wire written as ``FIXED``. The flow's
  detailed router stopped in its first round with 302 DRT-0255 errors
  ("Maze Route cannot find path") on 246 nets, signal and leaf clock nets
  alike, among them ``scan_in[0]`` at the die's west edge.
- **v15b (4d9503b)**: the upper nets held as special wire through the
  flow's detailed routing. The session stopped at load with signal 11 in
  the global router's ``mergeSegments`` (from ``grt::have_routes``), on the
  special nets' guides; with their guides cleared by a scratch script it
  loaded and stopped again with the same DRT-0255 errors.
- The cause of the DRT-0255 errors: ``set_routing_layers`` keeps its
  ranges in the block (``dbBlock::getMinRoutingLayer``), and the upper
  pass had left them at M6 to M7 (read back as 6 to 7 in the merged
  database, 2 to 7 in r14's). The flow's detailed routing reads them from
  the block, so it had no layer below M6 for any net. 4f549fb has the
  access pass note the ranges and the merge set them back. The special
  wire (4d9503b) stays, though the fixed wire of v15a was not the cause.
- On the way, ``write_guides`` and ``read_guides`` were seen to lose each
  guide's via layer (685,122 guides of r14: the same boxes, via layer equal
  to the layer after the round trip). 9eb90cb keeps the guides in a file of
  the script's own with their via layers and flags; a save, clear and load
  gives the same file again. Its commit message puts v15b's DRT-0255 down
  to those guides; the rerun below showed the layer range to be the cause.
- **v15c (4f549fb route stage on v15b's passes)**: v15b's clock-route
  database with the layer ranges set back and the guides read back from
  r14's by scratch scripts (the committed merge pass now does both), then
  the flow's detailed routing with the restore hook, on eight threads,
  started at 19:34. Its outcome is in the next section.

v15c outcome
------------

The flow's detailed routing ended with zero markers after 14 rounds, in
1 h 07 min (r14: 13 rounds, 1 h 22 min), from 60,345 markers after its
first round (r14: 59,717). ``check_antennas`` found no violation. The
restore pass gave the 416 upper nets their merged wire back, and the clock
layer check on the routed database counts 29 of 416 nets failing: the
one-round stacks of v15b's passes, the same 29 as cr1.

The later stages (the filler stage with its repairs, finish, sign-off and
the project checks) did not run: timing, signal transition, deck DRC and
LVS with the kept clock wire are not measured. Nor has a run used the
two-round stacks (cr2, 21 of 416) through detailed routing.
