.. ===========================================================================
.. r08_clock_tree.rst  Clock gates at the mean, tree drivers by transition
.. ===========================================================================

============================================================
Run r08: Clock Gates Hung at the Mean, Drivers by Transition
============================================================

Sign-off of the release run r07 failed port-register skew at SS (86.9 ps
against 50 ps, seven port registers over) and the project's check read
70.9 ps at core_clk leaf buffer inputs (runs/r07_release.rst).

Cause
=====

The seven port registers over the limit were the scan-out registers of
five chains, all raw-word registers of memories 2 to 5 (387 to 419 ps at
SS against a mean of 332 ps), and two output key registers
(``u_output.s8_key_a``). The clock path of ``u_bank.g_macro[5].raw[48]``
in sign-off's SS parasitics runs through the same tree buffers as the
memory's own clock buffer down to ``delaybuf_21_core_clk``, and then
through the raw-word clock gate and two levels of its own tree (97 ps
more). The tree builder treats the 85 clock gates as sinks of a tree of
their own (``core_clk`` with 85 sinks, the registers on ``core_clk_regs``)
and builds a tree below each gate afterwards, so the registers behind a
gate arrive a gate and one or two buffer levels after the free registers.

The leaf buffer inputs of the transition miss hang on branch nets of nine
leaf buffers spread over 44 to 76 um. In the tree-stage estimate a BUFx12f
gives 47.6 ps at its own output there and 52.4 ps at the far input, which
read 70.9 ps once routed.

Fix
===

``cts_post.tcl`` measures, after the memory clock buffers, the mean
arrival of the registers behind each clock gate against the mean of all
registers of its clock, and hangs the gate from the tree net above it that
brings the two nearest, climbing only through buffers within 60 um
(``CTS_GATE_REACH``). The clock-net repair then buffers the longer new
input wires. After it, every clock net whose loads read over 35 ps at SS
(``CTS_SLEW_TARGET``) has its driver stepped up one drive strength
(BUFx12f to BUFx16f to BUFx24, ICGx1 up to ICGx5), for up to three rounds;
this replaces the former rule that gave an ICGx4 to gates over 40 ps.

Tree stage, r07 placement
=========================

The variants below were built on the placement of the release run r07
(its 3_place.odb) with four or six threads, and read with
``report_stage.tcl`` on 4_cts.odb (placement parasitics, clock wires on
M6). The gate offset is the largest distance of a gate's register mean
from its clock's mean, from the stage's own log.

=================================== ======= ======= ======= ======= =======
Figure                              c0      c1      c3      c4      c5
=================================== ======= ======= ======= ======= =======
Gates hung higher                   \-      \-      44      42      22
Drivers upsized (gates only, c0-c3) 8       8       8       95      84
Worst clock transition at SS        52.4    52.8    100.4   77.1    41.7
core_clk latency spread at SS       204     208     191     188     189
Largest gate offset                 \-      \-      +82     +70     +67
Hold buffers at the tree stage      2,504   4,400   2,531   2,091   3,548
Setup WNS at SS with aging          +18.2   +43.8   +18.2   +25.3   +21.7
Hold WNS at FF                      -0.6    -5.7    -0.9    -1.7    -3.4
=================================== ======= ======= ======= ======= =======

c0 is the r07 flow (it gave the same 2,504 hold buffers as r07). c1 added
``-distance_between_buffers 50`` to the tree builder, so that it buffers
long H-tree wires inside its own balancing instead of the clock-net repair
after it; it took 1,896 more hold buffers and was dropped. c3 hung the
gates within 25 um after the clock-net repair, and the new input wire of
one mask gate read 100.4 ps. c4 added the driver sizing. c5 is the
committed order (gates within 60 um, then the clock-net repair, then the
drivers). Its port registers, traced from the ports through buffers in the
same session, still had the output key registers at +84 ps from the mean
(``u_output.s8_key_a`` and ``s7_key_a``): they are free registers behind
eight of the builder's delay buffers, which the gate step does not touch.
The tree-stage hold buffers of c5 rose by 1,044 over c0; this was not
traced.

Attempt not kept: leaf trimming (c6)
====================================

A variant extended the step to the leaf buffers and gave every gate or
leaf more than 18 ps early up to four tree buffers ahead of it. On the
same placement it hung 80 branches higher and inserted 280 delay buffers,
and afterwards the registers behind one memory's data gate were 147 ps
after the mean and those behind one of its leaf buffers 158 ps, worse than
before. Its hold repair had inserted 3,875 buffers with hold at -139.6 ps
at FF when it was stopped. It is not in the flow.

Scan chain ends after the tree (after r08)
==========================================

The release run r08 was started before the following step was written, so
its chains end where the stitching put them. At its tree stage, read with
the same port-register trace, the scan-out registers of chains 9 and 10
(raw-word registers of memory 7) lay 81 and 83 ps after the mean and that
of chain 11 (``u_agent.u_executor.u_masks.g_program[0].bits[0]``, whose
gate the step above had hung from a net 60 um away and the clock-net
repair had then buffered) 83 ps after it.

``cts_post.tcl`` now looks at the last flip-flop of every chain once the
tree is complete. If it lies more than 20 ps from its clock's mean
(``CTS_SCAN_END_OFFSET``), the flip-flop nearest the mean among the last
``CTS_SCAN_END_WINDOW`` of the chain, in the same clock domain and not a
synchronizer's first stage, moves to the end: its successor takes its scan
input, it takes the old end's output, and scan_out takes its output. Each
element still inverts once, so the chain keeps its length and polarity.
The first and last-stage rules move to ``scan_trace.tcl``, shared with
the stitching.

On the r08 placement (variant c7, window of 40) the step moved the end of
seven chains, for example chain 9 from ``u_bank.g_macro[7].raw[63]`` at
+83 ps to ``u_bank.g_macro[7].read_issued`` at +13 ps and chain 11 from
+86 ps to -7 ps. Chain 2 kept ``u_bank.g_macro[2].raw[63]`` at +61 ps,
since its last 40 flip-flops were all behind the same gate. With the
window of 100 in the flow (variant c8) chain 2 ends on
``u_key_a.g_selector[2].s5_candidate[2]`` at +11 ps, eight chains in all
moved. The scan shift simulation of the c7 tree-stage netlist (nets
renamed as in the final stage) passed all 12 chains at 662 and 661
flip-flops.

Sign-off of r08 counted the first register of a chain, which samples
scan_in, as a port register as well (raw-word registers of memories 3 and
7 at the start of chains 3 and 10, +60.9 and +82.8 ps). The same step now
moves the flip-flop nearest the mean among the first 100 of a chain, in
its first clock domain, to the start. On the r08 placement (variant c10)
it changed the start of four chains, chain 10 from
``u_bank.g_macro[7].raw[58]`` at +83 ps to
``u_version.active_version[47]`` at -6 ps and chain 3 from +61 ps to
+19 ps; chain 9 starts on a ring_clk register at -51 ps, within that
clock's 250 ps.

Gate fan-out (after r08)
========================

On the r08 placement the gate step hung eleven mask gates on the net of
one delay buffer (``delaynet_20_core_clk``, 15 loads over 36 um), whose
BUFx24 driver then gave 54.6 ps at the farthest gate at SS, the worst
tree pin of the stage. A net now takes no more gates once it has the
tree's fan-out of ``CTS_MAX_FANOUT`` (10) loads. On the same placement
(variant c9) 23 gates were hung higher instead of 28, the worst tree pin
read 41.4 ps, and the tree stage inserted 4,435 hold buffers (4,450 in
c7). Setup at SS with aging read +0.3 ps and hold at FF +2.9 ps at that
stage.

Variant c9 was then taken through the flow's later stages on six threads
(global route without overflow, 415 hold buffers; detailed route to zero
markers; threshold swap from 56 to 4 pins over 80 ps in the flow's
extraction; setup +5.8 ps at SS in the final report). The project's clock
transition check on its final database and extraction read 74.1 ps at
``clkbuf_leaf_30_core_clk_regs/A`` and 53.4 ps at
``clkbuf_2_1__f_core_clk/A``, two pins over 50 ps, against 16 in r08; the
mask gates read 48.4 ps at most (66.3 ps in r08). The leaf buffer input
at 74.1 ps hangs on a branch net that the driver sizing had already taken
to its largest buffer, and is not yet traced. Of sign-off, only the
electrical check ran on c9 (``signoff run -D variant=c9 --only
electrical``): 7 pins over 80 ps at SS (worst 90.6 ps at
``place21320/A``), none at TT and FF. c9 has no scan chain starts moved.
