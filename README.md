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

![Placed PCU, cell density](doc/pcu_placed.png)

The picture is the cell density after placement (run r02): macro row on the
north edge, PHV and output registers along the south pin band.

The block is **not signed off**. It is synthesized, floorplanned, scanned,
placed and clock-tree built. Global routing does not converge yet (21,353
overflow, run r03), so there is no routed database, GDS or full sign-off
run, and the RTL is not frozen.

## Targets and results

Each figure names the run that produced it (records in `runs/`). Timing
figures before routing rest on estimated wires.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1000 Mpps | 1000 Mpps | bench `+test=workload` |
| Latency | 9 cycles, fixed | 9 cycles | bench `+test=workload` |
| Setup slack at SS, 1.0 ns, with aging | >= 0 | +31.4 ps placed (ideal clocks); -25.1 ps after the clock tree | r02, r03 |
| Setup slack at SS without aging | reported beside it | +50.5 ps placed; +13.5 ps after the clock tree | r02, r03 |
| Hold at FF, fresh cells | >= 0 | +1.8 ps after the clock tree | r03 |
| Clock transition | 50 ps at every clock pin | 76.1 ps at SS, 9 pins over | r03 |
| Signal transition | 80 ps | not measured on a routed block | |
| Clock nets above the leaves on M6/M7 | all | not routed yet | |
| Static IR drop | 2% per rail | not measured yet | |
| Cells | about 50,000 | 47,770 synthesized, 61,332 after the clock tree | r01, r03 |
| SLVT share | at most 28% | 10.5% placed | r02 |
| Starting utilization | 48% | 48.0% | CI floorplan rules |
| Outline | 2:1 | 202.986 x 101.250 um die, 194.346 x 96.930 um core | CI floorplan rules |
| Scan | 12 chains within one flip-flop | 662 and 661 flip-flops, 5 lockup latches | CI floorplan rules |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | CI function run |
| Coverage | 90% lines and branches | 100% and 100% | CI function run |

## Closed and open

Closed: specification, interface and review record; reference model and
self-checking testbench with all review cases; full-size RTL at the planned
crossbar reach; constraints by mode; floorplan, pin order, power grid, scan
chains and placement, held by CI; four-state reset and scan shift
simulations with their bad inputs.

Open, in order: global routing overflow in the PHV pin band and below the
ring agent's gap (r03; 1,463 with lighter layer derating in a scratch run,
r04); clock transition and skew after the tree; the
written-mask clock-gate enables at -25 ps with aging; detailed routing, GDS
and the full sign-off run in both modes; static IR drop; RTL freeze and the
outline as a locked goal; the hand-off views, which `make views` writes once
a routed database exists.

## Building and testing

The test command is `make ci`. It runs the sign-off command's function
checks on the RTL (lock, design, bench, coverage, mutants), the flow through
global placement with its constraint, macro and supply checks and the early
sign-off run, and the project's floorplan and scan rules, which are also run
once on a deliberately broken database that they must reject.

Other targets:

| Target | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages in `build/pcu`, each redone only when its inputs' content changes |
| `make place-report` | slack at SS with and without aging, worst paths, placement picture |
| `make ci-place` | flow through global placement, checks and early sign-off |
| `make check-floorplan` | floorplan, pin, macro and scan rules of the placed block |
| `make cts`, `make global-route`, `make route`, `make finish` | later flow stages |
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
