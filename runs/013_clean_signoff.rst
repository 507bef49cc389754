Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_ARGS=--record CHECK_THREADS=10 FLOW_THREADS=8 FLOW_ROUTE_THREADS=10`` in a fresh clone
of commit eb85943, with an empty build folder. The command line's ``FLOW_THREADS`` overrode the routing stages'
own thread count (fixed in 0734599), so every stage ran on 8 threads.

Changes from run 012
--------------------

Run 012 left three misses that the flow could reach before detailed routing, so they were repaired there
instead of on the routed database.

- Hold in shift mode (-51.4 ps at SS on the first flop of eight chains). The functional constraints make
  ``scan_in`` and ``scan_out`` false paths, so no stage repaired them. From the clock tree on, the flow's
  sessions now remove those two exceptions, which leaves the same check as in shift mode (same trees, same
  port delays at the mean clock arrival).
- Slew (163 pins over 320 ps at SS after routing, worst 472 ps). The global-route stage repaired slew before
  its hold repair and not after it, and the estimate ran short on long nets from weak drivers. The worst net
  ran from an ``SDFHx1`` output to a port buffer 113 um away and read 317 ps against the estimate and 472 ps
  routed. Slew is now repaired to 80% of its limit, before and after the hold repair.
- Hold in func mode (-4.1 ps at FF on three scan inputs). Legalizing the hold cells took those endpoints from
  +10.0 ps to +1.3 ps, and routing took another 5 ps. Hold is now repaired a second time after legalization.

Global route, against run 009 (the same RTL and floorplan)::

   [INFO RSZ-0034] Found 159 slew violations.
   [INFO RSZ-0038] Inserted 299 buffers in 142 nets.
   [INFO RSZ-0032] Inserted 226 hold buffers.
   [INFO RSZ-0038] Inserted 55 buffers in 27 nets.
   [INFO RSZ-0032] Inserted 4 hold buffers.

=================================  ===============  ===============
figure at global route             run 009          run 013
=================================  ===============  ===============
setup WNS (SS)                     +9.95 ps         +8.58 ps
hold WNS (FF and SS)               +1.3 ps          +10.0 ps
scan_in to first flop, hold (FF)   not timed        +10.8 ps
slew violators                     23               0
overflow                           0                0
cell area with macros              19,464 um2       19,529 um2
=================================  ===============  ===============

Detailed route and repair
-------------------------

The detailed route took 3 h 12 min on 8 threads (peak 29 GB), against 1 h 46 min on 10 threads in run 010,
partly because other work shared the machine. It converged in eleven iterations::

   [INFO DRT-0199]   Number of violations = 23008.     iteration 0, 30.0 min
   [INFO DRT-0199]   Number of violations = 4137.      iteration 1, 47.8 min
   [INFO DRT-0199]   Number of violations = 3208.      iteration 2, 36.1 min
   [INFO DRT-0199]   Number of violations = 245.       iteration 3, 23.2 min
   [INFO DRT-0199]   Number of violations = 65.
   [INFO DRT-0199]   Number of violations = 60.
   [INFO DRT-0199]   Number of violations = 29.
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 0.

The repair stage then read the extracted route at +10.0 ps setup and +1.9 ps hold, with three slew pins and one
capacitance pin over their limits::

   u_tracker.g_entry[23].u_address_gate.u_icg/SE  320.00  323.19   -3.19 (VIOLATED)
   _57180_/Y                              23.04   24.27   -1.23 (VIOLATED)
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco: 6 new or resized cells

Its repair_design reads wire-load estimates on the routed database (EST-0027), so it found the capacitance pin
and not the slew pins. A detailed route after it reruns the router's first pass over the whole block, which at
8 threads would not have fitted the session, so the stage was stopped. The final stage and sign-off then ran at
commit 26c30c6 in the same clone, with ``make signoff SIGNOFF_ARGS=--record CHECK_THREADS=10 FLOW_THREADS=10
FLOW_FINAL_FROM=5_2_route``, which reran no earlier stage because their content stamps were unchanged.

Sign-off
--------

::

   SIGNOFF FAIL safflower_its (not signed off): 25 passed; failed: electrical; open: ir;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's folder, where the locked limits are not found.
The electrical misses were then added to signoff/pending with their figures. Setup and hold pass in both modes
at every corner::

   pass setup/func/SS | 0.018037 ns (at least 0), dlv_ready to u_scanner.bank[0].u_scan.count[2]$_SDFF_PP0_/D
   pass hold/func/SS | 0.002895 ns (at least 0), m_axi_rdata[69] to u_walker.r_data[50]$_DFF_P_/D
   fail slew/func/FF: 3 pins over; worst u_tracker.g_entry[23].u_address_gate.u_icg/SE 0.3232 ns (at most 0.32)
   fail capacitance/func/FF: 1 pins over; worst _57180_/Y 24.27 fF (at most 23.04)

=================================  ======================  ======================
figure                             run 012                 run 013
=================================  ======================  ======================
setup WNS at SS / TT / FF, func    +18.9 / +182 / +275 ps  +18.0 / +183 / +273 ps
setup WNS at SS, shift             +641 ps                 +639 ps
hold WNS at FF / TT / SS, func     -4.1 / +4.8 / +10.0 ps  +1.9 / +7.9 / +2.9 ps
hold WNS at SS, shift              -51.4 ps                +2.9 ps
slew pins over 320 ps              163 (SS), 1 (TT)        3 (FF)
capacitance pins over 23.04 fF     0                       1
clk port skew at SS                46 ps                   15.6 ps
power at SS                        101.8 mW                101.8 mW
IR drop VDD / VSS                  10.9% / 9.4%            10.9% / 9.4%
standard cells, SLVT share         63,937, 12.4%           64,316, 12.4%
utilization                        55.6%                   55.8%
wire length, vias                  604,039 um, 775,285     604,077 um, 776,000
=================================  ======================  ======================

With the electrical rows added, ``signoff run signoff/safflower_its.toml --only electrical,slack`` on the same
database read ``OPEN electrical`` and ``PASS slack``.

Own scripts in the same command
-------------------------------

- Floorplan and target check on the final database: clean (utilization 55.79%, SLVT 7,955 of 64,316 cells,
  12.4%, keep-out, pin sides, macros, 16 chains on one clock each).
- Scan shift through all 16 chains at 10 ns: pass, 10,464 scan flops on chains, 8 plain synchronizer flops.
- Four-state simulation at three ``cfg_clk`` phases: pass, five control outputs known from the fifth edge of
  their clock after reset. The planted faults, including a reset shorter than its minimum, were all caught.
- ``make ir-assumed``: the macros at the specified power alone give 33.0 mW at SS, of which 22.2 mW in the
  macros, and a drop of 2.781% (17.5 mV) on VDD and 2.45% (15.4 mV) on VSS, worst at an SRAM clock buffer of
  the south-east banks. Its judge fails on the report of run 012, where the fakeram views kept their power.
- Hand-off views, with the resolved SDC files and the shift-mode Liberty views of 26c30c6.

Not run or left open: the repair stage's detailed route (see above), so the capacitance and slew pins stand in
signoff/pending; the IR rows stay open as the tool's treatment of macro power, with ``make ir-assumed`` in their
place. DRC ran on 76 of the die's 378 windows, as sign-off samples them.

The command ended with ``make: *** [Makefile:52: signoff] Error 1``, from the sign-off verdict above, which came
before the electrical rows were in signoff/pending. Every own script in it passed.
