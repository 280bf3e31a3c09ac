.. ===========================================================================
.. r13_clock_layers.rst  Upper clock nets routed alone, and on M6-M7 only
.. ===========================================================================

=====================================================================
Runs cl1 and cl2: Upper Clock Nets Routed Alone, and on M6 and M7 Only
=====================================================================

The clock layer check (``flow/checks/clock_layers.tcl``) fails every clock
net above the leaves that has a wire shape off M6 and M7 longer than the
0.110 um pin-stack allowance (PCU Design Specification, section 9.1).
Three attempts are recorded (runs/r06_clock_layers.rst,
runs/r07_clock_layers.rst, runs/r09_clock_routing.rst): a non-default rule
on the upper nets, tree buffers at their loads, and three sites of padding
round every upper-tree cell. Each left 396 to 407 nets failing. Those
records put the lower-layer wire down to pin access beside the signal
wiring. This record tests that diagnosis. It asks whether the lower-layer
wire comes from signal nets crowding the pins, or from the detailed router
itself.

Probes
======

Both probes start from release run r12's global-routed block
(``5_1_grt.odb`` of r12, runs/r12_release.rst, on 419 upper clock nets).
``runs/probes/clock_only_route.tcl`` takes the routing guides off the other
64,194 nets. It routes the upper clock nets again with the flow's global
routing settings (``flow/scripts/global_route_pre.tcl``: clock layers
M6-M7). It then routes them in detail with the flow's round cap of 20, in
a block that holds no signal wire. ``runs/probes/clock_layer_lengths.tcl``
counts the wire of those nets on M1 to M5 and lists each net by its longest
such shape.

- **cl1**, layer range as in the flow (signal M2-M7, clock M6-M7), four
  threads: the detailed router ended with zero markers after four rounds,
  in 9 min 51 s.
- **cl2**, the same with ``set_routing_layers -signal M6-M7 -clock M6-M7``
  before the detailed router, three threads. This is the router's own way
  to keep nets on a layer range; its ``-bottom_routing_layer`` argument is
  withdrawn (DRT-0509). The router stopped with 142 ``DRT-0255`` errors,
  "Maze Route cannot find path", on 115 of the 419 nets. Each error ends
  in a maze index on M1 at a cell pin. Below its bottom routing layer, the
  router builds no via stack from an M1 pin up to M6.

Results
=======

========================================== ============ ============
Figure                                     r12 routed   cl1 (alone)
========================================== ============ ============
Upper clock nets                           419          419
Nets with a shape off M6/M7 over 0.110 um  406          399
Their longest shape 0.5 um or more         \-           209
Wire on M2 to M5 (router's total)          \-           765 um
Wire on M6 and M7 (router's total)         \-           7,763 um
========================================== ============ ============

The r12 figure is the probe's count on r12's ``5_2_route.odb``. The cl1
figures are the probe's count on cl1's database and the router's wire
totals in its log. In cl1, the longest shape off M6 and M7 is 0.110 to
0.2 um on 31 nets, 0.2 to 0.5 um on 159 nets, 0.5 to 2 um on 198 nets and
over 2 um on 11 nets. There are 2,037 shapes over 0.110 um: 709 on M2,
558 on M3, 427 on M4 and 343 on M5.

A sample of the nets in cl1 shows two patterns:

- Pins closer than about 2 um are joined below M6. The two tree-buffer
  inputs ``clkbuf_3_6__f`` and ``clkbuf_3_7__f`` of
  ``clknet_0_u_bank.g_macro[4].raw_clk``, 1.7 um apart, are joined by a
  1.43 um M2 wire.
- There are runs of 0.2 to 0.6 um on M3 to M5 beside a pin before the
  stack turns up to M6, for example 0.44 um of M3 at
  ``delaybuf_31_core_clk/A``.

Diagnosis
=========

Taking away every signal net changed the count from 406 to 399 nets. The
lower-layer wire of the upper clock nets is therefore the detailed
router's own choice, not a detour round crowded pins. Where a net's global
guide reaches a pin's routing cell, the guide covers M1 to M6, and inside
it the router weighs wire on M2 to M5 against the five vias of a stack.
For pins close together, and for an access point that is off the M6
tracks, the lower-layer path is cheaper.

The router has no setting that leaves the stacks to it and keeps the
routing above them. Its layer range (cl2) removes M2 to M5 for the stacks
as well, and 115 nets are then left without a route. Padding, non-default
rules and tree placement (the three recorded attempts) change the
neighbourhood of the pins, not this choice, which explains why none of
them moved the count by more than a few nets.

What would remove it
====================

The count can fall only if something outside this router draws the stacks
and the M6 and M7 wires of the upper nets, and the router then treats
those wires as fixed. The router reads a net whose wire is encoded as
``FIXED`` as fixed, and keeps a net that already has a wire out of its
first three rounds. A scripted route would need to:

1. put a stack from an access point on each M1 pin up to an M6 track,
   clear of the M5 and M6 straps;
2. join the stacks of each net on M6 and M7 along its global route, with
   the net's double spacing; and
3. write the wires as fixed before the signal nets are routed.

That is a router for 419 nets with the kit's M6 and M7 spacing and
end-of-line rules. It was not written in this session. The row in
signoff/pending stays, with this fourth, diagnostic attempt added.

Not done: a scripted route of the upper clock nets, and any run that
routes the signal nets round fixed clock wires.

Runs cl3 and cl4: Upper Clock Nets Routed First on M6 and M7
============================================================

A fifth attempt asked whether the detailed router could route the upper
clock nets on M6 and M7 alone first, leave out the nets that it cannot
reach there, and so hand a smaller set to the normal routing. Both probes
ran ``runs/probes/clock_only_route.tcl`` on release run r13's
global-routed block (``5_1_grt.odb`` of r13, 413 upper clock nets), with
``PROBE_DRT_LAYERS=M6-M7``. The probe now takes ``PROBE_SKIP_NETS``, a list
of nets to leave out, and prints FAIL when the router stops.

- **cl3**, all 413 nets, three threads: the router stopped in its first
  round with 130 ``DRT-0255`` errors on 104 nets.
- **cl4**, the 309 nets that cl3 did not name, four threads: the router
  stopped in its first round again, with 74 errors on 62 other nets.

The set of nets that the router cannot reach on M6 and M7 is therefore not
fixed: leaving out the failed nets changes the routing of the first round
and new nets fail. Of the 48 failing pins that cl3 named, 45 are buffer
inputs. None of the 39 that the probe matched by name lies within 0.04 um
of a power shape on M3 to M6, and 1,596 of the 1,704 upper-tree pins that
did not fail lie as close to a rail's M1-M2 via as they do, so the power
straps do not explain the failures. The probe of that was a scratch
script outside the repository (``pins_vs_straps.tcl``), and its figures
are not repeated by any committed script.

Neither probe wrote a database, so the clock-layer check did not run on
them. A flow built on this order (the nets that route on M6 and M7 written
as fixed, the rest routed normally) was not tried, since the failing set
moves from run to run. The scripted route of the stacks and upper wires
that the diagnosis above names is still the only fix in view.
