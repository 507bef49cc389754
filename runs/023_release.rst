Release 1.0: the block and its ECO in one clean make signoff
=============================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 31468eb, with ``build`` a link to an empty
folder: synthesis to GDS of the block, its sign-off run, own scripts and hand-off views, the parity ECO's
stages on that database, its sign-off run, own scripts and hand-off views, and the release bars of both, in
one command, in the order that the Makefile gives (the block's part beside the ECO's stages, the block's
release bars beside the ECO's sign-off). This machine, signoff 1.6d, the flow's fixed thread counts (6, 12 in
detailed routing and repair of the block, 8 in the ECO's stages). Wall time 5 h 14 min 39 s, exit status 2 (make's status for the recipe's exit 1: both release bars end in ``SIGNOFF FAIL``),
peak memory in use 37.8 GB (sampled every 10 s).

The block
---------

Every stage to GDS in 2 h 19 min: global route 797 s, detailed route 6,901 s (23,663 violations after the
first iteration, 0 at the end), the repair stage at +6.07 ps setup and +2.76 ps hold with nothing to repair.
The final DEF is byte for byte run 015's, the SPEF differs only in its date line, and the GDS only in its
library and structure time stamps. Run 015 took 7,887 s in detailed routing at the same thread count, with
the same result.

Sign-off run (``make signoff-block``, 4 threads, beside the ECO's stages)::

   SIGNOFF OPEN safflower_its (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

The figures are run 015's to the digit: setup +16.7 ps at SS, +178.4 at TT, +271.2 at FF; hold +2.5 ps at
FF in ``shift`` and +2.8 ps in ``func``; 0 router violations, 604,100 um of wire; power 101.8 mW at SS; IR
10.893% (68.6 mV) and 9.3875% (59.1 mV), open under the ``tool:`` rows; coverage 99.8% and 99.8%, mutants 29
of 30 and 19 of 20. ``lock`` is not applicable in a clone outside the project's folder, and ``record`` wrote
16 figures to runs/signoff.csv, which stayed as committed. The sign-off run took 1,510 s.

Own scripts, from the same target: floorplan and target check clean (55.91%, SLVT 7,976 of 64,603 standard
cells, 12.3%); scan shift PASS on 16 chains; four-state PASS at three ``cfg_clk`` phases; planted netlist
faults all caught; ``ir-assumed`` 2.7805% on VDD and 2.4492% on VSS (estimates); edge-6 stage at SS: lookup
hit +329.5 ps, intid +166.3, collection +160.7, reported update way +215.9, victim +257.6, sweep match +262.4;
import check passed with its planted gate reported. Hand-off views (two sessions at a
time, each one mode at one corner): LEF, early and late Liberty views of both modes at SS, TT and FF,
netlists, SPEF, resolved SDC, pin list and keep-out view written, both netlists and the GDS read back clean,
every planted fault reported; against the flat block no port of any view is more than 0.03 ps optimistic
(``msg_event_id[0]``, input setup, ``func`` at SS) and none more than 10.32 ps pessimistic
(``m_axi_arvalid``, output setup at 60 fF, ``func`` at TT), as in runs 015 and 019.

Release bars (``make signoff-release``, 4 threads, beside the ECO's sign-off; about 30 min)::

   SIGNOFF FAIL safflower_its (not signed off): 27 passed; failed: ir; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

At release the pending ``tool:`` rows do not stand, so ``ir`` fails at 10.893% and 9.3875%; every other check
passed.

The parity ECO
--------------

``make eco-final`` on the block's final database, beside the block's part, in 2 h 2 min from the patched
RTL's synthesis (102 s) to GDS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - route (import, legalization, held route)
     - 1,255 cells added, 609 removed; 6,188 nets routed with the rest held; round 1: 12 violations, round 2
       over 157 nets: 0
     - 2,000 s
   * - extraction, repair
     - 30 new or resized cells; 336 nets routed again in one held round, 0 violations
     - 37 s, 652 s
   * - reroute
     - hold repair 0 cells (worst hold +3.07 ps in the flow's timing); pass 1: 2,637 router markers (1,920
       metal spacing naming a clock net, 716 other metal spacing, 1 corner spacing), check: 1 corner-spacing
       pair between nets; pass 2: 2,636 markers, check: 0 pairs; no held round
     - 4,353 s
   * - final database, GDS
     -
     - 113 s

The ECO's final DEF is byte for byte run 022's. Sign-off run (``make signoff-eco``, 8 threads, beside the
block's release bars)::

   SIGNOFF OPEN safflower_its_eco (not signed off): 27 passed; open: ir; not applicable: lock, antenna,
   rebuilt, levels, faults, record

Setup +6.2 ps at SS (``u_tc.gen_macro[3]`` ``rd_out[36]`` through the parity tree into ``u_tc.victim[1]``),
+177.1 at TT, +269.7 at FF; ``shift`` +622.7 ps at SS; hold +2.0 ps at FF, +2.4 at SS, +3.1 at TT, the same in
both modes; routing 5 of 5 (0 violations); drc 3 of 3 (76 of 378 windows); frozen 6 of 6; goals 11 of 11
(1,284 cells added, 0 moved, hit latency 9 cycles, rates 100%); power 101.9 mW at SS; IR 10.895% and
9.3884%, open under the ``tool:`` rows; coverage 99.8% and 99.8%, mutants 29 of 30 and 19 of 20 (survivors 7
and 106). All are run 022's figures. The setup path at SS, read from this run's report: the macro's read
output at 655 ps (240 ps of it the macro's typical-only view with its 10% derate, so an estimate), six
levels of ``XNOR2`` to 1,015 ps, the bad-way reduction (``NOR3``, fanout 18) and six gates of the victim
choice to 1,451 ps, against 1,457 ps required. In the block the victim registers had 257.6 ps; the parity
tree is now in their cone, since a fill that finds no good way with its tag takes the lowest bad way, ahead
of an invalid way and of the victim (Interface specification, Translation-cache parity).

Own scripts, from the same target: frozen table agrees with the reports (609 removed, 0 moved) and the
planted table is reported; floorplan and target check clean (56.20%, SLVT 8,019 of 65,278, 12.3%); scan
shift PASS on 16 chains, 10,470 scan flops; four-state PASS at three ``cfg_clk`` phases; ``eco-ir-assumed``
2.7819% and 2.4503% (estimates); edge-6 stage at SS: lookup hit +217.6 ps, intid +218.8, collection +226.8,
bad +192.0; reported update way +44.5, update bad +340.4, victim +6.2, sweep match +89.3. Hand-off views:
written and read back clean, every planted fault reported; no port of any view more than 0.04 ps optimistic
(``csr_wdata[3]``, input hold at TT) and none more than 10.22 ps pessimistic (``m_axi_arvalid``, output setup
at TT). ``make eco-handoff-diff`` against the block: ``func`` at SS, outputs -42.8 ps (``m_axi_araddr[12]``)
to -1.1 ps in setup; ``shift`` at SS -118.4 ps at ``scan_in[12]`` and -125.0 ps at ``scan_out[7]``, as in
run 022; the Integration notes give the trace of those three.

Release bars (``make signoff-release`` on the ECO's configuration, 12 threads, alone; 14 min 25 s)::

   SIGNOFF FAIL safflower_its_eco (not signed off): 28 passed; failed: ir; not applicable: lock, antenna,
   rebuilt, levels, faults

As on the block, ``ir`` fails at 10.895% and 9.3884% with the ``tool:`` rows not standing, and every other
check passed. ``make signoff`` then printed both logs and both verdicts and ended with make's status 2, the
recipe's exit 1 for the two release verdicts that are not ``SIGNOFF PASS``.

Release 1.0
-----------

This run builds and judges commit 31468eb, which is release 1.0. Both levels reached the end of the one
command: each sign-off run ends in ``SIGNOFF OPEN`` with only the ``ir`` rows open, whose reasons start with
``tool:`` (sign-off adds the specified macro power to the power of the fakeram views, 91.0 mW in the macros
where the specification assumes 22.2 mW), and ``make ir-assumed`` and ``make eco-ir-assumed`` stand in for
the check at 2.78% and 2.45%. Nothing is signed off: only ``SIGNOFF PASS`` is, and the release bars of both
fail on ``ir`` alone. The hand-off views of both were built and read back in the run, with safe Liberty views
(at most 0.03 and 0.04 ps optimistic).

Memory
------

Memory in use, sampled every 10 s (the largest sample in each half hour, GB): 23.4 and 32.4 in the block's
global and detailed routing (07:00 to 08:00), 32.4 and 31.2 (08:00 to 09:00), 34.5 and 37.8 from the ECO's
held route beside the block's sign-off run (09:00 to 10:00; the peak, 37.8, at 09:31), 30.4 and 30.7 over the
ECO's reroute passes beside the block's hand-off views (10:00 to 11:00), 34.3 and 34.7 over the ECO's
sign-off run, own scripts and hand-off views beside the block's release bars (11:00 to 12:00), and 21.0 over
the ECO's release bars. The ``time`` of the whole command gives 32.4 GB as the largest single process.
