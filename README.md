# Safflower-ITS

Safflower-ITS is the interrupt translation service of one 32-core quadrant. Devices post message writes
(16-bit device ID, 16-bit event ID). Each message is translated through a device-table cache and a translation
cache, backed by tables in memory that a 128-bit AXI4 read master walks on a miss, and through a collection
table that names the target core. The block then sets the interrupt's bit in that core's 2,048-bit pending
bitmap and delivers pending interrupts to the cores, lowest number first, under two credits per core.
Software reaches the table base, the invalidation and sync commands and the collection table through a
register port on its own clock. The block is implemented flat in ASAP7 at 850 MHz, with about 50,000 logic
cells and 19 SRAM macros.

![Parity ECO on the closed block, added cells in red](doc/images/eco.png)

The picture is the final database of the parity ECO, run 022 (c48b8d8), which release 1.0's run 023 repeats
byte for byte in its DEF, on run 015's closed block: the
device-table macro at the north-west, the eight translation-cache macros in two rows with the ECO's 1,284 added
cells in red (the eight parity trees at the mouths of the translation macros' channels and in the middle band
between the rows), the eight pending-bank macros toward the east, the message queue beside the south-west
keep-out, under the M5 to M9 power grid. `make eco-picture` draws it.

## Status and release

**Release 1.0 is commit 31468eb.** Run 023 built and judged it with one `make signoff SIGNOFF_ARGS=--record`
in a fresh clone of that commit with an empty build folder: the block from synthesis to GDS, its sign-off
run, own scripts and hand-off views, the parity ECO's stages on that database, its sign-off run, own scripts
and hand-off views, and the release bars of both (runs/023_release.rst). Later commits change only records
and documents.

- **Block:** `SIGNOFF OPEN`, 26 checks passed, only `ir` open under its two `tool:` rows in signoff/pending
  (`lock` and `record` are not applicable in a clone outside the project's folder). The final DEF is byte for
  byte run 015's, and every figure of the sign-off run is run 015's.
- **Parity ECO:** `SIGNOFF OPEN`, 27 checks passed, only `ir` open under the same `tool:` reason. Its final
  DEF is byte for byte run 022's, and so are its figures.
- **Own scripts and hand-off views:** all passed on both, every planted fault reported; the Liberty views of
  both are at most 0.04 ps optimistic against their own flat timing at any port.
- **Release bars:** `signoff run --release` gives `SIGNOFF FAIL` on both, on `ir` alone, so `make signoff`
  exits 1. At release the pending `tool:` rows do not stand, and neither level can reach `SIGNOFF PASS` while
  sign-off adds the specified macro power to the power that the fakeram views already carry (see Open,
  below). `make ir-assumed` stands in: 2.78% on VDD and 2.45% on VSS on both, within the 3% limit.

Nothing here is signed off: only `SIGNOFF PASS` is.

## Targets and results

The RTL is frozen at `TRACKER_DEPTH` 32 with the outline below; the ECO adds parity to the translation cache on
the closed database. The figures are release 1.0's, run 023 at 31468eb; the block's are those of runs 014
and 015 (a65f886, 83ab0b5: the same flow scripts) figure for figure, and the ECO's those of run 022 (c48b8d8).

| Target | Specification | Block: run 023 (31468eb) | Parity ECO: run 023 (31468eb) |
|---|---|---|---|
| clk setup | 850 MHz (1.176 ns) at SS with OCV, 35 ps uncertainty | +16.7 ps WNS at SS, +178 ps at TT, +271 ps at FF | +6.2 ps at SS, +177 ps at TT, +270 ps at FF |
| Hold | 8 ps uncertainty, every mode and corner | met in both modes at every corner, worst +2.5 ps (FF, shift), +2.8 ps (FF, func) | met in both modes at every corner, worst +2.0 ps (FF), +2.4 ps (SS), +3.1 ps (TT) |
| Slew, capacitance | 320 ps, 23.04 fF | met in both modes at every corner, worst 289.1 ps and 19.23 fF | met (sign-off's `electrical`, 13 of 13) |
| cfg_clk, scan shift | 100 MHz each | met in both modes (shift setup +654 ps at SS) | met (shift setup +623 ps at SS) |
| Port budgets and port-register skew | 640, 530, 590 ps and 4 ns | met (sign-off's `sdc` and `clocks`; `clk` port skew 14.3 ps at SS) | met (`sdc` 23 of 23, `clocks` 16 of 16) |
| Outline | 2:1 rectangle, 52% starting utilization, frozen with the RTL | 267.84 x 133.92 um (35,869 um2, the locked goal of 35,868 to 35,870 passes), 51.86% at the floorplan, 55.91% routed | the same outline, pins and pin order (`frozen` 6 of 6), 56.20% placed |
| Keep-out | 25 x 25 um south-west, no cells or macros, no signal below M5 | held (own floorplan check; the hand-off GDS has nothing below M5 there) | held (own floorplan check, hand-off GDS) |
| Pin edges | messages west, AXI north, delivery east, register port south | held, in the order of doc/integration.rst | unchanged |
| Layers and routing | signals on M1 to M7, no router violation | held; `routing` passes with 0 router violations | held; `routing` 5 of 5, 0 violations, 0 shorts, 0 opens |
| Static IR drop | at most 3% per rail, macros at 1.8 and 0.6 mW | 2.78% VDD with the macros at the specified power (`make ir-assumed`); 10.89% as sign-off counts it (open) | 2.78% with `make eco-ir-assumed`; 10.895% as sign-off counts it (open) |
| SLVT share | at most 25% | 12.3% of 64,603 standard cells | 12.3% of 65,278 standard cells (own floorplan check) |
| Size | about 50,000 logic cells | 49,473 logic cells, 10,472 flip-flops (the locked `cells` of 100,000 is the ceiling of sign-off's size check, twice the estimate, since synthesis settings alone move the count by half) | 50,408 cells in sign-off's count, buffers and ties aside; 1,284 added and 0 moved on the closed database (the ECO's goals: at most 2,000 and 200) |
| Hit latency | pending bit within 10 cycles | 9 cycles | 9 cycles |
| Message and delivery rate | one a cycle each | 100% and 100% | 100% and 100% |
| DRC, LVS | no class of error beyond a stock block's | pass (76 of 378 windows, 0 violations); LVS pass, fakerams as black boxes | pass (76 of 378 windows); LVS pass |
| Equivalence, RTL match, gate simulation | pass | pass (final netlist, functional mode) | pass |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.8%; 29 of 30 and 19 of 20 | 99.8% and 99.8%; 29 of 30 and 19 of 20 (survivors 7 and 106) |
| Scan | every chain flushes | 16 chains (own scan-shift simulation) | 16 chains, 10,470 scan flops, on the ECO's netlist |
| Power | reported | 101.8 mW at SS, 91.0 mW of it in the macros | 101.9 mW at SS |

Every timing and power figure that crosses an SRAM rests on the kit's typical-only SRAM views and is an
estimate. Run 023 is `make signoff SIGNOFF_ARGS=--record` from a fresh clone of 31468eb
(runs/023_release.rst); the project's own scripts ran in the same command and all passed on both levels:
floorplan and target check, scan shift through all 16 chains, four-state simulation at three `cfg_clk`
phases, planted netlist faults, `make ir-assumed`, the edge-6 stage check and the hand-off views. The
figures that the table shares with runs 015 (runs/015_signoff_open.rst) and 022 (runs/022_eco_one_piece.rst)
are read again from run 023's reports.

![Routed block, 267.84 x 133.92 um](doc/images/routed.png)

The block's own final database (run 015, byte for byte that of run 014; `make picture`).

## Parity ECO

The translation cache gains parity on every way as an ECO on run 015's closed database (Interface
specification, Translation-cache parity; Implementation plan, Parity ECO). The RTL and testbench changes are
eco/rtl.patch and eco/bench.patch, which `make eco-sources` applies to a copy, so the frozen design still
rebuilds unchanged. On the patched copy the testbench passes all twelve runs, with the parity cases in
`test=caches`, and the mutants reach 29 of 30 and 19 of 20 (`make eco-check`, in CI).

The ECO's stages (`make eco-final`) synthesize the patched RTL, copy the changed cones into the closed
database with register names matched (1,255 cells added, 609 removed), place the new cells beside the
translation macros with every other cell locked, and route the touched nets with every other net held as
special wiring; then they repair slew, setup and hold on the extracted database (30 new or resized cells), and
a reroute stage repairs hold once more and runs the detailed router's first iteration over the whole block with
every net ordinary. That pass sees both wires of each corner-to-corner pair, which the held route cannot, since
the router counts no corner spacing between its wires and held wiring (772 pairs at run 019's sign-off, 593 at
run 020's). Only that first iteration runs, because the router also counts about 2,600 markers at the clock
nets' non-default spacing that it cannot clear and that sign-off, which holds those nets to the LEF's spacing,
does not report. The nets of any other marker between two nets are routed again in a held round. Run 022 needed
two passes (1 corner pair, then 0) and no held round. The held round ran on run 021's last pass instead, from a
copy of the stage's folder: it routed the two nets of that run's 4 end-of-line markers with 0 router
violations, left 4 corner pairs, and the pass after it left none and no marker between nets (runs/022_eco_one_piece.rst;
that database was not signed off).

## What is closed and what is open

Closed: the specification (doc/), the full-size RTL with all 19 macros, the self-checking testbench, the Murphi
models of the ordering protocol (`make model`), constraints for the `func` and `shift` modes, and the scripted
flow from synthesis to GDS: floorplan with ordered pins, scan swap and placement-based stitching, power grid,
placement, clock trees with the SRAM clock pins on the register tree, global routing with slew and hold repair
in both modes, detailed routing (0 router violations), extraction and GDS. The parity ECO's stages, from the
patched RTL to GDS on the closed database, ran in one piece in run 022. Setup and hold are met in both modes at
SS, TT and FF on the block and on the ECO, and DRC, LVS, equivalence, crossings, gate simulation and coverage
pass on both.

Open, each in signoff/pending with its figure:

- Static IR drop, 10.89% on VDD and 9.39% on VSS as sign-off counts it on the block (runs 013 to 015, signoff
  1.6d; the same again in runs 018 and 020 on run 015's database), 10.895% and 9.388% on the ECO (runs 019 to
  022). Sign-off adds the specification's macro power (1.8 or 0.6 mW a macro, 22.2 mW in all) to the internal
  and leakage power that the fakeram Liberty views already carry (68.8 mW at SS), so the macros count 91.0 mW.
  The pending rows start with `tool:` for this reason, and at release they do not stand, so `signoff run
  --release` fails on `ir` alone on both. `make ir-assumed` (and `make eco-ir-assumed`) stands in for the
  check: it runs sign-off's `power` and `ir` with run-time copies of the four views whose power groups are
  removed, so that the macros draw exactly the specified power, and gives 2.78% (17.5 mV) on VDD and 2.45% on
  VSS on both databases, within 3% but with little margin at the banks of the south row (0.22 points at bank
  2, 0.31 at bank 3, 0.36 at the south translation macros; runs/016_closure_margins.rst gives every region).

Known weaknesses, listed in doc/interface.rst and doc/design_review.rst: STATUS reads 0 at the port, software
must invalidate every device that reaches a rewritten shared ITE, and two mutant survivors that no port can
observe (7 and 106 in the ECO's draw). Hold closes with little margin at FF (block: +2.5 ps in `shift`, +2.8 ps
in `func`; ECO: +2.0 ps in both), DRC ran on the 76 of 378 windows that sign-off samples, and the hand-off SDC
files name each budget's reference register at TT. The reroute stage's held round over end-of-line markers has
run only on a copy of run 021's database, which was not signed off, and the stage's reading that the router's clock-net markers are no
rule errors rests on one examined wire and on sign-off's note that it holds nets with a non-default rule to
the LEF's spacing. Wires that close do cost timing: the ECO's route keeps only the LEF's spacing beside the clock tree's
nets, whose non-default rule asks for twice that (the held route takes them as special wiring), and on run
022's database their coupling capacitance rises two- to threefold (3.3 to 9.5 fF on `clknet_0_clk_regs`), every `clk` register is clocked 26 to 28 ps later at SS, and that is most of the 43 ps that `m_axi_araddr[12]` lost against the block (doc/integration.rst gives the trace).

Run times on this machine, from run 023: the whole `make signoff` took 5 h 14 min 39 s (peak 37.8 GB in use): the block
to GDS 2 h 19 min (detailed routing 1 h 55 min on 12 threads), then the ECO's stages (2 h 2 min on 8 threads)
beside the block's sign-off run, own scripts and hand-off views (1 h 14 min on 4 threads and two hand-off
sessions), then the ECO's sign-off run, own scripts and hand-off views (39 min) beside the block's release
bars (30 min on 4 threads), and last the ECO's release bars (14 min 25 s on 12 threads).

The hand-off Liberty views come in early and late pairs for each mode and corner, written from the block's own
derated port timing, and `make handoff-compare` fails when any port of a view is more than 0.5 ps optimistic
against the flat block. On run 015's database no port is more than 0.03 ps optimistic, and the views are
pessimistic by at most 1.1 ps at the inputs and 10.3 ps at the outputs; on run 022's ECO database no port is
more than 0.04 ps optimistic and none more than 10.2 ps pessimistic (doc/integration.rst). The encoding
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
| `make signoff` | every stage to GDS, then side by side `make signoff-block` (the whole sign-off run, the own target, scan-shift, four-state, planted-fault, `ir-assumed` and edge-6 checks, and the hand-off views) followed by the block's release bars, with output in `build/signoff-block.log`, and `make signoff-eco` (the ECO to GDS, its sign-off run, own checks and hand-off views) followed by the ECO's release bars; it fails while either release run ends in anything but `SIGNOFF PASS` |
| `make signoff-release` | `signoff run --release` on `RELEASE_CONFIG` (the block's configuration unless named), in `build/release/`, failing unless `SIGNOFF PASS` |
| `make ir-assumed` | sign-off's `power` and `ir` with the macros at the specified power alone, standing in for the pending IR rows |
| `make eco-sources`, `make eco-check` | the parity ECO's patched copy of the RTL, testbench and models under `build/eco/src`, and sign-off's source checks on it (in CI) |
| `make eco-synth` to `make eco-final` | the parity ECO on the final database: synthesis of the patched RTL, the patch copied into the closed database (`eco-import` alone writes `build/eco/1_import.odb`), legalization and a route of the touched nets with every other net held, repair, the reroute stage (`eco-reroute`: hold repaired again, then the router's first iteration with every net ordinary, and held rounds over any other marker between two nets), final database and GDS under `build/eco/` |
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
