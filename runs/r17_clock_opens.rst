.. ===========================================================================
.. r17_clock_opens.rst  Clock-pass opens, the repair routing and its timer
.. ===========================================================================

=====================================================================
Run r17: Clock-Pass Opens, the Repair's Routing and Its Transition Figures
=====================================================================

Variant v16 (runs/r16_clock_straps.rst) ended SIGNOFF FAIL with four
classes open: routing and LVS (both clock ports open, M6 minimum area at
both ports, three M4 corner-spacing violations), parasitics (four nets
with no or partial parasitics), and electrical (two pins at 81.0 ps at
SS). Release run r16 stopped in the filler stage with DRT-1231. This
record traces each to its cause, gives the fixes at 36fb5e3 to the commit
of release run r17, and the probes that show them. All probes ran on
scratch copies of stored databases; the scripts named are the project's
own at the commit given, run by ``runs/probes/clock_route_passes.sh`` or
by the flow's own stage where stated.

Clock ports open
================

Cause
-----

In v16's and r16's upper-pass databases (``clock_route/upper.odb``),
``core_clk`` and ``ring_clk`` carry one VIA67 at the port's M7 pin and no
wire to the M6 pad of the port buffer. The upper pass's global route of
v16 reads "Routed nets: 414" for its 416 nets. A scratch script that
routed only those two nets on the stacks database (``stacks.odb`` of probe
st) showed why: both already had a wire there, the VIA67, and the global
router gives a net that has a wire no guides ("Maximum degree: 1",
"Routed nets: 0"); the detailed router then leaves such a net as it is,
with zero markers. The via comes from the stacks pass, whose router (on
M2 to M6) drops an access via under each port pin on M7, above its top
layer. The same via alone at each port is v16's M6 minimum-area
violation at 101.392 and 101.584 um.

Fix
---

``flow/scripts/clock_route.tcl``, ``cr_route``: each net's earlier wire
is taken off before the global route ("N nets had wire from an earlier
pass, taken off").

Connectivity check
------------------

The passes counted only nets without any wire. Each routing pass, the
merge, the restore after the flow's detailed routing and the repair
routing of the filler stage now check that each net's wire joins all its
terminals (ports, pads and pins; shapes join where they touch or overlap
on one layer), and stop the stage where one is open
(``cr_check_connected``). The check was run on v16's final block by the
bad-input case ``tests/cases/clock_wire_open.tcl``: its control run
already failed there, naming ``core_clk`` and ``ring_clk`` open at their
port buffers' inputs; with the control's stop left out (a scratch copy),
a load of ``core_clk_port`` moved 5 um off its stack failed the check,
naming that load. The Makefile target ``check-clock-connect-fault`` wants
the control to pass and the moved load to fail, on the release's block.

Probe p2 (36fb5e3, seven threads, st's global route, all five passes)
---------------------------------------------------------------------

- stacks: 1,758 nets, zero markers, 0 open; 28 and then 4 stacks over
  0.110 um (as st);
- upper: "2 nets had wire from an earlier pass, taken off"; 416 nets,
  zero markers, 0 open (st: the two ports open);
- merge: 0 of 416 open, 416 fixed, 4 with wire below M6 over 0.110 um.

Partial parasitics on two clock nets
====================================

v16's sign-off listed ``clknet_5_11__leaf_core_clk_regs`` and
``clknet_0_u_bank.g_macro[2].raw_clk`` with partial parasitics. Their
wires are whole (the connectivity check passes on both in v16's final
block; the earlier record's remark that the first was in pieces was not
borne out). A scratch script split each net's SPEF resistor graph into
components: in each, one buffer input (``clkbuf_leaf_32_core_clk_regs/A``,
``clkbuf_3_4__f_u_bank.g_macro[2].raw_clk/A``) stood apart from the rest.
At both, the stack's M6 shape starts at the very point where the upper
wire ends, inside the pad, and runs collinear with the upper wire or the
pad; the extraction orders the wire from its shapes and left that stack
apart. A scratch rewrite of all 416 merged wires with each M6 track's
shapes as one run, cut at each via on it, followed by the extraction
that sign-off runs, gave no partial net apart from the two open ports
(against four).

Fix: the merge rewrites each upper net's wire so (``cr_normalize_wire``),
before its connectivity check.

Repair routing of the filler stage
==================================

Cause
-----

The filler stage's repair (``flow/scripts/route_size_eco.tcl``) routes its
nets again with the detailed router on the routed block. Its first round
began from 606 markers in v16 and 637 in r16, against 120 in release run
r14, before the clock passes. In the flow's detailed routing the upper
nets are special wire, routed round at the default spacing; after the
restore they are nets with their double-spacing rule, and the repair's
router meets every signal wire beside them closer than that rule. That is
only part of the cause: with the upper wire set aside (probe t17, below)
the first round still began from 461 markers. r16's DRT-1231 (the SI pin of
``u_agent.u_executor.u_masks.g_program[17].bits[2]$_DFF_P_`` without an
access point) came in the second round of that repair.

Fixes
-----

- The repair's detailed routing sets the upper wire aside as special
  wire, as the flow's detailed routing does (``cr_set_aside``), with
  their guides cleared (the router stopped with DRT-0218 "Guide is not
  connected to design" on special nets with guides in the first try of
  probe t17), and takes it back after (``cr_take_back``), with the
  connectivity check.
- Where the router still stops with DRT-1231, the nets of the named
  pins' cells lose their wires and are routed again, three tries at most,
  following the sign-off tool's notes on closing (``signoff help
  closing``, "asap7, at 20,000 cells and more").

Probe t17 (c662846's filler stage on r16's routed block)
--------------------------------------------------------

The filler stage ran on a copy of r16's ``5_2_route.odb`` on seven
threads, with the repair's connectivity stop made non-fatal in the copy,
since r16's clock ports are open. The repair's routing with the upper
wire set aside began from 461 markers and reached zero without DRT-1231.
Four new repeaters without guides were taken out again, as before, and
their nets routed clean. After the first pass three signal pins read over
80 ps; the second pass, judged in a fresh session, read three again and
routed two nets again. The probe ended with the session before its third
pass, so the stage's outcome on this block is not known.

Pins at 81.0 ps
===============

v16's sign-off read ``place23954/A`` at 81.03 ps and ``_60302_/A`` at
81.00 ps at SS (both loads of ``net23954``, driven by ``place23955``, which
the repair had resized from BUFx3 to BUFx4 with an estimate of 74.6 ps).
The repair's own session read no signal pin over 80 ps after its first
pass and no driver over its 76 ps limit in the second. A fresh session on
v16's final block with the libraries that sign-off reads gave 81.03 ps at
``place23954/A`` with sign-off's SPEF, with an extraction of the final
block without via resistance, and with the repair's own extraction of its
first pass (``5_3_size_eco_1.spef``) alike, with the committed SDC and
with the flow's. So the extraction is not the cause: the repair session's
timer, after the resize, the routing and the new SPEF, held a stale
figure for that net. Setting the kit's cut resistances before the flow's
extraction (tried at 36fb5e3, taken out at ab10b92) gave a SPEF identical
to the one without, on r16's routed block.

Fix: each pass of the repair takes its drivers from a child session that
reads the written block, the latest extraction and the SDC afresh
(``flow/scripts/size_eco_judge.tcl``), and the stage ends with the same
judgment, reported as "at the end ... (fresh session)". The passes go
from two to three. Run through the flow's ``run`` target on v16's
``5_3_fillcell.odb`` with ``5_3_size_eco_1.spef`` and the 76 ps limit,
that session listed one driver, ``place23955`` at 81.03 ps, and two
signal pins over 80 ps (setup +27.9 ps, hold -5.0 ps), the pins that
sign-off failed, where the repair's own session had read none.

Pad gap across tracks (probe p3, not taken)
===========================================

At ``clkbuf_1_0__f_..g_program[13].gated_clk/A`` (0.117 um on M3, the
worst of the four stacks left) the pad-to-pad test barred the tracks next
to another net's pad. A copy of the pass with a separate gap on the next
track (0.056 um end to end, the least that keeps the upper nets' 0.064 um
double spacing corner to corner) and no other change gave 33 and then 7
stacks over the allowance on p2's access database (p2: 28 and 4), with
``..g_program[13]`` still at 0.117 um. Not taken. The pass's comment,
which allowed pads side by side on the next track against the code, now
states what the code does.

What is left
============

- The four stacks over 0.110 um (0.111 to 0.117 um) of st, p2 and v16.
- v16's three M4 corner-spacing violations at
  ``clknet_4_6_0_u_align.s3_clk`` (8.078, 30.6 um) were not traced.
- Release run r17 at c662846 (empty build folder, eight threads) reached
  detailed routing: global route with zero overflow, setup +10.8 ps,
  hold +2.7 ps, 472 hold buffers, 65,774 instances; the clock passes
  routed 415 upper nets with 1,748 pins and none open, 15 stacks over
  0.110 um (longest 0.153 um) after the second round. The session ended
  during detailed routing, and the machine's build folder was not kept,
  so r17 has no later stage.
