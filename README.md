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

The block is **not signed off**. It is placed with its floorplan, power grid
and scan chains; clock trees, routing and the full sign-off run are open.

## Targets and results

Each figure names the run that produced it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1000 Mpps | 1000 Mpps | bench `+test=workload` |
| Latency | 9 cycles, fixed | 9 cycles | bench `+test=workload` |
| Core clock, SS 0.63 V 100 C | 1.0 ns, setup slack >= 0 | +31.4 ps at placement, ideal clocks | r02 |
| Setup slack without aging | reported beside the above | +50.5 ps at placement | r02 |
| Hold at FF | >= 0 | not measured yet (no clock tree) | |
| Cells | about 50,000 | 47,770 synthesized, 58,235 placed | r01, r02 |
| SLVT share | at most 28% | 10.5% at placement | r02 |
| Starting utilization | 48% | 48.0% of the core | CI floorplan rules |
| Outline | 2:1 | 202.7 x 101.4 um die | r02 |
| Signal and clock transition | 80 ps, 50 ps | not measured yet | |
| Clock nets above the leaves on M6/M7 | all | not built yet | |
| Static IR drop | 2% per rail | not measured yet | |
| Scan | 12 chains within one flip-flop | 662/661 flip-flops, 1 lockup latch | r02 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | CI function run |
| Coverage | 90% lines and branches | 100% and 100% | CI function run |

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
