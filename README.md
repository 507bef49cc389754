# Safflower-ITS

Safflower-ITS is the interrupt translation service of one 32-core quadrant. Devices post message writes
(16-bit device ID, 16-bit event ID). Each message is translated through a device-table cache and a translation
cache, backed by tables in memory that a 128-bit AXI4 read master walks on a miss, and through a collection
table that names the target core. The block then sets the interrupt's bit in that core's 2,048-bit pending
bitmap and delivers pending interrupts to the cores, lowest number first, under two credits per core.
Software reaches the table base, the invalidation and sync commands and the collection table through a
register port on its own clock. The block is implemented flat in ASAP7 at 850 MHz, with about 50,000 logic
cells and 19 SRAM macros.

![Routed block, 267.84 x 133.92 um](doc/images/routed.png)

The picture is the final database of run 015, byte for byte that of run 014 (commits in runs/index.rst): the
device-table macro at the north-west, the eight translation-cache macros in two rows, the eight pending-bank
macros toward the east, the message queue beside the south-west keep-out, under the M5 to M9 power grid.

## Targets and results

The RTL is frozen at `TRACKER_DEPTH` 32 with the outline below. The design is not signed off: run 015, one
`make signoff` from a clean checkout at 83ab0b5 (synthesis to GDS, the repair stage, sign-off and the own
scripts), ends in `SIGNOFF OPEN`, 26 of sign-off's checks passed and only `ir` open, under its two `tool:` rows
in signoff/pending. Run 015 repeats run 014 (a65f886, the same flow scripts) figure for figure. In run 019,
sign-off alone on run 015's database at 3bdefba (`make signoff-block`) gave `SIGNOFF OPEN` again, 28 checks
passed (the lock and record checks now apply) and only `ir` open, and the own scripts and hand-off views all
passed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk setup | 850 MHz (1.176 ns) at SS with OCV, 35 ps uncertainty | +16.7 ps WNS at SS, +178 ps at TT, +271 ps at FF, extracted (estimate: typical-only SRAM views) | 015 |
| Hold | 8 ps uncertainty, every mode and corner | met in both modes at every corner, worst +2.5 ps (FF, shift), +2.8 ps (FF, func) | 015 |
| Slew, capacitance | 320 ps, 23.04 fF | met in both modes at every corner, worst 289.1 ps and 19.23 fF (run 013: 3 pins at 323 ps, 1 at 24.3 fF) | 015 |
| cfg_clk, scan shift | 100 MHz each | met in both modes (shift setup +654 ps at SS) | 015 |
| Port budgets and port-register skew | 640, 530, 590 ps and 4 ns | met (sign-off's `sdc` and `clocks`; `clk` port skew 14.3 ps at SS) | 015 |
| Outline | 2:1 rectangle, 52% starting utilization, frozen with the RTL | 267.84 x 133.92 um (35,869 um2, the locked goal of 35,868 to 35,870 passes), 51.86% at the floorplan, 55.91% routed | 009, 015, 016 |
| Keep-out | 25 x 25 um south-west, no cells or macros, no signal below M5 | held (own floorplan check on the final database; the hand-off GDS has nothing below M5 there) | 015 |
| Pin edges | messages west, AXI north, delivery east, register port south | held, in the order of doc/integration.rst | 015 |
| Layers | signals on M1 to M7 | held; sign-off's `routing` passes with 0 router violations | 015 |
| Static IR drop | at most 3% per rail, macros at 1.8 and 0.6 mW | 2.78% VDD with the macros at the specified power (`make ir-assumed`); 10.89% as sign-off counts it (open, see below) | 015 |
| SLVT share | at most 25% | 12.3% of 64,603 standard cells | 015 |
| Size | about 50,000 logic cells | 49,473 logic cells, 10,472 flip-flops (the locked `cells` of 100,000 is the ceiling of sign-off's size check, twice the estimate, since synthesis settings alone move the count by half) | 001, 015 |
| Hit latency | pending bit within 10 cycles | 9 cycles | 015 |
| Message and delivery rate | one a cycle each | 100% and 100% | 015 |
| DRC, LVS | no class of error beyond a stock block's | pass (76 of 378 windows, 0 violations); LVS pass, fakerams as black boxes | 015 |
| Equivalence, RTL match, gate simulation | pass | pass (final netlist, functional mode) | 015 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.8%; 29 of 30 and 19 of 20 | 015 |
| Power | reported | 101.8 mW at SS, 91.0 mW of it in the macros (estimate, see below) | 015 |

Run 015 is `make signoff SIGNOFF_ARGS=--record CHECK_THREADS=10` from a fresh clone of 83ab0b5
(runs/015_signoff_open.rst). Every figure that crosses an SRAM rests on the kit's typical-only SRAM views and is
an estimate. The project's own scripts ran after sign-off in the same command and all passed: floorplan and
target check, scan shift through all 16 chains, four-state simulation at three `cfg_clk` phases, planted netlist
faults, `make ir-assumed` and the hand-off views. The hand-off GDS read-back in KLayout and the timing-model
comparison came in later commits (9ddf68d, cab2bc7) and ran with `make handoff` on run 015's database at cab2bc7.

## Parity ECO

![Parity ECO on the closed block, added cells in red](doc/images/eco.png)

The translation cache gains parity on every way as an ECO on run 015's closed database (Interface
specification, Translation-cache parity; Implementation plan, Parity ECO). The RTL and testbench changes are
eco/rtl.patch and eco/bench.patch, which `make eco-sources` applies to a copy, so the frozen design still
rebuilds unchanged. On the patched copy the testbench passes all twelve runs, with the parity cases in
`test=caches`, and the mutants reach 29 of 30 and 19 of 20 (`make eco-check`, in CI). Hit latency stays at 9
cycles and both rates at 100%.

The ECO is not signed off. Run 021 (runs/021_eco_reroute.rst) took run 020's repaired database (import,
held route and repair of dbc1c4b and c2debc1: 1,255 cells imported and 609 removed, 6,188 nets routed with every
other net held as special wiring, 29 repair cells) through the new reroute stage (flow/scripts/eco_reroute.py,
a2419f9 and the commit of the run record): one more hold repair on the extracted repaired database (one delay
cell), then passes of the detailed router's first iteration over the whole block with every net ordinary, which
sees both wires of each corner-spacing pair, with one held round over the two nets of a short between them. The
picture above is its final database, with the 1,284 added cells in red: the eight parity trees at the mouths of
the translation macros' channels and in the middle band between the two rows. Its sign-off run (`make
signoff-eco CHECK_THREADS=8 SIGNOFF_ARGS=--record`) ends in `SIGNOFF FAIL`: `routing` fails on 4 end-of-line
markers between one pair of nets, `ir` is open, and `slack`, `drc` and `routing` also failed on pending rows of
run 020 under which nothing failed any more (hold, corner spacing, M2.S.6 and M3.S.6), which are now removed:

| Target | Specification | ECO, run 021 (run 020) |
|---|---|---|
| clk setup | 850 MHz at SS | +13.1 ps at SS, +178 ps at TT, +269 ps at FF (estimates, typical-only SRAM views) |
| Hold | every mode and corner | met in both modes at every corner, worst +1.5 ps at FF, +4.3 ps at TT, +5.3 ps at SS (run 020: -2.1 ps at FF at one endpoint) |
| Layers and routing | no router violation | 3 end-of-line keep-out and 1 end-of-line spacing marker on M2, all between `_21681_` and `_21984_` (pending rows); 0 corner-spacing pairs (run 020: 593) |
| DRC | no class of error beyond a stock block's | pass in the sampled windows (run 020: 254 M2.S.6 and M3.S.6) |
| Static IR drop | at most 3% | 10.895% as sign-off counts it, the block's `tool:` reason (pending rows) |
| Cells added, moved | at most 2,000 and 200 (the ECO's goals) | 1,284 and 0 |
| Hit latency, rates | 10 cycles, one a cycle | 9 cycles, 100% and 100% |
| Frozen start | outline, pins, pin order, placement but the listed cells | pass (6 of 6, 609 removed cells listed) |
| Equivalence, LVS, gate simulation, coverage, mutants | pass | pass; mutant survivors 7 and 106 as in run 020 |
| Scan shift, floorplan | every chain flushes, held | pass, 16 chains; own floorplan check clean |

The router counts no corner spacing between its wires and held wiring, so the held route left 593 pairs in
run 020, and rerouting one side of each with the other held did not converge. With every net ordinary, the
router's first iteration on the routed block routes again only the nets of its markers (558 nets on run 020's
database, all of them nets of the pairs) and took the pairs to 1, and a second pass to 0. Only that first
iteration runs, because the router also counts about 2,700 markers at the clock nets' non-default spacing that
it cannot clear and that sign-off, which holds those nets to the LEF's spacing, does not report. The first pass
also made the 4 end-of-line markers that sign-off now reports, which the stage does not yet route again (it
routes only corner-spacing pairs and shorts). The repair stage's hold miss at FF came from its own route after
the repair; the hold repair at the start of the reroute stage mends it. Release 1.0 waits for one clean `make
signoff` that builds both. `signoff run --release` on the block (run 015's database, ff496d8) ends in
`SIGNOFF FAIL`, 28 passed and only `ir` failed: at release the pending `tool:` rows do not stand, so no
release of this block can reach `SIGNOFF PASS` while sign-off counts the fakeram views' own power on top of
the specified macro power.

## What is closed and what is open

Closed: the specification (doc/), the full-size RTL with all 19 macros, the self-checking testbench, the Murphi
models of the ordering protocol (`make model`), constraints for the `func` and `shift` modes, and the scripted
flow from synthesis to GDS: floorplan with ordered pins, scan swap and placement-based stitching, power grid,
placement, clock trees with the SRAM clock pins on the register tree, global routing with slew and hold repair
in both modes, detailed routing (0 router violations), extraction and GDS. Setup and hold are met in both modes
at SS, TT and FF, and DRC, LVS, equivalence, crossings, gate simulation and coverage pass.

Open, each in signoff/pending with its figure:

- Static IR drop, 10.9% on VDD and 9.4% on VSS as sign-off counts it (runs 013 to 015, signoff 1.6d; the same
  again in runs 018 and 020 on run 015's database). Sign-off
  adds the specification's macro power (1.8 or 0.6 mW a macro, 22.2 mW in all) to the internal and leakage power
  that the fakeram Liberty views already carry (68.8 mW at SS), so the macros count 91.0 mW. The pending rows start with `tool:` for this
  reason. `make ir-assumed` stands in for the check: it runs sign-off's `power` and `ir` with run-time copies of
  the four views whose power groups are removed, so that the macros draw exactly the specified power, and gives
  2.78% (17.5 mV) on VDD and 2.45% on VSS, within 3% but with little margin at the banks of the south row
  (0.22 points at bank 2, 0.31 at bank 3, 0.36 at the south translation macros; runs/016_closure_margins.rst
  gives every region).

Known weaknesses, listed in doc/interface.rst and doc/design_review.rst: STATUS reads 0 at the port, software
must invalidate every device that reaches a rewritten shared ITE, and two mutant survivors that no port can
observe. Hold closes with little margin at FF (+2.5 ps in `shift`, +2.8 ps in `func`), DRC ran on the 76 of 378
windows that sign-off samples, and the hand-off SDC files name each budget's reference register at TT.
Detailed routing took 2 h 11 min on 12 threads in run 015 (peak 31.5 GB), and the whole `make signoff` took
193 min. `make signoff` now runs the block's checks and views beside the ECO, so that one run that builds both
may fit in six hours; it has not run in that form. The block's part alone (`make signoff-block`, 6 threads)
took 102 min on run 015's database in run 019, 50 min of it in the hand-off views, which are now written three
at a time. The ECO is not signed off (above).

The hand-off Liberty views come in early and late pairs for each mode and corner, written from the block's own
derated port timing, and `make handoff-compare` fails when any port of a view is more than 0.5 ps optimistic
against the flat block. On run 015's database no port is more than 0.03 ps optimistic, and the views are
pessimistic by at most 1.1 ps at the inputs and 10.3 ps at the outputs (doc/integration.rst). The encoding
rests on a slope test for the steps of OpenSTA's effective-capacitance model and on separable clock-transition
terms, both checked only in the comparison's four cases of transition and load.

## Using the repository

Tools needed: the `signoff` command (the project's sign-off, installed on the machine), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7 platform, Verilator, Icarus
Verilog, KLayout with its Python module (`PYTHON_EXE`), and Rumur for `make model` (Debian package `rumur`,
installed by the target).

The test command is `make ci`. It runs sign-off's source checks (`lock`, `design`, `bench`, `coverage`,
`mutants`), the flow through detailed placement, the constraint and layout checks, the floorplan and scan check
(`tests/check_floorplan.sh`), and `signoff run --early` on the placed database. `.ci/run` calls it.

| Target | What it builds |
|---|---|
| `make check` | sign-off's checks that need only the sources |
| `make flow-synth` to `make flow-final` | one database per stage under `build/flow/`, then the final database, DEF, SPEF and GDS (`FLOW_FINAL_FROM=5_2_route` skips the repair stage) |
| `make flow-eco` | the repair stage on the routed database, which passes a block that needs no repair on unchanged |
| `make model` | the Murphi models and their variants, outside CI |
| `make picture` | doc/images/routed.png from the final database (`PICTURE_DB`, `PICTURE_PNG`) |
| `make signoff` | every stage to GDS, then side by side `make signoff-block` (the whole sign-off run, the own target, scan-shift, four-state, planted-fault, `ir-assumed` and edge-6 checks, and the hand-off views; output in `build/signoff-block.log`) and `make signoff-eco` (the ECO to GDS, its sign-off run, own checks and hand-off views) |
| `make ir-assumed` | sign-off's `power` and `ir` with the macros at the specified power alone, standing in for the pending IR rows |
| `make eco-sources`, `make eco-check` | the parity ECO's patched copy of the RTL, testbench and models under `build/eco/src`, and sign-off's source checks on it (in CI) |
| `make eco-synth` to `make eco-final` | the parity ECO on the final database: synthesis of the patched RTL, the patch copied into the closed database (`eco-import` alone writes `build/eco/1_import.odb`), legalization and a route of the touched nets with every other net held, repair, the reroute stage (`eco-reroute`: hold repaired again, then the router's first iteration with every net ordinary), final database and GDS under `build/eco/` |
| `make eco-frozen-except`, `make eco-frozen-check` | the ECO's `[frozen]` table written from its stages' reports, and the check that the committed table agrees (with a planted table that must not) |
| `make eco-handoff-diff` | the ECO's port timing against the block's, from both hand-off builds, with a planted case |
| `make eco-picture` | doc/images/eco.png, the ECO's final database with the added cells in red |
| `make eco-import-check` | the import on known input: the frozen netlist changes nothing, one planted gate is found |
| `make stage-slack` | setup slack into the edge-6 registers at SS, TT and FF with sign-off's parasitics |
| `make handoff` | LEF, Liberty for each mode at SS, TT and FF, netlists, SPEF, resolved SDC, pin list and keep-out view under `build/handoff/`, each read back (the GDS in KLayout), and the early and late Liberty views of both modes compared with the flat block at every port (`make handoff-compare`, which fails on a view more than 0.5 ps optimistic) |

`build/` may be a link to a cache folder. A stage is redone when the content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file, with SRAMs, clock gates and synchronizers behind wrappers |
| macros/ | behavioural models of the four SRAM macros, with the kit's pin names |
| tb/, model/ | the top-level testbench and its reference model; the Murphi models in model/murphi |
| flow/ | constraints by mode, synthesis settings and the flow stages |
| signoff/ | the sign-off configuration, its locked limits and the list of open items |
| doc/ | the specification, the plan, integration notes, the review table and the protocol models |
| runs/ | the table of runs and a record of each run that decided something |
| tests/ | the floorplan, scan and target check, the netlist scan-shift and four-state simulations, and their planted faults in tests/cases/ |
