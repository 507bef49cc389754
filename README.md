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

The picture is release 1.0's block (commit 31468eb, run 015's database, without the parity): standard cells
coloured by top-level unit, the macros named, the south-west keep-out and the pin range of each interface
(`make picture`). doc/images/block_congestion.png is the global route's congestion map of run 026
(`make congestion-picture`).

## Release and status

**Release 1.0 is commit 31468eb** (run 023): the block, and the translation-cache parity as an ECO on its
closed database (ID revision 0x02). Both ended their sign-off runs in `SIGNOFF OPEN` with only `ir` open.

Since then the parity is part of the RTL, and three RTL faults are mended (ID revision 0x03): an `INV_EVENT`
whose read with ID 63 fails now clears the translation cache before its acknowledge, an `INV_EVENT` with its
event out of range invalidates nothing, and the walker no longer holds every walk behind one pending fill, so
all-miss traffic reaches 0.13 to 0.27 messages a cycle at depth 32 where it stayed at 0.12 to 0.13.

The whole design was laid out again from this RTL in run 026 (commit 1efdeb2, runs/026_one_design.rst). It
reached a routed database with 0 router violations on the frozen outline, with the flow's own extraction giving +9.6 ps setup at SS and +1.7 ps hold at FF. Its repair
stage found two slew violations (332.8 ps against 320 ps) and inserted one buffer, and the route over the whole
block that follows any repair stopped on DRT-1231 at a scan-in pin after 30 minutes, whereupon the stage began to
route every net again. The run was stopped there, so it has no final database, sign-off run, hand-off views or
release bars. **Nothing of the current RTL is signed off**, and release 1.1 is not
declared. Release 1.0's figures below are those of the previous RTL.

The scripts and patches that built release 1.0's ECO stay in eco/ and flow/scripts/eco_*.py, outside the
build and CI. They run at commit 32b4d58 (`make eco-final`), the last commit whose Makefile includes them.

## Targets and results

| Target | Specification | Current RTL (run 026, commit 1efdeb2) | Release 1.0 block (31468eb, run 023) |
|---|---|---|---|
| clk setup | 850 MHz (1.176 ns) at SS with OCV, 35 ps uncertainty | +9.6 ps at the routed database (flow's extraction, estimate); sign-off not run | +16.7 ps WNS at SS, +178 ps at TT, +271 ps at FF |
| Hold | 8 ps uncertainty, every mode and corner | +1.7 ps at the routed database (flow's extraction); sign-off not run | worst +2.5 ps (FF, shift), +2.8 ps (FF, func) |
| Slew, capacitance | 320 ps, 23.04 fF | two slew misses at the routed database (332.8 ps), one buffer inserted by the repair stage | worst 289.1 ps and 19.23 fF |
| Outline | 2:1 rectangle, 52% starting utilization | 267.84 x 133.92 um, frozen; 52.77% at the floorplan | 267.84 x 133.92 um, 51.86% at the floorplan |
| Layers and routing | signals on M1 to M7, no router violation | 0 router violations after detailed route | held, 0 router violations |
| Size | about 50,000 logic cells | 52,073 logic cells, 10,689 flip-flops (sign-off's `size` on the synthesized netlist) | 49,473 logic cells, 10,472 flip-flops |
| Hit latency | pending bit within 10 cycles | 9 cycles | 9 cycles |
| Message and delivery rate | one a cycle each | 100% and 100% | 100% and 100% |
| Miss rate | `TRACKER_DEPTH` / (2L + 20), at most 0.25; goal at least half | 0.243, 0.274, 0.248, 0.217, 0.197, 0.159, 0.133 at L = 20, 30, 40, 50, 60, 80, 100 (depth 32) | 0.12 to 0.13 at every L (depth 32) |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.6% and 99.5%; 29 of 30 and 19 of 20 | 99.8% and 99.8%; 29 of 30 and 19 of 20 |
| Static IR drop | at most 3% per rail | not run | 2.78% with `make ir-assumed`; 10.89% as sign-off counts it (open) |
| SLVT share | at most 25% | 14.9% of 58,853 standard cells at placement | 12.3% of 64,603 standard cells |

The current RTL's coverage, mutants and rates come from sign-off's `bench`, `coverage` and `mutants` checks in
CI at commit 380a01d and from `make bench-depth`.

## What is open

- **The current RTL's layout and sign-off**: run 026's repair stage, final database, sign-off run, own scripts,
  hand-off views and release bars. `make signoff` from a clean checkout does all of them.
- **A deeper tracker is not always faster above the 0.25 estimate** (`make bench-depth` fails, signoff/pending):
  depth 40 is slower than depth 32 at L = 30 (0.2533 against 0.2740 a cycle), and depth 48 slower than depth 40
  at L = 40 and 50. Every rate is above the specification's goal, and the layout is at depth 32.
- **IR drop** as sign-off counts it: sign-off adds the specified macro power to the power that the fakeram views
  already carry (`tool:` rows in signoff/pending). `make ir-assumed` stands in.
- **Floorplan utilization**: the outline was sized for 52% at RTL freeze, and the parity and the RTL mends raise
  the floorplan's utilization to 52.77% in the same outline; the floorplan check allows 51.5% to 53%.
- **Hold margins** are thin: +1.7 ps at the routed database of run 026 by the flow's extraction, and +2.5 ps in
  release 1.0's block at sign-off. Hold inside a block can read 4 to 6 ps worse in flat top-level timing.
- **Repair stage**: one repaired net makes the repair stage route the whole block again, which in run 026
  stopped on DRT-1231 and fell back to routing every net. The global route's repair must leave no slew miss,
  and the stage must route only the repaired nets with the others held.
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
