Parity ECO on the closed database: import and route
===================================================

The parity ECO (eco/rtl.patch, Implementation plan, Parity ECO) was made on run 015's final database with the
scripts of this record's commit: ``make eco-synth``, then ``make eco-route`` on 8 and then 10 threads. It did not
reach the repair stage, the final database or sign-off in this session, so the ECO is not signed off.

Patched RTL and testbench
-------------------------

``make eco-check`` (lock, design, bench and mutants on signoff/safflower_its_eco.toml, the CI step)::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        16 of 16 items passed, 59 s
   PASS  mutants      2 of 2 items passed, 283 s
         note: survivor 7 (all): its_tc.v:251: u_tc.any_match stuck at 0 in '~any_match', in the logic of u_tc.victim
         note: survivor 106 (control): its_lookup.v:312: '~|replay_bubble' stuck at 1 ...
   figures: bench_msg_rate_pct=100 bench_delivery_rate_pct=100 bench_hit_latency_cycles=9

The parity cases are in ``test=caches``. Survivor 7 changes only which valid way a full set evicts, which the
specification leaves free. Survivor 106 is the replay-skip survivor of the frozen design. Coverage on the
patched RTL was 99.8% of lines and branches (one ``default`` arm of ``its_lookup`` missed).

Import
------

Synthesis of the patched RTL gave 54,915 cells (17,128 um2 before placement, against 16,996 um2 frozen). The
import compared the 1,256 register, clock-gate and macro inputs of ``u_tc``, ``u_lookup`` and ``u_csr``::

   eco_import: 297 of 370 changed inputs proved equal to their routed cones (0 undecided, kept as changed)
   eco_import: 1183 register, clock-gate and macro inputs of the patched units unchanged, 73 changed
   eco_import: 12024 inputs outside the patched units kept, 6682 of them synthesized to other gates
   eco_import: 1255 cells added (6 registers), 609 removed, 1255 nets added
   eco_import: 2540 nets to route again

Gate for gate, 370 inputs differed. z3 proved 297 of them equal to their routed cones: counters and the
read path of ``u_csr``, and compares of ``u_tc`` that synthesis had only mapped differently. The 73 that
changed are the edge-6 registers, the fill choice and victim, the sweep, the six new flops, the write enables
and the bits 0 and 63 of the eight translation macros, the counter increment and the two ID bits of the read
register. Outside the three units, 6,682 of 12,024 inputs were synthesized to other gates, so sign-off's
``equiv`` must show that the kept cones equal the new netlist. Before the route, ``make eco-import-check``
imported the frozen netlist itself with no change (13,280 inputs, 0 cells) and found a planted gate (112
inputs changed).

The added cells are mainly the trees: 604 XNOR2 and 106 XOR2 among 1,255.

Free area and placement
-----------------------

Free sites are the fill and decap cells of the closed database.

.. list-table::
   :header-rows: 1

   * - Region
     - Free before (um2)
     - Sites
     - New cells placed (um2)
   * - channel of macros 0 and 1 (north)
     - 238.5
     - 16,355
     - 21.5
   * - channel of macros 2 and 3 (north)
     - 292.1
     - 20,036
     - 10.5
   * - channel of macros 4 and 5 (south)
     - 229.5
     - 15,742
     - 12.8
   * - channel of macros 6 and 7 (south)
     - 293.6
     - 20,139
     - 12.8
   * - middle band over the translation macros
     - 1,683.0
     - 115,430
     - 110.9
   * - elsewhere
     -
     -
     - 2.4

The detailed placer legalized all 1,255 cells with every other cell locked, at most 14.8 um from their start.

Route
-----

First attempt (8 threads). The incremental global route ran without the frozen flow's layer adjustments. The
detailed router's first iteration took 27 min, about as long as the first iteration of a whole route, and left
6,830 violations, then 2,115. In the third iteration it stopped on two pins that the patch did not touch::

   [ERROR DRT-1231] Pin u_csr.read_hold\[6\]$_SDFF_PP0_/SE does not have access point
   [ERROR DRT-1231] Pin gen_bank\[1\].u_bank.queue_entry\[12\].data\[16\]$_DFF_P_/SI does not have access point

The stage then did what the frozen repair stage does: it destroyed every signal wire and routed the block
again, which left 26,384 violations after one iteration and would have taken about two hours. It was stopped.

Fixes for the second attempt: the incremental global route takes the frozen flow's layer adjustments (M2 0.5,
M3 0.4, M4 to M7 0.25); on DRT-1231 only the wires of the nets on the named pins are destroyed and the route is
run again, up to three times; and slew and hold are repaired before the detailed route, so that the extracted
repair after it seldom has work and the block is routed once. The global routes of untouched nets are not
complete in this session (``RSZ-0074`` on the first try), so that repair takes its estimate from placement::

   [INFO RSZ-0034] Found 63 slew violations.
   [INFO RSZ-0039] Resized 4 instances.
   [INFO RSZ-0038] Inserted 140 buffers in 60 nets.
   [INFO RSZ-0046] Found 657 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 422 hold buffers.
   eco_route: repair before the detailed route added or resized 851 cells, 1606 nets routed again

Second attempt (10 threads). The first iteration took 26 min and left 11,005 violations, the second 2,439
(the whole route of run 015 had 23,663 and 4,102). In the third iteration the router stopped on the same two
pins as before. The two nets were routed again on their guides, but the router then started again from its
first iteration over the whole block (13,451 violations after 26 min). The run was stopped there, because it
could not end within the session.

Findings
--------

- The router's cost does not follow the size of the patch. Every iteration covers the whole block, about
  26 min on 10 threads, as in a route of the whole block. A route of the touched nets alone, with every other
  net held as special wiring, is the next step.
- DRT-1231 on ``u_csr.read_hold[6]`` (SE) and ``gen_bank[1].u_bank.queue_entry[12].data[16]`` (SI) comes back
  in the third iteration of both attempts, so it does not depend on the new cells' places. Those nets should
  lose their wires before the first detailed route rather than after a stop.
- The repair before the route took 657 hold endpoints under the 10 ps margin against a placement estimate and
  added 422 hold buffers across the block, most of them away from the ECO. The margin against that estimate
  is too wide for a routed block.

Not run
-------

The repair stage, the final database, GDS, the ECO's sign-off run, its own checks and its hand-off views. No
figure of the ECO's timing, power, drop or DRC exists yet.
