# Drammen-PCU

The program-context unit (PCU) of one match-action stage of a 2.4 Tb/s
programmable switch. For every packet header vector (768 bits, one per cycle
at 1.0 GHz) it looks up the active configuration of the packet's program in
eight 128 x 64 SRAMs, builds two 128-bit match keys from PHV bytes, hashes
each into a 20-bit table address and returns keys, addresses and a 114-bit
microcode slice exactly 9 cycles later. A register-ring node on a separate
200 MHz clock writes the inactive copy of a program and swaps copies
atomically. The block is one flat level, `pcu`, on ASAP7 with
OpenROAD-flow-scripts, for a 15-year always-on grade.

![Routed PCU](doc/figures/pcu_routed.png)

The picture is the routed block of release run r14 (signal wires by layer,
supply nets hidden; `make pictures` on that run's build folder, which also
wrote the clock-tree and IR-drop maps in `doc/figures` and the worst-path
excerpts in `runs/excerpts`): memory row on the north edge with the ring
agent in its centre gap, the PHV and output pins along the south edge.

**Release 1.1** is declared on commit bbed069, from release run r14
(`runs/r14_release.rst`). The sign-off verdict is **SIGNOFF PASS**: setup
+24.3 ps at SS with aging, hold +6.5 ps at FF, no signal pin over 80 ps,
port-register skew 39.6 ps at SS, IR drop 1.07%, zero router markers, and
deck DRC, LVS, equivalence, gate-level simulation, crossings, power and the
bench passed. The filler stage of r14 ran twice in the same build folder
(a crash fixed by 49dcf5f), and the sign-off step ran a second time after
the pending rows under which nothing failed were removed; the record gives
both.

One project check still fails, so the block is not fully closed against the
exit criteria: clock layers, 402 of 416 upper clock nets with pin-access
wire off M6 and M7 in r14 (five recorded attempts,
`runs/r13_clock_layers.rst`). Since ba2dc65 the route stage routes the
upper clock nets first and keeps them fixed (`flow/scripts/clock_route.tcl`,
sixth attempt, `runs/r15_clock_route.rst`); release 1.1 predates it. The
seventh attempt (f3e2ba1, `runs/r16_clock_straps.rst`) keeps the upper-tree
cells clear of the M5 straps and puts each pad over the router's entry:
variant v16 (f3e2ba1, from r14's placement, full flow and sign-off) leaves
4 of 416 nets failing, but its sign-off found `core_clk` and `ring_clk`
open between port and port buffer and two more upper nets in pieces, left
by the clock passes' upper routing with zero markers (SIGNOFF FAIL;
routing, LVS, parasitics, and two pins at 81.0 ps). Release run r16 at
7671fe5 (`runs/r16_release.rst`) stopped in the filler stage (DRT-1231, a
pin without access point beside the fixed clock wire). Neither is a
release. Release run r20 of the changed RTL, with the clock passes and
their connectivity checks, leaves 15 of 417 upper nets failing (0.111 to
0.188 um at stacks) and no net open; it is not signed off (below).
The other 13 project checks passed, clock transition at every tree pin
among them (48.4 ps at SS). `doc/integration.rst` and the table below still
give r10's figures where they do not name r14.

### RTL freeze and outline

The RTL was frozen at commit 27d90de, and one engineering change order has
changed it since (83c03ab). That change mends two reset faults at the ports:
`out_valid` and a result could leave in the first cycle of a core reset, and
after a ring reset dropped a READ's outcome the next outcome carried that
READ's word and decode status into STATUS. The bench has a test for each
(`+test=reset_entry`, `+test=dropped_read`), and each failed on the RTL
before the change. At the 48% starting utilization the frozen RTL gave a die
of 202.986 x 101.250 um (20,552 um2) around a core of 194.346 x 96.930 um.
The change keeps that outline (`flow/scripts/outline.tcl`, 48.03% starting
utilization with the changed netlist), since the chip's floorplan holds the
block's footprint. The change also times `scan_enable` from its pin: shift
mode gives it the 4.0 ns budget of every shift-mode port, and the flow times
it in the core domain against 400 ps.

**The change is laid out but not signed off.** Release run r20
(`runs/r20_release.rst`) routed the changed block again from release run
r18's global route (clock passes and detailed routing at 4e7d55a, filler
and finish stages at 8141e9a, `make signoff SIGNOFF_ARGS=--record` at
8141e9a). Its verdict is **SIGNOFF FAIL** on one item: slew at SS in both
modes, one pin over, `wire31940/A` at 80.71 ps against 80 ps, the far load
of a 75 um `scan_enable` trunk. The other 27 groups passed, routing, deck
DRC, LVS, crossings in both modes, setup (+21.4 ps at SS with aging) and
hold (+6.1 ps at FF) among them; the project's checks passed but clock
layers (15 of 417 upper nets, the pending row), and the views were written
and checked. r20's figures are in `runs/signoff_r20.csv`. Release 1.1 (r14)
therefore stays the release, and the table below and `runs/signoff.csv`
remain r14's, on the RTL before the change. On the changed RTL the sign-off
command's function checks passed (f3faf2a, `make ci-function`): bench 16 of
16 runs, coverage 100% of lines and branches, mutants 27 of 30 and 18 of 20
(one new survivor, PCU specification section 11.2). The locked limits hold
the die area as a goal (`die_area_um2` at most 20,553); r20 keeps the
outline (20,552 um2).

## Targets and results

Each figure names the run that produced it (records in `runs/`). Run r14
is the release run of release 1.1 from an empty build folder (stages to
detailed route at 6e8ebb0, filler stage on at 49dcf5f, sign-off at bbed069;
`runs/r14_release.rst`, its sign-off record in `runs/signoff_r14.csv` and
`runs/signoff.csv`, the project's checks and the views in the same run).
Rows that name r10 come from release run r10 at 4ec9cd7
(`runs/r10_release.rst`) and were not measured again.
Runs r08 (94b873f) and r09 (44d4352) are the two release runs before it
(`runs/r08_release.rst`, `runs/r09_release.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1000 Mpps | 1000 Mpps | r14 sign-off bench |
| Latency | 9 cycles, fixed | 9 cycles | r14 sign-off bench |
| Setup slack at SS, 1.0 ns, with aging | >= 0 | +24.3 ps at `u_reset.ring_both_history[2]` (paths through a memory are estimates) | r14 sign-off and own check |
| Setup slack at SS without aging | reported beside it | +42.4 ps | r14 own check |
| Hold slack, all corners | >= 0 | +6.5 ps at FF | r14 sign-off |
| Clock transition, sign-off | 50 ps | 32.5 ps | r14 sign-off |
| Clock transition, every tree pin | 50 ps | 48.4 ps at SS, 44.8 ps at TT and FF | r14 own check |
| Clock skew, port registers | 50 ps | 39.6 ps at SS, 27.9 ps at TT, 21.7 ps at FF | r14 sign-off |
| Signal transition | 80 ps | 78.2 ps at SS, 69.8 ps at FF, no pin over | r14 sign-off |
| Clock nets above the leaves on M6/M7 | all, apart from pin stacks of 0.110 um | 14 of 416 nets within the allowance | r14 own check (fails) |
| Static IR drop | 2% per rail | 1.07% (7.5 mV), macros estimated at 2.5 mW each | r14 sign-off |
| Routing, DRC, LVS | clean | 0 router markers, no deck violation | r14 sign-off |
| Power, workload at TT | reported | 78.6 mW, 42.6 mW of it in the macros (estimated) | r14 sign-off |
| Cells | about 50,000 | 47,261 synthesized, 63,490 placed and routed | r14 sign-off |
| SLVT share | at most 28% | 9.0% | r14 own check |
| Starting utilization | 48% | 48.0% | r14 floorplan rules |
| Outline | 2:1 | 202.986 x 101.250 um die, 194.346 x 96.930 um core | r14 sign-off |
| Scan | 12 chains within one flip-flop | 662 and 661 flip-flops, 6 lockup latches, shift simulated through all 12 | r14 own checks |
| Four-state reset | no unknown output after reset | passes | r14 own check |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | r14 sign-off |
| Coverage | 90% lines and branches | 100% and 100% | r14 sign-off |

## Closed and open

Closed: specification, interface and review record; reference model and
self-checking testbench with all review cases; full-size RTL, frozen;
constraints by mode; floorplan, pin order, power grid, scan chains,
placement, clock trees, global routing without overflow, detailed routing
to zero markers, setup and transition repair on the routed block, filler
and GDS; SIGNOFF PASS in release run r14 (bbed069, `runs/r14_release.rst`):
routing, deck DRC, LVS trace, static IR drop, setup and hold at every corner
in both modes with the aging derate, signal transition, clocks with
port-register skew, equivalence, gate-level simulation, crossings, power
and the bench; the project's SLVT share, aging slack, clock transition at
every tree pin, floorplan rules, scan shift and four-state reset checks
with their bad inputs (r14); the hand-off views with their checks (r14).

Open (the two rows of `signoff/pending`; with the second, the sign-off
command gives r20's final block SIGNOFF OPEN, not PASS):

- The reset-fault change of 83c03ab and the `scan_enable` timing are laid
  out (release run r20) but not signed off: `wire31940/A` reads 80.71 ps at
  SS (`signoff/pending` row `pcu:electrical:slew/*/SS`; `--only
  electrical` on r20's final block then reads OPEN). The routed-block
  repair keeps its driver `wire31942`, since a
  repeater would cost the far loads more than their 13.8 ps of setup slack
  and no far load can move to a buffer of the same tree; threshold swaps
  reach 80.45 ps at best, and a larger driver, routed again by the repair,
  made the trunk worse (run r20b, 137.8 ps). Release run r18 failed
  sign-off on routing and deck DRC at the clock stacks (patches lost by the
  clock passes, mended by 4e7d55a), on two clock-gate enables and an
  output port (mended by b9a2c1b and c316430), and on crossings (mended in
  `signoff/pcu.toml`, 10aad00); `runs/r18_release.rst`.

- Clock layers (project check, fails): 402 of 416 upper clock nets have
  pin-access wire off M6 and M7 in r14. Five attempts are recorded
  (`runs/r06_clock_layers.rst`, `runs/r07_clock_layers.rst`,
  `runs/r09_clock_routing.rst`, `runs/r13_clock_layers.rst`). The detailed
  router joins close pins and jogs at pin access below M6 even with no
  signal net in the block (cl1), leaves nets unrouted when held to M6 and
  M7 (cl2), and fails on a moving set of nets when the clock nets are
  routed first on M6 and M7 (cl3, cl4). The sixth attempt
  (`runs/r15_clock_route.rst`) is in the route stage since ba2dc65: the
  same router, in passes of its own, builds a via stack from each pin to an
  M6 pad and the M6/M7 wire between the pads, and the flow's detailed
  routing keeps that wire. On r14's global route it leaves 21 of 416 nets
  failing before signal routing (probe cr2, aa4ab59), from the two clock root buffers under an M5 strap pair and from
  the router's entry at long clock-gate pins.
  Variant v15c (route stage of 4f549fb on r14's global route, one round of
  stacks) routed in detail with that wire kept, with zero markers, and 29
  of 416 nets failing; its later stages and sign-off have not run.
  The seventh attempt (`runs/r16_clock_straps.rst`, f3e2ba1) shifts every
  cell with an upper clock pin clear of the M5 straps in the clock tree
  stage and places each pad over the router's entry first: 4 of 416 nets
  fail in variant v16's final block (0.111 to 0.117 um at pins in the mask
  gates' columns and beside memory 7). v16's sign-off showed that the
  clock passes leave a few upper nets open (both clock ports) without a
  marker. The passes now check every upper net's connectivity after each
  pass and keep the router's patches (4e7d55a); in release run r20 they
  left 15 of 417 nets failing and none open, and routing, LVS and deck
  DRC passed at sign-off.

Earlier release runs and what they decided: r10 (release 1.0, SIGNOFF
OPEN, `runs/r10_release.rst`), r11 (port skew and transition misses,
`runs/r11_release.rst`), r12 (unrouted repeaters, `runs/r12_release.rst`)
and r13 (repair misses at a memory edge and in the clock tree,
`runs/r13_release.rst`). Their fixes are in r14.

Weaknesses found and left: in r14 one new repeater net got no global-route
guides even when touched inside the incremental session, and the repair
took the repeater out again (cause not known); in r18 and r20 the
incremental global route left 7 and 8 new nets without guides (cause not
known), and the repair now draws guides over their pins' box; the repair's
router stops with DRT-1231 on an untouched pin whose wire ends on a
routing-cell line, and its trials in child sessions find such pins only by
routing (one extra detailed route of about 15 minutes in r18 and r20);
the repair's incremental routing moved r20b's `scan_enable` trunk from
M6 (110 of 130 um in r20) to M3 to M5 for half its length, and it lost
57 ps of transition (probe, `runs/r20_release.rst`); the scan-trace helper
`flow/scripts/scan_trace.tcl` still stops after 16 buffer levels between
chain elements; the detailed sections of `doc/integration.rst` keep r10's
figures.

## Building and testing

The test command is `make ci`. It runs the sign-off command's function
checks on the RTL (lock, design, bench, coverage, mutants), the flow through
global placement with its constraint, macro and supply checks and the early
sign-off run, and the project's floorplan and scan rules, which are also run
once on a deliberately broken database that they must reject.

`make signoff` builds every stage from the committed files to GDS, runs the
sign-off command in full, the project's own checks of the routed block
(clock layers, setup with and without aging, clock transition at each corner
and mode, SLVT share, floorplan rules, scan shift and four-state reset
simulations, each with its bad input) and writes the hand-off views.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

Other targets:

| Target | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages in `build/pcu`, each redone only when its inputs' content changes |
| `make cts`, `make global-route`, `make route`, `make finish` | later flow stages; detailed routing starts only from a global route without overflow, after the clock passes of `flow/scripts/clock_route.tcl` (upper clock nets routed first and kept) |
| `make place-report`, `make global-route-report` | slack at SS with and without aging, clock transition, skew, channel density, worst paths |
| `make ci-place` | flow through global placement, checks and early sign-off |
| `make check-floorplan` | floorplan, pin, macro and scan rules of the placed block |
| `make own-checks` | the project's checks of the routed block |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order, each checked |
| `make pictures` | routed layout, clock tree by level and IR-drop map in `doc/figures`, worst-path excerpts in `runs/excerpts` |
| `make check-xprop`, `make check-scan` | four-state reset and scan shift simulations |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with
its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator and Icarus
Verilog.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model and the behavioural SRAM model |
| `tb/` | self-checking top-level testbench |
| `flow/` | ORFS settings, constraints by mode, flow hooks, project checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface specification, design review record |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks must reject |
