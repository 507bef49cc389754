ECO route with the clock keep-out, first stages
=================================================

A development run of the parity ECO with the clock keep-out (Implementation plan, Parity ECO, Route and
repair), on a new machine of the same kind, from an empty build folder: the block from synthesis to GDS at the
flow's fixed thread counts, its sign-off run, own scripts and hand-off views on 4 threads, and beside them the
ECO's stages on 10 threads. The route and repair stages ran to the end. The reroute stage's first pass
counted 91,882 markers and was stopped, so the ECO has no final database, sign-off run or hand-off views in
this run. The scripts are those of the commit that records this run, apart from the three
changes to the keep-out listed at the end, which came after the route and repair stages.

The block
---------

Every stage to GDS as in release 1.0. Detailed routing took 8,820 s on 12 threads (6,901 s in run 023 on
the earlier machine) with the same trajectory, 23,663 violations after the first iteration and 0 at the end.
The final DEF has SHA-256 ``b60eaeee81aa6fcb...``, recorded here for release 1.1 to compare against. Sign-off
run (``make signoff-block``)::

   SIGNOFF OPEN safflower_its (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
   rebuilt, levels, faults

The figures are release 1.0's to the digit: setup +16.7 ps at SS, +178.4 at TT, +271.2 at FF, hold +2.5 ps
(FF, ``shift``) and +2.8 ps (FF, ``func``), 604,100 um of wire, 101.8 mW, IR 10.893%. ``lock`` passes here
with the locked limits at hand. The own scripts of the same target passed with release 1.0's figures
(floorplan check clean, scan shift and four-state simulations exit 0, every planted fault caught,
``ir-assumed`` 2.7805%, edge-6 stage +160.7 ps at SS, import check with its planted gate reported). The
hand-off views were stopped before the end, with the ECO.

The ECO's route and repair
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 023 (release 1.0, 8 threads)
     - Run 024 (keep-out, 10 threads)
   * - route
     - 1,255 cells added, 609 removed; 6,188 nets; round 1: 12 violations, round 2 (157 nets): 0; 2,000 s
     - the same import and placement; 6,188 nets; round 1: 12 violations, round 2 (156 nets): 4, round 3
       (91 nets): 0; 4,176 s
   * - repair
     - 30 new or resized cells, 336 nets in one held round, 0 violations; 689 s
     - 34 new or resized cells, 380 nets in one held round, 0 violations; 1,570 s
   * - clock nets with other wires than the block's
     - not counted (29 clock nets routed again in the reroute passes of run 021)
     - 3 of 2,050 after the route and after the repair, all three leaf nets that the patch touched
       (``clknet_leaf_42_clk_regs``, ``clknet_leaf_248_clk_regs``, ``clknet_leaf_462_clk_regs``)

Each round's keep-out lay beside the 2,047 to 2,050 held clock nets: about 24,700 obstructions on M2 (3,270
um), 36,900 on M3 (5,000 um), 71,600 on M4 (20,150 um), 23,900 on M5 (11,380 um), 2,850 on M6 and 645 on M7.
No round stopped on DRT-1231, and no router marker named an obstruction: the violations of rounds 1 and 2 were
metal spacing and end-of-line keep-out between two signal nets on M2, as in run 023. The route stage took
twice run 023's time, from the slower machine (detailed routing of the block took 1.28 times as long), one
more round, and about 5 minutes in each round to build the keep-out.

Clock arrival and coupling
--------------------------

``make eco-clock-compare`` at SS on the route stage's database against the block's final database, both with
the flow's own extraction (the block's final SPEF, and the repair stage's ``2_route.spef``), so these are
estimates until sign-off's parasitics of a final database are compared:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (sign-off's SS parasitics)
     - Run 024, route stage (flow's extraction)
   * - ``clk`` registers, change of clock arrival
     - every one 26 to 28 ps later
     - mean +0.3 ps, worst -4.3 ps (``u_dtc.update_address[5]``); none beyond 5 ps of 10,501 clock pins
   * - ``cfg_clk`` registers
     - not traced
     - mean +1.8 ps, worst +2.1 ps
   * - coupling of ``clknet_0_clk_regs``
     - 3.3 to 9.5 fF
     - 3.325 to 3.327 fF
   * - coupling of the ``clk`` port net
     - 4 to 10 fF
     - 4.465 to 5.115 fF (+0.65 fF, over the bound of 0.5 fF)
   * - clock nets outside 10% or 0.5 fF
     - not counted
     - 68 of 2,050: 63 with less coupling than in the block, 5 with more (two of them nets that the patch
       touched)

On the repaired database (with the reroute stage's extraction of it) the figures are the same within 0.1 ps:
none of 10,501 clock pins beyond 5 ps, ``clk`` mean +0.3 ps and worst -4.3 ps, ``cfg_clk`` worst +2.1 ps,
and 71 clock nets outside their coupling bound.

The new neighbours of the ``clk`` port net are read-data nets of translation macros 4 and 5, which the patch
touched, and ECO nets, none on the tracks next to it. The 63 nets with less coupling lost neighbours of the
block: a net routed again could not return to a track beside a clock net that the keep-out covered, because
the keep-out was cut back only at metal in the database being routed, not at the closed block's.

Changes after the route and repair stages
-----------------------------------------

Three changes to the keep-out came from these figures and were not run through a route:

- The keep-out is also cut back at the closed block's own wires (``ECO_START_DB``), so that a net routed again
  may take its old track and the clock nets keep the block's neighbours.
- ``ECO_KEEPOUT_TRACKS`` keeps two tracks free beside ``clk``, ``cfg_clk`` and ``clknet_0_clk_regs``, for the
  0.65 fF that the port net gained.
- The keep-out's index uses a 1 um grid: on the block's routed database the keep-out took 133 s in place of
  319 s, with the same 158,500 obstructions.

The reroute stage's first pass
------------------------------

The reroute stage's hold repair added 1 cell. Its first pass, with 2,047 clock nets held and their keep-out
(the three that the patch touched left ordinary), did not work as meant. The router's first iteration
counted 91,882 markers, where run 023's first pass counted 2,637::

   Viol/Layer          M2     M3     M4     M5     M6     M7
   Corner Spacing      12    434    951    200     36     14
   EOL               1830   3917   9524   1488    265     15
   Metal Spacing      206    375   1194    417     55      8
   Short                5     16   1899     14     41      0
   eolKeepOut        7028  14197  40269   6242   1115    102

Most join an untouched signal net to an obstruction of the keep-out: 9,588 end-of-line spacing and 9,392
end-of-line keep-out markers in the first report lines alone, then metal spacing, shorts and corner spacing.
In a pass every signal net is ordinary, so the router checks the block's own wires against the keep-out,
which is cut back only at the LEF's spacing from them, not at the reach of the end-of-line rules, and it then
routes those nets again. About 1,650 further markers join a signal net to a held clock net (end-of-line keep-out
and corner spacing on M2 and M4). The stage was stopped there. Before release 1.1 the passes must keep the
block's wires clear of any marker: the keep-out cut back at the end-of-line rules' reach from ordinary wires,
or no keep-out in the passes, which route again only the nets of their markers, and the markers between signal
nets and held clock nets explained.

Own checks written for the ECO
------------------------------

``make eco-clock-compare-faults`` on the block's final database and sign-off's SS parasitics of this run:
one register made 20 ps late (``gen_bank[0].u_bank.bank_room``, +20.7 ps reported) and a parasitics copy with
``clknet_0_clk_regs`` at 9.5 fF of coupling (+6.17 fF reported, and 4,208 clock pins then beyond 5 ps) each
fail the comparison as they must, and missing parasitics fail it. ``make route-markers-faults`` on a window of
the block's final database: a short planted on M2 between ``_00939_`` and ``net7003`` is reported as the one
marker added, the same database against itself adds none, and a garbled or missing checker report fails. The
whole-die marker tables of the block and the ECO were not run (about 28 GB each, not beside a route). The
stages' clock-wiring check with one wire of ``clknet_0_clk_regs`` moved by a track (the planted case of
``make eco-clock-wiring-faults``, run here on the repaired database) fails on exactly that net, as it must.

Not run or not checked
----------------------

The reroute stage did not reach its end. Nothing of the ECO was signed off, and its hand-off views, port timing
against the block, marker tables and pictures were not made in this run. The probe of release 1.0's ECO
database, one clock net's parasitics at a time, needs that database rebuilt and was not run.
