One-pass sign-off from a clean checkout
=======================================

``make signoff SIGNOFF_ARGS=--record CHECK_THREADS=10`` in a fresh clone of commit a65f886, with an empty build
folder: every stage from synthesis to GDS, the repair stage included, then sign-off and the project's own
scripts, in one command (197 min 40 s wall time; 6 threads through global route, 12 in detailed routing and
the repair stage).

Changes from run 013
--------------------

- Slew. At global route, run 013's repair_design held the ``scan_en`` branch to three tracker clock gates at
  256 ps at SS (its 20% margin on 320 ps), while the same estimate read 306 ps at FF and the routed block 323 ps.
  The repair judges slew at one corner, and FF reads about 20% more on this wire-dominated net, so the margin is
  now 30%.
- Capacitance. ``_57180_/Y`` read 21.4 fF at global route and up to 24.3 fF routed (limit 23.04 fF), so
  repair_design at global route now has a 20% capacitance margin.
- Repair stage. It now takes only real violations (no setup or hold margin): in run 013 its slack agreed with
  sign-off's within 0.1 ps, and any change there costs a detailed route over the whole block. If that route stops
  on pin access (DRT-1231), every signal net is routed again on its guides.
- Detailed routing on 12 threads instead of 8.

Global route::

   [INFO RSZ-0034] Found 331 slew violations.
   [INFO RSZ-0036] Found 4 capacitance violations.
   [INFO RSZ-0038] Inserted 601 buffers in 273 nets.
   [INFO RSZ-0032] Inserted 172 hold buffers.
   [INFO RSZ-0034] Found 46 slew violations.
   [INFO RSZ-0038] Inserted 88 buffers in 45 nets.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   worst slack max 7.38
   worst slack min 5.31

Overflow 0; no slew or capacitance violator at the end of the stage; 56% utilization.

Detailed route and repair
-------------------------

The detailed route took 7,965 s (2 h 13 min) on 12 threads, peak 31.6 GB, against 3 h 12 min on 8 threads in
run 013. Iteration 0 left 23,663 violations (21.3 min), iteration 1 4,102, and the route ended at 0. The repair
stage read the extracted route at +6.07 ps setup and +2.76 ps hold in the flow's session and changed nothing::

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco: 0 new or resized cells
   eco: nothing to repair, wrote .../5_3_eco.odb as a copy of the routed database

Sign-off
--------

::

   FAIL  electrical   13 of 15 items passed, 149 s
         fail pending/slew/*/FF: nothing fails under the pending row safflower_its:electrical:slew/*/FF: remove the row
         fail pending/capacitance/*: nothing fails under the pending row safflower_its:electrical:capacitance/*: remove the row
   SIGNOFF FAIL safflower_its (not signed off): 25 passed; failed: electrical; open: ir;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The only failures are the two electrical rows of signoff/pending, which no longer have a miss under them; they
were removed after the run; ``signoff run signoff/safflower_its.toml --only electrical,ir`` on the same
database with the updated signoff/pending then read ``PASS electrical`` and ``OPEN ir``. Every slew and capacitance item passed in both modes at every corner. ``lock`` is not
applicable in a clone outside the project's folder. The IR rows stay open, with the same figures as run 013
under signoff 1.6d.

=================================  ======================  ======================
figure                             run 013                 run 014
=================================  ======================  ======================
setup WNS at SS / TT / FF, func    +18.0 / +183 / +273 ps  +16.7 / +178 / +271 ps
setup WNS at SS, shift             +639 ps                 +654 ps
hold WNS at FF / TT / SS, func     +1.9 / +7.9 / +2.9 ps   +2.8 / +6.4 / +10.7 ps
hold WNS at FF / TT / SS, shift    met                     +2.5 / +3.9 / +7.8 ps
slew pins over 320 ps              3 (FF)                  0
capacitance pins over 23.04 fF     1                       0
clk port skew at SS                15.6 ps                 14.3 ps
power at SS                        101.8 mW                101.8 mW
IR drop VDD / VSS                  10.9% / 9.4%            10.89% / 9.39%
standard cells, SLVT share         64,316, 12.4%           64,603, 12.3%
utilization                        55.8%                   55.91%
wire length                        604,077 um              604,100 um
=================================  ======================  ======================

Own scripts in the same command
-------------------------------

- Floorplan and target check on the final database: clean (utilization 55.91%, SLVT 7,976 of 64,603 cells,
  12.3%, 16 chains on one clock each).
- Scan shift through all 16 chains: pass, 10,464 scan flops on chains, 8 plain synchronizer flops; the planted
  chain faults were caught.
- Four-state simulation at three ``cfg_clk`` phases: pass, five control outputs known from the fifth edge of
  their clock after reset.
- ``make ir-assumed``: 33.0 mW at SS, 22.2 mW in the macros; 2.7805% (17.5 mV) on VDD and 2.4492% (15.4 mV) on
  VSS, at ``clkbuf_sram_13``.
- Hand-off views written and checked; every planted hand-off fault reported.

The command ended with ``make: *** [Makefile:52: signoff] Error 1``, from the sign-off verdict above.
DRC ran on 76 of the die's 378 windows, as sign-off samples them.
