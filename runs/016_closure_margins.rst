Closure margins on the closed database
======================================

No new flow run. The measurements below were made on run 015's database (a fresh clone of 83ab0b5, final
database, DEF and sign-off's own extraction under build/signoff/safflower_its/parasitics), after the locked
limits gained the outline goal. They fix the margins that the parity ECO is judged against.

Locked outline
--------------

The locked limits now hold the outline frozen with the RTL as a goal on ``die_area_um2``, from 35,868 to
35,870 um2. ``signoff run signoff/safflower_its.toml --only lock,bench,placement,goals`` on the database (the
bench and placement checks measure the figures that the goals read)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 25 s
   PASS  bench        16 of 16 items passed, 51 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: bench_msg_rate_pct=100 bench_delivery_rate_pct=100 bench_hit_latency_cycles=9 die_area_um2=35869
   core_area_um2=35006 cell_area_um2=9596.5

Edge-6 reserve
--------------

The plan keeps 150 ps of setup slack at SS in the edge-6 stage, the translation-cache read to the registered
hit, interrupt number and collection, for the parity check. It was +202.4 ps at placement with ideal clocks
(run 002). ``make stage-slack`` times the stage on the routed database with sign-off's parasitics of each corner
and the func constraints (flow/scripts/stage_slack.tcl), and reports the fill and sweep registers that read the
same macros as well. Every figure crosses a macro and rests on the typical-only SRAM views, so it is an estimate.

.. list-table:: Worst setup slack into the edge-6 registers (ps)
   :header-rows: 1

   * - Registers
     - SS
     - SS, from the macros
     - TT
     - FF
   * - ``u_tc.lookup_hit``
     - 329.5
     - 366.3
     - 529.4
     - 618.6
   * - ``u_tc.lookup_intid`` (11)
     - 166.3
     - 212.9
     - 435.8
     - 560.7
   * - ``u_tc.lookup_collection`` (6)
     - 160.7
     - 205.6
     - 431.2
     - 557.6
   * - ``u_tc.update_way`` (4, fill choice)
     - 215.9
     - 279.9
     - 491.0
     - 591.4
   * - ``u_tc.victim`` (2)
     - 257.6
     - 279.1
     - 465.3
     - 568.4
   * - ``u_tc.sweep_match`` (8)
     - 262.4
     - 565.1
     - 522.6
     - 675.8

The stage keeps 160.7 ps at SS, above the 150 ps of the plan. The worst path starts at the held translation
address, not at a macro: ``u_tc.operation_address[35]`` drives the tag compare of all eight macros through a
BUFx2 and two BUFx16f (609 ps), an XOR2 and four levels of AND4 and AND5 form one macro's match (953 ps), two
BUFx2 fan it out to the 11 interrupt-number and 6 collection bits (1137 ps), and an AO22 and an OR4 select the
way (1287 ps, required 1448 ps). From the macros the same registers keep 205.6 ps: the read data arrive at
607 ps, and the match is formed at 907 ps. A 64-input XOR2 tree per macro starts at the read data as well, so
it runs beside the compare and adds only the qualifying gate and its load. The check therefore goes into the
edge-6 stage, as the plan intends, and the late kill at edge 7 is not needed.

Static drop by region
---------------------

The ``ir`` rows stay open. Sign-off adds ``power.macro_mw`` to each macro instance's own Liberty power, and the
command has no way to replace a view's own power by the specification's assumed figure, so the macros count
91.0 mW where the specification assumes 22.2 mW. ``make ir-assumed`` stands in: it gives the macros only the
assumed power, and its worst drop is 2.78% on VDD and 2.45% on VSS. tests/ir_regions.py reads the node voltages
of that run (build/assumed_power/signoff/ir) and gives the worst drop in the box of each unit's macros in each
row, grown by 5 um to take in the pin channel:

.. list-table:: Worst static drop with the macros at the specified power (run 015's database)
   :header-rows: 1

   * - Region
     - VDD (mV)
     - VDD (%)
     - VSS (mV)
     - VSS (%)
   * - device-table cache (north-west)
     - 8.52
     - 1.353
     - 7.86
     - 1.248
   * - message queue (south-west)
     - 10.34
     - 1.641
     - 8.78
     - 1.394
   * - miss buffer
     - 14.01
     - 2.224
     - 13.40
     - 2.127
   * - translation cache, north row
     - 14.75
     - 2.341
     - 13.67
     - 2.170
   * - translation cache, south row
     - 16.63
     - 2.639
     - 14.80
     - 2.349
   * - pending bank 0 (north)
     - 14.00
     - 2.222
     - 12.76
     - 2.025
   * - pending bank 1 (north-east)
     - 12.63
     - 2.004
     - 11.58
     - 1.838
   * - pending bank 2 (south)
     - 17.52
     - 2.780
     - 15.43
     - 2.449
   * - pending bank 3 (south-east)
     - 16.94
     - 2.689
     - 14.47
     - 2.297
   * - rest of the die
     - 13.09
     - 2.078
     - 11.59
     - 1.839

The worst VDD drop is at the bank 2 macros, 0.22 points under 3%. The south row of translation macros, beside
which the parity ECO adds its trees, keeps 0.36 points on VDD and 0.65 on VSS. A node that lies in two boxes
counts for the first region in the table.

Not run
-------

No flow stage ran. DRC, LVS and the other checks are those of run 015.
