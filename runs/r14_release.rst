.. ===========================================================================
.. r14_release.rst  Release run r14, signed off
.. ===========================================================================

==============================
Run r14: Release Run, Signed Off
==============================

``make signoff SIGNOFF_ARGS=--record`` started on a clean clone of commit
4bd8ad4 with an empty build folder, on eight threads. During placement the
clone moved to 6e8ebb0 (tree drivers sized again after the BUFx24 split),
before the clock-tree stage read it.

The filler stage crashed in the second pass of the routed-block repair
(signal 11 in ``grt::GlobalRouter::addDirtyNet`` during legalization). The
``global_route`` of unguided nets from 79f7091 had left the global router's
net table with only those nets. 49dcf5f touches the nets inside the
incremental session instead. The run was stopped, the clone moved to
49dcf5f, and the same command ran again in the same build folder. Only the
filler stage and later stages ran again, since every earlier stage's input
hash was unchanged.

The first sign-off step of that command read the old ``signoff/pending``
and failed routing, slack and electrical only because nothing failed under
the rows for the M3 marker, FF hold and signal transition. Those rows and
the clock transition row were removed (51fc7d8, bbed069), and
``signoff run signoff/pcu.toml -j 7 --out build/signoff/pcu --record`` ran
again on the same final block. Its verdict is **SIGNOFF PASS** (28 passed).

Results
=======

The table gives the sign-off figures of the second sign-off step.

=============================== ===========================================
Item                            r14
=============================== ===========================================
Verdict                         SIGNOFF PASS
Setup at SS with aging          +24.3 ps (+42.4 ps without aging, own check)
Hold                            +6.5 ps at FF, +13.9 ps at TT, +14.6 ps at SS
Signal transition               0 pins over 80 ps, worst 78.2 ps at SS
Clock transition (sign-off)     32.5 ps at TT
Port-register skew, core_clk    39.6 ps at SS, 27.9 ps at TT, 21.7 ps at FF
Static IR drop                  1.07% (7.5 mV), an estimate
Routing, DRC, LVS               0 markers, pass, pass
Cells, cell area                63,490, 8,766.1 um2
Power at TT                     78.6 mW, 42.6 mW of it in the macros
=============================== ===========================================

The routed-block repair (``reports/5_3_size_eco.rpt``) started at setup
+27.1 ps, hold +0.4 ps and 21 signal pins over 80 ps. Its first pass
resized 5 drivers and put 2 repeaters. ``route_repeater_1_net`` got no
guides even when touched inside the incremental session, had no wire, and
the repeater was taken out again (its driver then read 77.7 ps). After the
first pass the flow read 0 markers, setup +27.1 ps, hold +0.4 ps, no signal
pin over 80 ps and no clock pin over 50 ps. The second pass found nothing
to do.

Project checks: 13 passed and clock layers failed (402 of 416 upper clock
nets with wire off M6 and M7, the remaining row of ``signoff/pending``).
Clock transition at every tree pin passed (48.4 ps at SS, 44.8 ps at TT and
FF). The views and their checks passed.
