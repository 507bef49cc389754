Parity ECO in one piece: sign-off open on the IR rows alone
===========================================================

Run 021 left the parity ECO with 4 end-of-line markers between one pair of nets, which its reroute stage did not
route again, and ran that stage partly by hand. This record changes the ECO stages at c48b8d8 and runs them
in one piece: ``make eco-final`` from the import on run 015's closed database (the import itself up to date),
then ``make signoff-eco CHECK_THREADS=8 SIGNOFF_ARGS=--record``, both at c48b8d8 with signoff/pending as in
this record's commit. All runs are on this machine with signoff 1.6d and 8 threads in the route, repair and
reroute stages.

What changed
------------

- The route and repair stages end at their first held round with no router violation and run no corner-spacing
  check and no corner round (``eco_hold.route(..., check=False)``). The reroute stage's passes see both sides of
  each corner pair, and in run 020 those checks and the corner round took about 45 minutes of the two stages.
- The reroute stage gives a held round the nets of every marker that its passes' router report counts between
  two signal nets of which none is a clock net or has a non-default rule: shorts, end-of-line spacing and
  keep-out, corner spacing. On run 021's pass reports that rule picks exactly the markers that sign-off found
  (the short of pass 1 and 2, the corner pair of pass 1 and the 4 end-of-line markers between ``_21681_`` and
  ``_21984_``), and none of the other 2,715 markers of pass 1, each of which has a clock net, a net with a
  non-default rule or a rail on one side. A held round that leaves corner pairs is
  followed by one more pass; at most two such cycles run. Held rounds run in sessions of their own.

``make eco-final``
------------------

Exit status 0, 1 h 52 min 26 s wall time:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - route (import, legalization, held route)
     - 1,255 cells added (6 registers), 609 removed, 2,540 touched nets and 3,648 beside the new cells routed
       with 59,792 nets held; round 1: 12 violations (21 min 39 s of router, peak 22.1 GB), round 2 over 157
       nets: 0
     - 34 min 1 s
   * - extraction, repair
     - slew and capacitance (26 buffers in 11 nets), setup (1 buffer, 1 cell to another threshold voltage),
       hold (2 delay cells); 30 new or resized cells, 47 nets routed again with 289 beside them in one held
       round, 0 violations
     - 33 s, 10 min 37 s
   * - reroute: extraction and hold repair
     - no hold endpoint under the 3 ps margin in the flow's timing (worst hold +3.07 ps, setup +4.57 ps); 0
       cells added
     - 2 min
   * - reroute: pass 1
     - router: 2,637 markers, 1,920 metal spacing naming a ``clknet`` net, 716 other metal spacing, 1 corner
       spacing; peak 27.8 GB
     - 26 min
   * - check 1
     - 1 corner-spacing pair between nets
     - 6 min
   * - reroute: pass 2
     - router: 2,636 markers (1,920 and 716 metal spacing), none between two signal nets of which neither is
       a clock net nor has a non-default rule
     - 25 min 30 s
   * - check 2, fill
     - 0 corner-spacing pairs; no held round needed
     - 6 min
   * - final database, GDS
     -
     - 91 s, under a minute

The held round that the stage now has did not run, since the two passes left no marker between nets. It ran
afterwards on run 021's pass-4 database, from a copy of the stage's folder (``ECO_REROUTE_RESUME=4``, 4
threads; a first start beside this run's route was stopped after 3 minutes at 18.6 GB, to keep the machine's
memory for the route):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - held round over ``_21681_`` and ``_21984_``, the nets of run 021's 4 end-of-line markers
     - router 0 violations; the check then found 4 corner-spacing pairs, the held route's blind spot
     - 13 min with its check
   * - pass 5 (every net ordinary)
     - 2,718 markers (1,988 and 730 metal spacing), none between two nets that are not clock nets
     - 52 min at 4 threads
   * - check 5, fill
     - 0 corner-spacing pairs, 0 router markers between nets
     - 11 min

That database was not signed off and is not the ECO's; it shows the stage's held round and the pass after it
clearing end-of-line markers between two nets.

Sign-off of the ECO
-------------------

The two pending rows of run 021 for the end-of-line markers were removed before this sign-off run, since the
router counted no marker between nets any more, and the run was started again for that (the first start was
stopped after two minutes)::

   SIGNOFF OPEN safflower_its_eco (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 021
     - Run 022
   * - slack, setup
     - +13.1 ps at SS, +178.1 at TT, +269.0 at FF
     - +6.2 ps at SS (``u_tc.gen_macro[3]`` ``rd_out[36]`` to ``u_tc.victim[1]``), +177.1 at TT, +269.7 at FF
       (estimates, typical-only SRAM views); ``shift`` +622.7 ps at SS
   * - slack, hold
     - FF +1.5 ps, TT +4.3, SS +5.3
     - FF +2.0 ps, TT +3.1, SS +2.4, all at ``m_axi_rdata[95]`` to ``u_walker.r_data[76]``, the same in both
       modes
   * - routing
     - 0 corner-spacing pairs, 4 end-of-line markers
     - 5 of 5: 0 violations, 0 shorts, 0 of 66,099 nets open, nothing above M7
   * - drc
     - no rule broken, failed on stale pending rows
     - 3 of 3 (76 of 378 windows sampled)
   * - ir
     - 10.895% and 9.3884%
     - 10.895% (68.6 mV) and 9.3884% (59.1 mV), open under the ``tool:`` rows
   * - goals
     - 11 of 11
     - 11 of 11: 1,284 cells added (at most 2,000), 0 moved (at most 200), hit latency 9 cycles, rates 100%

Passed as well: lock, placement, size, structure, grid, equiv, parasitics, electrical, bench, corners, crossings,
frozen (6 of 6), design, lvs, coverage, clocks, constrained, exceptions, sdc, macros, power (101.9 mW at SS),
gatesim, mutants (survivors 7 and 106 as in runs 020 and 021) and rtl; 16 figures went to runs/signoff.csv.
The setup slack at SS fell by 6.9 ps against run 021, on a path from a translation macro into the victim
register. The ECO's route differs from run 021's, whose route stage still ran a corner round; the path was not
examined further.

The own checks and hand-off views
---------------------------------

From the same ``make signoff-eco`` (exit status 0, 30 min 24 s):

- Frozen table: agrees with the reports (609 removed, 0 moved); the planted table is reported.
- Floorplan and target check: clean, 56.20% placed. Scan shift: PASS, 16 chains, 10,470 scan flops. Four-state
  simulation: PASS at three ``cfg_clk`` phases.
- ``ir-assumed``: 2.7819% on VDD and 2.4503% on VSS (estimate), as in runs 020 and 021.
- Edge-6 stage at SS: ``u_tc.lookup_hit`` +217.6 ps, ``lookup_intid`` +218.8, ``lookup_collection`` +226.8,
  ``lookup_bad`` +192.0; reported: ``update_way`` +44.5, ``update_bad`` +340.4, ``victim`` +6.2,
  ``sweep_match`` +89.3.
- Hand-off views: both netlists and the GDS read back clean, and every planted fault was reported. Against the
  flat ECO, no port of any view is more than 0.04 ps optimistic (``csr_wdata[3]``), and the views are
  pessimistic by up to 10.22 ps (``m_axi_arvalid``), over the 120 comparisons of both modes, three corners and
  the four cases of transition and load.
- ``make eco-handoff-diff`` against run 015's block, ``func`` at SS: inputs -17.3 (``csr_addr[6]``) to +26.4 ps
  in setup and -22.9 (``msg_valid``) to +11.1 ps in hold, outputs -42.8 (``m_axi_araddr[12]``) to -1.1 ps in
  setup; ``shift`` at SS -118.4 ps at ``scan_in[12]`` and -125.0 ps at ``scan_out[7]``; the planted comparison
  was reported.

The ECO's release bars
----------------------

``make signoff-release RELEASE_CONFIG=signoff/safflower_its_eco.toml CHECK_THREADS=12`` on the same database,
12 min 24 s::

   SIGNOFF FAIL safflower_its_eco (not signed off): 29 passed; failed: ir; not applicable: antenna, rebuilt, levels, faults

At release the pending ``tool:`` rows do not stand, so ``ir`` fails (10.895% and 9.3884%), and every other
check passed.

The block's part, for the order of ``make signoff``
---------------------------------------------------

``make signoff-block CHECK_THREADS=4 HANDOFF_JOBS=2``, then ``make signoff-release CHECK_THREADS=4`` on the
block, on run 015's database with the committed flow (1 h 5 min 30 s in all):

- Sign-off run: ``SIGNOFF OPEN safflower_its (not signed off): 28 passed; open: ir``, 1,405 s at 4 threads.
- Own scripts: floorplan and target check, scan shift (PASS, 16 chains), four-state (PASS at three phases),
  planted netlist faults (every one caught), ``ir-assumed``, edge-6 stage and its planted cases, import
  check: all passed, in about 13 min.
- Hand-off views: up to date from run 019's build of the same database, so not written again; their checks
  passed.
- Release bars: ``SIGNOFF FAIL safflower_its (not signed off): 28 passed; failed: ir``.

Memory in use, sampled every 10 s: at most 14 GB over the sign-off run and own scripts (04:04 to 04:44). From
04:44 the samples are not the block's alone: a ``make -n signoff``, meant to print the new recipe, ran its
recursive make lines and so started sign-off runs of both configurations; they were stopped at 05:12. They
overwrote run 022's ECO sign-off folder under build/, after its figures had been read and recorded.

Memory
------

Sampled every 10 s over ``make signoff-eco`` (the sign-off run at 8 threads beside the own checks and three
hand-off sessions): at most 25.6 GB in use, mostly 12 to 20 GB. The reroute passes peak at 27.8 GB. So
``make signoff`` now runs the block's part (at most 14 GB) beside the ECO's stages, 41.8 GB with the passes,
and the block's release bars beside the ECO's sign-off. The release bars' own peak was not measured alone; a
sign-off run at 4 threads took at most 14 GB here, which with the ECO's sign-off makes about 40 GB.
