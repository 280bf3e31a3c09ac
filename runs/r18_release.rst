.. ===========================================================================
.. r18_release.rst  Release run r18: reset-fault ECO, not signed off
.. ===========================================================================

===========================================================
Run r18: Release Run of the Reset-Fault ECO, Not Signed Off
===========================================================

Release run r18 builds the engineering change of 83c03ab (two reset faults
at the ports mended, ``scan_enable`` timed from its pin) from an empty build
folder, on eight threads, as ``make finish`` in a clean clone. Run r18b is
the same commit on six threads, for a second placement. Neither reached the
finish stage at first. r18's filler stage was then run again in its own
build folder at later commits, reached the finish stage at 68b4cf1 and
failed sign-off (sections below), so the change is not laid out by r18 and
release 1.1 (r14, bbed069, on the RTL before the change) stays the release.
Release run r20 (``runs/r20_release.rst``) routes r18's global route again
from the clock passes.

Attempts before the run
=======================

- The first start derived the outline from the new netlist: one row taller,
  die 202.608 x 101.520 um (20,569 um2), over the die-area goal of 20,553
  um2. The outline of the freeze is now kept (d067cc4).
- The second start stopped in the clock tree stage's repair at -221.9 ps
  on 428 ring-domain scan enables: with its false path gone, the flow timed
  ``scan_enable`` into the ring domain against the functional crossings'
  1,000 ps bound. That bound does not apply (0b21335).
- The restart after that change kept the old floorplan, placement and clock
  tree, because the floorplan stamp did not include the synthesis stamp and
  the held outline left ``outline.mk`` unchanged (f183328). The run was then
  started again from an empty folder.

Stages
======

============================ =================================================
Stage                        Outcome (r18, f183328 to detailed route)
============================ =================================================
Synthesis                    47,376 cells, 8,911 um2; outline 48.03%
Global route                 zero overflow, setup +10.5 ps, hold +2.7 ps,
                             362 hold buffers, 65,865 instances
Clock passes                 417 upper nets, 1,760 pins, none open, 15 stacks
                             over 0.110 um (longest 0.188 um)
Detailed route               zero markers after 17 rounds; 417 nets restored,
                             none open
Filler stage (f183328)       threshold repair 107 to 37 pins over 80 ps,
                             setup +5.8 ps, hold -7.4 ps; the sizing repair's
                             routing stopped with DRT-1231 at
                             ``u_output.out_key_b[117]$_SDFF_PN0_/SE``, and
                             the retry's incremental global route crashed
                             (signal 11 in ``dbITerm::setAccessPoint``)
Filler stage (04da884)       82 hold buffers added in the first pass; the same
                             DRT-1231, and the retry's second detailed route
                             crashed the same way in ``TritonRoute::endFR``
============================ =================================================

r18b (six threads) reached global route with zero overflow (setup +16.9 ps,
hold +3.2 ps, 567 hold buffers), 9 stacks over 0.110 um, zero markers after
detailed routing, and crashed with signal 11 in its filler stage's repair
routing as well.

The flip-flop named by DRT-1231 stands at 174.2, 6.75 um, among the output
registers. No resized cell or repeater of the repair stands within 3 um of
it, so the stop is on an untouched cell, as the sign-off tool's notes on
closing describe. After the router has stopped, the same session cannot
route again: both the incremental global route and a second detailed route
crash while they write the router's access points back. With the router's
pin-access catalog cleared before each repair route (aa3940b), which the
repair's master swaps had left holding other masters' access points, neither
crash came again; the cause of the DRT-1231 stop is given in the next
section.

Filler stage, continued in the same build folder
================================================

The build folder of r18 was kept on this machine, so its stages up to
detailed routing stand: their input stamps at each later commit below
equal those of f183328, and only the filler stage ran again, on eight
threads, as ``make finish`` in the same clone.

============ ====================================================================
Commit       Filler stage outcome
============ ====================================================================
aa3940b      The router's pin-access catalog cleared before each route: no crash.
             The router stopped with DRT-1231 at the same pin; the second try
             in the same session went from 852 to 316 markers and held 316
             through 20 rounds. Stopped by hand.
5357604      A child session ran the router's pin access before the route and
             named 8 pins whose preferred access points had moved (four cells);
             their nets' wires were taken off. DRT-1231 again at the same pin,
             and the stage ended (FLW-0966).
be690c2      Routing trials in child sessions: trial 1 stopped with DRT-1231 at
             the same pin, trial 2 with that cell's 5 nets taken off routed
             (536, 73, 60, 13, 13, 0 markers), and the repair's own route gave
             the same counts. Seven new nets had no global-route guides and no
             wire: three repeaters were taken out again, and the four
             hold-buffer nets stayed without wire after a second incremental
             global route; the stage ended (FLW-0961).
68b4cf1      Guides drawn over the pins' box for nets without guides: trial 1
             stopped at the same pin, trial 2 routed (607 to 0 markers in 8
             rounds) and the repair's route matched it; 48 guides for 7
             unguided nets; 82 hold buffers. After pass 1 setup +11.7 ps, hold
             +2.9 ps, 2 signal pins over 80 ps (the SE pins of
             ``u_align.u_s2_gate.u_icg``, 120.9 ps, and
             ``u_input.u_phv_gate.u_icg``); pass 2 found nothing to resize or
             repeat. The finish stage ran.
============ ====================================================================

Sign-off of the final block (68b4cf1)
-------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on r18's final block: **SIGNOFF
FAIL**, 24 groups passed, 4 failed. Setup +22.3 ps at SS with aging, hold
+6.2 ps, 79.06 mW; slack 36 of 36, equivalence, LVS, IR drop, power, the
bench (16 of 16), coverage, gate-level simulation, clocks and constraints
passed.

=========== ===================================================================
Group       Failure and cause
=========== ===================================================================
crossings   The two resets in shift mode had no ``[[crossing]]`` entry, and
            the ``scan_lockup_*`` entry matched nothing: since 83c03ab shift
            mode times ``scan_enable`` from its pin, and the crossings search
            holds it at 0 there. Mended in ``signoff/pcu.toml`` (10aad00);
            ``--only crossings`` then passed on this block.
electrical  3 pins over 80 ps at SS: the two clock gates' SE pins above, at
            the end of a 90 um scan-enable net (mended by b9a2c1b), and the
            output port ``ring_out_data[60]`` at 81.7 ps, 42 um from its
            BUFx3 driver, which the flow's transition scan did not read
            (mended by c316430).
routing     4,881 minimum-area breaks on M2 to M5, all on the 417 upper clock
            nets, at their stacks.
drc         262 breaks of V1.M2.EN.2 (enclosure of V1 by M2), at the same
            stacks (``(132.27, 36.26)`` is one of both lists).
=========== ===================================================================

The routing and drc failures come from the clock passes: the merge rewrote
each upper net's wire from the path iterator's shapes, which leave out the
router's patches, so the stacks lost the patches that the router had put on
their via pads. The router's own check on r18's ``5_2_route.odb`` found 125
minimum-area markers on clock nets in the box (100,40)-(140,60) um, and none
on the stacks' own wires before the merge. The flow's detailed routing did
not report them, since it reads the upper nets as special wire. Mended by
4e7d55a; the block is routed again from the clock passes in release run
r20.

Filler stage at b9a2c1b (r18c)
------------------------------

r18c is a copy of r18's build folder after the finish stage, in a clone of
b9a2c1b, where only the filler stage and the finish stage ran again. The far
loads of the scan-enable net moved to scan-enable tree leaves 1.3 and 2.2 um
away (the net had read 119.6 ps at them). After pass 1 setup +17.5 ps, hold +2.9 ps, no signal input
pin over 80 ps; pass 2 had nothing to do. Read with the port scan of c316430
(probe), the final block still had ``ring_out_data[60]`` at 81.7 ps, and
``ring_out_data[77]`` and ``[70]`` at 79.8 and 79.5 ps. Sign-off was not run
on r18c: it carries the clock passes' lost patches.

Cause of the stop
-----------------

A probe read the stopped database after the router's pin access (r18's
``5_3_size_eco_stopped_1.odb``). The scan-enable net's wire reaches the SE
pin of ``u_output.out_key_b[117]$_SDFF_PN0_`` on the pin's M2 shape: an M2
segment ends at x = 174.420 um and a VIA23 stands at 174.429 um, y = 6.975
um. The pin's preferred access point is on M1 at 174.429, 6.903 um. 174.420
um is a routing-cell line (306 x 0.570 um), and in the first
search-and-repair round a worker box ends there: the worker holds the
wire's end on the pin but no access point of it, and the router stops.
Comparing preferred access points before and after (5357604) could not
find this, since the point had not moved. Which pins meet such a box edge
depends on where the router works in each round, so the trials find them
by routing. Across the block, 175 nets have a wire point on a pin and on a
routing-cell line (same probe); they were not taken off ahead of time.

Probe on the four hold-buffer nets
----------------------------------

On the database that be690c2's stage wrote when it stopped, guides over
each net's pin box (``pcu_box_guides``) and one detailed route in a fresh
session routed all four nets, with 3 markers after the first round and
none after the second, and no upper clock net open.
