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

The picture is the routed block of run r25, the clean build of 05abf83
(below): signal wires by layer, supply nets hidden; `make pictures` on that
run's build folder, which also wrote the clock-tree and IR-drop maps in
`doc/figures` and the worst-path excerpts in `runs/excerpts`. Memory row on
the north edge with the ring agent in its centre gap, the PHV and output
pins along the south edge.

## Status

**The design is not signed off.** It is signed off when `make signoff`
from a clean checkout of one commit, with an empty build folder, gives
SIGNOFF PASS at every level and the project's own checks pass. The last
such build is run r25, of 05abf83 (`runs/r25_release.rst`, eight threads,
3 h 10 min to GDS): **SIGNOFF FAIL**, 26 groups passed and two failed.

- Signal transition fails at one pin: `wire31940/A` reads 83.8 ps against
  80 ps at SS, in func and shift mode (75.6 ps at TT, 72.5 ps at FF). It
  is the far load of the `scan_enable` trunk driven by `wire31942`, which
  the filler stage could not give a repeater (its far loads had 15.5 ps of
  setup slack, under the 30 ps a repeater needs) and stage 5_4_eco could
  not resize in place (no larger master keeps the wire's M1 contacts on
  both pins). Listed in `signoff/pending`.
- The clocks group failed only on the pending row of port-register skew,
  under which nothing failed any more; the row is gone. Port-register skew
  passes: 28.1 ps at SS, 23.4 ps at TT and 21.4 ps at FF for `core_clk` in
  func mode (`u_input.s1_program_one_hot[33]`), against 58.9 ps at SS in
  the clean build of 8a2b181, which had neither the repeatable floorplan
  (321f49a) nor the tree stage's port-register pass
  (`flow/scripts/cts_post.tcl`, "Port registers", de45d3c).
- The project's own checks: 15 of 16 passed, each with its bad input;
  clock layers fails, 9 of 417 upper clock nets with wire off M6 and M7
  beyond the 0.110 um pin-stack allowance (0.111 to 0.219 um, its
  `signoff/pending` row). The hand-off views were written and checked.

With the present `signoff/pending`, the sign-off command reads r25's
block as SIGNOFF OPEN: everything that fails is on a pending row, and
only SIGNOFF PASS is signed off.

The filler stage of r25 ran the resize at which run r23 had lost six upper
clock nets' wire (`place21454` to BUFx10 in its third pass) and kept every
upper net's wire: the repair holds that wire detached through its
incremental global routes (`flow/scripts/route_size_eco.tcl`,
`size_eco_hold_upper`) and stops with FLW-0948 wherever an upper clock net
has no wire before a routing step (05abf83, cause in
`runs/r23_release.rst`).

Release 1.2 is declared on commit 8a6f72a, from release run r21, which
gave SIGNOFF PASS (28 groups, `runs/signoff_r21.csv`); it replaces release
1.1 (bbed069, release run r14), whose RTL has the two reset faults named
below. r21's layout was put together from stages run at five commits on a
floorplan that followed object handles, and no clean checkout rebuilds it.

No ECO script or metal patch stands outside the flow: the repairs of the
routed block are the filler stage and stage 5_4_eco, which `make` runs.

### RTL freeze and change

The RTL was frozen at commit 27d90de, and one engineering change order has
changed it since (83c03ab), on which release 1.2 stands. That change mends
two reset faults at the ports: `out_valid` and a result could leave in the
first cycle of a core reset, and after a ring reset dropped a READ's
outcome the next outcome carried that READ's word and decode status into
STATUS. The bench has a test for each (`+test=reset_entry`,
`+test=dropped_read`, f3faf2a), and each failed on the RTL before the
change. The change also times `scan_enable` from its pin: shift mode gives
it the 4.0 ns budget of every shift-mode port, and the flow times it in the
core domain against 400 ps. The outline is the frozen RTL's: at the 48%
starting utilization it gave a die of 202.986 x 101.250 um (20,552 um2)
around a core of 194.346 x 96.930 um, and the changed netlist keeps it
(`flow/scripts/outline.tcl`, 48.03%), since the chip's floorplan holds the
block's footprint; the locked limits hold the die area as a goal
(`die_area_um2` at most 20,553).

## Targets and results

Each figure names the run that produced it (records in `runs/`, table in
`runs/runs.rst`). r25 is the clean build of 05abf83
(`runs/r25_release.rst`, its sign-off record in `runs/signoff_r25.csv` and
`runs/signoff.csv`; the project's checks and the views in the same run).
Release 1.2's figures (run r21, a layout that no clean checkout rebuilds)
are in `runs/r21_release.rst` and `runs/signoff_r21.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1000 Mpps | 1000 Mpps | r25 sign-off bench |
| Latency | 9 cycles, fixed | 9 cycles | r25 sign-off bench |
| Setup slack at SS, 1.0 ns, with aging | >= 0 | +12.5 ps into `u_bank.u_key_a_layout0.u_macro/wd_in[0]` (paths through a memory are estimates) | r25 sign-off and own check |
| Setup slack at SS without aging | reported beside it | +52.8 ps | r25 own check |
| Hold slack, all corners | >= 0 | +6.0 ps at FF, +9.3 ps at TT, +9.3 ps at SS | r25 sign-off |
| Clock transition, sign-off | 50 ps | 33.9 ps at TT | r25 sign-off |
| Clock transition, every tree pin | 50 ps | 49.2 ps at SS, 43.5 ps at TT, 42.3 ps at FF | r25 own check |
| Clock skew, port registers | 50 ps | 28.1 ps at SS, 23.4 ps at TT, 21.4 ps at FF | r25 sign-off |
| Signal transition | 80 ps | 83.8 ps at SS at `wire31940/A`, 1 pin over (fails); 75.6 ps at TT, 72.5 ps at FF | r25 sign-off |
| Clock nets above the leaves on M6/M7 | all, apart from pin stacks of 0.110 um | 408 of 417 nets within the allowance (fails) | r25 own check |
| Static IR drop | 2% per rail | 1.28% (8.97 mV) on VDD, 1.15% on VSS, macros estimated at 2.5 mW each | r25 sign-off |
| Routing, DRC, LVS | clean | 0 routing violations, no deck violation (258 rules), LVS passed | r25 sign-off |
| Power, workload at TT | reported | 79.08 mW (memory power estimated) | r25 sign-off |
| Cells | about 50,000 | 47,376 synthesized (sign-off), 63,691 placed and routed (SLVT-share check) | r25 |
| SLVT share | at most 28% | 8.6% | r25 own check |
| Starting utilization | 48% | 48.03% | r25 floorplan rules |
| Outline | 2:1 | 202.986 x 101.250 um die, 194.346 x 96.930 um core | r25 own check |
| Scan | 12 chains within one flip-flop | 662 and 661 flip-flops, 6 lockup latches, shift simulated through all 12 | r25 own checks |
| Four-state reset | no unknown output after reset | passes | r25 own check |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (90% and 90%) | r25 sign-off |
| Coverage | 90% lines and branches | 100% and 100% | r25 sign-off |

## Closed and open

Closed: specification, interface and review record; reference model and
self-checking testbench with all review cases and the two reset-fault
tests; full-size RTL with its one change; constraints by mode; floorplan,
pin order, power grid, scan chains, placement, clock trees, global routing
without overflow, detailed routing to zero markers, setup and transition
repair on the routed block and in place with wires kept, filler and GDS,
all from a clean checkout (r25, 05abf83). In r25's sign-off: routing, deck
DRC, LVS trace, static IR drop, setup and hold at every corner in both
modes with the aging derate, clocks with port-register skew, equivalence,
gate-level simulation, crossings, power and the bench; the project's SLVT
share, aging slack, clock transition at every tree pin, floorplan rules,
scan shift, four-state reset and upper-clock-wire checks, each failing on
its bad input as it should; the hand-off views with their checks.

Open (the rows of `signoff/pending`):

- Signal transition (sign-off, fails on the last clean build):
  `pcu:electrical:slew/func/SS` and `pcu:electrical:slew/shift/SS`,
  83.8 ps against 80 ps at `wire31940/A` in r25 (above). In release run
  r21, stage 5_4_eco had resized `wire31942` to BUFx16f with its wire
  kept; in r25 the filler stage had routed that net again and no larger
  master keeps both M1 contacts.

- Clock layers (project check, fails): 9 of 417 upper clock nets have
  pin-access wire off M6 and M7 beyond the stack allowance in r25 (15 in
  r21). The route stage routes the upper clock nets first, in passes of
  the same router that build a via stack from each pin to an M6 pad and
  the M6/M7 wire between the pads, checks each net's connectivity after
  each pass, keeps the router's patches, and the flow's detailed routing
  keeps that wire (`flow/scripts/clock_route.tcl`). The failing nets end
  in stacks of 0.111 to 0.219 um on M4. Seven attempts are recorded
  (`runs/r06_clock_layers.rst`, `runs/r07_clock_layers.rst`,
  `runs/r09_clock_routing.rst`, `runs/r13_clock_layers.rst`,
  `runs/r15_clock_route.rst`, `runs/r16_clock_straps.rst`,
  `runs/r20_release.rst`).

Earlier releases: 1.0 is not declared (r10, SIGNOFF OPEN,
`runs/r10_release.rst`); 1.1 is r14 (bbed069, `runs/r14_release.rst`), on
the RTL before 83c03ab. `runs/runs.rst` lists every run that decided
something, with its record.

Weaknesses found and left:

- The filler stage's repair routes every net of a resized cell again, and
  its incremental global route can move a long net to lower layers (run
  r20b: the `scan_enable` trunk went from M6 to M3 to M5 for half its
  length and lost 57 ps). The stage 5_4_eco keeps the wire instead, but
  only where a larger master's pins keep every contact of the wire's M1
  pads and the row has filler cells to give; elsewhere it leaves the
  driver as it is.
- The incremental global route left 7 (r18) and 8 (r20) new nets of the
  repair without guides (cause not known); the repair draws guides over
  their pins' box.
- The repair's router stops with DRT-1231 on an untouched pin whose wire
  ends on a routing-cell line; trials in child sessions find such pins only
  by routing (one extra detailed route of about 15 minutes in r18 and r20).
- The routing-trial loop of `flow/scripts/route_pin_eco.tcl` repeats the
  one in `flow/scripts/route_size_eco.tcl`; moving it to a shared file
  changes the filler stage's inputs and reruns that stage.
- The scan-trace helper `flow/scripts/scan_trace.tcl` stops after 16
  buffer levels between chain elements.
- The detailed sections of `doc/integration.rst` keep r10's figures.
- The port-register pass judges at the tree stage on the placement
  estimate, and no later stage measures or repairs port-register skew. In
  r25 the pass's last round read `u_input.s1_program_one_hot[33]` at
  +27 ps from the mean on that estimate, and sign-off read the same
  register at 28.1 ps at SS, so the gap was about 1 ps there; it was not
  measured on other registers or layouts. The pass acts at half the limit.
- The filler stage's hold of the upper clock wire has run in one filler
  stage (r25), where no upper net arrived without wire, so FLW-0948 has
  fired only on bad inputs (the own check, and the probes on the block and
  on ORFS's `gcd`). FLW-0947 (wire that cannot be attached again) was not
  given a bad input.
- The filler stage changes the wire of nets that no step of it touched:
  in r25, 200 of the 313 nets whose wire changed have no cell that is new
  or changed master or place (`runs/probes/wire_signatures.tcl` and
  `runs/probes/wire_changes.py`), among them
  the `scan_enable` trunk whose far load fails signal transition. From
  the second pass on, the incremental global route takes the wire off the
  nets of cells whose pin access the detailed router writes again
  (`size_eco_hold_upper` in `flow/scripts/route_size_eco.tcl`); which of
  that, the global router's rerouting around congestion, or the detailed
  router's rip-up changed those nets was not read, nor what it costs in
  time.
- Stage 5_4_eco's resize of clock drivers (2fb89a4) has run once (r25)
  and resized nothing: for `wire31950` (49.2 ps at a clock pin, over its
  47.5 ps) BUFx12 keeps the wire's contacts but was refused for hold
  (2.1 ps against 3.0 ps).
- Of the 1,444 port registers, 124 reports over the rounds name a
  register with no nearer leaf within 20 um (r23 and r25); the pass stops
  when a round finds nothing to do, at +27 ps in both.

The probes in `runs/probes` are not part of the build or of CI. Each is
cited by the run record that gives the run and commit at which it ran
(`stack_patches.tcl` in its own header and its commit, 8141e9a).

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
simulations, each with its bad input, and the check that every upper clock
net has its wire, which the routed-block repair makes before each routing
step, on the routed block and on its bad input) and writes the hand-off
views.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

Other targets:

| Target | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages in `build/pcu`, each redone only when its inputs' content changes |
| `make cts`, `make global-route`, `make route`, `make eco`, `make finish` | later flow stages; detailed routing starts only from a global route without overflow, after the clock passes of `flow/scripts/clock_route.tcl` (upper clock nets routed first and kept); `make route` ends with the filler stage and its routed-block repair; `make eco` resizes remaining transition drivers in place with their wires kept (`flow/scripts/route_pin_eco.tcl`) |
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
