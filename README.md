# Safflower-ITS

Safflower-ITS is the interrupt translation service of one 32-core quadrant. Devices post message writes
(16-bit device ID, 16-bit event ID). Each message is translated through a device-table cache and a translation
cache, backed by tables in memory that a 128-bit AXI4 read master walks on a miss, and through a collection
table that names the target core. Every translation-cache way carries a parity bit, and a bad way counts as a
miss. The block then sets the interrupt's bit in that core's 2,048-bit pending bitmap and delivers pending
interrupts to the cores, lowest number first, under two credits per core. Software reaches the table base, the
invalidation and sync commands and the collection table through a register port on its own clock. The block is
implemented flat in ASAP7 at 850 MHz, with about 50,000 logic cells and 19 SRAM macros.

![Placement by unit, macros, keep-out and pin ranges](doc/images/block.png)

The picture is release 1.1's final database (run 028, commit 2bd1350): standard cells coloured by top-level
unit, the macros named, the south-west keep-out and the pin range of each interface (`make picture`).
doc/images/block_congestion.png is the congestion map of the global route that run 028 continues from run 026
(`make congestion-picture`).

## Release and status

**Release 1.1 is commit 2bd1350** (run 028, runs/028_release_1_1.rst): the block with the translation-cache
parity in its RTL and three RTL faults mended (ID revision 0x03). An `INV_EVENT` whose read with ID 63 fails
now clears the translation cache before its acknowledge, an `INV_EVENT` with its event out of range
invalidates nothing, and the walker no longer holds every walk behind one pending fill. Its sign-off run ended
in `SIGNOFF OPEN` with only `ir` open, as release 1.0's did, and the release bars fail on `ir` alone.
Commits after 2bd1350 change documents only.

Release 1.0 (commit 31468eb, run 023) is the previous RTL, with the parity added by an ECO on the closed block
(ID revision 0x02). The scripts and patches that built that ECO stay in eco/ and flow/scripts/eco_*.py,
outside the build and CI. They run at commit 32b4d58 (`make eco-final`), the last commit whose Makefile
includes them. The repair stage of this flow uses the ECO's held route (flow/scripts/eco_hold.py).

## Targets and results

Release 1.1's figures come from sign-off's run 028 on its final database, unless another source is named.
Slacks that cross a macro are estimates, since the SRAM timing views are typical only.

| Target | Specification | Release 1.1 (2bd1350, run 028) | Release 1.0 block (31468eb, run 023) |
|---|---|---|---|
| clk setup | 850 MHz (1.176 ns) at SS with OCV, 35 ps uncertainty | +9.5 ps WNS at SS, +186.5 ps at TT, +274.1 ps at FF | +16.7 ps WNS at SS, +178 ps at TT, +271 ps at FF |
| Hold | 8 ps uncertainty, every mode and corner | worst +1.7 ps (FF, func and shift), +6.7 ps at TT, +15.1 ps at SS | worst +2.5 ps (FF, shift), +2.8 ps (FF, func) |
| Slew, capacitance | 320 ps, 23.04 fF | `electrical` 13 of 13 | worst 289.1 ps and 19.23 fF |
| Outline | 2:1 rectangle, 52% starting utilization | 267.84 x 133.92 um, frozen; 52.77% at the floorplan, 56.98% placed | 267.84 x 133.92 um, 51.86% at the floorplan |
| Layers and routing | signals on M1 to M7, no router violation | 0 router violations, `routing` 5 of 5, `drc` 3 of 3 | held, 0 router violations |
| Size | about 50,000 logic cells | 52,073 logic cells, 10,689 flip-flops | 49,473 logic cells, 10,472 flip-flops |
| Hit latency | pending bit within 10 cycles | 9 cycles | 9 cycles |
| Message and delivery rate | one a cycle each | 100% and 100% | 100% and 100% |
| Miss rate | `TRACKER_DEPTH` / (2L + 20), at most 0.25; goal at least half | 0.243, 0.274, 0.248, 0.217, 0.197, 0.159, 0.133 at L = 20, 30, 40, 50, 60, 80, 100 (depth 32, `make bench-depth`) | 0.12 to 0.13 at every L (depth 32) |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.6% and 99.5%; 29 of 30 and 19 of 20 | 99.8% and 99.8%; 29 of 30 and 19 of 20 |
| Static IR drop | at most 3% per rail | 2.85% (VDD) and 2.56% (VSS) with `make ir-assumed`; 10.90% as sign-off counts it (open) | 2.78% with `make ir-assumed`; 10.89% as sign-off counts it (open) |
| SLVT share | at most 25% | 13.2% of 67,428 standard cells | 12.3% of 64,603 standard cells |

## What is open

- **A deeper tracker is not always faster above the 0.25 estimate** (`make bench-depth` fails, signoff/pending):
  depth 40 is slower than depth 32 at L = 30 (0.2533 against 0.2740 a cycle), and depth 48 slower than depth 40
  at L = 40 and 50. Every rate is above the specification's goal, and the layout is at depth 32. A mend changes
  the walker and the lookup, so it needs a new layout.
- **Edge-6 budget** (`make stage-slack` fails, signoff/pending): the registered interrupt number and collection
  have 120.4 ps and 93.9 ps of setup slack at SS, under the 150 ps that the plan keeps for the parity check.
  The check is in the RTL now, and the block meets sign-off's setup slack.
- **IR drop** as sign-off counts it: sign-off adds the specified macro power to the power that the fakeram views
  already carry (`tool:` rows in signoff/pending, retried in run 028 with signoff 1.6d). `make ir-assumed`
  stands in.
- **Floorplan utilization**: the outline was sized for 52% at RTL freeze, and the parity and the RTL mends raise
  the floorplan's utilization to 52.77% in the same outline; the floorplan check allows 51.5% to 53%.
- **Hold margins** are thin: +1.7 ps at FF in release 1.1 and +2.5 ps in release 1.0. Hold inside a block can
  read 4 to 6 ps worse in flat top-level timing.
- **Repair stage**: it routes the changed cells' nets with every other wire held, then needs up to four corner
  rounds, because the router judges no corner spacing against held wiring (run 028: 19, 6, 1 and 0 pairs,
  2,863 s for one buffer). The global route's repair still left two slew misses (332.8 ps) for it.
- **Checks with gaps**: DRC covers the 76 of 378 windows that sign-off samples; the hand-off SDC names each
  budget's reference register at TT; the cycle-timed pipeline model does not hold the walker's fill queues
  (Ordering protocol models).
- **Design**: STATUS reads 0 at the port, and software must invalidate every device that reaches a rewritten
  shared ITE (Interface specification).

## Build and test

Tools needed: the `signoff` command (the project's sign-off, installed on the machine), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7 platform, Verilator, Icarus
Verilog, KLayout with its Python module (`PYTHON_EXE`), and Rumur for `make model` (Debian package `rumur`,
installed by the target).

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's source checks (`lock`, `design`,
`bench`, `coverage`, `mutants`), the flow through detailed placement, the constraint, floorplan and scan
checks, and `signoff run --early` on the placed database.

`make signoff` rebuilds and judges everything from a clean checkout: the block to GDS, then its sign-off run,
own scripts and hand-off views beside the release bars. It exits with make's status 2 while the release
verdict is anything but `SIGNOFF PASS`. `build/` may be a link to a cache folder, and a stage is redone when
the content of its inputs changes.

| Target | What it builds or checks |
|---|---|
| `make ci` | the test command, as above |
| `make flow-synth` to `make flow-final` | one database per stage under `build/flow/`, then the final database, DEF, SPEF and GDS |
| `make signoff-block` | the sign-off run, own checks (floorplan and targets, scan shift, four-state, planted netlist faults, `ir-assumed`, edge-6 stage, `bench-depth`) and hand-off views |
| `make signoff-release` | `signoff run --release` on `RELEASE_CONFIG`, failing unless `SIGNOFF PASS` |
| `make bench-depth` | the testbench at `TRACKER_DEPTH` 16, 40 and 48, and the all-miss rates of 16, 32, 40 and 48 compared |
| `make handoff` | LEF, Liberty views, netlists, SPEF, SDC, pin list and keep-out view under `build/handoff/`, read back and compared with the flat block |
| `make picture`, `make congestion-picture` | the pictures in doc/images/ |
| `make route-markers-block`, `make route-markers-pair` | the router checker's markers by class on a final database, and those of one run that another lacks, outside `make signoff` (about 28 GB) |
| `make model` | the Murphi models of the ordering protocol |

| Folder | Contents |
|---|---|
| rtl/, macros/ | the RTL, one module per file, and behavioural models of the four SRAM macros |
| tb/, model/ | the top-level testbench and its reference model; the Murphi models in model/murphi |
| flow/ | constraints by mode, synthesis settings and the flow stages |
| eco/ | release 1.0's parity ECO: its RTL and testbench patches and make targets, outside the build |
| signoff/ | the sign-off configurations, the locked limits and the list of open items |
| doc/ | the specification, the implementation plan, integration notes, the review table and pictures |
| runs/ | the table of runs and a record of each run that decided something |
| tests/ | the floorplan, scan and target check, the depth and netlist simulations and their planted faults in tests/cases/ |
