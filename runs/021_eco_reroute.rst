Parity ECO: a reroute stage with every net ordinary
===================================================

Run 020 left the parity ECO with 593 corner-to-corner pairs between wires that its held route routed and wires
that it held, and with one hold miss at FF that the repair stage's own route made. This record adds a stage
after the repair (flow/scripts/eco_reroute.py, ``make eco-reroute``): a hold repair with the parasitics of the
repaired database, then the detailed router's first iteration over the whole block with every net an ordinary
net. All runs are on this machine with signoff 1.6d and 8 threads, on run 020's repaired database
(``build/eco/3_repair.odb``, the ECO stages of dbc1c4b and c2debc1).

Probes on run 020's repaired database
-------------------------------------

Probe 1 ran ``detailed_route`` with the router's whole schedule on that database, every net ordinary, on its
own wires and global routes. Its first iteration took 22 min 17 s (peak 28.7 GB) and counted 2,721 markers; its
second took 22 min 28 s and counted 2,720. It was stopped there, since it did not converge. Probe 2 repeated
the first iteration alone (``-droute_end_iter 0``, the fillers removed), with the same 2,721 markers:

.. list-table::
   :header-rows: 1

   * - Markers of the router's first iteration
     - Count
   * - Metal spacing with a clock net on one side
     - 2,461 (1,172 of them against a supply rail)
   * - Metal spacing between other nets, or with a supply
     - 260
   * - Corner spacing
     - 1 (M3)

The clock-net markers are 18 to 32 nm apart in most cases, which the default spacing allows and the clock
nets' non-default rule (double spacing) does not. The one examined, at the input of
``clkbuf_2_0__f_u_tracker.g_entry[14].address_clock`` beside the VDD rail, is the frozen flow's own wire, the
same in the closed database, whose sign-off routing and DRC checks pass. The router clears none of these
markers, so only its first iteration is useful here.

That first iteration routed 558 nets again and kept every other wire as it was: all 558 are nets of the 593
corner-spacing pairs (922 nets in all), and 29 of them are clock nets. The held route's own check
(``check_main`` in flow/scripts/eco_hold.py, two passes in eight strips) then found 1 corner-spacing pair
between nets on probe 2's database, where it had found 593 on the repaired database. With both wires of each
pair ordinary, the router sees the pair and moves one side.

The flow's own timing on probe 2's database, extracted by the final stage's commands (SS and FF, ``func``): setup
+4.23 ps at SS (``u_scanner.bank[0].u_scan.count[2]``), and hold -2.07 ps at FF at one endpoint,
``u_tc.gen_macro[2].u_macro.u_macro/wd_in[0]``, the endpoint that run 020's sign-off failed by 2.1 ps. No other
hold endpoint was under +3.03 ps. The repair stage's own route had made that miss, and the reroute did not
mend it.

The reroute stage
-----------------

``make eco-reroute`` ran the stage on run 020's repaired database (the import, route and repair stages up to
date, their stamps unchanged). A first run, with the access points of the repaired database kept, stopped in its
second pass on ``DRT-1231`` at ``u_tc.gen_macro[2].u_macro.u_macro/rd_out[6]``, a translation macro's output pin
whose net the first pass had routed again. Each pass now removes the stored access points first and, on a
``DRT-1231`` stop, runs again with that pin's net unrouted. The second run:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - extraction of the repaired database
     -
     - 1 min
   * - hold repair (margin 3 ps, delay cells, only new cells moving)
     - 1 endpoint, ``wd_in[0]`` of translation macro 2, -2.07 ps to +3.03 ps (worst hold after it, at
       ``u_collection.gen_entry[6].valid`` SI) with one ``HB4xp67`` (``hold8268``); setup +4.23 ps at SS
     - 1 min
   * - pass 1: router's first iteration
     - 2,721 markers: 1,985 metal spacing naming a ``clknet`` net, 730 other metal spacing, 1 short, 1 corner
       spacing, 4 end-of-line; peak 27.5 GB
     - 21 min 51 s
   * - check 1
     - 1 corner-spacing pair (``_09595_`` and ``_46623_``, M3)
     - 6 min
   * - pass 2
     - stopped on ``DRT-1231`` at the same macro pin, with the access points removed; run again with the
       pin's net (``u_tc.gen_macro[2].u_macro.read_data[6]``) unrouted: 2,720 markers, the short still there
     - 14 min, then 22 min 8 s
   * - check 2
     - 0 corner-spacing pairs
     - 6 min

The short joins ``net8252``, routed by the first pass, and the untouched ``_00909_`` (``QN`` of
``u_walker.error_inc_walk``) on M3 at (137.70, 67.63): ``net8252`` runs 3.7 um up one M3 track through the
other net's pin stub. The router's first iteration left it in both passes. The running stage, whose loop
then still went on while a short was left, had started a third pass; it was stopped, and the stage was
changed to route the nets of such shorts in one held round (flow/scripts/eco_hold.py) and then, if that round
leaves corner-spacing pairs, to make one more pass with every net ordinary. The rest ran by hand from the
stage's own databases with ``ECO_REROUTE_RESUME`` (a restart point after a given pass, or after the held
round), with the committed script:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - held round over ``_00909_`` and ``net8252`` (every other net held)
     - router 0 violations; the check then found 4 corner-spacing pairs, the held route's own blind spot
     - 1 min, check 6 min
   * - pass 4 (every net ordinary)
     - 2,721 markers, no short and no corner spacing among them
     - 23 min 8 s, check 6 min
   * - fill
     - 0 corner-spacing pairs and 0 shorts left
     - 1 min

``make eco-reroute`` has therefore not run in one piece at this record's commit. Its content stamp was then
written again from the committed script, and ``make signoff-eco`` ran the final stage (109 s) and the GDS
stream from the stage's database.

Sign-off of the ECO
-------------------

``make signoff-eco CHECK_THREADS=8 SIGNOFF_ARGS=--record``, with signoff/pending as run 020 left it::

   SIGNOFF FAIL safflower_its_eco (not signed off): 25 passed; failed: routing, drc, slack; open: ir; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 020
     - Run 021
   * - slack, setup
     - +13.1 ps at SS, +178 at TT, +269 at FF
     - +13.1 ps at SS, +178.1 at TT, +269.0 at FF (estimates, typical-only SRAM views)
   * - slack, hold
     - -2.1 ps at FF at one endpoint in both modes; SS +5.1, TT +4.7
     - met in both modes: FF +1.5 ps, TT +4.3, SS +5.3; the check failed only on the two pending hold rows,
       under which nothing failed
   * - routing
     - 593 corner-spacing pairs
     - 0 corner-spacing pairs; 3 end-of-line keep-out markers and 1 end-of-line spacing marker on M2, all
       between ``_21681_`` and ``_21984_`` at (89.46, 101.16 to 101.18) um; the four pending corner-spacing
       rows failed as rows under which nothing failed
   * - drc
     - M2.S.6 71, M3.S.6 183 in the sampled windows
     - no rule broken; failed only on the two pending rows
   * - ir
     - 10.895% and 9.3884%
     - the same, open under the ``tool:`` rows
   * - goals
     - 11 of 11 (1,283 cells added, 0 moved)
     - 11 of 11 (1,284 added, 0 moved; hit latency 9 cycles, rates 100%)

Passed as well: lock, placement, size, grid, structure, parasitics, electrical, equiv, bench, corners,
crossings, design, frozen (6 of 6), coverage, lvs, constrained, exceptions, clocks, sdc, macros, power
(101.9 mW), gatesim, mutants (survivors 7 and 106 as in run 020) and rtl. 16 figures went to runs/signoff.csv.
The routing check notes that nets with a non-default rule were held to the LEF's spacing, not to that rule's,
which is why the router's clock-net markers do not appear there.

The four end-of-line markers were already in probe 2's first iteration (the same pair, the same place), so the
reroute's first pass made them when it routed one of the two nets again; the router counts them but its first
iteration does not clear them, and the stage routes again only corner-spacing pairs and shorts. They are
pending rows now, with this figure, and the eight rows of run 020 under which nothing fails are removed. With
them removed, ``signoff run signoff/safflower_its_eco.toml --only slack -j 4`` on the same database passed, 36
of 36 items (233 s); ``drc`` and ``routing`` were not run again.
Routing the nets of every marker that the router counts between two nets, clock-net markers apart, in the
stage's held round is the next step; its held round itself then needs the pass after it, as here.

The own checks and hand-off views
---------------------------------

From the same ``make signoff-eco`` (it ended with exit status 1, from the sign-off run's verdict):

- Frozen table: agrees with the reports (609 removed, 0 moved); the planted table is reported.
- Floorplan and target check: clean. Scan shift: PASS, 16 chains. Four-state simulation: PASS at three
  ``cfg_clk`` phases.
- ``ir-assumed``: 2.7819% on VDD and 2.4503% on VSS (estimate), as in run 020.
- Edge-6 stage at SS: ``u_tc.lookup_hit`` +220.7 ps, ``lookup_intid`` +218.8, ``lookup_collection`` +225.6,
  ``lookup_bad`` +193.1; ``update_way`` +50.8, ``update_bad`` +344.8, ``victim`` +13.1, ``sweep_match``
  +89.8.
- Hand-off views: both netlists and the GDS read back clean, and the planted GDS and optimistic-view faults
  were reported. The per-port optimism of the comparison was not read out for this record.
- ``make eco-handoff-diff`` against run 015's block at SS in ``func``: inputs -14.8 (``csr_addr[6]``) to
  +27.3 ps in setup, outputs -44.3 (``m_axi_araddr[12]``) to -7.0 ps; in ``shift`` -117.9 ps at
  ``scan_in[12]`` and -128.0 ps at ``scan_out[7]``, within 0.2 ps of run 020's figures; the planted
  comparison was reported.

IR rows tried again
-------------------

``signoff run signoff/safflower_its.toml --only power,ir -j 4`` on run 015's database (signoff 1.6d): power
101.85 mW, drop 10.893% on VDD and 9.3875% on VSS, unchanged, so both ``tool:`` rows stay.
