.. ===========================================================================
.. r12_release.rst  Release run r12 from an empty build folder
.. ===========================================================================

================================
Run r12: Release Run from Empty
================================

``make signoff SIGNOFF_ARGS=--record`` started on a clean clone of commit
ec8a1c9 with an empty build folder, on eight threads. Against r11 the flow
had the new tree stage (a56417d: delay buffers at their loads, tree buffers
without loads removed, far loads of slow BUFx24 nets split) and outlying
leaves of up to eight registers (8ed27b3).

The run is not one uninterrupted command:

1. While detailed routing ran, the clone moved to 3492655 and then 63d116d
   (repeaters in the routed-block repair, runs/r12_route_repeaters.rst).
   Between ec8a1c9 and these commits only ``flow/scripts/route_size_eco.tcl``
   and records changed, and only the filler stage reads that script; its
   content stamp is taken when the stage starts, after routing.
2. The filler stage stopped on FLW-0961 (a net without a wire) after the
   repair's first pass. The command was stopped; 354b154 names such nets
   and routes them once more. The same command ran again in the same build
   folder, whose content stamps kept every stage up to detailed routing;
   its filler stage stopped again on the same two nets,
   ``route_repeater_4_net`` and ``route_repeater_9_net``.
3. ``fill_pre.tcl`` had removed the placement keep-outs under the M5
   straps' via stacks (pdn_post.tcl) before the repair, so legalization put
   those two repeaters at or beside the keep-outs at 117.6 um and 106.8 um,
   where their output pins had no access. 2483556 removes the keep-outs
   after the repair. The same command ran a third time in the same folder,
   from the filler stage on.
4. With the keep-outs kept, ``route_repeater_4`` was placed clear of them
   and routed, but ``route_repeater_9_net`` again had no wire after routing
   and after the second routing of 354b154. The command was stopped.
   408553e takes such a repeater out again (its loads go back on the
   driver's net, which is routed again). ``make route`` then ran the
   filler stage a fourth time in the same folder. It took
   ``route_repeater_9`` out again (six loads back on ``net28113``), and
   after routing again no net was without a wire and the router had zero
   markers. The stage then went on to extract the block for its second
   pass and was stopped there at the end of the session, so the filler
   stage of r12 has not ended, and its transition figures after the repair
   are not known.

No sign-off run was made on r12: each of the three ``make signoff``
invocations stopped at the filler stage, and the session ended before a
fourth could reach sign-off.

Flow
====

=================== ========== ==================================================
Stage               Time       Result
=================== ========== ==================================================
Synthesis to place  0:08       detailed placement at 29,357.5 um of
                               displacement (r11: 29,358.5)
Clock tree          0:07       the five-register outlying leaf of r11
                               (``clkbuf_leaf_18_u_input.phv_clk``, 59 um from
                               its branch buffer) came back and its registers
                               moved to ``clknet_leaf_51_u_input.phv_clk``;
                               81 tree drivers upsized, 4 clock nets split,
                               4,521 hold buffers, worst estimated clock
                               transition 40.9 ps
Global route        0:14       814 split buffers, 335 hold buffers, no
                               overflow, setup +10.2 ps at SS with aging
Detailed route      1:20       zero markers
Filler, swap        (see text) 104 pins over 80 ps before the threshold swap,
                               36 after it; setup +18.3 ps before and
                               +21.1 ps after, hold +0.8 ps
Routed-block repair (see text) pass 1: 10 drivers resized, 12 repeaters
                               (0.1 to 4.6 um from their points), 54 nets
                               routed again with zero markers
=================== ========== ==================================================

The tree stage repeated r11's outlying leaf on a placement that differs
from r11's by 1 um of total displacement, which shows again that runs do
not repeat from detailed placement on.

Port-register skew, read by a probe
===================================

No sign-off run reached r12's routed block. A probe (an OpenROAD script
outside the repository, not a project check) read the clock arrival at SS,
with the SS derates of ``func.sdc`` and the flow's extraction of the routed
block (``5_3_vt_eco.spef``), at each register that a port reaches through
logic (1,252 ``core_clk`` registers; scan, reset and clock ports left out),
against the mean of all 7,531 ``core_clk`` registers. On r12 it read
49.7 ps at ``u_output.out_key_a[69]`` and no register over 50 ps
(``ring_clk`` 25.2 ps). On r11's routed block the same probe read 73.4 ps at
``u_input.s1_phv[467]`` with 5 registers over, where sign-off read 67.9 ps
and 5 of 1,269; so the probe reads about 5 ps over sign-off there, and
r12's figure says that the outlying-leaf limit of eight removed r11's
miss, with little margin. Sign-off has not confirmed it.

Repeaters that the router left without a wire
=============================================

The repeaters of 3492655 ran on a block fresh from detailed routing for
the first time here. In two of twelve nets the detailed router ended with
zero markers and no wire on the repeater's output net, and FLW-0961
stopped the stage:

- In the first two tries ``fill_pre.tcl`` removed the strap keep-outs
  before the repair, and ``route_repeater_4`` (placed 0.1 um from its point)
  stood on the keep-out at 117.558 to 118.044 um. With the keep-outs kept
  (2483556) it was placed 0.9 um from its point, clear of them, and routed.
- ``route_repeater_9`` (six loads of ``place28114``, point at 105.3,
  26.8 um, 1.5 um west of a keep-out) had no wire in all three tries, and
  marking its net changed for the incremental global router and routing
  again (354b154) did not route it. Its cause was not found: the failing
  database was not written, since the stage stops before writing.

408553e removes such a repeater again and routes the driver's net as it
was; the driver then takes no repeater in a later pass. That leaves the
net's transition as it was before the repair.
In the fourth try this routed the block with no net left without a wire
and zero markers. Repeaters are placed only where legalization puts them;
why the router found no route for ``route_repeater_9_net`` is still open,
and a repeater that is taken out leaves its net over the limit.
