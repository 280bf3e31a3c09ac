.. ===========================================================================
.. r03_clock_tree_global_route.rst  First clock tree and global route
.. ===========================================================================

============================================
Run r03: First Clock Tree and Global Route
============================================

The flow at commit e3368ba built the clock trees on the placed block of r02
(outline now sized by footprint, 202.986 x 101.250 um die) and ran global
routing. It did not converge, so detailed routing was not started.

The first tree was the tree builder's stock result. The second, at commit
9c27c07, repaired clock transitions after the tree by splitting
the worst leaf nets, turned off the tree builder's dummy loads
(CKINVDCx20), which loaded the leaves, and let hold repair use the kit's
delay cells. The stage reports gave the figures below.

==================================== ================== ==================
Item                                 First tree         Second tree
==================================== ================== ==================
Cells                                64,873             61,332
Utilization (cells, taps, macros)    61.7%              61.1%
Setup WNS at SS, with aging          -8.7 ps            -25.1 ps
Setup WNS at SS, without aging       \-                 +13.5 ps
Hold WNS at FF                       +7.2 ps            +1.8 ps
Hold buffers                         8,227              4,237
core_clk latency                     230 to 394 ps      259 to 399 ps
core_clk skew                        164 ps             140 ps
Worst clock transition at SS         119.5 ps           76.1 ps
Clock pins over 50 ps at SS          415                9
==================================== ================== ==================

In both trees the setup misses are the enables of the written-mask clock
gates in the ring agent, whose clock-gating check sees the gates' clock well
before the registers behind them. The skew between gated and free branches
also leaves 3,764 hold endpoints to repair, most of them scan-in paths. The largest latency is at the read-register clock
gates of the macro channels. The worst clock transitions are on leaf nets of
the crossbar's S5 registers, so the 50 ps limit is not met at SS.

Global routing of the first tree's database ended with overflow on every
layer from M2 to M7, also after the clock nets' spacing rule was dropped
(the router's final report):

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              443930        293019           66.01%             6 /  1 / 1691
  M3              621153        402714           64.83%             1 / 11 / 7909
  M4              473707        329939           69.65%             6 /  1 / 1363
  M5              488466        263078           53.86%             1 /  9 / 4806
  M6              361130        158919           44.01%             6 /  1 / 2809
  M7              375856         99524           26.48%             1 /  6 / 2775
  Total          2764242       1547193           55.97%            21 / 29 / 21353

The estimated routing density after the clock tree (doc/pcu_congestion_cts.png)
shows the causes. Two thirds of the overflow lies in the PHV pin band (x 0
to 60 um, y 0 to 30 um) and most of the rest in a column from the ring
agent's gap down to the pins (x 100 to 120 um), where the selectors fold
back onto the pin band. The south pin band is full: 1,188 pins at 0.16 um pitch,
the 768 S1 PHV registers and the 416 output registers with their buffers all
sit against it. A second hot band lies just south of the macro row, where the
decoders, the S4 registers and the hold buffers of the macro inputs meet, and
the ring agent's gap between the second and third macro pairs is full. The
crossbar area between them is evenly loaded. M6 and M7 carry less than half
of their capacity while M2 to M4 are at 65 to 70%, so the router kept the
short crossbar nets low.

The next run takes the fixes below, each judged at global route before any
detailed routing:

- a partial placement blockage along the south pin band and under the
  macro row, so that the input and output registers spread inward,
- lower resource reduction on M6 and M7 for signal nets, so that long nets
  leave M2 to M4,
- a clock tree with a smaller leaf fan-out for the crossbar registers and
  the memory-read clock gates placed at the tree's mean latency, for the
  transition and skew misses.

Nothing in this run was routed in detail, so DRC, parasitics, IR drop and
the routed clock layers were not measured.
