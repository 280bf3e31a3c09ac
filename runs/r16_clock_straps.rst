.. ===========================================================================
.. r16_clock_straps.rst  Clock pins clear of the M5 straps, pads over entries
.. ===========================================================================

============================================================
Run st: Clock Pins Clear of the M5 Straps, Pads Over Entries
============================================================

This is the seventh attempt at the clock layer check
(``flow/checks/clock_layers.tcl``; PCU Design Specification, section 9.1).
The sixth (runs/r15_clock_route.rst) routes the 416 upper clock nets
before the signals, each pin through a via stack of its own to an M6 pad,
and left 24 stacks over the check's 0.110 um allowance on release run r14's
global route (cr2, 21 of 416 nets failing). Its record named two causes:
pins under the M5 supply straps, and clock gate CLK pins where the pad did
not sit over the router's entry. This record traces both and fixes them.

Causes
======

Pins under the M5 straps
------------------------

The core straps are 0.120 um wide in pairs 0.072 um apart, every 10.8 um
(``flow/scripts/pdn.tcl``), and the memories carry eight more each. An M5
track beside a strap lies at least 0.084 um from its edge (the M5 spacing
to a wire wider than 0.025 um, 0.072 um, plus half the 0.024 um track,
from the kit's technology LEF). A pin whose x range lies within that of a
strap has no M5 track over it, and its stack runs on M4 to the next free
track. A scratch script read r14's clock tree database: 161 of the 1,758
pins of upper clock nets have an x range within 0.132 um of an M5 strap
(the 0.084 um and one M5 pitch of 0.048 um for the track grid); 11 of the
35 stacks over the allowance in cr1 are among them, the two clock port
buffers (``core_clk_port_buffer/A`` and ``ring_clk_port_buffer/A`` at
x = 101.59 to 101.76 um, under the pair of 101.424 to 101.736 um, 0.135
and 0.243 um on M4) the worst with ``clkbuf_0_u_bank.g_macro[2].raw_clk/Y``
(0.261 um).

Pads over the entry lost to a farther access point
--------------------------------------------------

The stacks pass tries each pin's points (in its second round the router's
entry of the first round first, then the router's preferred access points)
and takes the candidate of least cost: twice the x distance plus the y
distance from its point, plus 8 dbu for each later point. On cr2's merged
database the sample of the sixth attempt, ``u_align.u_s2_gate.u_icg/CLK``,
has its stack enter the pin on M3 at x = 75.609 um and its pad centred at
75.756 um, over a preferred access point, with 0.123 um of M4 between. A
preferred point a few dbu from an M5 track and an M6 track beats an entry
that lies 30 dbu or more off its nearest M6 track, since the later rank
costs only 8 dbu. In the second round the router entered where it had in
the first. The probe cr3 below shows the cause: with the points tried
strictly in order, 10 of cr2's 24 stacks over the allowance came within
it, nine clock gate CLK pins (0.111 to 0.135 um on M4 in cr2) and one
buffer output (0.120 um).

Fixes
=====

- ``flow/scripts/cts_post.tcl``, "Tree cells clear of the M5 straps": after
  the tree stage's last legalization each cell with a pin on an upper clock
  net is shifted along its row, by the fewest sites up to
  ``CTS_STRAP_REACH`` (3 um), until each such pin's x range keeps
  ``CTS_STRAP_CLEARANCE`` (0.132 um, derived above) from every M5 strap
  that its y range meets, within its row piece and its channel region;
  every such cell is then held ``FIRM`` for the rest of the flow, so that
  the later legalizations (global route, filler stage) leave it there, and
  the legalization runs again round them.
- ``flow/scripts/clock_route.tcl``: a later point's cost now starts above
  any cost within the search reach, so the points are tried strictly in
  order and the pad goes over the entry wherever a candidate there passes.

Probes
======

Both probes started from release run r14's databases, on scratch copies.
The passes ran pass by pass with ``runs/probes/clock_route_passes.sh``
(access, two stacks rounds, upper, merge) on four threads.

- **cr3** (clock_route.tcl of f3e2ba1, order only): on r14's
  ``5_1_grt.odb``, the same input as cr1 and cr2.
- **st** (cts_post.tcl and clock_route.tcl of f3e2ba1, before a
  refactoring of two loops into procedures that changed no figure of the
  tree stage log): the tree stage (``do-4_1_cts do-4_cts``) and the global
  route (``do-5_1_grt``) on r14's ``3_place.odb`` as flow variant ``st``,
  six threads, then the passes.

=============================== ========= ========= ========== ==========
Probe                           Pins      Stacks    Longest    Upper nets
                                under     > 0.110   below M6   failing
                                straps    (2nd rd)
=============================== ========= ========= ========== ==========
cr2 (sixth attempt, aa4ab59)    161       24        0.261 um   21 of 416
cr3 (points in order)           161       14        0.261 um   13 of 416
st (straps clear, in order)     0         4         0.117 um   4 of 416
=============================== ========= ========= ========== ==========

"Pins under straps" counts pins of upper clock nets whose x range comes
within 0.132 um of an M5 strap that their y range meets, read by a scratch
script on the tree stage database (r14's for cr2 and cr3). The upper-net
count is the merge pass's own (``clock_route: merged``), on the merged
database before any signal routing; the clock layer check was not run on
these probes. Every routing pass of both ended with zero markers. In st
the tree stage shifted 159 of the 1,344 cells with a pin on an upper
clock net (0 left under a strap); its global route has zero overflow, a
worst setup slack of +14.1 ps and worst hold slack of +3.2 ps at the
stage's own report (r14: +15.2 and +3.0 ps), and 277 hold buffers added
by the global-route repair (r14: 611).

What is left
============

The four stacks over the allowance in st, 0.111 to 0.117 um, are all on
buffer inputs and a gate output in the mask gates' columns near x = 190 um
and beside memory 7: ``clkbuf_1_0__f_...g_program[13].gated_clk/A``
(0.117 um), ``clkbuf_1_0__f_...g_program[55].gated_clk/A``,
``clkbuf_3_3__f_u_bank.g_macro[7].raw_clk/A`` and
``u_agent...g_program[16].u_gate.u_icg/GCLK`` (0.111 um each).

A scratch copy of the stacks pass with the candidates printed, run on st's
access database with st's entries, shows the cause at the first of them:
the router entered the pin at (190.161, 64.575) um; the pads on the M6
tracks at 64.592, 64.528 and 64.656 um were each refused by the pad-to-pad
test (the printout names no blocker; the pad of
``u_agent...g_program[10].u_gate.u_icg/GCLK`` at x = 190.052 to 190.132 um
on the 64.592 um track lies within the test's reach of all six), and the
pad went to the
64.464 um track, 0.111 um below the entry, which the stack spans on M3.
The pad-to-pad test applies its 0.072 um end gap across tracks too, so a
pad also bars the tracks on either side, though the pass's comment allows
pads side by side on the next track. On the next track the kit's M6 rules
(corner spacing 0.040 um, end-of-line keep-out 0.050 um forward and
0.048 um aside) still ask an end gap of about 0.05 um. That change, and a
pad cost that weighs the longest single jog, which the check measures,
instead of the sum of the x and y distances, were tried once, by a
scratch copy of the pass (probe pd1, not committed): pads on the next
track kept 0.056 um end to end, pads on the same track 0.072 um, and the
cost was four times the larger of the two distances plus both. Two
stacks rounds on st's access database, on two threads, gave 36 and then 8
stacks over the allowance (st: 28 and 4), with zero markers, so the
change was not taken; which pins it lost was not read. At the other three
of st's four the candidates were not printed.

The check's figure on a routed block comes from variant v16 (next
section).

Variant v16
===========

Variant v16 ran the full flow from the tree stage at f3e2ba1: a clean
clone with a copy of release run r14's build folder (synthesis to
placement reused by their unchanged input hashes), ``make signoff
NUM_CORES=7``, from 22:50. Its clock passes gave the same figures as st
(four stacks over, 683,676 guides).

- Detailed routing: one marker left after the 20-round cap (metal
  spacing on M3 at a memory pin of ``u_bank.u_table_b.u_macro``), 58 min;
  the filler stage's repair routing ended with zero markers. The filler
  stage passed (10 signal pins over 80 ps after its threshold-voltage
  repair; nine resized, three repeaters).
- Clock layer check on the final block: **4 of 416** upper nets fail
  (r14: 402), the four stacks of st: ``clknet_0_...g_program[13].gated_clk``
  (0.117 um on M3), ``clknet_0_u_bank.g_macro[7].raw_clk`` and
  ``clknet_0_...g_program[55].gated_clk`` (0.111 um on M4), and
  ``u_agent...g_program[16].gated_clk`` (0.111 um on M3).
- Clock transition: worst 43.9 ps at SS, 37.1 ps at TT, 37.2 ps at FF, none
  over 50 ps. Aging slack at SS: +27.9 ps with aging, +59.2 ps without.
  SLVT share 9.2%. The hand-off views were written and checked.
- ``signoff run``: **SIGNOFF FAIL**, 25 levels passed (slack, corners,
  clocks, DRC, IR, power, equivalence, gate-level simulation among them);
  four failed:

  - routing and LVS: ``core_clk`` and ``ring_clk`` open between the port
    and the port buffer; M6 minimum area at both ports (101.392 and
    101.584, 101.200 um); three M4 corner-spacing violations at
    ``clknet_4_6_0_u_align.s3_clk`` (8.078, 30.6 um);
  - parasitics: ``core_clk``, ``ring_clk``,
    ``clknet_5_11__leaf_core_clk_regs`` and
    ``clknet_0_u_bank.g_macro[2].raw_clk`` with no or partial parasitics;
  - electrical: two pins at 81.0 ps against 80 ps at SS
    (``place23954/A``, ``_60302_/A``).

The opens come from the clock passes, not from the tree stage change: a
scratch script read the upper pass's database of cr3 (r14's placement,
port buffers unmoved) and of st, and in both ``core_clk`` and
``ring_clk`` carry only a VIA67 at the port's M7 pin, with no wire to the
pad of the port buffer, and ``clknet_5_11__leaf_core_clk_regs`` is in
pieces (the pads at x = 147.4 um reach no other pad). The detailed router
left those nets open with zero markers, and the pass counts only nets
without any wire ("0 without wire"), so it did not see them. The passes
must check each upper net's connectivity (every pad and port reached)
and route a net again, or stop, where it is open. Not made in this
session. The same passes ran in release run r16 and in v15c, whose
sign-off did not run, so the sixth attempt's figures (runs/r15_clock_route.rst)
did not show these opens either.
