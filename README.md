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

![Routed PCU](doc/pcu_routed.png)

The picture is the routed block of run r05 (signal wires by layer, supply
nets hidden): memory row on the north edge with the ring agent in its
centre gap, the PHV and output pins along the south edge.

The block is **not signed off**. One complete pass has run from the RTL to
GDS and a full sign-off run in both modes at SS, TT and FF (`make signoff`,
run r05). Every miss is listed in `signoff/pending` with its figure, and
the last full run's verdict is SIGNOFF OPEN (23 checks passed; routing, ir,
drc, lvs, clocks and electrical open). The main misses are 880
detailed-route markers with 232 shorts, 1,432 pins over the 80 ps signal
transition limit at SS, and 2.86% static drop against 2%.

### RTL freeze and outline

The RTL is frozen at commit 27d90de: `rtl/` has not changed since, and
changes from here on go through an engineering change order. At the 48%
starting utilization the frozen RTL gives a die of 202.986 x 101.250 um
(20,552 um2) around a core of 194.346 x 96.930 um. The die area is a goal
of the sign-off configuration (`die_area_um2` at most 20,553).

## Targets and results

Each figure names the run that produced it (records in `runs/`). Timing
figures before routing rest on estimated wires.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1000 Mpps | 1000 Mpps | sign-off bench, r05 |
| Latency | 9 cycles, fixed | 9 cycles | sign-off bench, r05 |
| Setup slack at SS, 1.0 ns, with aging | >= 0 | +42.4 ps routed | r05 sign-off |
| Setup slack at SS without aging | reported beside it | +59.5 ps routed | r05 own check |
| Hold slack, all corners | >= 0 | +5.3 ps at FF | r05 sign-off |
| Clock transition | 50 ps at every clock pin | 49.1 ps in sign-off; 75.2 ps at SS in the project's check of every tree pin, 14 pins over, worst at a clock-gate input | r05 |
| Clock skew, port registers | 50 ps | 52.8 ps at SS, 1 register over | r05 sign-off |
| Signal transition | 80 ps | 105 ps at SS, 1,432 pins over | r05 sign-off |
| Clock nets above the leaves on M6/M7 | all | 52 of 388 | r05 own check |
| Static IR drop | 2% per rail | 2.86% (macros estimated at 2.5 mW) | r05 sign-off |
| Routing and DRC | clean | 880 router markers, 232 shorts, 270 deck violations, 110 shorts in the GDS trace | r05 sign-off |
| Power, workload at TT | reported | 76.7 mW, 42.6 mW of it in the macros (estimated) | r05 sign-off |
| Cells | about 50,000 | 47,261 synthesized, 61,307 placed and routed | r05 sign-off |
| SLVT share | at most 28% | 8.9% after global route | r05 stage report |
| Starting utilization | 48% | 48.0% | CI floorplan rules |
| Outline | 2:1 | 202.986 x 101.250 um die, 194.346 x 96.930 um core | r05 sign-off |
| Scan | 12 chains within one flip-flop | 662 and 661 flip-flops, 6 lockup latches | r05 floorplan rules |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | CI function run |
| Coverage | 90% lines and branches | 100% and 100% | CI function run, r05 sign-off |

## Closed and open

Closed: specification, interface and review record; reference model and
self-checking testbench with all review cases; full-size RTL at the planned
crossbar reach, now frozen; constraints by mode; floorplan, pin order, power
grid, scan chains, placement, clock trees, global routing without overflow,
detailed routing, filler and GDS; setup and hold at every corner in both
modes, equivalence of the routed netlist, gate-level simulation, crossings,
power and the outline goal in the full sign-off run; four-state reset and
scan shift simulations with their bad inputs.

Open, in order (rows of `signoff/pending`, run r05):

- 880 detailed-route markers left after ten rounds, most in one row of
  tiles just above the pin-band blockage, with 232 shorts among the routed
  wires, 110 in the GDS trace and 270 deck violations. The next placement tapers
  the blockage bands over a greater height.
- 1,432 pins over the 80 ps signal transition at SS. A repair stage on the
  routed block was tried and stopped, because the detailed router then
  treated every net as new work (r05).
- 336 of the 388 clock nets above the leaves have some wire off M6 and M7,
  most of it pin-access jogs of 0.3 to 0.6 um.
- 2.86% static drop beside macro 7's read-register clock buffers.
- 52.8 ps of port-register clock skew against 50 ps, at one register, and
  14 clock-tree pins over the 50 ps clock transition at SS in the
  project's check (75.2 ps at a memory clock gate's input).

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
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order |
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
