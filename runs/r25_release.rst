.. ===========================================================================
.. r25_release.rst  Release run r25: a clean build of 05abf83
.. ===========================================================================

==================================================
Run r25: Clean Build of 05abf83, from Empty Folder
==================================================

r25 is ``make finish`` in a clean clone of 05abf83 with ``build`` linked
to an empty folder, on eight threads (``NUM_CORES`` in the Makefile),
started on 2027-01-01 at 14:05. Commits after 05abf83 change no stage's
inputs (``*_INPUTS`` in the Makefile). It is the first clean build with
the repeatable floorplan (321f49a), the tree stage's port-register pass
(de45d3c) and the filler stage's hold of the upper clock wire with its stop
FLW-0948 (0b0ef38, 05abf83).

Stages
======

Times are the ``.done`` files' (2027-01-01).

============================ =================================================
Stage (05abf83)              Outcome
============================ =================================================
Synthesis to placement       done at 14:14
Tree stage                   done at 14:23; port-register pass: 208
                             registers moved or lifted with their leaf,
                             ``core_clk`` at most +27 ps from the mean
                             (``u_input.s1_program_one_hot[33]``),
                             ``ring_clk`` at most -25 ps (placement
                             estimate); 4,592 hold buffers
Global route                 done at 14:38; no overflow; setup +10.2 ps,
                             hold +2.7 ps (flow report); 384 hold buffers
Clock passes                 417 upper nets, 1,749 pins, 0 markers, none
                             open; 5,198 router patches kept by the merge;
                             9 stacks over 0.110 um below M6
Detailed route               done at 15:41 (44 min 52 s in the router);
                             566,179 um of wire, 874,921 vias; 417 upper nets
                             back on their merged wire, none open, 9 over
                             0.110 um below M6
============================ =================================================

Each figure above equals r23's (``runs/r23_release.rst``), the detailed
route's wire length and via count included, so the block repeats from an
empty folder to the detailed route (r23's database was not at hand for a
byte comparison).

Filler stage
============

Started at 15:41 from the detailed route.
