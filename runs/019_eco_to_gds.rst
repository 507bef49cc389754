Parity ECO to GDS and its first sign-off run
============================================

This record takes the parity ECO from run 015's closed database to a final database and GDS, and runs
sign-off on it for the first time. It also holds a sign-off run of the block itself on run 015's database
with the scripts of 3bdefba. All runs are on this machine with signoff 1.6d.

Route in rounds of their own
----------------------------

Run 018's second round stopped on the router's own state (DRT-0218 on nets that the first round had held,
then DRT-0053). Each round of the held route (``flow/scripts/eco_hold.py``) now runs in an OpenROAD session
of its own, from the database that the round before it wrote; the session that imported and placed the
patch keeps the block as it was, and the stage then fills and writes from the last round's database in one
more session (3bdefba). From run 018's first round, a second round run by hand in this way routed the 162
nets at the twelve violations and beside them to 0 violations in 6 min.

``make eco-final`` then ran from the import to GDS at 5f27fcc (8 threads in the route and repair):

.. list-table::
   :header-rows: 1

   * - Step
     - Nets routed
     - Nets held
     - Router violations by iteration
     - Time, peak memory
   * - route, round 1
     - 6,373 (2,540 touched, 3,833 beside new cells)
     - 59,607
     - 8,698, 1,372, 850, 65, 17, 15, 15, 12, then 12 to iteration 12
     - 31 min 39 s of iterations after 4 min of pin access, 21.7 GB
   * - route, round 2
     - 162 (6 in violations, 156 beside them)
     - 65,818
     - 907, 74, 46, 1, 1, 1, 1, 0
     - 6 min 54 s, 11.7 GB
   * - repair's route
     - 328 (48 nets of changed cells, 278 beside them, 2 without wires)
     - 65,681
     - 1,113, 169, 108, 26, 1, 1, 0
     - 7 min 58 s, 14.1 GB

The stage times were 2,865 s for the import, placement and route, 45 s for the extraction, 857 s for the
repair and 131 s for the final stage, 3,912 s in all to GDS.

The new registers were first created under their names as the netlist spells them, with bare brackets,
while OpenROAD's Verilog reader escapes brackets inside an escaped name. The ECO's SPEF then did not match
the four ``u_tc.update_bad`` flops (123 warnings STA-1648 and STA-1650 in the repair stage). The import now
names a new register as the reader would (5f27fcc), and the run above is the one after that fix.

Repair
------

With the extracted parasitics, at margins of 0 ps::

   [INFO RSZ-0034] Found 9 slew violations.
   [INFO RSZ-0038] Inserted 23 buffers in 9 nets.
   [INFO RSZ-0094] Found 2 endpoints with setup violations.   (final WNS +6.559 ps: 1 buffer, 1 Vt swap)
   [INFO RSZ-0046] Found 5 endpoints with hold violations.    (-17.472 ps, final +0.599 ps)
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco_repair: 30 new or resized cells
   eco_repair: 48 nets routed again

The slew misses were on the macro read-data nets that now also feed the parity trees (up to 518 ps against
320 ps), and the worst hold miss was the scan link into the new ``u_tc.lookup_bad`` flop.

Free area after the ECO (fill and decap cells, um2): 223.8, 292.0, 228.2 and 290.9 in the four channels and
1,604.5 in the middle band, against 238.5, 292.1, 229.5, 293.6 and 1,683.0 before.

Sign-off of the ECO
-------------------

``make signoff-eco CHECK_THREADS=12`` on that database, with signoff/safflower_its_eco.toml as 58dff83 commits it and the ``[frozen]`` table that
``make eco-frozen-except`` wrote from this run's reports (it then listed ``FILLER_*``)::

   SIGNOFF FAIL safflower_its_eco (not signed off): 24 passed; failed: frozen, routing, ir, drc, slack, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup met: func +3.2 ps at SS, +174 ps at TT, +265 ps at FF, shift +629 ps at SS (estimates, typical-only
       SRAM views). Hold missed at FF: func -1.0 ps (1 endpoint, ``u_tc.update_way[1]`` to the write data bit 0
       of translation macro 2), shift -2.7 ps (2 endpoints, ``scan_in[12]`` to
       ``gen_bank[2].u_bank.macro[0].u_update.forward_data[6]``); SS and TT met (func +8.6 and +7.0 ps, shift
       +2.4 and +0.5 ps)
   * - routing
     - 772 corner-spacing pairs: 162 on M2, 603 on M3, 2 on M4, 5 on M5; the router itself had counted none
   * - drc
     - M2.S.6 (corner-to-corner 20 nm) 67 and M3.S.6 223 in the sampled windows; other rules pass
   * - frozen
     - ``FILLER_*`` matches no change: the check does not count fill
   * - ir
     - 10.895% on VDD (68.6 mV) and 9.3884% on VSS at the bank 3 macros, as the block, for the block's reason
       (now pending rows with the ``tool:`` reason in signoff/pending)
   * - record
     - runs/signoff.csv has no row of the ECO yet (it needs a run with ``--record``)
   * - passed
     - lock, placement, size, grid, structure, bench, equiv, parasitics, electrical, crossings, corners, design,
       macros, coverage (99.8% lines, 99.8% branches), lvs, exceptions, constrained, clocks, sdc, power
       (101.9 mW), mutants (96.7%, control 95%), rtl, gatesim, goals (11 of 11)

ECO figures from the same run: 1,284 cells added, 609 removed, 0 moved and 0 start cells resized (the goals
allow 2,000 and 200), 6,831 nets routed again, 65,278 placed cells, utilization 56.2%, hit latency 9 cycles,
message and delivery rates 100%.

Causes and fixes
----------------

- Corner spacing. 669 of the 772 pairs join a net that a round routed to one that it held, and 102 join two
  routed nets (one held while the other's round ran, as in the repair's route); one pair was not
  classified. The detailed router does not judge corner spacing against special wiring, so it placed new
  wires diagonally 20 nm or less from held ones and counted no violation. A probe on this run's repaired
  database routed the 1,259 nets of the pairs as ordinary nets on their own wires, with every other net
  held: the router then saw the violations (948 after the first iteration, then 946, 946, 83, 32, 25, 22,
  21, 21) and had not reached 0 when it was stopped after the ninth iteration. The held route now ends, once
  a round has no violation, with a seam round: every net routed so far and every net with a wire or via
  within 50 nm of theirs on the same layer (``nets_beside``; about 16,700 nets beside 6,300 routed ones
  here, 1,100 of them clock nets, and all but 9 of the 772 pairs inside the set) are routed again as ordinary
  nets on their own wires, with the router's full schedule. The seam round has not yet run in the stage.
- Hold. The first round freed 188 clock nets beside new cells, the root ``clk_regs`` and the trunks among
  them, because their via stacks reach M1 to M3. Their new wires moved untouched registers' clock arrivals,
  and the repair repaired only to 0 ps before its own route moved the timing again. Clock nets now stay held
  unless the patch touched them (``is_clock``: 2,050 nets of the closed database), and the repair works to
  margins of 3 ps for setup and hold (58dff83).
- Frozen. ``FILLER_*`` is no longer listed, and the planted table of ``make eco-frozen-check`` now lacks its
  first removed cell. With the table written again from this run's reports, ``signoff run
  signoff/safflower_its_eco.toml --only frozen`` on this run's database passes (6 of 6, 609 changes allowed).
- Record. The ECO's row in runs/signoff.csv comes with the release run's ``--record``.

Block sign-off at 3bdefba
-------------------------

``make signoff-block CHECK_THREADS=6`` on run 015's database, 6,132 s::

   SIGNOFF OPEN safflower_its (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults

The own scripts all passed (floorplan and target check, scan shift through 16 chains, four-state
simulation, planted netlist faults, ``ir-assumed``, the edge-6 stage, the import check), and so did the
hand-off: both read-backs clean, the GDS read-back clean, every planted fault reported, and no port of the
six early and late view pairs more than 0.5 ps optimistic. Each of the six view sessions took about 500 s
(13 transitions and 13 loads at each port), 50 min in all, so ``make signoff`` now writes them three at a
time.

The ECO's own checks
--------------------

Run afterwards on this run's final database with the targets that ``make signoff-eco`` calls, named
directly (``scan-shift``, ``four-state``, ``stage-slack``, ``ir-assumed`` and the floorplan check with the ECO's
database, parasitics and configuration), so that make did not build the ECO again:

- Scan shift: PASS, all 16 chains flush on the ECO's netlist, the six new flops in them.
- Four-state simulation: the netlist bench held the ``ID`` register to the frozen design's 0x5af12001 and
  failed on the ECO's 0x5af12002, which the specification asks for. The bench now takes the expected value
  as ``+expected_id`` (the frozen design's by default, and ``make eco-netsim`` passes the ECO's). With it,
  PASS at all three ``cfg_clk`` phases; without it the ECO's netlist fails with ``FAIL identity: ID read
  0x5af12002, expected 0x5af12001``, and the block's netlist still passes with the default.
- Edge-6 stage at SS with sign-off's parasitics: ``u_tc.lookup_hit`` +220.5 ps, ``lookup_intid`` +219.4,
  ``lookup_collection`` +224.7 and the new ``lookup_bad`` +188.4 (the plan kept 150 ps for the check); the
  registers that the check also reaches: ``update_way`` +45.2, ``update_bad`` +351.5, ``victim`` +3.2 (the
  block's worst setup path at SS) and ``sweep_match`` +85.1. All positive at TT and FF.
- ``ir-assumed`` (the macros at the specified power alone): 2.782% on VDD at pending bank 2, 0.218 points
  under 3%, and 2.450% on VSS.
- Floorplan and target check: clean; 8,019 of 65,278 standard cells SLVT (12.3%), utilization 56.20%.

The ECO's hand-off views
------------------------

``make -j3 handoff`` with the ECO's database, SPEF and GDS (1,349 s): both read-backs and the GDS
read-back clean, every planted fault reported, and no port of the six early and late view pairs more than
0.5 ps optimistic against the ECO's own timing. ``make eco-handoff-diff`` then compared the flat port
timing of the ECO with the block's (run 015): at SS in ``func`` the setup slack of the outputs changed by
-43.1 ps (``m_axi_araddr[38]``) to +0.8 ps, of the inputs by -14.8 to +26.5 ps, and in ``shift`` by down to
-120.3 ps at ``scan_out[7]``, whose chain gained new flops; the planted comparison without
``m_axi_arready`` was reported. doc/integration.rst gives the table.

Release bars on the block
-------------------------

``signoff run signoff/safflower_its.toml --release -j 6`` on run 015's database at ff496d8 (1,431 s)::

   SIGNOFF FAIL safflower_its (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults

At release the pending rows do not stand, so the two IR rows with their ``tool:`` reason fail the run; every
other check passes, ``record`` among them (18 of 18). Release 1.0 cannot be signed off with ``SIGNOFF PASS``
while sign-off counts the fakeram views' own power on top of the specified macro power.

Seam round probe
----------------

A seam round was run by hand on this run's repaired database (before fill), with the 6,319 nets routed by
the route and the repair and the 16,681 nets beside them (23,000 in all) as ordinary nets on their own wires
and 43,009 nets held, 8 threads. The router counted 4,452 violations after its first iteration (27 min,
28.8 GB) and 4,448 after its second (10 min), where the probe of the 1,259 nets of the pairs alone had counted
948 and 946. In its third iteration, 6 min in, the router stopped::

   [ERROR DRT-1231] Pin u_walker.owner\[1\]$_DFF_P_/SE does not have access point

as the route of the whole block stopped in run 017 on two other scan pins, here on the scan-enable net,
which the seam round routes on its own wires. The closing notes of sign-off advise destroying the wires of the
nets on such pins and running again; the held route does not do that yet. The seam round is therefore slow
and not proven: as committed it would stop the same way.

Not run
-------

``make signoff-eco`` starts its own checks and the hand-off views after its sign-off run, and because the
route's script had changed by then, make started the ECO's stages again instead; that was stopped, and the
own checks and views were then run by name (above). No ECO
database with the fixes above has been signed off, and release 1.0 has not been declared.
