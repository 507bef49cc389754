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

The picture is the final database of run 010 (commit given in runs/index.rst): the device-table macro at the
north-west, the eight translation-cache macros in two rows, the eight pending-bank macros toward the east, the
message queue beside the south-west keep-out, under the M5 to M9 power grid.

## Targets and results

The RTL is frozen at `TRACKER_DEPTH` 32 with the outline below. The design is not signed off: the whole
sign-off run (run 012) passes 25 checks and fails three, which signoff/pending lists with their figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk setup | 850 MHz (1.176 ns) at SS with OCV, 35 ps uncertainty | +18.9 ps WNS at SS, +182 ps at TT, +275 ps at FF, extracted (estimate: typical-only SRAM views) | 012 |
| Hold | 8 ps uncertainty, every mode and corner | func: -4.1 ps at FF on 3 scan inputs, met at SS and TT; shift: -51 ps at SS on 8 to 12 endpoints behind `scan_in` | 012 |
| Slew | 320 ps | 163 pins over at SS, worst 472 ps; 1 at TT | 012 |
| cfg_clk, scan shift | 100 MHz each | met in both modes (shift setup +640 ps at SS) | 012 |
| Port budgets and port-register skew | 640, 530, 590 ps and 4 ns | met (sign-off's `sdc` and `clocks`; port skew 46 ps) | 012 |
| Outline | 2:1 rectangle, 52% starting utilization | 267.84 x 133.92 um, 51.86% at the floorplan, 55.6% routed | 009, 012 |
| Keep-out | 25 x 25 um south-west, no cells or macros, no signal below M5 | held (own floorplan check on the final database) | 012 |
| Pin edges | messages west, AXI north, delivery east, register port south | held, in the order of doc/integration.rst | 009, 012 |
| Layers | signals on M1 to M7 | held; sign-off's `routing` passes with 0 router violations | 010, 012 |
| Static IR drop | at most 3% per rail | 10.9% VDD, 9.4% VSS (open, see signoff/pending) | 012 |
| SLVT share | at most 25% | 12.4% of 63,937 standard cells | 012 |
| Size | about 50,000 logic cells | 49,473 logic cells, 10,472 flip-flops, 5,176 hold cells, 2,618 clock cells | 009, 012 |
| Hit latency | pending bit within 10 cycles | 9 cycles (`FIGURE hit_latency_cycles`) | 012 |
| Message and delivery rate | one a cycle each | 100% and 100% | 012 |
| DRC, LVS | no class of error beyond a stock block's | pass (76 of 378 windows, 0 violations); LVS pass, fakerams as black boxes | 012 |
| Equivalence, RTL match, gate simulation | pass | pass (final netlist, functional mode) | 012 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.8%; 29 of 30 and 19 of 20 | 012 |
| Power | reported | 101.8 mW at SS, of which 91.0 mW in the macros (estimate, see below) | 012 |

Run 012 is `make signoff SIGNOFF_ARGS=--record CHECK_THREADS=10` on the database of run 010; runs/index.rst
gives each run's commit. Every figure that crosses an SRAM rests on the kit's typical-only SRAM views and is an
estimate. The project's own scripts (floorplan and target check, scan shift through all 16 chains, four-state
simulation at three `cfg_clk` phases, planted netlist faults, hand-off views) ran after sign-off in the same
command.

## What is closed and what is open

Closed: the specification (doc/), the full-size RTL with all 19 macros, the self-checking testbench, the Murphi
models of the ordering protocol (`make model`), constraints for the `func` and `shift` modes, and the scripted
flow from synthesis to GDS: floorplan with ordered pins, scan swap and placement-based stitching, power grid,
placement, clock trees with the SRAM clock pins on the register tree, global and detailed routing (0 router
violations), extraction and GDS. Of sign-off's checks, 25 pass, among them setup in both modes at every corner,
DRC, LVS, equivalence, crossings, gate simulation and coverage.

Open, each in signoff/pending with its figure:

- Static IR drop, 10.9% on VDD and 9.4% on VSS against 3%, worst at the south-east pending banks. The workload's
  power is 101.8 mW at SS, twice the plan's estimate, because the fakeram Liberty views carry 68.8 mW of their
  own internal power on top of the 22.2 mW that the specification assumes for the 19 macros. The grid needs
  rework in any case (see runs/012).
- Hold: three functional endpoints at FF (worst -4.1 ps) and the `scan_in` inputs in shift mode (worst -51 ps).
  The flow repairs hold in the functional constraints only.
- Slew: 163 pins over 320 ps at SS on long nets. The repair stage on the routed database (run 011) fixes them
  in principle but its detailed route passed over the whole block and was stopped, so the final stage does not
  use it yet.
- The whole `make signoff` has not been run from a clean checkout in one go: run 012 reused the stage databases
  that the same commit's scripts had built (content stamps unchanged).

Known weaknesses, listed in doc/interface.rst and doc/design_review.rst: STATUS reads 0 at the port, software
must invalidate every device that reaches a rewritten shared ITE, two mutant survivors that no port can observe,
and the locked planned size of 100,000 cells against the specification's 50,000.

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
| `make flow-synth` to `make flow-final` | one database per stage under `build/flow/`, then the final database, DEF, SPEF and GDS |
| `make flow-eco` | the repair stage on the routed database, which passes a block that needs no repair on unchanged |
| `make model` | the Murphi models and their variants, outside CI |
| `make picture` | doc/images/routed.png from the final database (`PICTURE_DB`, `PICTURE_PNG`) |
| `make signoff` | every stage to GDS, the whole sign-off run, the own target, scan-shift, four-state and planted-fault checks, and the hand-off views |
| `make handoff` | LEF, Liberty for each mode at SS, TT and FF, netlists, SPEF, resolved SDC, pin list and keep-out view under `build/handoff/` |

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
