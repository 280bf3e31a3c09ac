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
wire off M6 and M7 (five recorded attempts, `runs/r13_clock_layers.rst`).
The other 13 project checks passed, clock transition at every tree pin
among them (48.4 ps at SS). `doc/integration.rst` and the table below still
give r10's figures where they do not name r14.

### RTL freeze and outline

The RTL is frozen at commit 27d90de: `rtl/` has not changed since, and
changes from here on go through an engineering change order. The closure
work changed no RTL. At the 48% starting utilization the frozen RTL gives a
die of 202.986 x 101.250 um (20,552 um2) around a core of 194.346 x 96.930
um. The locked limits hold the die area as a goal (`die_area_um2` at most
20,553).

## Targets and results

Each figure names the run that produced it (records in `runs/`). Run r10
is the release run from an empty build folder at 4ec9cd7
(`runs/r10_release.rst`, its sign-off record in `runs/signoff_r10.csv` and
`runs/signoff.csv`, the project's checks and the views in the same run).
Runs r08 (94b873f) and r09 (44d4352) are the two release runs before it
(`runs/r08_release.rst`, `runs/r09_release.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1000 Mpps | 1000 Mpps | r10 sign-off bench |
| Latency | 9 cycles, fixed | 9 cycles | r10 sign-off bench |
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
| Starting utilization | 48% | 48.0% | r10 floorplan rules |
| Outline | 2:1 | 202.986 x 101.250 um die, 194.346 x 96.930 um core | r10 sign-off |
| Scan | 12 chains within one flip-flop | 662 and 661 flip-flops, 6 lockup latches, shift simulated through all 12 | r10 own checks |
| Four-state reset | no unknown output after reset | passes | r10 own check |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | r10 sign-off |
| Coverage | 90% lines and branches | 100% and 100% | r10 sign-off |

## Closed and open

Closed: specification, interface and review record; reference model and
self-checking testbench with all review cases; full-size RTL, frozen;
constraints by mode; floorplan, pin order, power grid, scan chains,
placement, clock trees, global routing without overflow, detailed routing
to zero markers, setup and transition repair on the routed block, filler
and GDS; routing, deck DRC, LVS trace and static IR drop in sign-off; setup
and hold at every corner in both modes with the aging derate, clocks with
port-register skew, equivalence of the routed netlist, gate-level
simulation, crossings, power and the outline goal; SLVT share, aging slack,
floorplan rules, scan shift and four-state reset simulations with their bad
inputs; the hand-off views with their checks; the release run from an
empty build folder through every stage, sign-off, the project's checks and
the views (r10).

Open (rows of `signoff/pending`, each with its records):

- Routing and hold at FF (release run r13 only, both passed in r10): one
  M3 spacing marker at memory `u_table_b` and -6.1 ps of hold at FF, both
  left by the routed-block repair. The fixes of 54700e7 ran on r13's
  routed block through the repair's first pass (variant t2) and have not
  reached sign-off (`runs/r13_release.rst`).

- Signal transition: 2 pins at SS in r10, 0.6 ps and 0.06 ps over 80 ps,
  on nets that the first form of the routed-block repair read under its
  76 ps limit. The repair's second pass on a new extraction (39973c6, after
  r10) ran in release run r11 and left 11 pins at SS on drivers at their
  largest drive and on wire-bound buffers, which need repeaters rather
  than larger drives (`runs/r11_release.rst`). Ten attempts are recorded.
  Repeaters on such nets ran in r13, whose 13 pins are all on one net that
  the repair left alone (`runs/r13_release.rst`).
- Clock layers: pin-access wire below M6 on 399 of 408 upper clock nets in
  r10. Three attempts reached a routed block, the last with padding around
  every upper-tree cell (pad8, 407 of 414), which showed that neighbouring
  cells do not cause the steps (`runs/r09_clock_routing.rst`). A fourth,
  diagnostic attempt routed r12's 419 upper clock nets with no signal net
  in the block: 399 still fail, so the detailed router itself joins close
  pins and jogs at pin access below M6. Held to M6 and M7, it leaves 115
  nets unrouted, since it builds no via stack below its bottom layer
  (runs cl1 and cl2, `runs/r13_clock_layers.rst`).
- Clock transition at every tree pin: 56.6 ps at SS in r10 at a mask gate
  20 to 25 um from its driver, which the routed-block repair took one
  drive up. Upsizing to the largest drive (BUFx24) and double width on M6
  and M7 were tried on r09's routed database; the wider net read worse
  (`runs/r10_route_eco.rst`). r11 passed this check on its own placement.
  r13 read 60.5 ps at SS at the input of `clkbuf_5_18__f_core_clk_regs`,
  on a net that carries four BUFx24 inputs since the tree stage split two
  leaf nets onto copies of their drivers. Its driver is a repair buffer
  that global routing put in the tree.

Release run r11 (`runs/r11_release.rst`) ran the two-pass routed-block
repair from an empty build folder on 5922ea2; its filler stage stopped on a
net-name lookup, which e1233e9 fixed, and the same command then ran again
from the filler stage on. Its verdict is SIGNOFF FAIL: port-register skew
at SS read 67.9 ps (five PHV input registers on a leaf of five registers,
56 um from its branch buffer, one more than the outlying-leaf step took),
and 11 signal pins at SS (87.1 ps), 2 at TT and 3 at FF were over 80 ps,
on drivers at their largest drive and on wire-bound buffers. Setup
(+19.5 ps at SS with aging), hold (+4.2 ps), routing, DRC, LVS and IR drop
(1.15%) passed. Of the project's checks (13 passed, 1 failed), clock transition
at every tree pin passed in r11 (43.9 ps at SS, with the tree stage of
5922ea2 on r11's placement), and clock layers failed (396 of 407 nets).
The views and their checks passed. No release is declared from r11;
release 1.0 on r10 stands.

Release run r12 (`runs/r12_release.rst`) started from an empty build folder
on ec8a1c9 and reached a routed block with zero markers, no global-route
overflow and setup at +21.1 ps in the filler stage's extraction. Its filler
stage stopped three times (FLW-0961) on repeater nets that the detailed
router left without a wire, and no sign-off run reached r12.

Release run r13 (`runs/r13_release.rst`) built the block from an empty
build folder on a9684d6, with the filler-stage changes that answer r12's
stops. Its verdict is SIGNOFF FAIL, on misses that the routed-block repair
made:

- Routing: one M3 spacing marker at the lower edge of memory `u_table_b`,
  on the input net of a repeater whose point lay on the memory.
- Hold at FF: -6.1 ps on 30 endpoints, after two resizes of a repair
  buffer inside the core clock tree (`wire31465`, to BUFx24). Its output
  net read 60.5 ps at SS at the input of `clkbuf_5_18__f_core_clk_regs`,
  which fails the project's clock transition check.
- Signal transition (open): 13 pins over 80 ps (91.5 ps at SS), all loads
  of one net that the repair left alone for its far loads' setup slack.

Port-register skew passed at 32.2 ps at SS, with r11's outlying leaf
moved by the outlying-leaf step of 8ed27b3, and its pending row is gone.
Setup at SS with aging read +23.1 ps (54.8 ps without aging), IR drop
1.06%, and deck DRC, LVS, equivalence and gate-level simulation passed.
The floorplan rules failed chains/ends on a walk bound that 17 buffers
before `scan_out[2]` exceeded. 8148a34 removes the bound, and the rules
then pass on r13's block. No release is declared from r13, and release
1.0 on r10 stands.

Work after r13, not yet in a release run (`runs/r13_release.rst`):

- The routed-block repair moves a repeater's point off the memories and
  their 2 um margin, undoes clock-driver resizes together when the worst
  hold falls under the margin, and writes the database as soon as a net
  without a wire is found (54700e7).
- Its repeater setup-slack floor is 30 ps instead of 40 ps (3916ae8),
  against r13's 13 transition misses.
- On r13's routed block (variant t2) the first two fixes undid three
  clock-driver resizes that took hold from -2.0 to -5.0 ps and left zero
  markers after the first pass. Four repeater nets had no wire, and the
  kept database showed that they had no global-route guides. A net that the
  repair routes again and that the incremental global router leaves
  without guides is now routed globally on its own. A probe gave the four
  nets guides that way, kept every other net's guides, and its detailed
  router then routed them with zero markers (run g1).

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
