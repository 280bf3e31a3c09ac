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

The picture is the routed block of the release run r07 (signal wires by
layer, supply nets hidden; `make pictures` on that run's build folder, which
also wrote the clock-tree and IR-drop maps in `doc/figures` and the
worst-path excerpts in `runs/excerpts`, all of run r07 at e49c3c4):
memory row on the north edge with the ring agent in its centre gap, the
PHV and output pins along the south edge.

The block is **not signed off**, and release 1.0 is not declared.

- Best routed database: run r06 with the threshold swap of the routed block
  (variant vt7, the r06 block through `route_vt_eco.tcl` and the finishing
  stages). Sign-off of it passes routing, deck DRC, LVS, static IR drop,
  setup and hold at every corner in both modes; signal transition (63 pins
  at SS, 22 at FF) and one ring_clk clock transition (the r06 tree) are
  open on their rows of `signoff/pending`. The hand-off views and
  `doc/integration.rst` are those of r06, which differs from vt7 only in
  159 cells taken to their SLVT twins; they were not written again.
- Release run r07: one `make signoff` from an empty build folder on a clean
  clone of commit e49c3c4 (`runs/r07_release.rst`) ran every stage to GDS,
  the sign-off command, the project's checks and the views. Its verdict is
  SIGNOFF FAIL: a fan-out limit added to the repair after global routing
  split the high fan-out nets with weak buffers and left 2,430 pins over
  80 ps at SS, setup missed by 7.2 ps at two endpoints, and port-register
  skew reached 86.9 ps. Four of the project's checks failed (clock
  layers, aging slack, clock transition at every tree pin, and scan shift,
  where chain 6 shifted one cycle early in the zero-delay simulation), and
  the views stopped at the check of the top's constraints (a ring_clk
  reference register 8.4 ps from the mean against 5 ps). The fan-out limit
  is out of the flow again (commit 7d99596); the flow as committed has not
  been run end to end since.
- The project's checks of clock layers (pin-access wire below M6 on 409 of
  412 upper clock nets in r07) and of clock transition at every tree pin
  (70.9 ps at core_clk leaf buffer inputs in r07) fail on rows of their
  own.

### RTL freeze and outline

The RTL is frozen at commit 27d90de: `rtl/` has not changed since, and
changes from here on go through an engineering change order. The closure
work changed no RTL. At the 48% starting utilization the frozen RTL gives a
die of 202.986 x 101.250 um (20,552 um2) around a core of 194.346 x 96.930
um. The locked limits hold the die area as a goal (`die_area_um2` at most
20,553).

## Targets and results

Each figure names the run that produced it (records in `runs/`). The r06
figures come from the sign-off run recorded in `runs/signoff.csv` and the
project's checks on the same routed database, built by the flow at commit
63af409. Variant vt7 is the r06 block after the threshold swap of
`route_vt_eco.tcl` (commit e49c3c4) and the finishing stages, signed off
with `signoff run -D variant=vt7` (SIGNOFF OPEN, 27 checks passed; not
recorded in `runs/signoff.csv`); its setup, hold, skew and IR figures
equal r06's. Run r07 is the release run from an empty build folder at
e49c3c4 (`runs/r07_release.rst`, its record in `runs/signoff_r07.csv`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1000 Mpps | 1000 Mpps | r06 sign-off bench |
| Latency | 9 cycles, fixed | 9 cycles | r06 sign-off bench |
| Setup slack at SS, 1.0 ns, with aging | >= 0 | +2.6 ps; -7.2 ps in r07 | r06 and vt7 sign-off, r06 own check; r07 sign-off (fails) |
| Setup slack at SS without aging | reported beside it | +31.7 ps | r06 own check |
| Hold slack, all corners | >= 0 | +7.7 ps at FF | r06 sign-off |
| Clock transition, sign-off | 50 ps | 62.1 ps at TT at one ring_clk register; within 50 ps on the r07 tree | r06 and vt7 sign-off (open), r07 sign-off |
| Clock transition, every tree pin | 50 ps | 74.0 ps at SS, 19 pins over, at ring_clk leaf buffers; 70.9 ps, 10 over, at core_clk leaf buffers in r07 | r06 and r07 own checks (fail) |
| Clock skew, port registers | 50 ps | 44.9 ps at SS (core_clk latency 339 ps, skew 127 ps); 86.9 ps in r07 | r06 and vt7 sign-off; r07 sign-off (fails) |
| Signal transition | 80 ps | 91.2 ps at SS, 63 pins over (none at TT, 22 at FF); 146, 19 and 22 before the threshold swap | vt7 and r06 sign-off (open) |
| Clock nets above the leaves on M6/M7 | all, apart from pin stacks of 0.110 um | 6 of 456 nets within the allowance; 3 of 412 in r07 | r06 and r07 own checks (fail) |
| Static IR drop | 2% per rail | 1.92% (13.4 mV) on VDD at a clock buffer on the south edge, 1.14% on VSS; 0.97% and 1.00% in r07 (macros estimated at 2.5 mW each) | r06 and r07 sign-off |
| Routing, DRC, LVS | clean | 0 router markers, 0 shorts, no deck violation | r06 sign-off |
| Power, workload at TT | reported | 79.4 mW, 42.6 mW of it in the macros (estimated) | r06 sign-off |
| Cells | about 50,000 | 47,261 synthesized, 64,218 placed and routed | r06 sign-off, stage report |
| SLVT share | at most 28% | 8.9% | r06 own check |
| Starting utilization | 48% | 48.0% | CI floorplan rules |
| Outline | 2:1 | 202.986 x 101.250 um die, 194.346 x 96.930 um core | r06 sign-off |
| Scan | 12 chains within one flip-flop | 662 and 661 flip-flops, 6 lockup latches, shift simulated through all 12; chain 6 one cycle early in the r07 simulation | r06 own checks; r07 own check (fails) |
| Four-state reset | no unknown output after reset | passes | r06 own check |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | CI function run |
| Coverage | 90% lines and branches | 100% and 100% | CI function run, r06 sign-off |

## Closed and open

Closed: specification, interface and review record; reference model and
self-checking testbench with all review cases; full-size RTL, frozen;
constraints by mode; floorplan, pin order, power grid, scan chains,
placement, clock trees, global routing without overflow, detailed routing
to zero markers, filler and GDS; routing, deck DRC, LVS trace and static IR
drop in sign-off; setup and hold at every corner in both modes, port-register
skew, equivalence of the routed netlist, gate-level simulation, crossings,
power and the outline goal; four-state reset and scan shift simulations
with their bad inputs; the hand-off views with their checks
(`doc/integration.rst`); hold repair at the fast corner's derates at the
tree and global-route stages (2,932 hold buffers in r07 against 6,698 in
r06); the release run from an empty build folder through every stage,
sign-off, the project's checks and the views (r07).

Open (rows of `signoff/pending`, each with its records):

- Signal transition: 63 pins over 80 ps at SS and 22 at FF on vt7 (146,
  19 and 22 on r06). Six attempts are recorded in
  `runs/r06_transition.rst` and `runs/r07_transition.rst`: a repair on the
  routed r05 block (stopped), a 20% repair margin at global route, an
  incremental repair on the routed r06a block (router markers left), the
  same with extracted parasitics on r06 (stopped at 3,251 markers), a
  fan-out limit at global route (worse, taken out again) and the threshold
  swap on the routed block, which is now a flow stage (`route_vt_eco.tcl`).
- Clock transition: the r06 tree reads 62.1 ps at TT at one ring_clk
  register. The r07 tree, with leaf and branch buffers put back at their
  loads, meets sign-off's limit, but the project's check reads 70.9 ps at
  core_clk leaf buffer inputs, and its port-register skew rose to 86.9 ps
  (`runs/r07_clock_tree.rst`).
- Clock layers: pin-access wire below M6 on 409 of 412 upper clock nets in
  r07 (`runs/r06_clock_layers.rst`, `runs/r07_clock_layers.rst`); two
  attempts reached a routed block, a third (placement padding) was stopped.
- Scan shift: chain 6 of the r07 netlist shifts one cycle early in the
  zero-delay simulation; not traced to its element (`runs/r07_release.rst`).
- Views: the r07 views stopped at the top constraints' reference-register
  check; the hand-off views are r06's.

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
| `make cts`, `make global-route`, `make route`, `make finish` | later flow stages; detailed routing starts only from a global route without overflow |
| `make place-report`, `make global-route-report` | slack at SS with and without aging, clock transition, skew, channel density, worst paths |
| `make ci-place` | flow through global placement, checks and early sign-off |
| `make check-floorplan` | floorplan, pin, macro and scan rules of the placed block |
| `make own-checks` | the project's checks of the routed block |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order, each checked |
| `make pictures` | routed layout, clock tree by level and IR-drop map in `doc/figures`, worst-path excerpts in `runs/excerpts` |
| `make route-eco` | transition repair by buffering on the routed block, for evaluation only (the threshold swap of `route_vt_eco.tcl` runs in the filler stage) |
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
