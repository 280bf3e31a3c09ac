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

The run had not finished when this record was written.
