.. ===========================================================================
.. integration.rst  Integration notes for the switch top
.. ===========================================================================

==========================
PCU Integration Notes
==========================

1 Description
=============

The switch top holds 48 copies of the program-context unit (``pcu``), one in
each of the twelve match-action stages of its four pipes. Each copy is a hard
block of 202.986 x 101.250 um on ASAP7, built flat with OpenROAD-flow-scripts,
and sits directly above the match engine of its stage. Port behaviour is
defined in the PCU Interface Specification and the implementation in the PCU
Design Specification.

Figures measured on a layout are marked with the run that measured them.
The summary below comes from release run r21 (release 1.2, sign-off at
commit 8a6f72a, on the RTL of 83c03ab), a layout that no clean checkout
rebuilds: its stages ran at five commits, on a floorplan that followed
object handles. The last clean build, run r25 of 05abf83, passed
port-register skew and failed signal transition at one pin (the rows
below, run r25), so the design is not signed off (README, Status). The
sections after it keep the
figures of release run r10 (commit 4ec9cd7, the RTL before 83c03ab), marked
(run r10), which were not measured again; the test-top figures of section 4
come from run r05 only. Figures without a run are targets of the
specifications and hold for every run.

================================ ======== =============== ============================== ======
Check                            Run by   Limit           Result (r21; r25 where named)  Status
================================ ======== =============== ============================== ======
Setup, SS with aging             sign-off 0 ps            +21.4 ps (+44.7 ps without     pass
                                                          aging, project check)
Hold, all corners                sign-off 0 ps            +6.1 ps at FF                  pass
Port-register skew, ``core_clk`` sign-off 50 ps           33.9 ps at SS (0 of 1,270      pass
                                                          over), 26.7 ps at TT, 23.0 ps
                                                          at FF
Port-register skew, clean build  sign-off 50 ps           28.1 ps at SS (0 of 1,269      pass
(run r25), ``core_clk``                                   over), 23.4 ps at TT, 21.4 ps
                                                          at FF
Signal transition, clean build   sign-off 80 ps           83.8 ps at SS at               fail
(run r25)                                                 ``wire31940/A`` (1 pin over),
                                                          75.6 ps at TT, 72.5 ps at FF
Signal transition                sign-off 80 ps           76.0 ps at SS (0 pins over),   pass
                                                          68.1 ps at TT, 66.3 ps at FF
Clock transition, register pins  sign-off 50 ps           37.6 ps at TT                  pass
Clock transition, every tree pin project  50 ps           43.4 ps at SS, 38.5 ps at TT,  pass
                                                          37.2 ps at FF
Clock layers                     project  M6 and M7 above 15 of 417 upper clock nets     fail
                                          the leaves      with wire off M6 and M7 beyond
                                                          the 0.110 um pin stacks
Static IR drop                   sign-off 2% per rail     1.11% (7.77 mV) on VDD, 1.06%  pass
                                                          on VSS, an estimate
Routing, DRC, LVS                sign-off clean           0 routing violations, deck of  pass
                                                          258 rules clean, no short or
                                                          open
================================ ======== =============== ============================== ======

The worst setup path at SS with aging runs from
``u_agent.u_executor.activate_program[1]`` to
``u_agent.u_executor.u_masks.g_program[58].bits[2]`` and passes through no
memory (run r21). Paths that start or end at a memory rest on the memory's
typical-only timing view, and their slack is an estimate. LVS traced the
metal to the cell pins without extracting devices, since the kit has no LVS
deck.

2 Placement
===========

Every copy is placed unrotated (R0) with its south edge on the match engine's
pin band. The pins of both blocks then meet in the same order across the
shared edge. A mirrored copy would reverse that order and a flipped one would
turn the pin band away from the match engine, so neither is allowed.

The signal pins lie on the block's tracks, which start at x = 0.009, 0.012
and 0.016 um on M3, M5 and M7 with pitches of 0.036, 0.048 and 0.064 um. A
copy placed at a multiple of 0.576 um from the top's track origin keeps every
pin on the top's tracks, provided the top's tracks start as the block's do.

The abstract (``pcu.lef``) obstructs M1 to M7 from x = 4.320 to 198.666 um
over the full height (run r10), and the top routes no signal across a copy.
The strips of 4.3 um at the west and east edges are free on every layer. M8 and M9 carry only the block's supply straps, which the
abstract gives as pins, and are otherwise free for the top.

3 Pins
======

The abstract holds 1,389 signal pins, 1,188 on the south edge and 201 on the
north edge (run r10).

3.1 South edge
--------------

The south edge holds the pins of the match engine interface, spread evenly
over the core width at 0.164 um on average. They alternate between M5 and
M3, starting with M5 at the west end. An M5 pin is 0.024 um wide and
0.168 um deep, an M3 pin 0.018 um wide and 0.074 um deep. The buses are
listed below from west to east, with bit 0 of each bus to the west (run
r10).

================= ====== ============ ================== ========
Port              Width  Positions    x, um              Layers
================= ====== ============ ================== ========
``phv_data``      768    0 to 767     4.380 to 129.861   M5, M3
``phv_valid``     1      768          130.044            M5
``phv_ready``     1      769          130.221            M3
``phv_program``   6      770 to 775   130.380 to 131.193 M5, M3
``out_key_a``     128    776 to 903   131.340 to 152.109 M5, M3
``out_key_b``     128    904 to 1031  152.268 to 173.061 M5, M3
``out_addr_a``    20     1032 to 1051 173.244 to 176.337 M5, M3
``out_addr_b``    20     1052 to 1071 176.508 to 179.613 M5, M3
``out_microcode`` 114    1072 to 1185 179.772 to 198.261 M5, M3
``out_valid``     1      1186         198.444            M5
``out_ecc_error`` 1      1187         198.585            M3
================= ====== ============ ================== ========

``pcu_pins.csv`` gives every pin with its edge, position, bus, bit, layer
and centre. It is written from the routed database and checked against the
order stated in the PCU Design Specification, section 7.3, and a layout that
breaks that order stops ``make views``. In run r10 the check passed on all
1,188 south pins.

3.2 North edge
--------------

The north edge holds the ring, clock, reset and scan pins, all on M5 except
the two clocks on M7. The groups are listed below from west to east (run
r10).

=========================================== ================== ======
Pins                                        x, um              Layer
=========================================== ================== ======
``scan_in[0]`` to ``scan_in[11]``           6.972 to 65.580    M5
``scan_enable``, ``core_rst_n``             70.908, 76.236     M5
``ring_in_valid``, ``ring_in_data[0:84]``   88.956 to 101.148  M5
``ring_rst_n``                              101.292            M5
``core_clk``, ``ring_clk``                  101.392, 101.584   M7
``ring_out_valid``, ``ring_out_data[0:84]`` 101.724 to 114.012 M5
``scan_out[0]`` to ``scan_out[11]``         127.212 to 195.564 M5
=========================================== ================== ======

The ring pins lie near the centre of the edge, so that the ring runs from
copy to copy along the north side of each stage.

4 Clocks
========

``core_clk`` (1.0 GHz) and ``ring_clk`` (200 MHz) are asynchronous in
functional mode. Each enters on M7 at the centre of the north edge and
drives a tree of its own inside the block. The latency from the clock pin to
the register clock pins, with the sign-off derates of the corner and no port
driver, is given below in ps. Latency is taken midway between early and late,
and the skew is the spread between the earliest and the latest clock pin (run
r10).

====== ========= ========== ===== ===== ===== =====
Corner Clock     Clock pins Min   Mean  Max   Skew
====== ========= ========== ===== ===== ===== =====
SS     core_clk  7,523      262   314   357   95
SS     ring_clk  424        116   140   155   39
TT     core_clk  7,523      193   233   264   71
TT     ring_clk  424        85    103   114   29
FF     core_clk  7,523      156   191   215   58
FF     ring_clk  424        69    84    93    24
====== ========= ========== ===== ===== ===== =====

The ``ring_clk`` pins include the six lockup latches of section 8, which set
its latest arrival at every corner (``scan_lockup_4``). Its flip-flops arrive
in two groups at SS, 110 of them from 116 to 125 ps and 308 from 140 to
151 ps (run r10).

The registers that the ports reach are held to 50 ps from their clock's mean
at SS, the sign-off limit for ``core_clk`` (PCU Design Specification, section
9.2). In run r10 the 1,270 port registers of ``core_clk`` lie up to 42.9 ps
from the mean at SS, 30.7 ps at TT and 24.1 ps at FF, and none is over the
limit. The latest at every corner is the PHV input register
``u_input.s1_phv[732]``, which is also the latest ``core_clk`` register of the
table above. The 172 port registers of ``ring_clk`` lie within 23.5 ps of
their mean at SS, 17.7 ps at TT and 15.1 ps at FF, against a sign-off limit
of 250 ps (run r10). Sign-off takes these arrivals with a
``BUFx4_ASAP7_75t_R`` driving the clock port, which puts them about 5 ps (FF)
to 11 ps (SS) later than the latencies of the table above (run r10).

The timing models carry this latency as clock tree arcs and count it into
their clock-to-output and setup arcs. OpenSTA takes it out again while a
clock is ideal, and the top times the copies correctly only with propagated
clocks. With the TT model in a test top, ``out_valid`` came 323 ps after the
clock edge with a propagated clock, 24 ps with an ideal one, and 266 ps with
an ideal one and the mean latency set on the block's clock pin. These three
figures come from run r05, and run r10 did not measure them again. The r10
TT model gives ``out_valid`` 334.2 ps after the clock edge at the block's
pin with 5 fF of load (run r10).

In shift mode the tester drives both clock pins at 100 MHz, in phase. Six of
the twelve scan chains start in the ring domain and pass to the core domain
through a lockup latch (``scan_lockup_4`` to ``scan_lockup_9``, ``DLLx1`` or
``DLLx2`` cells). The latch is clocked by the ring clock and open while it is
low. The shifted bit crosses on the falling edge and is taken by the next
rising edge of the core clock. This holds only while the two clocks reach
the block in phase. Shift mode met setup and hold at all three corners, with a
worst setup slack of +491.6 ps at SS and a worst hold slack of +4.3 ps at FF
(run r10).

5 Resets
========

``core_rst_n`` and ``ring_rst_n`` are asynchronous at the pins and active
low. Each is synchronized in both domains, as listed below, and acts
synchronously after its synchronizer.

============== ======== ====== ============================ ============================================
Reset          Domain   Stages Synchronizer                 Effect
============== ======== ====== ============================ ============================================
``core_rst_n`` core_clk 3      ``u_reset.u_core_sync``      core reset from the 4th edge after the pin
                                                            falls (5th if the first stage resolves late)
``core_rst_n`` ring_clk 2      ``u_reset.u_ring_core_sync`` core domain seen in reset by the ring node
``ring_rst_n`` ring_clk 2      ``u_reset.u_ring_sync``      ring reset
``ring_rst_n`` core_clk 3      ``u_reset.u_core_ring_sync`` ring domain seen in reset by the core
============== ======== ====== ============================ ============================================

The top must keep the rules below.

- Every reset pulse lasts at least 100 ns at the pins. The two pulses of a
  joint reset overlap for at least 100 ns. A shorter overlap is not allowed,
  since the core domain may then take the resets as joint while the ring
  domain does not.
- ``ring_rst_n`` is ring-wide. The ring master asserts it at every node
  together, sends nothing while it is asserted, and waits at least four
  ``ring_clk`` cycles (20 ns) after release at every node before it sends.
- A joint reset clears the active-version register, the written masks, the
  error counters and all 128 words of all eight memories. The memory clear
  takes 128 ``core_clk`` cycles after the core reset ends, with
  ``phv_ready`` low, and ``phv_ready`` rises within 140 cycles after
  ``core_rst_n`` rises. After a core reset alone it rises by the 6th edge.

The reset paths are bounded to 1.0 ns from the pin to the first
synchronizer stage and carry no hold check. The top's reset nets therefore
need no balancing against the clocks.

6 Port Budgets
==============

6.1 Functional mode
-------------------

Port delays count from the clock's arrival at a reference register whose
latency lies near the clock's mean (section 6.2). The budgets are listed
below.

============================================= ======== ========= ==========
Ports                                         Clock    Input, ps Output, ps
============================================= ======== ========= ==========
``phv_data``, ``phv_program``, ``phv_valid``  core_clk 0 to 400  \-
``phv_ready``, ``out_*``                      core_clk \-        0 to 450
``scan_in``, ``scan_out``                     core_clk 0 to 400  0 to 400
``ring_in_valid``, ``ring_in_data``           ring_clk 0 to 2500 \-
``ring_out_valid``, ``ring_out_data``         ring_clk \-        0 to 2500
============================================= ======== ========= ==========

An input budget is the latest arrival after the clock edge, and an output
budget is the time left to the top before the next edge. ``scan_enable`` is
low throughout functional operation, and the functional mode holds it there.
A scan test switches it between shift and capture, and section 8 gives its
budget. The block's
sign-off timing drives every input with a ``BUFx4_ASAP7_75t_R`` and loads
every output with 5 fF. Transitions at the pins must stay within 80 ps on
signals and 50 ps on the clocks.

Measured from the clock edge at the block's clock pin, the PHV and the
program ID must therefore arrive within 714 ps at SS, 633 ps at TT and
590 ps at FF, and ``ring_in_*`` within 2,640, 2,602 and 2,582 ps (run r10).
These figures add the input budget to the latency of the reference register
at each corner.

6.2 Constraints for the top
---------------------------

``pcu_top.sdc`` holds the block's clocks, functional mode, port budgets and
exceptions as a standalone file, with no sign-off helper and no environment
variables. It is generated by evaluation. ``flow/views/top_sdc.py`` takes
the flow's functional constraints as OpenSTA reads them at SS on the routed
block (``write_sdc``), keeps the clocks, case analysis, port delays and
exceptions, and writes each exception with its reason. ``make views`` reads
the file back alone and requires the same commands as the flow's at SS, and
at TT and FF apart from the reference registers. The top's reference
register must arrive within 5 ps of the one that the block's constraints
take at each corner.

The port delays keep their ``-reference_pin``, the register whose latency
lies nearest the clock's mean at SS. The reference registers of run r10 and
their offsets from the clock's mean are listed below, in ps.

======== ==================================== ==== ==== ====
Clock    Reference register                   SS   TT   FF
======== ==================================== ==== ==== ====
core_clk ``u_input.s1_program_one_hot[7]``    0.0  -0.2 -0.7
ring_clk ``u_agent.u_node.held_word[22]``     0.5  -1.2 -2.2
======== ==================================== ==== ==== ====

In run r10 the check passed, with a largest difference of 2.5 ps
(``ring_clk`` at FF) between the top's reference and the block's. Derates,
port loads and transition limits are left out of the file, since the top
sets its own.

The exceptions are the ones listed below, each with the reason it carries in
the file.

==================================================== ================================================
Exception                                            Reason
==================================================== ================================================
1.0 ns max delay, core_clk to ring_clk and back      crossings end on synchronizers or on data held
                                                     until its toggle has crossed
No hold check, core_clk to ring_clk and back         the same crossings, sampled only through a
                                                     synchronizer or after one
1.0 ns max delay from ``core_rst_n``, ``ring_rst_n`` asynchronous resets, synchronized in each domain
No hold check from ``core_rst_n``, ``ring_rst_n``    the same resets
==================================================== ================================================

7 Timing Models
===============

Each model is written by ``write_timing_model`` in an OpenROAD session with
one corner loaded, from the routed database and its SPEF. The functional
constraints are read without port drivers, since the tool would count a
driver into every arc. The four models of run r10 are listed below.

================= ================== ================================= ============
Model             Corner             Derates in the model              Parasitics
================= ================== ================================= ============
``pcu_SS_aged``   SS, 0.63 V, 100 C  aging only, delay tables x 1.04   ``pcu.spef``
``pcu_SS_fresh``  SS, 0.63 V, 100 C  none                              ``pcu.spef``
``pcu_TT``        TT, 0.70 V, 25 C   none                              ``pcu.spef``
``pcu_FF``        FF, 0.77 V, 0 C    none                              ``pcu.spef``
================= ================== ================================= ============

``write_timing_model`` sets the derates, port delays and port loads aside
and leaves the clock uncertainty out. Each model is therefore the nominal
timing of its corner. The aged model is read from copies of the SS cell and
memory libraries whose delay tables are multiplied by 1.04, the aging part of
the SS late derate (1.09 against 1.05, and 1.14 against 1.10 on the
memories). The kit has a single extraction corner, and ``pcu.spef`` serves
all four models. Each output has one clock-to-output arc, the late one.

``make views`` compares each model with the block's timing at the same
corner on 16 sample ports of the four interfaces, for 128 figures in all.
In run r10 the comparison passed. One port of each interface is listed below
for every model (run r10). Setup and hold are the constraints at the port
against the clock edge at the block's clock pin, and delays run from that
edge to the port with 5 fF of load, in ps. Nominal is the block without
derates or clock uncertainty, and sign-off is the block with them, both
without port drivers.

========= ===================== ============ ====== ======= ======== ==============
Model     Port                  Figure       Model  Nominal Sign-off Model less
                                                                     sign-off
========= ===================== ============ ====== ======= ======== ==============
SS_aged   ``phv_data[0]``       setup        -121.0 -121.0  -53.6    -67.4
SS_aged   ``phv_data[0]``       hold         193.5  193.5   231.1    -37.7
SS_aged   ``out_key_a[0]``      delay, late  475.8  461.2   483.1    -7.3
SS_aged   ``out_key_a[0]``      delay, early 468.5  434.0   397.0    +71.5
SS_aged   ``ring_in_data[84]``  setup        -2.4   -2.4    165.9    -168.3
SS_aged   ``ring_in_data[84]``  hold         45.3   45.3    69.5     -24.2
SS_aged   ``ring_out_data[84]`` delay, late  303.2  289.6   303.4    -0.2
SS_aged   ``ring_out_data[84]`` delay, early 295.6  271.2   248.3    +47.3
SS_fresh  ``phv_data[0]``       setup        -116.4 -116.4  -60.9    -55.5
SS_fresh  ``phv_data[0]``       hold         186.7  186.7   219.0    -32.3
SS_fresh  ``out_key_a[0]``      delay, late  458.1  444.1   466.3    -8.2
SS_fresh  ``out_key_a[0]``      delay, early 451.1  417.9   397.0    +54.1
SS_fresh  ``ring_in_data[84]``  setup        -1.9   -1.9    161.1    -163.1
SS_fresh  ``ring_in_data[84]``  hold         43.7   43.7    64.2     -20.5
SS_fresh  ``ring_out_data[84]`` delay, late  292.1  279.1   293.1    -0.9
SS_fresh  ``ring_out_data[84]`` delay, early 284.9  261.4   248.3    +36.6
TT        ``phv_data[0]``       setup        -104.5 -104.5  -56.0    -48.5
TT        ``phv_data[0]``       hold         148.4  148.4   174.3    -26.0
TT        ``out_key_a[0]``      delay, late  334.2  325.1   341.4    -7.1
TT        ``out_key_a[0]``      delay, early 332.6  310.4   294.9    +37.8
TT        ``ring_in_data[84]``  setup        -13.3  -13.3   146.2    -159.4
TT        ``ring_in_data[84]``  hold         39.0   39.0    56.1     -17.1
TT        ``ring_out_data[84]`` delay, late  210.7  202.2   212.3    -1.6
TT        ``ring_out_data[84]`` delay, early 207.9  191.5   181.9    +26.0
FF        ``phv_data[0]``       setup        -97.3  -97.3   -52.6    -44.7
FF        ``phv_data[0]``       hold         125.4  125.4   147.8    -22.4
FF        ``out_key_a[0]``      delay, late  265.1  258.9   271.8    -6.7
FF        ``out_key_a[0]``      delay, early 264.9  248.2   235.8    +29.1
FF        ``ring_in_data[84]``  setup        -18.5  -18.5   138.9    -157.4
FF        ``ring_in_data[84]``  hold         38.5   38.5    54.1     -15.6
FF        ``ring_out_data[84]`` delay, late  164.8  158.8   166.7    -1.9
FF        ``ring_out_data[84]`` delay, early 163.9  151.9   144.3    +19.5
========= ===================== ============ ====== ======= ======== ==============

Against the nominal timing of the block, all setup and hold figures of the
models agree within 0.1 ps over the 16 sample ports. The late delays come out
3.8 to 14.7 ps higher, because the model loads each output driver with a
lumped capacitance, and the early delays 11.4 to 34.4 ps higher, because the
model has only the late arc (run r10).

Against the block's sign-off timing, the models leave out its clock
uncertainty (30 ps setup on core_clk, 150 ps on ring_clk, 8 ps hold) and its
OCV of 5% on its internal paths. The top applies the uncertainty in its
constraints, but a cell delay derate of the top does not reach the OCV part,
since the constraints are check arcs. Over the 16 sample ports and all four
models, the top must therefore keep, beyond its uncertainty, 37.4 ps of setup
margin at the PHV inputs and 18.7 ps at the ring inputs, both set by the
aged SS model (run r10). At FF, the hold corner of the PCU Design
Specification, section 2, the top must keep 14.4 ps of hold margin at the
PHV inputs and 7.8 ps at the ring inputs (run r10). The late delays are
covered by the top's late cell derate on the models. The early delays matter
most, since the top reads hold on paths from the block's outputs with the
late clock-to-output. At FF this is up to 29.1 ps too late on the outputs to
the match engine (worst at ``out_key_a[0]`` and ``out_valid``) and 19.7 ps on
the ring outputs, and the top must keep that much hold margin on those paths
(run r10). With the aged SS model the same four hold margins grow to 29.7,
16.8, 71.5 and 48.2 ps (run r10). The figures of all sample ports are in
``work/model_compare.rst`` of the views.

8 Scan Chains
=============

All 7,941 flip-flops lie on 12 chains, each from ``scan_in[n]`` to
``scan_out[n]`` and stitched by placement. The chains are listed below (run
r10).

======= ============ ============================ ======================
Chains  Flip-flops   Clocks                       Lockup latch
======= ============ ============================ ======================
0 to 3  662 each     core_clk                     none
4       662          ring_clk (193), core_clk     ``DLLx2``, one
5       662          ring_clk (141), core_clk     ``DLLx2``, one
6       662          ring_clk (38), core_clk      ``DLLx1``, one
7       662          ring_clk (7), core_clk       ``DLLx2``, one
8       662          ring_clk (28), core_clk      ``DLLx2``, one
9       661          ring_clk (11), core_clk      ``DLLx1``, one
10, 11  661 each     core_clk                     none
======= ============ ============================ ======================

The figure after ``ring_clk`` is the number of ring-domain flip-flops at the
head of the chain, ahead of its lockup latch ``scan_lockup_n``. Shift mode has
``scan_enable`` at 1 and both clocks at 100 MHz in phase (section 4). Each
flip-flop passes on its inverted output, and a bit that has passed n
flip-flops leaves inverted n times. The clock gates are transparent while
``scan_enable`` is 1. In shift mode every port has 4.0 ns each way, 40% of
the period. That includes ``scan_enable``, which shift mode times from its
pin through its buffer tree to every scan flip-flop and clock gate, with
capture paths at the tester's clock as well. ``pcu_scan.csv`` gives every chain element in shift order with
its cell and clock. It is traced in the routed database, includes the
lockup latches and skips the port and hold buffers. No chain ends on the
first stage of a synchronizer (run r10).

9 Power
=======

The supply pins are straps of 1.6 um on M9 and M8, given as pins in the
abstract. The top connects its grid to them on M9. They are listed below
(run r10).

===== ===== ====== ============================================ ==========
Net   Layer Straps Place                                        Direction
===== ===== ====== ============================================ ==========
VSS   M9    9      west edges at x = 7.52 + k x 21.6 um         vertical
VDD   M9    9      west edges at x = 18.32 + k x 21.6 um        vertical
VDD   M8    18     lower edges at y = 5.372 to 97.172 um        horizontal
VSS   M8    18     lower edges at y = 2.672 to 94.472 um        horizontal
===== ===== ====== ============================================ ==========

The M9 straps run from y = 2.151 to 99.099 um, and the M8 straps of each net
lie 5.4 um apart (run r10).

The block's share of the static IR-drop limit is 2% of 0.7 V (14 mV) per
rail, measured from its M9 pins. The top's own drop from its bumps to those
pins adds to it. In run r10 the block dropped 0.99% (6.9 mV) on VDD and
1.02% (7.2 mV) on VSS, both at clock buffers of the align stage
(``clkbuf_2_3_0_u_align.s4_clk`` and ``clkbuf_4_5__f_u_align.s3_clk``). The
limit is met with 6.8 mV to spare on VSS. These figures are estimates, since
each memory is counted at an assumed 2.5 mW.

On the workload run of the bench at TT in functional mode, the block takes
78.4 mW (run r10), of which 42.6 mW is the memories' share. Both figures are
estimates, since the memory power rests on the assumed 2.5 mW per memory
and its typical-only view. The activity comes from a simulation without cell
delays, and glitch power is left out. 48 copies then take about 3.8 W, also
an estimate.

10 Hand-off Views
=================

``make views`` writes the views below from the routed database into
``build/views``, together with ``README.txt``, which lists each file's size,
the model margins, the clock latencies and the results of the checks.

=================== =============================================================
File                Content
=================== =============================================================
pcu.gds             layout, filled, merged with the kit's cell layouts
pcu.lef             abstract: signal pins as placed, supply straps on M8 and M9
                    as pins, obstructions on M1 to M7
pcu_SS_aged.lib     timing model at SS, aged
pcu_SS_fresh.lib    timing model at SS, fresh
pcu_TT.lib          timing model at TT
pcu_FF.lib          timing model at FF
pcu.v               netlist of the routed block with its scan chains, every cell
pcu_logic.v         the same without fillers, taps and decaps
pcu.spef            parasitics of the routed block, the kit's one corner
pcu_top.sdc         functional constraints for the top, standalone
pcu_pins.csv        pin order view, with bus and bit of every pin
pcu_scan.csv        scan chains in shift order
=================== =============================================================

In run r10 ``make views`` wrote all views in the table and ``README.txt``,
and every check of the views passed.

The kit ships ``fakeram7_128x64`` as an empty layout stub, and ``pcu.gds``
keeps the eight memories as references to a cell without shapes (run r10).
The memory's layout must be merged at the top from its own source before the
chip's GDS is complete. The memory's timing view is typical only, and every
block figure on a path through a memory is an estimate. No arc of the models
passes through a memory, since every interface path starts or ends at a
register.

``make views`` stops when a view is missing or empty, or when one of its
checks fails. The checks cover the abstract against the placed pins and
straps, the pin order against the specification, the top's constraints read
back alone, the models against the block's timing and the GDS against the
memory stubs.

11 Host Software
================

The host reaches each copy over the configuration ring, as laid down in the
PCU Interface Specification, sections 4 to 7. It uses the commands as
listed below.

============ ======================================================================
Command      Use
============ ======================================================================
STATUS       any time, answered in the ring domain. Page 0 is the last READ or
             READ_REG result, page 1 the flags and last outcome. data[1] clears
             ABORTED.
WRITE        one word of a program's inactive copy, encoded by the block. Sets the
             word's bit of the program's written mask.
WRITE_RAW    as WRITE, but the 64 bits are written unencoded, as given.
READ         one stored word of either copy, with its decode status.
READ_REG     counters, active-version bits or a written mask.
ACTIVATE     swaps a program to its other copy once all eight words are written.
============ ======================================================================

The host keeps one command outstanding per node and sends the next only
after ACCEPTED, retrying a command answered BUSY or NOT_READY. A program is
updated by writing all eight words of its inactive copy and then sending
ACTIVATE. ACTIVATE is refused as INCOMPLETE while any word is missing since
the last swap or the last reset. After STATUS reports ABORTED, the host
reads the state it needs and writes all eight words again before ACTIVATE.
A configuration write costs at most one packet slot in 64 under unbroken
traffic, and a STATUS sampled 30 ``ring_clk`` cycles or more after the
edge at which its ACCEPTED reply leaves the node shows its outcome.
