.. ===========================================================================
.. r18_release.rst  Release run r18: reset-fault ECO, stopped in filler
.. ===========================================================================

===========================================================
Run r18: Release Run of the Reset-Fault ECO, Stopped
===========================================================

Release run r18 builds the engineering change of 83c03ab (two reset faults
at the ports mended, ``scan_enable`` timed from its pin) from an empty build
folder, on eight threads, as ``make finish`` in a clean clone. Run r18b is
the same commit on six threads, for a second placement. Neither reached the
finish stage, so the change is not laid out and release 1.1 (r14, bbed069,
on the RTL before the change) stays the release.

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
crash while they write the router's access points back. What is needed is
a retry in a new session from the written database, or pin access checked
before the repair's router starts. Neither was made.

Not run: the finish stage, sign-off in either mode, the project's checks of
the layout and the views. The build folders were not kept.
