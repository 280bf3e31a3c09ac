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
and sits directly above the match engine of its stage. This document gives
the top what it needs to place, connect and sign off the copies. Port
behaviour is defined in the PCU Interface Specification and the
implementation in the PCU Design Specification.

Figures measured on a layout name the run that made them. They come from
run r06, the final run of the closure, except for the test-top figures of
section 4, which r06 did not measure again and which keep run r05. Figures
without a run are targets of the specifications and hold for every run.
Before r08 the best routed database was variant vt7, the r06 block with 159
drivers taken to their SLVT twins by the threshold swap of the routed
block, which leaves footprints and wires as they are. Its sign-off run
read the same setup, hold, skew and IR figures as r06 and fewer signal
transition misses; the views and the figures of these notes were not
written again from it. The release run r07 (runs/r07_release.rst) failed
sign-off and is not used here. The later release run r08
(runs/r08_release.rst) is the best routed database since: it failed
sign-off only on port-register skew and on four signal pins at SS, and
its views passed their checks when run by hand. These notes were not yet
rewritten from r08, so their figures remain those of r06.

The block is not signed off. The sign-off verdict of run r06 is OPEN, not
PASS, because its failures are held on the pending list
(``signoff/pending``) and not fixed. Routing, DRC, LVS and the IR drop
pass. The DRC deck ran on 47 of the die's 231 windows, and LVS traced the
metal to the cell pins without extracting devices, since the kit has no
LVS deck. Still open are 146 signal pins over the 80 ps transition limit
at SS (worst 96.5 ps), 19 at TT and 22 at FF (63, none and 22 on vt7),
and a clock transition of 62.1 ps at TT at one ``ring_clk`` register
against 50 ps. The project's own
checks fail on the same ``ring_clk`` branch (74.0 ps at SS at its leaf
buffer inputs) and on upper clock nets with wire off M6 and M7.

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

The abstract (``pcu.lef``) obstructs M1 to M7 from x = 3.941 to 198.713 um
over the full height (run r06), so the top routes no signal across a copy.
The strips of 3.9 um at the west edge and 4.3 um at the east edge are free
on every layer. M8 and M9 carry only the block's supply straps, which the
abstract gives as pins, and are otherwise free for the top.

3 Pins
======

3.1 South edge
--------------

The south edge holds the 1,188 pins of the match engine interface, spread
evenly over the core width at 0.164 um on average. They alternate between
M5 and M3, starting with M5 at the west end. An M5 pin is 0.024 um wide and
0.168 um deep, an M3 pin 0.018 um wide and 0.074 um deep. The buses are
listed below from west to east, with bit 0 of each bus to the west (run
r06).

================= ====== ============ ================== ========
Port              Width  Positions    x, um              Layers
================= ====== ============ ================== ========
``phv_data``      768    0 to 767     4.380 to 129.861   M5, M3
``phv_valid``     1      768          130.044            M5
``phv_ready``     1      769          130.221            M3
``phv_program``   6      770 to 775   130.380 to 131.193 M3, M5
``out_key_a``     128    776 to 903   131.340 to 152.109 M3, M5
``out_key_b``     128    904 to 1031  152.268 to 173.061 M3, M5
``out_addr_a``    20     1032 to 1051 173.244 to 176.337 M3, M5
``out_addr_b``    20     1052 to 1071 176.508 to 179.613 M3, M5
``out_microcode`` 114    1072 to 1185 179.772 to 198.261 M3, M5
``out_valid``     1      1186         198.444            M5
``out_ecc_error`` 1      1187         198.585            M3
================= ====== ============ ================== ========

``pcu_pins.csv`` gives every pin with its edge, position, bus, bit, layer
and centre. It is written from the routed database and checked against the
order stated in the PCU Design Specification, section 7.3, so a layout that
breaks that order stops ``make views``.

3.2 North edge
--------------

The north edge holds the ring, clock, reset and scan pins, all on M5 except
the two clocks on M7. The groups are listed below from west to east (run
r06).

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
drives a tree of its own inside the block. The latency from the clock pin
to the registers, with the sign-off derates and no port driver, is given
below in ps. Latency is taken midway between early and late, and the skew is
the spread between the earliest and the latest register (run r06).

====== ========= ===== ===== ===== =====
Corner Clock     Min   Mean  Max   Skew
====== ========= ===== ===== ===== =====
SS     core_clk  279   328   406   127
SS     ring_clk  115   135   153   38
TT     core_clk  206   243   304   97
TT     ring_clk  87    102   115   28
FF     core_clk  168   199   251   83
FF     ring_clk  70    85    99    29
====== ========= ===== ===== ===== =====

The registers that the ports reach lie closer together. The 1,270 of
core_clk lie at most 44.9 ps from their own mean at SS, 31.6 ps at TT and
26.6 ps at FF, within the 50 ps that sign-off allows, and the 172 of
ring_clk lie within 14.1 ps of theirs (run r06).

The timing models carry this latency as clock tree arcs and count it into
their clock-to-output and setup arcs. OpenSTA takes it out again while a
clock is ideal, so the top times the copies correctly only with propagated
clocks. With the TT model in a test top, ``out_valid`` came 323 ps after the
clock edge with a propagated clock, 24 ps with an ideal one, and 266 ps with
an ideal one and the mean latency set on the block's clock pin (run r05, not
measured again in run r06).

In shift mode the tester drives both clock pins at 100 MHz, in phase. Six of
the twelve scan chains start in the ring domain and pass to the core domain
through a lockup latch (``scan_lockup_N``, a ``DLLx1`` or ``DLLx2`` cell).
The latch is clocked by the ring clock and open while it is low, so the
shifted bit crosses on the falling edge and is taken by the next rising edge
of the core clock. This holds only while the two clocks reach the block in
phase.

5 Resets
========

``core_rst_n`` and ``ring_rst_n`` are asynchronous at the pins and active
low. Each is synchronized in both domains, as listed below, and acts
synchronously after its synchronizer.

================ ============ ========= =========================================
Reset            Domain       Stages    Effect
================ ============ ========= =========================================
``core_rst_n``   core_clk     3         core reset from the 4th edge after the pin
                                        falls (5th if the first stage resolves late)
``core_rst_n``   ring_clk     2         core domain seen in reset by the ring node
``ring_rst_n``   ring_clk     2         ring reset
``ring_rst_n``   core_clk     3         ring domain seen in reset by the core
================ ============ ========= =========================================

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
synchronizer stage and carry no hold check, so the top's reset nets need no
balancing against the clocks.

6 Port Budgets
==============

6.1 Functional mode
-------------------

Port delays count from the mean clock arrival at the block's registers, as
given in section 4. The budgets are listed below.

=================================== ========= ============ ============
Ports                               Clock     Input, ps    Output, ps
=================================== ========= ============ ============
``phv_data``, ``phv_program``,      core_clk  0 to 400     \-
``phv_valid``
``phv_ready``, ``out_*``            core_clk  \-           0 to 450
``scan_in``, ``scan_enable``,       core_clk  0 to 400     0 to 400
``scan_out``
``ring_in_valid``, ``ring_in_data`` ring_clk  0 to 2500    \-
``ring_out_valid``,                 ring_clk  \-           0 to 2500
``ring_out_data``
=================================== ========= ============ ============

An input budget is the latest arrival after the clock edge, and an output
budget is the time left to the top before the next edge. The block was
signed off with a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on
every output. Transitions at the pins must stay within 80 ps on signals and
50 ps on the clocks.

Measured from the clock edge at the block's own clock pin, the PHV and the
program ID must therefore arrive within 728 ps at SS, 643 ps at TT and
599 ps at FF (run r06), and ``ring_in_*`` within 2,635, 2,602 and 2,585 ps.

6.2 Constraints for the top
---------------------------

``pcu_top.sdc`` holds the block's clocks, functional mode, port budgets and
exceptions as a standalone file, with no sign-off helper and no environment
variables. It is generated by evaluation. ``flow/views/top_sdc.py`` takes
the flow's functional constraints as OpenSTA reads them at SS on the routed
block (``write_sdc``), keeps the clocks, case analysis, port delays and
exceptions, and writes each exception with its reason. ``make views`` reads
the file back alone and requires the same commands as the flow's at SS, and
at TT and FF apart from the reference registers.

The port delays keep their ``-reference_pin``, the register whose latency
lies nearest the clock's mean at SS (``u_input.s1_phv[749]$_DFF_P_`` for
core_clk, ``u_agent.u_node.arrival[40]$_DFF_P_`` for ring_clk). At TT and FF
these lie within 2.6 ps of the mean (run r06). Derates, port loads and
transition limits are left out, since the top sets its own.

The exceptions are the ones listed below, each with the reason it carries in
the file.

===================================== ==================================================
Exception                             Reason
===================================== ==================================================
1.0 ns max delay, core_clk to         crossings end on synchronizers or on data held
ring_clk and back, no hold check      until its toggle has crossed
1.0 ns max delay from ``core_rst_n``  asynchronous resets, synchronized in each domain
and ``ring_rst_n``, no hold check
===================================== ==================================================

7 Timing Models
===============

Each model is written by ``write_timing_model`` in an OpenROAD session with
one corner loaded, from the routed database and its SPEF. The functional
constraints are read without port drivers, since the tool would count a
driver into every arc. The four models are listed below.

================= ====================== ================================ ============
Model             Corner                 Cell delays                      Parasitics
================= ====================== ================================ ============
``pcu_SS_aged``   SS, 0.63 V, 100 C      nominal, aged by 4%              ``pcu.spef``
``pcu_SS_fresh``  SS, 0.63 V, 100 C      nominal                          ``pcu.spef``
``pcu_TT``        TT, 0.70 V, 25 C       nominal                          ``pcu.spef``
``pcu_FF``        FF, 0.77 V, 0 C        nominal                          ``pcu.spef``
================= ====================== ================================ ============

``write_timing_model`` sets the derates, port delays and port loads aside
and leaves the clock uncertainty out, so every model is the nominal timing
of its corner. The aged model is therefore read from copies of the SS cell
and memory libraries whose delay tables are multiplied by 1.04, the aging
part of the SS late derate (1.09 against 1.05, and 1.14 against 1.10 on the
memories). The kit has a single extraction corner, so ``pcu.spef`` serves
all four models. Each output has one clock-to-output arc, the late one.

``make views`` compares each model with the block's own timing at the same
corner on sample ports of each interface. Against the block's nominal
timing, every setup and hold constraint of the models agrees within 0.1 ps,
and the late delays come out 4 to 15 ps higher, because the model loads each
output driver with a lumped capacitance (run r06). Against the block's
sign-off timing, the models leave out the margins below, in ps, as the worst
over the sample ports and both edges (run r06).

========= ========= ===== ==== ============ =============
Model     Interface Setup Hold Delay, late  Delay, early
========= ========= ===== ==== ============ =============
SS_aged   phv_in    70.8  40.9 \-           \-
SS_aged   keys_out  \-    \-   16.8         78.5
SS_aged   ring_in   167.9 25.7 \-           \-
SS_aged   ring_out  \-    \-   4.0          55.1
SS_fresh  phv_in    59.7  34.4 \-           \-
SS_fresh  keys_out  \-    \-   17.6         59.3
SS_fresh  ring_in   163.0 21.3 \-           \-
SS_fresh  ring_out  \-    \-   4.8          41.2
TT        phv_in    52.0  27.5 \-           \-
TT        keys_out  \-    \-   13.9         41.2
TT        ring_in   159.5 17.9 \-           \-
TT        ring_out  \-    \-   4.2          28.8
FF        phv_in    47.7  23.6 \-           \-
FF        keys_out  \-    \-   11.8         31.8
FF        ring_in   157.8 16.1 \-           \-
FF        ring_out  \-    \-   4.4          21.8
========= ========= ===== ==== ============ =============

The setup and hold margins hold the block's clock uncertainty (30 ps setup
on core_clk, 150 ps on ring_clk, 8 ps hold), which the top applies in its
own constraints, and the block's OCV of 5% on its internal paths, which a
cell delay derate of the top does not reach, since the constraints are check
arcs. Beyond its own uncertainty, the top must therefore keep 41 ps of setup
margin at the PHV inputs and 18 ps at the ring inputs at SS with aging, and
16 ps of hold margin at the PHV inputs at FF. The late delays are covered by
the top's late cell derate on the models. The early delays matter most: the
top reads hold on paths from the block's outputs with the late
clock-to-output, 32 ps too late at FF on the key outputs and 22 ps on the
ring outputs, so it must keep that much hold margin on those paths (run
r06). The full table is ``work/model_compare.rst`` of the views.

8 Scan Chains
=============

All 7,941 flip-flops lie on 12 chains, each from ``scan_in[n]`` to
``scan_out[n]`` and stitched by placement. The chains are listed below (run
r06).

======= ============ ========================= ==============
Chains  Flip-flops   Clocks                    Lockup latch
======= ============ ========================= ==============
0 to 3  662 each     core_clk                  none
4 to 8  662 each     ring_clk, then core_clk   one
9       661          ring_clk, then core_clk   one
10, 11  661 each     core_clk                  none
======= ============ ========================= ==============

Shift mode has ``scan_enable`` at 1 and both clocks at 100 MHz in phase
(section 4). Each flip-flop passes on its inverted output, so a bit that
has passed n flip-flops leaves inverted n times. The clock gates are
transparent while ``scan_enable`` is 1. In shift mode every port has 4.0 ns
each way, 40% of the period. ``pcu_scan.csv`` gives every chain element in
shift order with its cell and clock. It is traced in the routed database, so
it includes the lockup latches and skips the port and hold buffers. No
chain ends on the first stage of a synchronizer.

9 Power
=======

The supply pins are straps of 1.6 um on M9 and M8, given as pins in the
abstract. The top connects its grid to them on M9. They are listed below
(run r06).

===== ===== ====== ============================================ ==========
Net   Layer Straps Place                                        Direction
===== ===== ====== ============================================ ==========
VSS   M9    9      west edges at x = 7.52 + k x 21.6 um         vertical
VDD   M9    9      west edges at x = 18.32 + k x 21.6 um        vertical
VDD   M8    18     lower edges at y = 5.372 to 97.172 um        horizontal
VSS   M8    18     lower edges at y = 2.672 to 94.472 um        horizontal
===== ===== ====== ============================================ ==========

The M9 straps run from y = 2.151 to 99.099 um, and the M8 straps of each net
lie 5.4 um apart.

The block's share of the static IR-drop limit is 2% of 0.7 V (14 mV) per
rail, measured from its M9 pins. The top's own drop from its bumps to those
pins adds to it. In run r06 the block dropped 1.92% (13.4 mV) on VDD and
1.14% (8.0 mV) on VSS, both at clock leaf buffers of the align stage, so
the limit is met with 0.6 mV to spare on VDD. This is an estimate, since
each memory is counted at an assumed 2.5 mW.

On the workload run at TT the block takes 79.4 mW (run r06), of which
42.6 mW is the memories' share. Both are estimates, since the memory power
is assumed and its timing view is typical only. 48 copies then take about
3.8 W, also an estimate.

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

The kit ships ``fakeram7_128x64`` as an empty layout stub, so ``pcu.gds``
keeps the eight memories as references to a cell without shapes. The
memory's layout must be merged at the top from its own source before the
chip's GDS is complete. The memory's timing view is typical only, so every
block figure on a path through a memory is an estimate. No arc of the
models passes through a memory, since every interface path starts or ends
at a register.

``make views`` stops when a view is missing or empty, or when one of its
checks fails: the abstract against the placed pins and straps, the pin order
against the specification, the top's constraints read back alone, the
models against the block's timing and the GDS against the memory stubs.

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
traffic, and its outcome returns within 30 ``ring_clk`` cycles of its
ACCEPTED reply.
