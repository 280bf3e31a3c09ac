.. ===========================================================================
.. specification.rst  Design specification of the PCU block
.. ===========================================================================

===============================
PCU Design Specification
===============================

1 Description
=============

The program-context unit (PCU) sits in each match-action stage of a 2.4 Tb/s
switch with four pipes of twelve stages, so the part holds 48 copies. For each
packet header vector (PHV) it looks up the active configuration of the
packet's program, builds two 128-bit match keys from PHV bytes, hashes each
key into a 20-bit table address and returns the keys, the addresses and a
114-bit microcode slice at a fixed latency of 9 core cycles. Up to 64 tenant
programs run at once, each with two configuration copies, so one tenant can be
updated and swapped atomically while the others keep running.

The block is one flat level, ``pcu``, implemented on ASAP7 with
OpenROAD-flow-scripts. It holds about 50,000 standard cells and eight
``fakeram7_128x64`` memories. The port behaviour is given in the PCU Interface
Specification, which is the reference for verification. This document gives
the implementation: units, pipeline, clocks, floorplan, power and timing
budgets.

2 Targets
=========

The block is built to the targets below. Each comes from the block's
requirements and is held in the locked sign-off limits.

============================== ==================================================
Item                           Target
============================== ==================================================
Throughput                     one PHV per core cycle, 1000 Mpps
Latency                        9 core cycles, PHV in to keys out, fixed
Core clock                     1.0 GHz at SS, 0.63 V, 100 C
Ring clock                     200 MHz, asynchronous to the core clock
Setup uncertainty              30 ps (core), 150 ps (ring)
Hold uncertainty               8 ps, both clocks, hold at FF with fresh cells
Aging derate                   extra 4% late on cell delays at SS, on 5% OCV
Transition limit               80 ps on signal nets, 50 ps on clock nets
Clock net layers               M6 and M7 from root to the last buffer level
Port budgets                   400 ps in (PHV, ID), 450 ps out, 2.5 ns ring
SLVT share                     at most 28% of cells
Starting utilization           48% of the core, cells and macros
Static IR drop                 2% per rail, 2.5 mW per macro
Scan                           12 balanced chains, shift at 100 MHz
Routing layers                 signals M1 to M7, power on M8 and M9
============================== ==================================================

Twelve 50GbE ports at 64-byte frames need 893 Mpps. The remaining 107 Mpps
at one PHV per cycle carry recirculation and configuration slots.

3 Units
=======

The RTL has one module per file. The units and their contents are listed
below.

========================= ======================== =====================================================
Unit                      Module                   Content
========================= ======================== =====================================================
Input stage               ``pcu_input``            S1 registers for PHV, program and valid, ``phv_ready``
Version select            ``pcu_version``          active-version register, version select, macro control
Configuration banks       ``pcu_config_bank``      eight memory wrappers, read registers, eight decoders
SEC-DED decoder           ``pcu_secded_decoder``   (64,57) syndrome, correction and flags
PHV alignment             ``pcu_align``            three 768-bit stages, each clock-gated by its valid
Key builder               ``pcu_key_builder``      two instances, 16 byte selectors of reach 96
Hash                      ``pcu_hash``             two instances, CRC-16 with seed, mask, add modulo 2^20
Output stage              ``pcu_output``           S9 registers, key and microcode delay lines
Ring agent                ``pcu_ring_agent``       wiring of the three ring modules below
Ring node                 ``pcu_ring_node``        ring registers, replies, STATUS, command issue, ABORTED
Ring executor             ``pcu_ring_executor``    command execution, slot guard, memory clear, counters
Written masks             ``pcu_ring_masks``       64 x 8 written masks behind 64 clock gates
SEC-DED encoder           ``pcu_secded_encoder``   (64,57) check bits for WRITE
Reset unit                ``pcu_reset``            reset synchronizers and joint-reset filters
Wrappers                  ``pcu_sram``,            memory, ICG and synchronizer cells
                          ``pcu_clock_gate``,
                          ``pcu_sync``
========================= ======================== =====================================================

``SELECTOR_REACH`` sets the size of the crossbar. It stays at the planned
96, so every selector reaches every PHV byte, because the block comes out
below the planned 50,000 cells even at that reach. The synthesis counts
behind that choice are in the run record on crossbar sizing.

4 Pipeline
==========

The pipeline below gives a latency of exactly 9 cycles. Stage Sn is the
register loaded at the end of cycle n-1, with the PHV accepted in cycle 0.

======= ========================================= ===================================
Stage   Registers                                 Work in the cycle before
======= ========================================= ===================================
S1      PHV, program (binary and one-hot), valid  pin to register
S2      memory address (inside the macros),       version select, address and enable
        alignment 1                               mux to all eight macros
S3      read data, 8 x 64, alignment 2            memory access
S4      corrected data 8 x 57, flags,             SEC-DED decode and correction
        alignment 3
S5      crossbar candidates, 2 per selector       byte index decode, first AND-OR level
S6      keys, 2 x 128                             second mux level, byte enable
S7      CRC, 2 x 16                               parallel CRC-16 with seed
S8      addresses, 2 x 20                         mask to size, add base
S9      output registers                          zeroing of idle outputs
======= ========================================= ===================================

The S1 to S2 path from the program register to the address pins of all eight
macros cannot be pipelined, because the specification fixes the macro address
in the cycle after the ID register. It is the longest wire path of the block
and sets the floorplan (section 7).

A ring access takes an idle slot, a cycle with no PHV in S1. The slot guard
makes one such slot after 64 busy cycles, so a configuration write costs at
most one packet slot in 64 under unbroken traffic.

5 Memories
==========

Each of the eight macros holds 128 words of 64 bits, addressed by
``{program, version}``. All eight are read together for every PHV, so one
packet always sees one version. The assignment is below.

====== ============================== ==================================
Macro  Instance                       Content
====== ============================== ==================================
0, 1   ``u_bank.u_key_a_layout0/1``   key A selectors 0 to 7, 8 to 15
2, 3   ``u_bank.u_key_b_layout0/1``   key B selectors 0 to 7, 8 to 15
4      ``u_bank.u_table_a``           table A base, size, seed, enable
5      ``u_bank.u_table_b``           table B parameters
6, 7   ``u_bank.u_microcode0/1``      microcode bits 0 to 56, 57 to 113
====== ============================== ==================================

The kit ships only an empty stub for this macro, so the project has its own
behavioural model. Its timing view is typical only, with 218 ps clock to
output and 50 ps setup and hold on every input.

6 Clocks, Resets and Modes
==========================

6.1 Clocks
----------

The clocks and their periods by mode are listed below.

============ ============ ============ ==========================================
Clock        func         shift        Relation
============ ============ ============ ==========================================
core_clk     1.0 ns       10 ns        main clock, north centre pin
ring_clk     5.0 ns       10 ns        asynchronous to core_clk in func
============ ============ ============ ==========================================

Data crosses between the clocks only in the ring agent, through the channels
below. Each crossing path is bounded to 1.0 ns by ``set_max_delay
-ignore_clock_latency`` with its hold check false, because the receiving side
samples it only through a synchronizer or after one.

====================== ============ ======== ================================
Signal                 From, to     Stages   Scheme
====================== ============ ======== ================================
command toggle         ring, core   3        synchronizer
command register       ring, core   \-       qualified by the command toggle
result toggle          core, ring   2        synchronizer
result register        core, ring   \-       qualified by the result toggle
core ready             core, ring   2        synchronizer
core_rst_n             pin, core    3        reset synchronizer
core_rst_n             pin, ring    2        reset synchronizer
ring_rst_n             pin, ring    2        reset synchronizer
ring_rst_n             pin, core    3        reset synchronizer
====================== ============ ======== ================================

6.2 Resets
----------

Every flip-flop in the block is a scan flip-flop without an asynchronous
reset, so each reset acts synchronously after its synchronizer. Control
registers are reset and data registers are not. Configuration state (the
active-version register and the memory contents) survives a reset of either
domain alone. A joint reset, recognized in each domain only after four
cycles in which both synchronized resets are asserted, clears it and starts a
128-cycle clear of all memories. The minimum reset length of 100 ns is derived
in the PCU Interface Specification, section 7.5.

6.3 Modes
---------

``func`` is the main mode with ``scan_enable`` at 0. ``shift`` is scan test
with both clocks at 100 MHz. It times ``scan_enable`` from its pin, since a
scan test switches it between shift and capture. All flip-flops are on 12
chains balanced to within one flip-flop, stitched by placement, with a lockup
latch where a chain passes from one clock to the other. No chain ends on the
first stage of a synchronizer. The clock gates are ICG cells whose test enable
is ``scan_enable``.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle twice as wide as it is high. Its core is sized so
that the standard cells and the macros of the synthesized netlist fill 48% of
it. The outline is fixed at RTL freeze: a die of 202.986 x 101.250 um
(20,552 um2) around a core of 194.346 x 96.930 um, held as a goal on the die
area in the sign-off configuration.

7.2 Macros
----------

The eight macros stand in one row against the north edge as four mirrored
pairs. The macro pins are all on one side edge on M4, so the two macros of a
pair face each other across a channel of about 12 um. The channel holds only
the pair's read registers and the hold buffers of the macro inputs. The
SEC-DED decoders and S4 registers are placed just south of the row. From west
to east the pairs are key A layout, key B layout, table A and B, and
microcode, so that each pair sits above the logic that uses its data. The ring
agent and the version register sit in the north centre between the second and
third pairs.

7.3 Pins
--------

Every wide interface is on the south edge. From west to east the order is
``phv_data`` bits 0 to 767, ``phv_valid``, ``phv_ready``, ``phv_program``,
``out_key_a``, ``out_key_b``, ``out_addr_a``, ``out_addr_b``,
``out_microcode``, ``out_valid`` and ``out_ecc_error``, with bit 0 of each bus
to the west. This is the match engine's pin order seen across the shared
edge, with the block placed unrotated above the match engine. The ring ports
sit near the centre of the north edge, with the clocks, resets and scan ports
beside them. Signals use M1 to M7, and M8 and M9 carry power only.

7.4 Placement regions
---------------------

The PHV input registers line the west two thirds of the south edge. The
alignment stages carry the PHV north into the crossbar, which fills the west
and centre of the core. The hash units sit east of the crossbar under the
table macros. The microcode delay line runs down the east side to its pins,
and the output registers line the east third of the south edge.

8 Power Grid
============

Standard-cell rails are on M1 and M2. Vertical M5 straps at a pitch of at most
20 um cover the logic, and a mesh on M8 (horizontal) and M9 (vertical) feeds
them, with the block's supply pins on M9. Each macro has its own M5 straps at
about 2 um pitch over its M4 supply stripes, and M8 crosses each macro at
least twice.

The macro grid is set by the drop limit. The limit is 2% of 0.7 V, or 14 mV.
A macro counted at 2.5 mW draws 3.6 mA per rail. Fed through one M5 strap of
0.12 um from M8 at both ends, the drop across the macro is about 37 mV, so
the macro needs about ten parallel feeds, which straps at 2 um pitch give with
margin. The macro figures rest on an assumed power, so the IR results are
estimates.

9 Clock Tree
============

``core_clk`` enters at the north centre. Its tree, from the root through the
last buffer level before the flip-flops, is routed on M6 and M7, and the leaf
nets use lower layers. Each macro clock pin (25 fF) has a leaf buffer of its
own, placed in its channel as part of the tree, so that its input net follows
the layer rule and its latency matches the S1 and S3 registers. ``ring_clk``
has a small tree in the ring agent's region under the same rule. The clock
transition limit of 50 ps applies at every pin of each tree at every corner,
and the tree is built to meet it at SS.

9.1 Pin Access Allowance
------------------------

Each upper clock net reaches its cell pins on M1 through a stack of
single-cut vias from M6. The stack needs short wires on M2 to M5, because
each via must land on a track of the layer above. Any longer wire of an
upper clock net below M6 is routing off the clock layers.

The step is the distance along a layer from the via below to the nearest
track of the layer above, taken on the worse side, since the nearer track
can be held by the stack of a neighbouring pin. Cells sit on the 0.054 um
site grid, so an M1 pin lies on an M3 track or halfway between two. The
pads are the metal of the kit's default vias beyond the via centres, along
the layer, and the area length is the minimum area divided by the width.
The table below gives the longest wire on each layer, the larger of the
step with both pads and the area length.

===== ========== ========= =========== ========= ========= =========== ============
Layer Direction  Pitch     First track Step      Pads      Area length Longest wire
===== ========== ========= =========== ========= ========= =========== ============
M1    vertical   0.036 um  0.009 um    \-        \-        \-          pin
M2    horizontal 0.036 um  0.045 um    0.018 um  0.028 um  0.037 um    0.046 um
M3    vertical   0.036 um  0.009 um    0.045 um  0.031 um  0.037 um    0.076 um
M4    horizontal 0.048 um  0.012 um    0.045 um  0.043 um  0.083 um    0.088 um
M5    vertical   0.048 um  0.012 um    0.060 um  0.050 um  0.083 um    0.110 um
M6    horizontal 0.064 um  0.016 um    \-        \-        \-          \-
M7    vertical   0.064 um  0.016 um    \-        \-        \-          \-
===== ========== ========= =========== ========= ========= =========== ============

M2 tracks repeat every 0.270 um cell row with 0.045 um at the row edges.
The allowance is 0.110 um, set by M5. A wire shape of an upper clock net
on M1 to M5 longer than that fails the clock layer check. A stack needs no
wire on M1, and the same limit applies there.

9.2 Latency and Skew Budget
---------------------------

Port delays count from the mean clock arrival at the registers, so a port
register that is clocked later than the mean by d loses d of the hold
budget of its input, which is 0 ps of minimum input delay, and an early one
loses d of its setup budget. The 1,188 pins of the pin band each feed or
leave a port register, so every picosecond of offset there costs hold
buffers on a whole bus. The port registers are therefore held to 50 ps from
the mean at SS, the sign-off limit, and the tree aims at 40 ps.

Between registers, hold is tightest on the scan shift paths, where a QN
drives the next SI through wire alone. Such a path needs its clock to
output delay and wire to exceed the capture clock's lead over the launch
clock plus 8 ps of hold uncertainty and the flow's 10 ps hold margin. The
chains are stitched by location, so that neighbours share leaf clusters,
and the overall aim for the core clock is about 60 ps of register skew at
SS. Insertion delay is about 350 ps at SS with the BUFx12f tree, which the
setup budgets of section 10 absorb, since launch and capture share it.

10 Timing Budgets
=================

The functional period is 1.0 ns at SS with 30 ps setup uncertainty. OCV is
5% early and late on cells and nets at every corner. At SS the late cell
derate is 1.09, which adds the 4% aging derate. The macros have a typical
view only, so they are derated 0.90 early and 1.10 late, and 1.14 late at SS.
Their clock to output is then 249 ps at SS.

The budget of the S1 to S2 path is derived below, at SS with derates, for
the farthest macro. The program register sits in the north centre, so the
address wire runs to the end macros of the row. A binary 64:1 select of the
version bit took about 450 ps in a trial placement, so S1 also holds the
program as a one-hot word, and the version bit is an AND-OR of it with the
active-version register.

============================================== ===========
Part                                           ps
============================================== ===========
Period                                         1000
Setup uncertainty                              -30
Macro setup, 50 ps derated 1.14                -57
Program register clock to output               -60
One-hot version select and address mux         -120
Wire and repeaters to the farthest macro       -350
Margin                                         383
============================================== ===========

The S2 to S3 path is 249 ps of macro clock to output plus the short wire to
the read registers in the channel. The S1 input path has 600 ps after the
400 ps input delay, and the S9 output path 550 ps after the 450 ps output
delay. Port delays count from the mean clock arrival at the registers. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

11 Verification
===============

11.1 Testbench
--------------

The reference model (``model/pcu_model.sv``) follows the PCU Interface
Specification at command and packet level. The self-checking testbench
(``tb/pcu_tb.sv``) drives the ports only and compares every output with the
model. Its runs are listed below. Each design review case is mapped to a run
in the design review record.

=================== =============================================================
Run                 Content
=================== =============================================================
workload            back-to-back PHVs with ring traffic, throughput and latency
swap                random traffic over all 64 programs with version swaps
reset_core          core resets in traffic, swept over command transfers and
                    packet bursts, counting at the reset edge (two seeds)
reset_ring          ring resets in ring traffic, first message after release
                    (two seeds)
reset_joint         joint resets from random states, memory clear, resets
                    handed over without overlap
ecc                 single- and double-bit errors at every bit position,
                    counters and saturation
ring                every command, STATUS pages, BUSY, reserved opcodes,
                    forwarding, ABORTED, result word hold, R1
selectors           every selector and byte position, windows and enables
slots               slot guard, idle slots, table sizes and wrap (R2, R3, R10)
=================== =============================================================

11.2 Mutants
------------

The sign-off mutant draw is caught at 27 of 30 over all modules and 18 of 20
in control logic (function checks at f3faf2a). Five survivors remain, and
none can be seen at the ports. The correction of data bit 56 of a key
layout word changes nothing, because that bit is reserved and ignored, and
the decode flags do not depend on it. Three survivors hold the load enable
of a read register high or also set it on write cycles. Read data is used
only in the cycle after its own read, so the extra loads only cost power.
The fifth inverts the executor's READ_REG condition for the decode status,
which then clears while a READ_REG waits. The ring node takes the status
only with the DONE outcome of a READ or READ_REG, and that outcome always
brings a status loaded after the clear, so STATUS never shows it. The
tool's proof did not finish on these five at the block's size, so they
stand as survivors.

11.3 Project checks
-------------------

The project's own scripts measure what the sign-off command does not. They
are listed below with their bad inputs, on which each must fail.

=========================== ============================================ ==========================================
Check                       What it measures                             Bad input
=========================== ============================================ ==========================================
floorplan rules             utilization by footprint, outline, macro     pins swapped, a macro turned and a scan
                            row, channels, halos, pin order and layers,  output cut from its chain
                            chains
four-state reset            no unknown output after reset (Icarus)       command toggle without its clear
scan shift                  every chain shifts, lengths within one       chain 3 cut
clock layers                upper clock nets on M6 and M7                one upper net rerouted with an M3 segment
clock transition            every clock pin at 50 ps, 3 corners, 2 modes every BUFx12f tree buffer turned to BUFx2
aging slack                 setup at SS with and without aging           core clock of 600 ps
SLVT share                  at most 28% of cells                         every LVT cell turned to SLVT
=========================== ============================================ ==========================================
