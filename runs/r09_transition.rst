.. ===========================================================================
.. r09_transition.rst  Driver upsizing ECO on the routed block
.. ===========================================================================

======================================================
Run r09: Driver Upsizing ECO on the Routed Block (c9e)
======================================================

After the fan-out split and the threshold swap (runs/r08_transition.rst),
sign-off's electrical check read 7 pins over the 80 ps signal transition
limit at SS on the routed variant c9, and none at TT or FF. A probe on the
c9 database with sign-off's SS parasitics found the drivers of those pins:

=============== =================== ===== ============ ==================
Pin             Driver              Loads Slew, SS     Driver output
=============== =================== ===== ============ ==================
place21320/A    BUFx3 (SLVT)        3     90.6 ps      85.2 ps
place21322/Y    BUFx3 (SLVT)        3     85.2 ps      85.2 ps
input870/A      HB4xp67 (SLVT)      1     82.7 ps      82.6 ps
hold31930/Y     HB4xp67 (SLVT)      1     82.6 ps      82.6 ps
_75884_/A       OR4x1 (SLVT)        1     81.9 ps      81.6 ps
_75872_/Y       OR4x1 (SLVT)        1     81.6 ps      81.6 ps
_48130_/C       BUFx5 (SLVT)        1     80.4 ps      43.9 ps
=============== =================== ===== ============ ==================

Every driver is already SLVT, so the threshold swap cannot help. Most are
weak cells on long wires, whose slew the repair at global routing read
more than 20% lower.

Trial
=====

``flow/scripts/route_slew_eco.tcl`` reads the routed block with given
parasitics, takes the driver of every signal pin over ``ECO_LIMIT``, and
gives it the next drive of the same function and threshold voltage. The
fillers are taken out, every other cell is locked for the legalization,
the wires of the resized cells' nets are removed, and the global router
(incremental) and the detailed router route them again before the fillers
go back. It is not part of the Makefile's flow.

On c9 (variant c9e, three threads) with sign-off's SS parasitics and a
limit of 76 ps, 15 drivers qualified. Fourteen were upsized (BUFx5 to
BUFx6f eight times, INVx4 to INVx5 three times, BUFx3 to BUFx4, AND2x4 to
AND2x6, OR4x1 to OR4x2, BUFx6f to BUFx8) and 32 nets routed again. The
hold buffer ``hold31930`` (HB4xp67) has no larger drive and was kept. The
detailed router re-checked the whole block: 522 markers after its first
round, 14 after the fourth, and 0 after the ninth, in 64 minutes.

======================== ================== ==================
Sign-off, SS, electrical c9                 c9e
======================== ================== ==================
Pins over 80 ps          7                  2
Worst pin                90.6 ps            82.6 ps
                         (place21320/A)     (input870/A)
======================== ================== ==================

The two pins left are the hold buffer's output and its load, the input
buffer of a port. A delay cell with a stronger output, or a buffer after
it, would be needed there. Only sign-off's electrical check was run on
c9e: setup, hold, DRC and LVS of the ECO database were not checked. The
release run r09 was started before this trial and does not contain it.
