# Safflower-ITS

Safflower-ITS is the interrupt translation service of one 32-core quadrant. Devices post message writes
(16-bit device ID, 16-bit event ID). Each message is translated through a device-table cache and a translation
cache, backed by tables in memory that a 128-bit AXI4 read master walks on a miss, and through a collection
table that names the target core. The block then sets the interrupt's bit in that core's 2,048-bit pending
bitmap and delivers pending interrupts to the cores, lowest number first, under two credits per core.
Software reaches the table base, the invalidation and sync commands and the collection table through a
register port on its own clock. The block is implemented flat in ASAP7 at 850 MHz, with about 50,000 logic
cells and 19 SRAM macros, and the translation cache then gains parity by an ECO on the closed database.

![Parity ECO: placement by unit, macros, keep-out, pin ranges and the ECO's cells](doc/images/eco.png)

The parity ECO on the closed block, drawn from run 024's repaired database (the import and placement are
release 1.0's): standard cells coloured by top-level unit (by name, or for a synthesized gate without one, by the unit of the cells that it drives), the 1,288 cells that the ECO's import and repair
added in red, the macros named, the south-west keep-out and the pin range of each interface. `make
eco-picture` draws it from the ECO's final database. doc/images/block.png is the block's
own placement and doc/images/block_congestion.png its global route's congestion (`make picture`,
`make congestion-picture`).

## Release and status

**Release 1.0 is commit 31468eb.** Run 023 built and judged it with one `make signoff SIGNOFF_ARGS=--record`
from a fresh clone with an empty build folder (runs/023_release.rst). Both levels end their sign-off runs in
`SIGNOFF OPEN` with only `ir` open, under two `tool:` rows in signoff/pending: sign-off adds the specified
macro power to the power that the fakeram views already carry, so the macros count 91.0 mW where the
specification assumes 22.2 mW. `make ir-assumed` stands in with 2.78% on VDD and 2.45% on VSS. The release
bars (`signoff run --release`) therefore end in `SIGNOFF FAIL` on `ir` alone on both levels, and nothing here
is signed off: only `SIGNOFF PASS` is.

Release 1.0's ECO moves the block's clock. Its held route kept only the LEF's spacing beside the clock nets,
every `clk` register is clocked 26 to 28 ps later at SS than in the block, and the ECO's port timing moves by
up to 42.8 ps against the block's (doc/integration.rst, Parity ECO). Main since 1.0 holds every clock net that
the patch did not touch in every route of the ECO and keeps the tracks beside them free (Implementation plan,
Parity ECO, Route and repair). In run 025 (runs/025_eco_passes.rst) the route and repair stages changed only
the three clock nets that the patch touched, and after the route stage, on the flow's own parasitics (an
estimate), every register
stayed within 3.3 ps of its block arrival and the `clk` port net within 0.02 fF of its block coupling, but 39
clock nets moved outside 10% or 0.5 fF of theirs, 35 of them with less coupling, because nets that the route
frees beside the new cells did not return to their block tracks. The reroute stage's passes now work with the
clock nets held (1,532 router markers in the first pass where run 024 had 91,882), but they do not yet end
clean: see What is open. Release 1.1 is therefore not yet built, and the table below is release 1.0's. The
block rebuilt in run 024 gave release 1.0's figures to the digit.

## Targets and results

| Target | Specification | Block, release 1.0 | Parity ECO, release 1.0 |
|---|---|---|---|
| clk setup | 850 MHz (1.176 ns) at SS with OCV, 35 ps uncertainty | +16.7 ps WNS at SS, +178 ps at TT, +271 ps at FF | +6.2 ps at SS, +177 ps at TT, +270 ps at FF |
| Hold | 8 ps uncertainty, every mode and corner | met in both modes at every corner, worst +2.5 ps (FF, shift), +2.8 ps (FF, func) | met in both modes at every corner, worst +2.0 ps (FF), +2.4 ps (SS), +3.1 ps (TT) |
| Slew, capacitance | 320 ps, 23.04 fF | met in both modes at every corner, worst 289.1 ps and 19.23 fF | met (sign-off's `electrical`, 13 of 13) |
| cfg_clk, scan shift | 100 MHz each | met in both modes (shift setup +654 ps at SS) | met (shift setup +623 ps at SS) |
| Port budgets and port-register skew | 640, 530, 590 ps and 4 ns | met (sign-off's `sdc` and `clocks`; `clk` port skew 14.3 ps at SS) | met (`sdc` 23 of 23, `clocks` 16 of 16) |
| Outline | 2:1 rectangle, 52% starting utilization | 267.84 x 133.92 um, 51.86% at the floorplan, 55.91% routed | unchanged (`frozen` 6 of 6), 56.20% placed |
| Keep-out | 25 x 25 um south-west, no cells or macros, no signal below M5 | held (own floorplan check, hand-off GDS) | held |
| Pin edges | messages west, AXI north, delivery east, register port south | held, in the order of doc/integration.rst | unchanged |
| Layers and routing | signals on M1 to M7, no router violation | held; `routing` passes with 0 router violations | held; `routing` 5 of 5, 0 violations, 0 shorts, 0 opens |
| Static IR drop | at most 3% per rail, macros at 1.8 and 0.6 mW | 2.78% on VDD with `make ir-assumed`; 10.89% as sign-off counts it (open, see below) | 2.78% with `make eco-ir-assumed`; 10.895% as sign-off counts it (open) |
| SLVT share | at most 25% | 12.3% of 64,603 standard cells | 12.3% of 65,278 standard cells (own floorplan check) |
| Size | about 50,000 logic cells | 49,473 logic cells, 10,472 flip-flops | 1,284 cells added, 0 moved on the closed database (goals: at most 2,000 and 200) |
| Hit latency | pending bit within 10 cycles | 9 cycles | 9 cycles |
| Message and delivery rate | one a cycle each | 100% and 100% | 100% and 100% |
| DRC, LVS | no class of error beyond a stock block's | pass (the 76 of 378 windows that sign-off samples); LVS pass, fakerams as black boxes | pass (76 of 378 windows); LVS pass |
| Equivalence, RTL match, gate simulation | pass | pass (final netlist, functional mode) | pass |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.8%; 29 of 30 and 19 of 20 | 99.8% and 99.8%; 29 of 30 and 19 of 20 (survivors 7 and 106) |
| Scan | every chain flushes | 16 chains (own scan-shift simulation) | 16 chains, 10,470 scan flops, on the ECO's netlist |
| Power | reported | 101.8 mW at SS, 91.0 mW of it in the macros | 101.9 mW at SS |
| ECO against the block | every register within 5 ps of its block clock arrival, each clock net within 10% or 0.5 fF of its block coupling, every `func` port within 10 ps of the block's timing | (reference) | every `clk` register 26 to 28 ps later at SS, `clknet_0_clk_regs` at 9.5 fF for 3.3 fF, `m_axi_araddr[12]` -42.8 ps (open) |

## What is open

- **IR drop**, as counted by sign-off: 10.89% on VDD and 9.39% on VSS on the block, 10.895% and 9.388% on the
  ECO (`tool:` rows, see above).
- **The ECO's clock and ports** (release 1.0): every `clk` register 26 to 28 ps late at SS, `clknet_0_clk_regs`
  at 9.5 fF of coupling for 3.3 fF in the block, `m_axi_araddr[12]` -42.8 ps in output setup against the
  block's views. On main (run 025) the route and repair stages keep the clock, but the reroute stage has not
  yet reached a final database that sign-off has judged: its passes hold the clock nets, so the router sees
  corner spacing against them only through obstructions laid over their shapes, and those passes stopped on
  DRT-1231 at scan-enable pins and left shorts on the scan-enable net that they then routed again. The
  coupling bound (10% or 0.5 fF) is missed on 39 clock nets after the route stage, mostly by coupling lost to
  nets routed again. Release 1.0's database has not been probed one clock net at a time.
- **Hold margins** are thin: +2.0 ps at FF on the ECO, +2.5 and +2.8 ps on the block. Hold inside a block can
  read 4 to 6 ps worse in flat top-level timing.
- **ECO setup** is +6.2 ps at SS on a path from a translation macro's read data through its parity tree
  (an estimate on the typical-only SRAM view).
- **Router markers**: the closed block has no marker of the router's checker in both of its grids (908 and
  420 in one each, run 025, `make route-markers-block`); the ECO's table waits for a final ECO database.
- **Checks with gaps**: DRC covers the 76 of 378 windows that sign-off samples; the hand-off SDC names each
  budget's reference register at TT; mutant survivors 7 and 106 (ECO) and 5 and 106 (block) that no port can
  observe; the ECO's netlist simulations use frozen macro models.
- **Design**: STATUS reads 0 at the port, and software must invalidate every device that reaches a rewritten
  shared ITE (Interface specification).
- **Run time**: `make signoff` took 5 h 14 min in run 023 and 6 h 20 min on another machine of the same kind.
  On this machine the block alone takes about 2 h 45 min to GDS, and in run 025 the ECO's route and repair
  stages took 1 h 12 min, so the 5 h asked of the whole command leaves the reroute stage and the ECO's
  sign-off run about an hour. Main runs the release bars beside the sign-off runs, and the ECO's routes on 10
  threads, which has not yet been timed as a whole.

## Build and test

Tools needed: the `signoff` command (the project's sign-off, installed on the machine), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7 platform, Verilator, Icarus
Verilog, KLayout with its Python module (`PYTHON_EXE`), and Rumur for `make model` (Debian package `rumur`,
installed by the target).

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's source checks (`lock`, `design`,
`bench`, `coverage`, `mutants`) on the block and on the patched ECO sources, the flow through detailed
placement, the constraint, floorplan and scan checks, and `signoff run --early` on the placed database.

`make signoff` rebuilds and judges everything from a clean checkout: the block to GDS, its sign-off run, own
scripts, hand-off views and release bars, the parity ECO on that database with the same, and it exits with
make's status 2 while either release verdict is anything but `SIGNOFF PASS`. `build/` may be a link to a cache
folder, and a stage is redone when the content of its inputs changes.

| Target | What it builds or checks |
|---|---|
| `make ci` | the test command, as above |
| `make flow-synth` to `make flow-final` | one database per stage under `build/flow/`, then the final database, DEF, SPEF and GDS |
| `make signoff-block` | the block's sign-off run, own checks (floorplan and targets, scan shift, four-state, planted netlist faults, `ir-assumed`, edge-6 stage, import check) and hand-off views |
| `make eco-synth` to `make eco-final` | the parity ECO on the block's final database, stage by stage under `build/eco/` |
| `make signoff-eco` | the same for the ECO, with its frozen table and port-timing difference against the block |
| `make eco-clock-compare` | clock arrival at every register and macro at SS and FF, and the coupling of every clock net, of the ECO against the block with sign-off's parasitics (`eco-clock-compare-faults` for its planted cases) |
| `make signoff-release` | `signoff run --release` on `RELEASE_CONFIG`, failing unless `SIGNOFF PASS` |
| `make handoff` | LEF, Liberty views, netlists, SPEF, SDC, pin list and keep-out view under `build/handoff/`, read back and compared with the flat block |
| `make picture`, `make eco-picture`, `make congestion-picture` | the pictures in doc/images/ |
| `make route-markers-block`, `make route-markers-eco`, `make route-markers-pair` | the router checker's markers by class on each final database and those that the ECO adds, outside `make signoff` (about 28 GB) |
| `make model` | the Murphi models of the ordering protocol |

| Folder | Contents |
|---|---|
| rtl/, macros/ | the RTL, one module per file, and behavioural models of the four SRAM macros |
| tb/, model/ | the top-level testbench and its reference model; the Murphi models in model/murphi |
| flow/ | constraints by mode, synthesis settings and the flow stages, the ECO's stages among them |
| eco/ | the parity ECO's RTL and testbench patches and its make targets |
| signoff/ | the sign-off configurations, their locked limits and the list of open items |
| doc/ | the specification, the implementation plan, integration notes, the review table and pictures |
| runs/ | the table of runs and a record of each run that decided something |
| tests/ | the floorplan, scan and target check, the netlist simulations and their planted faults in tests/cases/ |
