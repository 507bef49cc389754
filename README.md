# Safflower-ITS

Safflower-ITS is the interrupt translation service of one 32-core quadrant. Devices post message writes
(16-bit device ID, 16-bit event ID). Each message is translated through a device-table cache and a translation
cache, backed by tables in memory that a 128-bit AXI4 read master walks on a miss, and through a collection
table that names the target core. The block then sets the interrupt's bit in that core's 2,048-bit pending
bitmap and delivers pending interrupts to the cores, lowest number first, under two credits per core.
Software reaches the table base, the invalidation and sync commands and the collection table through a
register port on its own clock. The block is implemented flat in ASAP7 at 850 MHz, with about 50,000 logic
cells and 19 SRAM macros.

![Placed block, 267.84 x 133.92 um](doc/images/placed.png)

The picture is the placed database of run 002 (commit bc00bdc): the device-table macro at the north-west, the
eight translation-cache macros in two rows, the eight pending-bank macros toward the east, the message queue
beside the south-west keep-out, with the M5 to M9 power grid over everything.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk | 850 MHz (1176 ps) at SS with OCV, 35 ps setup uncertainty | placed, ideal clocks: WNS +53.9 ps, TNS 0 (estimate) | 002, bc00bdc |
| Translation-cache compare stage margin | 150 ps kept for the parity ECO | +202.4 ps placed (estimate) | 002, bc00bdc |
| Hold (8 ps uncertainty, FF) | no violation | after global route: WNS -1.0 ps, TNS -1.0 ps (one AXI data input), 8,279 hold buffers | 004, 8d3b81b |
| clk after clock tree and global route | as above | WNS +13.0 ps, TNS 0 at SS, overflow 0 (estimate, global-route parasitics) | 004, 8d3b81b |
| Outline | 2:1 rectangle, 52% starting utilization | 267.84 x 133.92 um, 51.86% | 002, bc00bdc |
| Size | about 50,000 logic cells | 49,473 logic cells, 10,472 flip-flops, `TRACKER_DEPTH` 32 | 001, bc00bdc |
| SLVT share | at most 25% | 13.9% of cells at synthesis | 001, bc00bdc |
| Message rate (hits spread over banks) | at least 99% | 100% (`FIGURE msg_rate_pct`) | bench `test=workload`, 80dfc3b |
| Delivery rate | at least 99% | 100% (`FIGURE delivery_rate_pct`) | bench `test=workload`, 80dfc3b |
| Hit latency | pending bit within 10 cycles | 9 cycles (`FIGURE hit_latency_cycles`) | bench `test=workload`, 80dfc3b |
| Static IR drop | at most 3% per rail | not run yet | |
| Keep-out, pin edges, layers | as specified | held by the CI floorplan check on the placed database | 002, bc00bdc |
| Sign-off | SIGNOFF PASS | not signed off: no routed database or GDS yet | |

Figures that cross an SRAM rest on the kit's typical-only SRAM views (with a 10% derate) and are estimates.

## What is closed and what is open

Closed: the specification (doc/), the full-size RTL with all 19 macros, the self-checking testbench (all twelve
runs pass in sign-off's bench check, with 99.8% line and branch coverage and 29 of 30 mutants caught), the Murphi models of the ordering protocol
(`make model`), constraints for the `func` and `shift` modes, synthesis, and the scripted stages from floorplan
through detailed placement with scan flops swapped and chains stitched by placement.

Clock trees (run 003) and global routing (run 004) are scripted and have run outside CI. Detailed routing
(run 005) was stopped in its first iteration with 8,310 violations open, so there is no routed database yet.

Open: detailed routing, GDS and the full sign-off run; static IR drop; the project's own scan-shift and
four-state simulations; the items in signoff/pending. The design is not signed off.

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
| `make model` | the Murphi models and their variants, outside CI |
| `make picture` | doc/images/placed.png from a database (`PICTURE_DB`) |
| `make signoff` | every scripted stage, then the whole sign-off run |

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
| tests/ | the floorplan and scan check and its failing case |
