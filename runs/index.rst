Runs
====

Each row is one run of the flow at the commit named, on 6 threads through global route and 8 threads in detailed routing (runs 001 to 005: 8 threads after placement; run 013: 8 threads in every stage; runs 014, 015 and 026 to 028: 12 threads in detailed routing and repair). Timing is at SS (0.63 V, 100 C) with 5%
derates, 10% on the typical-only SRAM views and 35 ps of setup uncertainty, so every slack that crosses a
macro is an estimate. Placement figures use ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - a8f4e11 to bc00bdc
     - synthesis
     -
     -
     -
     -
     -
     - 7,412
     - :doc:`001_tracker_depth`
   * - 002
     - bc00bdc
     - detailed placement
     - +53.9
     - 0
     - +28.3 (SS only)
     - not routed
     - not routed
     - 8,638 (18,442 with macros)
     - :doc:`002_trial_placement`
   * - 003
     - 8d3b81b
     - clock tree
     - +21.7
     - 0
     - +7.0 (FF)
     - not routed
     - not routed
     - 19,504 with macros, 8,021 hold buffers
     - :doc:`003_cts`
   * - 004
     - 8d3b81b
     - global route
     - +13.0
     - 0
     - -1.0 (FF), TNS -1.0
     - 0
     - not routed
     - 19,525 with macros, 8,279 hold buffers
     - :doc:`004_global_route`
   * - 005
     - 8d3b81b
     - detailed route, stopped in its first iteration
     -
     -
     -
     -
     - 8,310 at 50% of iteration 0
     -
     - :doc:`005_detail_route`
   * - 006
     - 61d4ac8
     - clock tree
     - +21.6
     - 0
     - +7.0 (FF)
     - not routed
     - not routed
     - 19,395 with macros, 4,663 hold cells
     - :doc:`006_hold_delay_cells`
   * - 007
     - 61d4ac8
     - global route
     - -1.75
     - -1.75
     - +3.4 (FF)
     - 0
     - not routed
     - 19,415 with macros, 4,829 hold cells
     - :doc:`007_global_route`
   * - 008
     - 61d4ac8
     - detailed route, stopped in its second iteration
     -
     -
     -
     -
     - 30,556 after iteration 0
     -
     - :doc:`008_detail_route_m2`
   * - 009
     - f4ea895
     - global route
     - +9.95
     - 0
     - +1.3 (FF)
     - 0
     - not routed
     - 19,464 with macros, 5,176 hold cells
     - :doc:`009_ordered_pins`
   * - 010
     - f4ea895
     - detailed route
     - +8.8 (extracted)
     - 0
     - -4.1 (FF), TNS -7.5
     - 0
     - 0 router violations
     - 19,464 with macros
     - :doc:`010_detail_route`
   * - 011
     - bdba3af
     - repair on the routed database, stopped in its detailed route
     -
     -
     -
     -
     - 2,894 after iteration 0
     -
     - :doc:`011_routed_repair`
   * - 012
     - 2f36532 (database of 183a8a6)
     - sign-off
     - +18.9
     - 0
     - -4.1 func (FF), -51.4 shift (SS)
     - 0
     - 0 (drc), 0 (router)
     - 19,464 with macros, 55.6%
     - :doc:`012_signoff`
   * - 013
     - eb85943 to detailed route, 26c30c6 after it
     - sign-off from a clean checkout
     - +18.0
     - 0
     - +1.9 (FF), both modes met
     - 0
     - 0 (drc), 0 (router)
     - 19,529 with macros, 55.8%
     - :doc:`013_clean_signoff`
   * - 014
     - a65f886
     - one ``make signoff`` from a clean checkout
     - +16.7
     - 0
     - +2.5 (FF, shift), both modes met
     - 0
     - 0 (drc), 0 (router)
     - 19,572 with macros at global route, 55.9%
     - :doc:`014_one_pass_signoff`
   * - 015
     - 83ab0b5 (scripts of a65f886)
     - one ``make signoff`` from a clean checkout, SIGNOFF OPEN (ir only)
     - +16.7
     - 0
     - +2.5 (FF, shift), both modes met
     - 0
     - 0 (drc), 0 (router)
     - 19,572 with macros at global route, 55.9%
     - :doc:`015_signoff_open`
   * - 016
     - run 015's database, scripts of this record's commit
     - measurements only: locked outline goal, edge-6 slack (+160.7 ps at SS), drop by region
     - +16.7
     - 0
     - +2.5 (FF, shift)
     - 0
     - as run 015
     - as run 015
     - :doc:`016_closure_margins`
   * - 017
     - run 015's database, scripts of this record's commit
     - parity ECO imported and legalized; detailed route not finished
     -
     -
     -
     -
     - 6,830 then 2,115 router violations before a stop on DRT-1231 (first attempt)
     - 1,255 cells added, 609 removed
     - :doc:`017_parity_eco_route`
   * - 018
     - run 015's database, scripts of this record's commit
     - parity ECO routed with every other net held: first round of 6,373 nets to 12 violations; second round stopped (DRT-0218, then DRT-0053)
     -
     -
     -
     -
     - 8,698 then 1,372, 12 after 13 iterations (first round)
     - 1,255 cells added, 609 removed (import of run 017)
     - :doc:`018_eco_held_route`
   * - 019
     - 5f27fcc (ECO stages), 3bdefba (block sign-off)
     - parity ECO to GDS (route rounds in sessions of their own, repair, final); ECO sign-off FAIL (hold at FF,
       corner spacing beside held wires, fill entry, IR, record); block sign-off OPEN (ir only)
     - +3.2 (ECO)
     - 0
     - -2.7 (ECO, FF, shift), -1.0 (ECO, FF, func)
     -
     - router 0 (8,698 to 12, then 0 in round 2); sign-off 772 corner-spacing pairs
     - 1,284 cells added, 609 removed
     - :doc:`019_eco_to_gds`
   * - 020
     - dbc1c4b (route), c2debc1 (repair)
     - parity ECO to GDS with a corner-spacing check after the held route and one round over its markers;
       ECO sign-off FAIL (corner spacing beside held wires, hold at FF by 2.1 ps at one endpoint), IR open
     - +13.1 (ECO)
     - 0
     - -2.1 (ECO, FF, both modes)
     -
     - router 0; check 724, then 558 after the corner round, 593 after the repair's route; sign-off 593
       corner-spacing pairs, 254 in the sampled DRC windows
     - 1,283 cells added, 609 removed
     - :doc:`020_eco_corner_check`
   * - 021
     - a2419f9 and this record's commit (reroute stage, on run 020's repaired database)
     - parity ECO: hold repaired again, then the router's first iteration with every net ordinary (two
       passes, a held round over one short, one more pass); ECO sign-off FAIL on 4 end-of-line markers
       between one pair of nets and on stale pending rows, IR open
     - +13.1 (ECO)
     - 0
     - +1.5 (ECO, FF)
     -
     - check 1 then 0 corner-spacing pairs; sign-off 0 corner-spacing pairs, 4 end-of-line markers on M2
     - 1,284 cells added, 609 removed
     - :doc:`021_eco_reroute`
   * - 022
     - c48b8d8 (ECO stages) and this record's commit (pending rows)
     - parity ECO in one piece from the import on run 015's database: held route and repair without
       corner checks, the reroute stage's two passes; ECO sign-off OPEN, only IR open; release bars FAIL on IR
     - +6.2 (ECO)
     - 0
     - +2.0 (ECO, FF)
     -
     - check 1 then 0 corner-spacing pairs; sign-off routing 0 violations
     - 1,284 cells added, 609 removed
     - :doc:`022_eco_one_piece`
   * - 023
     - 31468eb (release 1.0)
     - one clean ``make signoff``: block to GDS (DEF as run 015's), ECO to GDS (DEF as run 022's), both
       sign-off runs OPEN with only IR open, own scripts and hand-off views passed; release bars FAIL on IR
       on both
     - +16.7 (block), +6.2 (ECO)
     - 0
     - +2.5 (block, FF), +2.0 (ECO, FF)
     - 0
     - 0 router violations on both
     - block 9,596; ECO 1,284 cells added, 609 removed
     - :doc:`023_release`
   * - 024
     - 049badb with the keep-out (record)
     - block to GDS and its sign-off run (release 1.0's figures); ECO route and repair with the clock
       keep-out; the reroute stage's first pass counted 91,882 markers and was stopped
     - +16.7 (block)
     - 0
     - +2.5 (block, FF)
     - 0
     - 0 router violations on the block; ECO route rounds 12, 4, 0 violations
     - block 9,596; ECO 1,255 cells imported, 34 repaired
     - :doc:`024_eco_keepout`
   * - 025
     - 33a3656 (record)
     - ECO route and repair with the keep-out cut back at the end-of-line rules' reach; reroute passes with
       the clock nets held, then with obstructions over their shapes (stopped on DRT-1231 at scan-enable
       pins); a corner round with obstructions over the held shapes at its markers
     -
     -
     -
     - 0
     - ECO route rounds 12, 3, 0 violations; first pass 1,532 markers (run 024: 91,882)
     - ECO 1,255 cells imported, 31 repaired
     - :doc:`025_eco_passes`
   * - 026
     - 1efdeb2
     - the whole design again, with the parity in the RTL and the three RTL mends: detailed route with 0
       violations; the repair stage's route stopped on DRT-1231 and the run was stopped
     - +9.6 (routed, flow's extraction)
     - 0
     - +1.7 (routed, flow's extraction, FF)
     - 0
     - 0 router violations after detailed route
     - 19,946 with macros after detailed route
     - :doc:`026_one_design`
   * - 027
     - 7191655 to b86c169
     - run 026's routed database through the repair stage with held wires (three tries), final database and
       sign-off: ``SIGNOFF FAIL`` on 8 corner-spacing pairs that the corner rounds left
     - +9.5
     - 0
     - +1.7 (FF)
     - 0
     - routing 8 corner-spacing pairs, drc 5 in the sampled windows
     - 9,970.8 without macros
     - :doc:`027_held_repair`
   * - 028
     - 2bd1350 (flow of 0040d18)
     - release 1.1: the repair stage with every earlier pair copied (19, 6, 1, 0 pairs), final database,
       sign-off ``SIGNOFF OPEN`` with only ir open, own checks and hand-off views
     - +9.5
     - 0
     - +1.7 (FF)
     - 0
     - 0 router violations, drc 3 of 3
     - 9,970.8 without macros
     - :doc:`028_release_1_1`
