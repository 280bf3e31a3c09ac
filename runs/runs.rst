.. ===========================================================================
.. runs.rst  Table of implementation runs
.. ===========================================================================

=======================
PCU Implementation Runs
=======================

Each run that decided something is listed below with its record. Timing is
setup at SS with aging and hold at FF, in ps, from the run's own reports.
Area is standard-cell area in um2, without the 2,889 um2 of macros. A dash
means that the stage did not produce the figure.

====== ========== ========== ======== ===== ====== ========= ===== ======== ======== ============================
Run    Commit     Stage      WNS      TNS   Hold   Overflow  DRC   Cells    Area     Note
====== ========== ========== ======== ===== ====== ========= ===== ======== ======== ============================
r01    27d90de    synthesis  \-       \-    \-     \-        \-    47,770   6,180    crossbar reach kept at 96
r02    ab39cd9    placement  +31.4    0     \-     \-        \-    58,235   7,999    first placement, ideal clocks
r03    e3368ba    clock tree -8.7     -48   +7.2   21,353    \-    64,873   8,666    stock tree, route overflow
r03    9c27c07    clock tree -25.1    -184  +1.8   \-        \-    61,332   \-       transition repair, delay cells
r04    9c27c07    global rt. \-       \-    \-     1,463     \-    61,332   \-       derating 0.15/0.10, scratch
r05    48477ce    global rt. +131.3   0     -5.7   0         \-    61,307   8,531    pin band spread by blockages
r05    48477ce    det. route \-       \-    \-     \-        866   \-       \-       10 rounds, markers left
r05    1c40aa2    sign-off   +42.4    0     +5.3   \-        880   61,307   8,531    first full sign-off run
r06a   7f77b0e    global rt. +90.8    0     -25.9  0         \-    62,389   8,619    strap keep-outs, r05 tree
r06a   7f77b0e    det. route \-       \-    \-     \-        0     \-       \-       zero markers after 16 rounds
r06a   7f77b0e    sign-off   +4.3     0     -2.4   \-        0     62,389   8,619    variant run, slew and skew open
r06    ff7d02f    global rt. +109.8   0     -28.2  0         \-    64,218   8,802    new tree, clock spacing
r06    ff7d02f    det. route \-       \-    \-     \-        0     \-       \-       zero markers after 12 rounds
r06    63af409    sign-off   +2.6     0     +7.7   \-        0     64,218   8,802    routing, DRC, LVS, IR pass
r07a   \-         clock tree +9.8     0     -7.0   \-        \-    58,948   8,344    r06 placement, all moved
r07b   efc887a    clock tree +26.7    0     -3.3   \-        \-    59,456   8,393    r06 placement, lower moved
eco7   029f4a5    det. route \-       \-    \-     \-        3,251 \-       \-       r06 routed, buffers, stopped
vt7    e49c3c4    filler     +2.6     0     +4.3   \-        0     \-       \-       r06 routed, 159 SLVT swaps
vt7    e49c3c4    sign-off   +2.6     0     +7.7   \-        0     64,218   8,802    63 slew pins left, OPEN
r07    e49c3c4    global rt. \-       \-    \-     0         \-    \-       \-       release run, fan-out split
r07    e49c3c4    det. route \-       \-    \-     \-        0     \-       \-       zero markers after 16 rounds
r07    e49c3c4    sign-off   -7.2     -9.5  +2.1   \-        0     63,039   8,689    make signoff from empty, FAIL
c0     e49c3c4    clock tree +18.2    0     -0.6   \-        \-    59,260   8,375    r07 placement, r07 flow
c1     e49c3c4    clock tree +43.8    0     -5.7   \-        \-    59,197   8,366    builder buffer distance 50
c3     \-         clock tree +18.2    0     -0.9   \-        \-    59,424   8,392    gates hung, 100 ps at a gate
c4     \-         clock tree +25.3    0     -1.7   \-        \-    59,438   8,396    gates hung, drivers sized
c5     94b873f    clock tree +21.7    0     -3.4   \-        \-    59,315   8,384    gates hung, net repair after
c5     94b873f    global rt. +12.6    0     \-     0         \-    \-       \-       fan-out split, 908 hold bufs
c6     \-         clock tree \-       \-    -139.6 \-        \-    \-       \-       leaf trimming, stopped
r08    94b873f    global rt. +14.7    0     \-     0         \-    \-       \-       release run, 814 split bufs
r08    94b873f    det. route \-       \-    \-     \-        0     \-       \-       zero markers after 12 rounds
r08    94b873f    sign-off   +16.6    0     +6.7   \-        0     63,107   8,734    make signoff from empty, FAIL
c7     72c199c    clock tree +1.6     0     +2.1   \-        \-    59,325   8,385    r08 placement, chain ends
c8     72c199c    clock tree +0.3     0     +2.1   \-        \-    59,322   8,385    chain end window 100
c9     5cac996    clock tree +0.3     0     +2.9   \-        \-    59,308   8,383    gate fan-out cap
c10    9d37241    clock tree +0.3     0     +2.9   \-        \-    59,308   8,383    chain starts as well
c9     5cac996    det. route \-       \-    \-     \-        0     \-       \-       2 tree pins over 50 ps
c9     5cac996    sign-off   \-       \-    \-     \-        \-    \-       \-       clocks only, port skew 83.8
c11    44d4352    clock tree +0.3     0     +2.9   \-        \-    59,303   8,382    outlying leaf moved
c9e    \-         det. route \-       \-    \-     \-        0     \-       \-       slew ECO, 14 drivers upsized
c9e    \-         sign-off   \-       \-    \-     \-        \-    \-       \-       electrical only, 2 pins over
pad8   \-         det. route \-       \-    \-     \-        1     \-       \-       tree cells padded, 407 fail
r09    44d4352    global rt. +11.2    0     \-     0         \-    \-       \-       release run, 1,052 tree hold
r09    44d4352    det. route \-       \-    \-     \-        1     \-       \-       one marker after 20 rounds
r09    44d4352    sign-off   -3.0     -3.7  +6.0   \-        1     62,978   8,726    port skew met, FAIL
e1     4ec9cd7    filler     +37.5    0     \-     \-        1     \-       \-       r09 routed, route ECO form 1
e1     4ec9cd7    sign-off   +36.4    0     +6.0   \-        1     \-       \-       2 slew pins, marker kept
e2     \-         filler     +37.5    0     \-     \-        1     \-       \-       marker area blocked, moved
e3     \-         filler     +37.5    0     \-     \-        1     \-       \-       two passes, timer sizing
e4     39973c6    filler     +37.5    0     \-     \-        0     \-       \-       memory edge band, wide clock
r10    4ec9cd7    global rt. +11.1    0     \-     0         \-    \-       \-       release run, 4,572 tree hold
r10    4ec9cd7    det. route \-       \-    \-     \-        0     \-       \-       zero markers after 15 rounds
r10    4ec9cd7    filler     +35.9    0     \-     \-        0     \-       \-       route ECO, 22 drivers resized
r10    4ec9cd7    sign-off   +36.0    0     +4.3   \-        0     63,074   8,733    SIGNOFF OPEN, 2 slew pins
c12    \-         clock tree \-       \-    \-     \-        \-    \-       \-       r10 placement, +86 ps gates
c13    \-         clock tree +30.3    0     +2.6   \-        \-    59,369   8,390    far loads split at loads
c14    a56417d    clock tree +30.3    0     +2.6   \-        \-    59,361   8,389    copy beside driver, 39.2 ps
c14    a56417d    global rt. +14.2    0     \-     0         \-    \-       \-       244 hold buffers
c14    a56417d    det. route \-       \-    \-     \-        0     \-       \-       tree pins 41.0 ps at SS
r11    5922ea2    global rt. \-       \-    \-     0         \-    \-       \-       release run, 531 hold buffers
r11    5922ea2    det. route \-       \-    \-     \-        0     \-       \-       zero markers after 11 rounds
r11    e1233e9    filler     +19.5    0     -1.3   \-        0     \-       \-       repair in two passes, 11 left
r11    e1233e9    sign-off   +19.5    0     +4.2   \-        0     63,447   8,765    SIGNOFF FAIL, port skew 67.9
c15    \-         clock tree +28.3    0     +2.2   \-        \-    59,312   8,385    r11 placement, outlier 8
t1     3492655    filler     +19.5    0     -1.3   \-        0     \-       \-       r11 routed, 4 repeaters
t1     3492655    sign-off   +19.5    0     +4.6   \-        \-    \-       \-       no slew pin; r11 port skew
r12    ec8a1c9    global rt. +10.2    \-    \-     0         \-    \-       \-       release run, 335 hold buffers
r12    ec8a1c9    det. route \-       \-    \-     \-        0     \-       \-       zero markers
r12    2483556    filler     +21.1    \-    +0.8   \-        0     \-       \-       stopped, repeater unrouted
r12    408553e    filler     \-       \-    \-     \-        0     \-       \-       repeater removed, routed; cut
cl1    \-         det. route \-       \-    \-     \-        0     \-       \-       r12 upper clock nets alone, 399
cl2    \-         det. route \-       \-    \-     \-        \-    \-       \-       M6-M7 only, 115 nets unrouted
r13    a9684d6    global rt. +10.5    0     \-     0         \-    \-       \-       release run, 944 hold buffers
r13    a9684d6    det. route \-       \-    \-     \-        0     \-       \-       zero markers
r13    a9684d6    filler     +23.1    \-    -13.8  \-        3     \-       \-       repeater on memory, tree resize
r13    ec33cde    sign-off   +23.1    0     -6.1   \-        1     63,927   8,803    SIGNOFF FAIL, 13 slew pins
t2     54700e7    filler     +21.1    \-    -2.0   \-        0     \-       \-       r13 routed; pass 1, 4 unguided
g1     \-         det. route \-       \-    \-     \-        0     \-       \-       4 unguided nets given guides
c16    6e8ebb0    clock tree \-       \-    \-     \-        \-    \-       \-       r13 placement, 3 resized again
cl3    \-         det. route \-       \-    \-     \-        \-    \-       \-       r13 clock first M6-M7, 104 fail
cl4    \-         det. route \-       \-    \-     \-        \-    \-       \-       cl3's 104 left out, 62 others
r14    6e8ebb0    global rt. +15.2    \-    +3.0   \-        \-    65,856   \-       release run, 611 hold buffers
r14    6e8ebb0    det. route \-       \-    \-     \-        0     \-       \-       zero markers
r14    6e8ebb0    filler     \-       \-    \-     \-        0     \-       \-       crash in pass 2 (addDirtyNet)
r14    49dcf5f    filler     +27.1    0     +0.4   \-        0     \-       \-       rerun, 0 pins over 80 ps
r14    bbed069    sign-off   +24.3    0     +6.5   \-        0     63,490   8,766    SIGNOFF PASS, release 1.1
cr1    ba2dc65    clock pass \-       \-    \-     \-        0     \-       \-       r14 grt; 29 of 416 fail
cr2    aa4ab59    clock pass \-       \-    \-     \-        0     \-       \-       two stack rounds; 21 of 416
v15a   ba2dc65    det. route \-       \-    \-     \-        \-    \-       \-       DRT-0255, layers left M6-M7
v15b   4d9503b    det. route \-       \-    \-     \-        \-    \-       \-       same; special wire, stopped
v15c   4f549fb    det. route \-       \-    \-     \-        0     \-       \-       kept clock wire; 29 of 416
cr3    f3e2ba1    clock pass \-       \-    \-     \-        0     \-       \-       pad points in order; 13 of 416
st     f3e2ba1    global rt. +14.1    0     +3.2   0         \-    65,501   \-       r14 placement, pins off straps
st     f3e2ba1    clock pass \-       \-    \-     \-        0     \-       \-       both fixes; 4 of 416
pd1    \-         clock pass \-       \-    \-     \-        0     \-       \-       pad gap by track; 8 stacks
r16    7671fe5    global rt. +10.3    0     +2.3   0         \-    65,543   \-       release run, clock passes
r16    7671fe5    det. route \-       \-    \-     \-        0     \-       \-       15 rounds; 24 of 417
r16    7671fe5    filler     \-       \-    \-     \-        \-    \-       \-       stopped, DRT-1231 (pin access)
v16    f3e2ba1    det. route \-       \-    \-     \-        1     \-       \-       20 rounds; filler to 0
v16    f3e2ba1    sign-off   +27.9    \-    \-     \-        \-    \-       \-       FAIL: clock opens; 4 of 416
p2     36fb5e3    clock pass \-       \-    \-     \-        0     \-       \-       st grt; 0 open, 4 stacks over
p3     \-         clock pass \-       \-    \-     \-        0     \-       \-       next-track pad gap; 7 stacks
t17    c662846    filler     \-       \-    \-     \-        0     \-       \-       r16 route; 461 to 0, unfinished
r17    c662846    global rt. +10.8    0     +2.7   0         \-    65,774   \-       release run, 472 hold buffers
r17    c662846    clock pass \-       \-    \-     \-        0     \-       \-       415 nets, 0 open, 15 stacks over
r17    c662846    det. route \-       \-    \-     \-        \-    \-       \-       session ended, not kept
r18    f183328    global rt. +10.5    0     +2.7   0         \-    65,865   \-       ECO release run, 362 hold buffers
r18    f183328    clock pass \-       \-    \-     \-        0     \-       \-       417 nets, 0 open, 15 stacks over
r18b   f183328    global rt. +16.9    0     +3.2   0         \-    66,205   \-       same at six threads, 567 hold buffers
r18b   f183328    clock pass \-       \-    \-     \-        0     \-       \-       424 nets, 0 open, 9 stacks over
r18    f183328    det. route \-       \-    \-     \-        0     \-       \-       17 rounds, 417 nets restored
r18    f183328    filler     +5.8     \-    -7.4   \-        \-    \-       \-       DRT-1231, then signal 11 (retry)
r18    04da884    filler     +12.3    \-    -7.4   \-        \-    \-       \-       82 hold buffers; same stop
r18b   04da884    filler     +20.0    \-    -3.9   \-        \-    \-       \-       signal 11 in the repair routing
r18    aa3940b    filler     +12.3    \-    -7.4   \-        316   \-       \-       catalog cleared; same stop, 316 held
r18    5357604    filler     +12.3    \-    -7.4   \-        \-    \-       \-       8 moved pins off; same stop
r18    be690c2    filler     +12.3    \-    -7.4   \-        0     \-       \-       trial 2 routed; 4 nets unguided
r18    68b4cf1    filler     +11.7    \-    +2.9   \-        0     \-       \-       guides drawn; 2 SE pins over 80
r18    68b4cf1    sign-off   +22.3    \-    +6.2   \-        \-    \-       8,786    FAIL: routing, drc, slew, crossings
r18c   b9a2c1b    filler     +17.5    \-    +2.9   \-        0     \-       \-       SE loads moved; ports not read
r20    4e7d55a    clock pass \-       \-    \-     \-        0     \-       \-       r18 grt; 5,188 patches kept
r20    4e7d55a    det. route \-       \-    \-     \-        0     \-       \-       17 rounds, 417 nets restored
r20    8141e9a    filler     +17.5    \-    +2.7   \-        0     \-       \-       ports sized; 1 pin at 80.7 ps
r20    8141e9a    sign-off   +21.4    \-    +6.1   \-        0     \-       8,786    FAIL: wire31940/A 80.71 ps only
r20b   a885fed    filler     -3.4     \-    +2.7   \-        0     \-       \-       driver upsized, 137.8 ps; stopped
r21    d4d9288    eco        +21.4    \-    +2.7   \-        0     \-       \-       wire31942 BUFx16f, wire kept
r21    8a6f72a    sign-off   +21.4    \-    +6.1   \-        0     63,592   8,786    PASS, release 1.2
r22    6305e3a    global rt. \-       \-    \-     0         \-    \-       \-       empty folder, layout differs
r22    6305e3a    det. route \-       \-    \-     \-        0     \-       \-       425 upper nets, 8 below M6
r22    6305e3a    filler     +13.4    \-    +3.1   \-        0     \-       \-       1 repeater; eco stage: nothing
r23    321f49a    placement  \-       \-    \-     \-        \-    \-       \-       empty folder; floorplan repeats
r23    de45d3c    clock tree +11.8    0     \-     \-        \-    \-       \-       port pass: +76 to +27 ps
r23    de45d3c    global rt. +10.2    0     \-     0         \-    \-       \-       384 hold buffers
r23    de45d3c    det. route \-       \-    \-     \-        0     \-       \-       417 upper nets, 9 below M6
r23    de45d3c    filler     +12.8    \-    -5.4   \-        \-    \-       \-       trial crashed: upper net bare
r23    06e4b0d    filler     +0.6     \-    -7.2   \-        0     \-       \-       4 clock pins over 50; stopped
r23    2fb89a4    filler     +12.6    \-    +2.8   \-        0     \-       \-       pass 3 stopped: DRT-0218
r25    05abf83    clock tree \-       \-    \-     \-        \-    \-       \-       empty folder; port pass +27 ps
r25    05abf83    global rt. +10.2    0     +2.7   0         \-    65,976   \-       384 hold buffers, as r23
r25    05abf83    det. route \-       \-    \-     \-        0     \-       \-       as r23: 566,179 um, 874,921 vias
r25    05abf83    filler     +12.5    \-    +3.0   \-        0     \-       \-       3 passes, upper wire all kept
r25    05abf83    eco        +12.5    \-    +3.0   \-        0     \-       \-       nothing fits; 83.8 ps left
r25    05abf83    sign-off   +12.5    \-    +6.0   \-        0     63,691   8,794    FAIL: slew 83.8 ps; skew 28.1
====== ========== ========== ======== ===== ====== ========= ===== ======== ======== ============================
