.. ===========================================================================
.. r23_release.rst  Release run r23: port-register pass, from an empty folder
.. ===========================================================================

===================================================================
Run r23: Release Run with the Port-Register Pass, from Empty Folder
===================================================================

A build of 8a2b181 from a clean checkout failed sign-off's port-register
skew at SS in func mode: 10 of 1,269 port registers of ``core_clk`` over
the 50 ps limit, the furthest ``u_input.s1_phv[688]`` at 391.9 ps against a
mean of 333.0 ps (58.9 ps). That build had not laid out release 1.2's
block: ``flow/scripts/macros.tcl`` ordered each channel group's members by
object handle (a memory address), so every session laid the channel groups,
and the placement after them, out differently (run r22, ``runs/r21_release.rst``).

Two changes answer it:

- 321f49a: the channel groups' members, and the filler cells that stage
  5_4_eco deletes, are taken in the order of their instance names.
- 96057dd to de45d3c: the tree stage measures every register on a port path
  against its clock's mean register arrival at SS (placement estimate,
  clock wires as M6) and acts on those more than 2.5% of the period from
  it, half the specification's 5%: such a register moves to the leaf of the
  same root (same port buffer or clock gate) within 20 um whose registers
  lie nearest the mean; where no leaf is nearer by at least half the offset
  limit, a late register's leaf is hung one buffer higher, onto a net whose
  loads read at most 35 ps and which keeps within 10 loads. The tree's
  drivers are sized again after each round, for up to five rounds, and a
  last round measures (``flow/scripts/cts_post.tcl``, "Port registers";
  ``CTS_PORT_OFFSET``, ``CTS_PORT_REACH``, ``CTS_PORT_ROUNDS`` in
  ``flow/backend.mk``).

r23 is ``make finish`` in a clean clone with ``build`` linked to an empty
folder, on eight threads. Synthesis to placement ran at 321f49a, and the
tree stage to detailed route at de45d3c, and the filler stage at 06e4b0d
and at 2fb89a4 (the tree stage was started six times on the same placement while the pass
was written; each start is listed below).

Repeatability
=============

A second clone with its own build folder took r23's synthesis result and
ran the floorplan and the placement again, and, at de45d3c, the tree
stage: ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb`` and
``4_cts.sdc`` are byte for byte the same as r23's (``cmp``). Before
321f49a, r22 and r18 differed from the floorplan on.

Tree stage
==========

============================ =================================================
Start (commit)               Outcome
============================ =================================================
96057dd                      stopped at the first port register: the timer's
                             names drop the escapes of the bus brackets, so
                             the database found no instance (6ca6141)
6ca6141                      167 registers moved in the first round; the
                             PHV gate's leaves then read up to +28 ps with no
                             nearer leaf; stopped in the repair (bd85f91)
bd85f91                      leaves lifted; +32 ps at the start of the third
                             and last round, whose lifts went unmeasured;
                             stopped in the repair (9fd849d)
9fd849d                      stopped after a minute for 8721d74, which
                             changes no outcome (one procedure for the
                             removal of idle buffers)
8721d74                      five rounds, +29 ps at the end; seven leaves
                             went onto one net whose loads read 72.6 ps at
                             SS, over the clock transition limit; stopped in
                             global route (de45d3c)
de45d3c                      1,444 port registers; 208 moved or lifted with
                             their leaf; +76 ps before, +27 ps after
                             (``u_input.s1_program_one_hot[33]``); 124
                             reports of a register without a better leaf over
                             the rounds; worst clock transition 38.6 ps;
                             setup +11.8 ps, 4,592 hold buffers
============================ =================================================

The probe ``runs/probes/port_offsets.tcl`` read r23's ``4_cts.odb`` (after
repair and legalization, placement estimate): ``core_clk`` mean 357.9 ps,
furthest port register +24.2 ps, none over 25 ps.

Later stages
============

============================ =================================================
Stage (de45d3c)              Outcome
============================ =================================================
Global route                 no overflow; flow report worst setup +10.2 ps;
                             384 hold buffers
Clock passes                 417 upper nets, 0 markers, none open; 5,198
                             router patches kept by the merge; 9 nets with
                             wire below M6 over 0.110 um
Detailed route               0 violations after the stubborn-tiles rounds,
                             566,179 um of wire, 874,921 vias, 1 h 49 min;
                             417 upper nets back on their merged wire, none
                             open, 9 over 0.110 um below M6
============================ =================================================

The probe ``runs/probes/port_offsets.tcl`` read the detailed route's block
(``5_2_route.odb``) with the filler stage's extraction
(``5_3_vt_eco.spef``): ``core_clk`` mean 364.2 ps, furthest port register
+30.7 ps (``u_input.s1_program_one_hot[33]``), 89 over 25 ps and none over
50 ps; ``ring_clk`` furthest -25.7 ps. That is the flow's extraction and
the probe's own reading, not sign-off's.

Filler stage
============

The first start of the filler stage (de45d3c) judged the routed block at
setup -1.5 ps, hold -5.4 ps and 26 signal pins over 80 ps (fresh session),
swapped 19 cells to SLVT (setup +12.8 ps), resized 12 drivers, among them
``wire31950`` on an upper clock net (BUFx10 to BUFx12, 49.2 ps at a clock
pin against the stage's 47.5 ps), put in 12 repeaters and 72 hold buffers,
and took the wire off the 193 nets of those cells, the resized clock
driver's upper nets among them. Its first routing trial then crashed
(signal 11 in ``dbWirePathItr::begin``): setting the upper clock nets aside
read the wire of a net that had none. From 06e4b0d the repair sets aside
only the upper nets that have wire and routes the others with the signal
nets, checking them for connectivity with the set-aside ones
(``pcu_upper_nets_by_wire`` in ``flow/scripts/access_catalog.tcl``; the
same in stage 5_4_eco). The filler stage started again at 06e4b0d from the
same detailed route. From its log (``5_3_fillcell``):

============================ =================================================
Step (06e4b0d)               Outcome
============================ =================================================
Pass 1, before routing       as in the first start: 19 cells to SLVT, 12
                             drivers resized (``wire31950`` among them), 12
                             repeaters, 72 hold buffers, 193 nets off
Routing                      trial 1 routed with no net taken off; two upper
                             clock nets of the resized ``wire31950``
                             (``clknet_3_2_0_core_clk_regs``, ``net31949``)
                             routed with the signal nets; 0 markers left
After pass 1 (fresh session) setup +0.6 ps, hold -7.2 ps, 2 signal pins over
                             80 ps, 4 clock pins over 50 ps
Pass 2                       ``wire31950``'s loads at 62.7 ps: BUFx24 gave
                             58.4 ps and was undone for hold (-8.7 ps); one
                             repeater for ``place21454`` (122.5 ps)
============================ =================================================

The repair's routing takes the wire off every net of a resized cell, so
the two upper nets lost their M6/M7 wire with the resize and came back
from the signal routing with more resistance: ``wire31950``'s loads went
from 49.2 ps to 62.7 ps, and setup from +12.8 ps to +0.6 ps. The run was
stopped in pass 2.

Filler stage, third start
=========================

From 2fb89a4 the filler stage keeps a clock driver that has an upper
clock net with wire on its pins, and stage 5_4_eco resizes clock drivers
in place with their wire kept, as it does signal drivers. Before that
start, the stage 5_4_eco procedures read r23's detailed route (a probe
session, geometry only): BUFx12 keeps both M1 landings of ``wire31950``
with no cell to move, and BUFx12f, BUFx16f and BUFx24 lose the contact on
``Y``. The filler stage started again at 2fb89a4 from the same detailed
route (``make finish`` in a clean clone with r23's build folder). From its
report (``5_3_size_eco.rpt``) and log (``5_3_fillcell``):

============================ =================================================
Step (2fb89a4)               Outcome
============================ =================================================
Setup                        19 cells to SLVT, setup -1.5 to +12.8 ps, as
                             before
Pass 1                       11 drivers resized; ``wire31950`` (49.2 ps)
                             kept on its upper nets; 12 repeaters; 69 hold
                             buffers; 185 nets routed again; trial 1 routed
                             (54 min, 37 of them in one single-threaded
                             guide-tiles round), 0 markers
After pass 1 (flow judge)    setup +12.6 ps, hold +2.8 ps, 2 signal pins
                             over 80 ps, 0 clock pins over 50 ps
Pass 2                       ``_57045_`` resized; one repeater for
                             ``place21454`` (115.5 ps, 55.5 ps lost on the
                             wire); ``wire31942`` kept (84.4 ps, far loads at
                             15.3 ps of setup slack); 4 nets routed again,
                             0 markers; setup +12.6 ps, hold +2.8 ps, 2
                             signal pins over 80 ps, 0 clock pins over 50 ps
Pass 3                       ``place21454`` BUFx4 to BUFx10 (90.0 to 74.7 ps);
                             2 nets routed again; trial 1 routed; the
                             stage's own route then found six upper clock
                             nets without wire, routed them with the signal
                             nets and stopped: DRT-0218 "Guide is not
                             connected to design for net net31949", FLW-0966,
                             after 3 h 51 min
============================ =================================================

The six nets are the inputs and outputs of the tree's three long-wire
buffers ``wire31948``, ``wire31950`` and ``wire31954`` (BUFx10, SLVT):
``clknet_3_0_0_core_clk_regs``, ``clknet_3_2_0_core_clk_regs``,
``clknet_3_6_0_core_clk_regs``, ``net31947``, ``net31949`` and
``net31953``. In the database that the stage wrote when it stopped
(``5_3_size_eco_stopped_3.odb``) none of them has wire, and only
``net31949`` has guides (78). Pass 2's extraction
(``5_3_size_eco_2.spef``) still has their wire (48 to 57 resistors each),
and the connectivity check after pass 2's routing passed. No step of
``flow/scripts/route_size_eco.tcl`` in pass 3 resized, moved or took the
wire off any cell or net of those six; the steps in between are the
judging session, the resize of ``place21454`` with its legalization (one
cell moved, 1.6 um) and the incremental global route. OpenROAD's
incremental global router destroys the wire of each net that it holds as
changed (``GlobalRouter::updateDirtyNets``, read in a public copy of its
source, not in this machine's build). The probe
``runs/probes/upper_wire_loss.tcl`` repeated the repair's steps up to that
global route on r23's detailed route, with ``place21454`` to BUFx10 and
``_57045_`` to INVx5, and with a detailed route between the rounds in an
earlier form: no upper net lost its wire, and the probe named the one
whose wire it took off on purpose. So those steps alone, on a fresh
session, do not reproduce the loss, and its cause is not known.

Since the incremental global route is the one step of the window known to
destroy wire, the repair now detaches the upper nets' wire while that
router runs and attaches it again after it, and reports any upper net that
has no wire on the way in (``size_eco_hold_upper`` and
``size_eco_release_upper`` in ``flow/scripts/route_size_eco.tcl``). The
probe with ``PROBE_HOLD=1`` ran those procedures on r23's detailed route:
all 417 upper nets kept their wire and were connected after each round.
The filler stage has not run with them. Stage 5_4_eco, the finish stage and sign-off of r23
have not run, so the clock-driver path of stage 5_4_eco has not run
either.

Cause of the lost upper wire
============================

After the run, the incremental global router's source (a public copy of
OpenROAD's, not this machine's build) was read further. At
``global_route -end_incremental`` it destroys the wire of every net that
it holds as changed (``GlobalRouter::updateDirtyNets``). A net counts as
changed when a cell on it moves or changes master, when one of its pins is
connected or disconnected, and when the detailed router writes new access
points on one of its pins (``GRouteDbCbk::inDbITermPostSetAccessPoints``).
The global router asks the detailed router to bring its pin access up to
date as the incremental route ends (``TritonRoute::updateDirtyPAData``),
which does something only once a detailed route has run in the same
session; it then recomputes the access of each cell of a new or changed
unique class of cells and of the cells abutting a changed cell in its row
(``FlexPA::updateDirtyInsts``), and writes their access points back.

The probe ``runs/probes/pin_access_wire_loss.tcl`` (05abf83) shows this on
this machine's build, on ORFS's own ``gcd`` design for ASAP7 routed with
the stock flow (four threads), with ``_271_`` INVx1 to INVxp67 (same
width) inside the incremental global route:

============================================ ==================================
Session                                      Other nets without wire after it
============================================ ==================================
Fresh, no detailed route before              0 of 431 nets with wire
One detailed-router round before             32 (cells in ``_271_``'s row and
                                             INVx1 cells elsewhere)
One detailed-router round before, every      0
other net's wire detached meanwhile
============================================ ==================================

In r23's filler stage at 2fb89a4, passes 1 and 2 had routed in the same
session, and pass 3 resized ``place21454`` to BUFx10, the master of the
three long-wire buffers whose six nets lost their wire, and legalized it
1.6 um away. The tree stage's database of run r25 (``4_cts.odb``; its
port-register pass read +27 ps and moved 208 registers, as r23's did)
has seven cells of BUFx10_ASAP7_75t_SL. The four in R0 orientation are
``wire31942`` (``scan_enable``) and exactly the three whose nets lost
their wire; ``wire31953``, in MX orientation on the upper clock net
``clknet_3_5_0_core_clk_regs``, kept its wire. The detailed router's
unique classes are by master, orientation and place on the tracks, so the
loss went by class. ``wire31942``'s origin lies on a multiple of 36 nm in
x, the three clock buffers' 18 nm off it, so the three may form a class of
their own. During the detailed routes the upper nets are special (set
aside), and the router skips pins on special nets; a class whose every
member is on such nets skips its pins, and a new member whose pins it must
route makes the class changed (``FlexPA::updateSkipInstTerm``). Whether
``place21454`` joined that class (its threshold after the setup swap and
pass 1 is not in r23's report) was not read, since r23's build folder is
gone.

The probe ``runs/probes/upper_wire_loss.tcl`` then showed the loss on the
block itself, on r25's detailed route (equal to r23's), four threads, with
``PROBE_ROUTE=1``: a detailed route with the upper nets set aside as in
the repair, then ``load_slew31079`` (BUFx10_ASAP7_75t_L, R0, 18 nm off the
36 nm grid like the three clock buffers) to BUFx10_ASAP7_75t_SL, same
width, inside the incremental global route. 411 of the 417 upper nets
kept their wire; the six that lost it are exactly r23's:
``clknet_3_0_0_core_clk_regs``, ``clknet_3_2_0_core_clk_regs``,
``clknet_3_6_0_core_clk_regs``, ``net31947``, ``net31949`` and
``net31953``. The same resize before the detailed route lost none. With
``PROBE_HOLD=1`` as well (the stage's ``size_eco_hold_upper`` and
``size_eco_release_upper`` of 05abf83), the same sequence lost none, and
the probe's bad-input round, which takes one upper net's wire off
(``core_clk``), stopped at the stage's check: "FLW-0948 route_size_eco:
probe bad input, before the global route: 1 of 417 upper clock nets
without wire: core_clk". The probe ``runs/probes/upper_wire_loss.tcl`` did not reproduce the
loss because its resize of ``place21454`` came before any detailed route
in its session.

The mend (05abf83) keeps 0b0ef38's hold, now with its reason, and turns
the report on the way in into a stop: each routing step of the filler
stage, its trials and stage 5_4_eco requires every upper clock net listed
in ``clock_route/upper.txt`` to have wire, or stops with FLW-0948 naming
the nets (``pcu_require_upper_wire`` in ``flow/scripts/access_catalog.tcl``).
Stage 5_4_eco runs no incremental global route. The own check
``make check-upper-wire-fault`` (``tests/cases/upper_wire_bare.tcl``) takes
one upper net's wire off and wants FLW-0948 naming it; on the ``gcd``
block, with five of its nets listed as upper nets, it passed, and with the
check as it stood at 0b0ef38 (a report) it failed.
