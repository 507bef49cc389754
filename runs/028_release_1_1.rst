Release 1.1: the repair stage converged, and the design signed off with only ir open
====================================================================================

Run 027's repair stage left eight corner-spacing pairs, because each corner round copied only the last check's
pairs. Commit 0040d18 keeps the copies of every round so far and the route with the fewest pairs. This run took
run 026's routed database through that stage, then ``make signoff SIGNOFF_ARGS=--record`` at commit 2bd1350
(whose flow and RTL are those of 0040d18) in a worktree with the repair stage's build, on this machine, signoff
1.6d, 12 threads in the repair stage. The worktree has no ``lock`` to compare, so that check was not applicable
there; ``signoff run --only lock`` in the main checkout passed 2 of 2 items.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - synthesis to detailed route
     - as run 026
     - +9.6 (routed, flow's extraction)
     - +1.7 (routed, flow's extraction, FF)
     - run 026's databases, whose content stamps are unchanged
   * - repair
     - 2,863, and 141 for the extraction and the repair
     -
     -
     - two slew misses (332.8 and 331.8 ps) on net ``_22110_``, one buffer; 2 nets and the 15 nets that cross
       the new cell routed with every other wire held; corner-spacing pairs after each check 19, 6, 1 and 0
       (three corner rounds), no router violation in any round
   * - final
     - 138
     - +9.5
     - +1.75
     - flow's extraction; 67,428 placed cells

Sign-off
--------

::

   PASS  routing      5 of 5 items passed
   OPEN  ir           0 of 2 items passed   (the tool: rows of signoff/pending)
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN safflower_its (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func
     - +9.5 ps at SS, +186.5 ps at TT, +274.1 ps at FF (shift: +693.0 ps at SS)
   * - Hold slack
     - +1.7 ps at FF (func and shift), +6.7 ps at TT, +15.1 ps at SS
   * - Slew, capacitance, fanout
     - ``electrical`` 13 of 13
   * - Clock skew, port skew
     - 88.8 ps, 27.5 ps
   * - Router violations, DRC
     - 0, 0 in the 76 of 378 windows that the deck samples
   * - Power at SS
     - 102.4 mW (estimate: typical-only SRAM views)
   * - Placed cells, utilization, cell area
     - 67,428, 56.98%, 9,970.8 um2
   * - Wire length, vias
     - 611,399 um, 796,102
   * - Coverage, mutants
     - 99.6% of lines, 99.5% of branches; 96.7% and 95.0% of mutants
   * - IR drop as sign-off counts it
     - 10.90% VDD (68.7 mV), 9.40% VSS (59.2 mV), open as the ``tool:`` rows say

runs/signoff.csv holds the recorded figures. The release bars ran beside it on 4 threads and ended ``SIGNOFF FAIL`` with 27 checks passed and ``ir``
alone failed, since the release bars take no pending row.

Own checks on the final database
--------------------------------

- ``make targets``: floorplan clean on the frozen outline, 13.2% SLVT (8,924 of 67,428 standard cells).
- ``make scan-shift``: a 256-bit pattern passes through all 16 chains (15 chains of 706 or 707 flops on
  ``clk``, one of 80 on ``cfg_clk``). Its planted faults fail three chains, as they must.
- ``make four-state``: passes at ``cfg_clk`` phases 0.3, 3.7 and 9.9 ns, five control outputs known from the
  fifth edge of their clock after reset, ID 0x5af12003.
- ``make netlist-faults``: every planted fault was caught.
- ``make ir-assumed``: 2.85% (18.0 mV) on VDD and 2.56% (16.2 mV) on VSS, at the SRAM clock buffers, with
  the macros at the specified power alone. Its region check fails on a DEF without the miss buffer, as it
  must.

  Drop by region with ``make ir-assumed`` (33.5 mW at SS, 22.2 mW of it in the macros; estimates on the
  typical-only macro views)::

     | Region | Rail | Worst drop (mV) | Worst drop (% of 0.63 V) | Margin to 3% (points) | At (um) |
     |---|---|---|---|---|---|
     | device-table cache | VDD | 8.69 | 1.380 | 1.620 | 36.9, 132.6 |
     | message queue | VDD | 10.24 | 1.626 | 1.374 | 37.9, 32.7 |
     | miss buffer | VDD | 14.41 | 2.287 | 0.713 | 86.8, 131.5 |
     | translation cache, north row | VDD | 14.92 | 2.369 | 0.631 | 116.7, 132.6 |
     | translation cache, south row | VDD | 16.75 | 2.658 | 0.342 | 151.2, 22.3 |
     | pending bank 0 | VDD | 14.11 | 2.240 | 0.760 | 204.2, 130.9 |
     | pending bank 1 | VDD | 12.77 | 2.027 | 0.973 | 231.0, 130.9 |
     | pending bank 2 | VDD | 17.27 | 2.741 | 0.259 | 204.1, 32.7 |
     | pending bank 3 | VDD | 17.99 | 2.855 | 0.145 | 231.0, 32.7 |
     | rest of the die | VDD | 13.47 | 2.138 | 0.862 | 193.5, 40.2 |
     | device-table cache | VSS | 8.01 | 1.271 | 1.729 | 36.9, 132.8 |
     | message queue | VSS | 8.87 | 1.408 | 1.592 | 37.9, 32.9 |
     | miss buffer | VSS | 12.44 | 1.974 | 1.026 | 86.8, 131.8 |
     | translation cache, north row | VSS | 13.84 | 2.196 | 0.804 | 116.7, 132.8 |
     | translation cache, south row | VSS | 14.89 | 2.364 | 0.636 | 151.2, 21.9 |
     | pending bank 0 | VSS | 12.86 | 2.041 | 0.959 | 209.1, 131.2 |
     | pending bank 1 | VSS | 11.67 | 1.852 | 1.148 | 231.0, 131.2 |
     | pending bank 2 | VSS | 16.15 | 2.564 | 0.436 | 209.1, 32.9 |
     | pending bank 3 | VSS | 15.20 | 2.413 | 0.587 | 231.0, 32.9 |
     | rest of the die | VSS | 12.09 | 1.920 | 1.080 | 139.1, 75.1 |

- ``make stage-slack`` fails at SS, as in run 027: 120.4 ps (interrupt number) and 93.9 ps (collection)
  against the plan's 150 ps; the registered hit has 175.0 ps. Its planted cases fail as they must.
- ``make bench-depth`` fails with run 026's rates (every test passes at depths 16, 40 and 48).
- ``make handoff``: LEF, Liberty views for both modes at SS, TT and FF (early and late), netlists, SPEF, SDC,
  pin list, keep-out view and GDS, read back clean. The views time every port within 0.5 ps of the flat
  block in every mode and corner (the worst differences are in the Integration notes), and every planted
  fault of the views, the GDS and the comparison was reported. Each Liberty session took 712 to 736 s.
