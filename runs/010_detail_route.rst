Detailed route
==============

Stage ``flow-detail-route`` on the global route of run 009, 10 threads, 6,522 s in all (1 h 49 min), with a peak of
31 GB. The rows were filled first (90,538 fill and decap cells). Pin access and track assignment took under three
minutes. The router then converged in eight iterations::

   [INFO DRT-0199]   Number of violations = 22795.     iteration 0, 19.7 min
   [INFO DRT-0199]   Number of violations = 4050.      iteration 1, 29.8 min
   [INFO DRT-0199]   Number of violations = 3010.      iteration 2, 23.8 min
   [INFO DRT-0199]   Number of violations = 130.       iteration 3, 15.3 min
   [INFO DRT-0199]   Number of violations = 12.        iteration 4,  6.8 min
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

The first iteration left 22,795 violations against 30,556 in run 008, with the M2 end-of-line keep-out still the
largest class (6,045 against 8,373). It also ran a quarter faster, partly from the two extra threads.

================================  ======================
figure                            run 010
================================  ======================
router violations at the end      0
wire length                       604,039 um
wire on M2 / M3 / M4              94,666 / 172,744 / 144,175 um
wire on M5 / M6 / M7              101,015 / 66,472 / 24,964 um
vias                              775,285
antenna violations                0 (the kit has no antenna rules)
design area                       19,464 um2, 56%
================================  ======================

No signal wire is above M7. Extracted timing, slew and the repair on the routed database are in run 011.
