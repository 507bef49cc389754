Parity ECO with a corner-spacing check after the held route
===========================================================

This record runs the parity ECO again on run 015's closed database with clock nets held unless touched,
repair margins of 3 ps (58dff83) and a check of the routed block for corner spacing after the held route
(20c9e8d, dbc1c4b, e24b8c7). All runs are on this machine with signoff 1.6d, 8 threads in the route and
repair.

Corner spacing against held wiring
----------------------------------

Run 019's route ended with no violation counted by the router and 772 corner-to-corner pairs at sign-off
(M2 to M5, 20 nm on M2 and M3). The router's own checker, ``drt::check_drc``, run on run 019's database,
finds them too, and in a sample of eight it found each of them also with either side held as special wiring.
The router counts none of them while it routes beside held wiring.

A bare check of the whole block took 150 s and 39 GB, and it also reports false markers where its tiles cut a
wire. The check after a held route (``check_main`` in flow/scripts/eco_hold.py) therefore runs in eight
vertical strips, twice, the second time with the gcell grid moved by half a tile, and keeps a
corner-spacing marker between two nets only when both passes report it:

.. list-table::
   :header-rows: 1

   * - Database
     - First pass
     - Second pass
     - Kept
     - Sign-off's ``routing``
   * - block, run 015 (final)
     - 77
     - 48
     - 0
     - 0 (pass)
   * - ECO, run 019 (final)
     - 852
     - 818
     - 772
     - 772 pairs

Both passes together took 7 min 20 s at 8 threads and 20.4 GB. Markers within one net's own wires
(end-of-line keep-out, spacing, width), which the checker also reports on the closed block, decide nothing.

The route
---------

``make eco-final`` at dbc1c4b ran the import and the held route, with the nets of each corner-spacing marker
(the ECO's own side where it has one) routed again after a check:

.. list-table::
   :header-rows: 1

   * - Step
     - Nets routed
     - Router violations by iteration
     - Time
   * - round 1
     - 6,188 (2,540 touched, 3,648 beside new cells; 59,792 held, clock nets among them)
     - 8,408, 1,413, 819, 52, 19, 18, 18, then 12 to iteration 12
     - 27 min 23 s, 22.1 GB
   * - round 2
     - 157 (in violations and beside them)
     - 944, 75, 41, 0
     - 7 min 18 s
   * - check
     - 724 corner-spacing markers (807 and 768 in the passes)
     -
     - 7 min 41 s
   * - round 3 (corner)
     - 558
     - 3,455, 452, 321, 45, 10, 9, 9, then 5 to iteration 12
     - 19 min 51 s, 19.4 GB
   * - round 4
     - 75
     - 237, 73, 57, 0
     - 3 min 21 s
   * - check
     - 558 corner-spacing markers (638 and 602)
     -
     - 6 min 17 s

The corner round does not converge: rerouting the ECO's side of the 724 pairs left 558, and 213 of those are
the same pairs at the same places: the router put the ECO's wire back beside the same held wire, which it
still does not see. The run was stopped in round 5. The held route now makes at most one corner round
(e24b8c7) and reports the markers left to sign-off's routing check. Rounds 1 to 4 and the check above are
what the committed route makes, so the route stage was completed from round 4's database with the stage's
own fill and write, and the repair stage ran by hand with the same commands as ``make eco-repair``.

Clock nets stayed held in round 1 (2,050 nets; run 019 freed 188 of them), so the ECO moved no clock wire.

Repair
------

The repair stage (c2debc1: no corner round after the timing repair, which would have routed 829 untouched
nets again once timing was repaired) ran on the extracted route, at margins of 3 ps::

   [INFO RSZ-0034] Found 10 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 25 buffers in 10 nets.
   [INFO RSZ-0094] Found 1 endpoints with setup violations.   (-24.252 ps, final +4.491 ps: 1 buffer, 1 Vt swap)
   [INFO RSZ-0046] Found 2 endpoints with hold violations.    (-12.480 ps, final +3.434 ps)
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco_repair: 29 new or resized cells

The worst hold miss before repair was the scan link into ``u_collection.gen_entry[2].valid`` (-12.5 ps), and
the link from ``scan_in[12]`` into ``gen_bank[2].u_bank.macro[0].u_update.forward_data[6]``, where run 019
failed sign-off by 2.7 ps in ``shift``, read -1.6 ps. The 45 nets of the changed cells and 267 beside them
were routed in one round (880, 218, 137, 30, 7, 3, 3, 0 violations; 10 min 46 s), and the check then found
593 corner-spacing markers (673 and 637 in the passes; 6 min 15 s), which the stage reports. The stage took
1,162 s, the final stage 88 s and the GDS stream 70 s.

Sign-off of the ECO
-------------------

``make signoff-eco CHECK_THREADS=8 SIGNOFF_ARGS=--record`` on that database, with the ``[frozen]`` table that
``make eco-frozen-except`` wrote again from this run's reports (unchanged: 609 removed, 0 moved). The
sign-off run now goes beside the own checks and the hand-off views::

   SIGNOFF FAIL safflower_its_eco (not signed off): 25 passed; failed: routing, drc, slack; open: ir; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 019
     - Run 020
   * - slack, setup
     - +3.2 ps at SS, +174 at TT, +265 at FF
     - +13.1 ps at SS, +178 at TT, +269 at FF (estimates, typical-only SRAM views)
   * - slack, hold at FF
     - func -1.0 ps (1 endpoint), shift -2.7 ps (2 endpoints, ``scan_in[12]``)
     - -2.1 ps at 1 endpoint in both modes, ``u_tc.update_way[1]`` to the write data bit 0 of translation
       macro 2; SS +5.1 ps, TT +4.7 ps
   * - routing
     - 772 corner-spacing pairs (M2 162, M3 603, M4 2, M5 5)
     - 593 (M2 151, M3 436, M4 3, M5 3), the pairs that the route's own check reported
   * - drc
     - M2.S.6 67, M3.S.6 223 in the sampled windows
     - M2.S.6 71, M3.S.6 183
   * - frozen
     - failed on the fill entry
     - pass, 6 of 6
   * - ir
     - 10.895% and 9.3884%
     - the same, open under the ``tool:`` rows
   * - record
     - no row
     - 16 figures written to runs/signoff.csv

Passed as well: lock, placement, size, structure, grid, equiv, parasitics, electrical, bench, corners,
crossings, design, coverage (99.8% lines, 99.8% branches), lvs, constrained, exceptions, clocks, sdc, macros,
power (101.9 mW), gatesim, mutants (96.7%, control 95%), rtl and goals (11 of 11: 1,283 cells added, 0 moved,
hit latency 9 cycles, rates 100%). 6,610 nets were routed again in all.

The hold miss is on the write data of a translation macro, whose driver ``u_tc.update_way[1]`` also feeds
the parity tree. The repair reached +3 ps there in the flow's own timing, and its own route of 312 nets then
routed both nets of the path again (``net8248`` into the buffer ``wire8264`` and ``net8247`` from it to the
macro); no hold repair follows that route. The routing, drc and hold items are now pending rows with
these figures.

The own checks
--------------

- Frozen table: agrees with the reports; the planted table without its first removed cell is reported.
- Floorplan and target check: clean; 8,019 of 65,277 standard cells SLVT (12.3%), utilization 56.20%.
- Scan shift: PASS, 16 chains. Four-state simulation: PASS at three ``cfg_clk`` phases.
- ``ir-assumed``: 2.7819% on VDD and 2.4503% on VSS (estimate).
- Edge-6 stage at SS with sign-off's parasitics: ``u_tc.lookup_hit`` +220.7 ps, ``lookup_intid`` +218.8,
  ``lookup_collection`` +225.5 and the new ``lookup_bad`` +193.1; reported: ``update_way`` +50.8,
  ``update_bad`` +344.8, ``victim`` +13.1 (the worst setup path at SS) and ``sweep_match`` +89.7. All
  positive at TT and FF.
- Hand-off views (three sessions at a time, beside the sign-off run): both read-backs and the GDS read-back
  clean, every planted fault reported, no port of the six early and late view pairs more than 0.01 ps
  optimistic (at most 10.2 ps pessimistic). ``make eco-handoff-diff`` against run 015's block: at SS in
  ``func`` outputs -44.3 ps (``m_axi_araddr[12]``) to -7.1 ps, inputs -14.7 to +27.3 ps; in ``shift`` down
  to -117.9 ps at ``scan_in[12]``, whose link took one of the repair's delay cells, and -128.0 ps at
  ``scan_out[7]``. The planted comparison without ``m_axi_arready`` was reported.

``make signoff-eco`` took 28 min 8 s and ended with exit status 1, from the sign-off run's verdict.

Not run
-------

The route stage was completed by hand from round 4's database with the stage's own fill and write, as
described above, and the repair stage and the final stage ran by hand and by ``make eco-final`` after the
content stamps were written again; ``make eco-final`` has therefore not run in one piece at e24b8c7 or
c2debc1. No hold repair follows the repair's own route, no ECO database has been signed off, and release
1.0 has not been declared.
