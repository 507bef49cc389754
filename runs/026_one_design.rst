One design: parity in the RTL, three RTL mends, laid out again
==============================================================

The translation-cache parity, which release 1.0 added by an ECO on the closed database, was applied to the
RTL, testbench, reference model and macro models, and three RTL faults were mended: an ``INV_EVENT`` whose read
with ID 63 fails now clears every translation way before its acknowledge, an ``INV_EVENT`` with its event out of
range or an invalid entry invalidates nothing (the size now also comes from the command's own read), and the
walker's step pipeline no longer stalls every walk behind one pending fill (two-slot fill queues, steps retried
instead of stalling, translation-fill results on their own port). ``ID`` reads revision 0x03. Because the RTL
changed throughout the walker, the whole design was laid out again rather than patched.

``make signoff SIGNOFF_ARGS=--record`` in a worktree of commit 1efdeb2 with an empty build folder, on this
machine, signoff 1.6d, the flow's fixed thread counts (6, 12 in detailed routing and repair). The commits after
1efdeb2 that the sign-off part ran with change documents, the testbench's all-miss latencies, the depth
target, the floorplan check and the Makefile's own-check list, not the RTL, constraints or flow scripts, so the
database is that of every later commit.

Trial on the folded sources
---------------------------

A first pass of commit d1ee346 (the parity applied to the frozen RTL, before the mends) through global route
sized the die from the netlist as the floorplan script then did: 268.92 x 134.46 um, where the locked goals
hold the outline frozen at 267.84 x 133.92 um. The floorplan script now takes the frozen outline, and the
floorplan check holds it (commit 3b50ca3). That pass reached +17.2 ps setup and +10.0 ps hold after global
route, so the parity in the edge-6 stage costs no closure work.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - synthesis
     - 214
     -
     -
     - 56,546 cells, 52,073 logic cells without buffers and ties, 10,689 flip-flops (sign-off's ``size``; release 1.0: 49,473 logic cells)
   * - floorplan
     - 46
     -
     -
     - 52.77% utilization in the frozen outline (cells 8,495.8 um2, taps 171.1, macros 9,804.2); frozen netlist 51.86%
   * - placement
     - 124
     - -3.9 (ideal clocks)
     -
     - worst path ``dlv_ready`` into the scanner's count, which the tree's latency then pays
   * - clock tree
     - 293
     - +12.6
     - +8.0
     - 4,836 hold buffers
   * - global route
     - 1,179
     - +8.8
     - +10.0
     - 0 overflow, 28.1% of the routing resources used; hot spot over the tracker's gated result clocks
   * - detailed route
     - 8,523
     -
     -
     - 23,904 violations after the first iteration, 12 left from the 6th to the 10th, 0 after the 11th
   * - repair
     - stopped
     - +9.6
     - +1.7
     - routed database extracted by the flow; two slew misses (332.8 and 331.8 ps against 320 ps) on one net,
       repaired with one buffer; the route that followed stopped on DRT-1231 (see below)
   * - final
     - not run
     -
     -
     -

The detailed route's last 12 violations sat in one 6 x 4 um window at (87.4, 69.6) to (93.2, 73.4) um, where
the clock gates of the tracker's result registers (``u_tracker.g_entry[*].result_clock``) meet signal and
supply wires on M2 and M3, the hot spot of the congestion map (doc/images/block_congestion.png). The router
cleared them in its stubborn-tile iterations, which took about 9 minutes each.

Testbench, models and review
----------------------------

Sign-off's source checks in CI at commit 380a01d: ``design`` 14 of 14, ``bench`` 16 of 16 (message and delivery
rate 100%, hit latency 9 cycles), ``coverage`` 99.6% of lines and 99.5% of branches, ``mutants`` 29 of 30 and 19
of 20, and the flow through placement with its checks; 685 s. The new tests ``inv_event_read_error`` and
``inv_event_range`` failed on the RTL before the mends (delivery of core 1, interrupt 105 where core 2,
interrupt 200 was due; a read and core 2, interrupt 200 where a hit on core 1, interrupt 100 was due) and pass
after them. ``miss_rate`` failed before the walker mend (0.1212 at L = 40 against a floor of 0.1250) and passes
after it.

``make bench-depth`` builds the testbench at depths 16, 40 and 48, runs every test there (all pass), and
compares the all-miss rates with depth 32's. It fails, and stays in as an open item (signoff/pending)::

             L  depth 16  depth 32  depth 40  depth 48
   PASS  L  20    0.1935    0.2434    0.2713    0.2841
   FAIL  L  30    0.1584    0.2740    0.2533    0.2734
   FAIL  L  40    0.1322    0.2482    0.2776    0.2630
   FAIL  L  50    0.1135    0.2168    0.2636    0.2468
   PASS  L  60    0.0994    0.1965    0.2415    0.2651
   PASS  L  80    0.0796    0.1592    0.1938    0.2293
   PASS  L 100    0.0664    0.1328    0.1653    0.1923

Above the 0.25 estimate the rate depends on how the two caches' fills line up at the queue-read point, and at
depth 40 a quarter of the step pipeline's picks at L = 30 are steps sent back because a fill queue is full
(counters on a copy of the testbench: 761 of 3,158 cycles, against 253 of 2,920 at depth 32). A throttle of the
fill steps, tried on a copy of the RTL, made depth 40 at least as fast as depth 32 but cost depth 32 up to 1.3%
between L = 45 and 85, so it was not taken.

``make model``: the message model now holds the walker's two-slot fill queues, entry reuse, the wait of a walk's
result for its own device-table fill, the check at the act of a step that joins another walk's ITE read, and
the sweep after a failed command read. It passes in 118 s (8,473,004 states), and each of the four new rules
fails its own variant when switched off. The pipeline model is unchanged and does not hold the fill queues.

The three changes were reviewed against the requirements and the documents (Design review, rows A1 to A8). No
finding showed the RTL breaking a rule; the fixes are to the Interface specification, the Implementation plan
and the message model.

Repair stage
------------

The repair stage extracts the routed database and repairs only real violations. It found two slew misses at the
inputs of ``_61046_`` and ``_61513_`` (332.8 and 331.8 ps against 320 ps), both on net ``_22110_``, which a
``BUFx2`` drives to ten ``OAI22x1`` inputs spread over about 50 x 55 um beside the hot spot. The global route's
repair, with its 30% slew margin, had not seen them. One buffer was inserted, and 2 nets lost their wires.

Any detailed route after that runs the router's iterations over the whole block. Its first iteration counted
1,559 violations and its second 1,481, on wires that the repair had not touched, and 30 minutes in the third
stopped on::

   [ERROR DRT-1231] Pin gen_bank\[2\].u_bank.queue_entry\[0\].data\[18\]$_DFF_P_/SI does not have access point

The stage's fallback then destroyed every signal net's wires and started a route of the whole block from its
guides, which would take about as long as the detailed route (8,523 s), and the run was stopped there. A second
try of the stage outside the build, with the rows filled before its route as for the detailed route, counted the
same 573 violations at 30% of the first iteration, so the fillers are not the cause, and it was stopped too.

Two changes follow, each for the next run: the global route's repair must leave no slew miss for the routed
database, and the repair stage must route only the repaired nets, with every other net held, and free only the
net of a pin that stops the router, as the ECO's held route did.

Not run
-------

There is no final database, sign-off run, own-script run on the layout, hand-off view or release bar of this
RTL. ``make signoff`` from a clean checkout makes all of them.

