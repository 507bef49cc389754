First whole sign-off run
========================

``make signoff SIGNOFF_ARGS=--record CHECK_THREADS=10`` on the final database of run 010 (the final stage reads
the detailed route directly). Sign-off took about 13 minutes on 10 cores, and the project's own scripts ran after
it in the same command. Its summary::

   SIGNOFF FAIL safflower_its (not signed off): 25 passed; failed: ir, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage (99.8% lines, 99.8% branches), mutants (29 of 30, 19 of 20), gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing (0 router violations, no opens or
shorts), power, drc (0 violations on 76 of 378 windows, 50,109 markers in the 17 rules that stock blocks break),
lvs (fakerams as black boxes), corners, parasitics, clocks (port skew 46 ps, clock skew 104 ps), sdc,
constrained, exceptions and goals. The record check wrote runs/signoff.csv.

Setup is met in both modes at every corner. The worst path runs from ``dlv_ready`` to a bank scanner's count::

   Startpoint: dlv_ready (input port clocked by clk)
   Endpoint: u_scanner.bank[0].u_scan.count[2]$_SDFF_PP0_
                                           1.4215   data required time
                                          -1.4026   data arrival time
                                           0.0189   slack (MET)

The three failures::

   fail hold/func/FF: -0.004098 ns (at least 0), u_tracker.replay_intid[9]$_DFFE_PP_/QN to
        u_tracker.g_entry[6].intid[1]$_DFF_P_/SI; 3 of 22704 endpoints miss, by 0.007489 ns in all
   fail hold/shift/SS: -0.051384 ns (at least 0), scan_in[6] to u_tracker.g_entry[7].event_id[3]$_DFF_P_/SI;
        8 of 22720 endpoints miss, by 0.2686 ns in all
   fail slew/func/SS: 163 pins over; worst output336/A 0.472 ns (at most 0.32), _51700_/B 0.443 ns (at most 0.32)
   fail drop/VDD: 10.893 % (at most 3), 68.6 mV at gen_bank[3].u_bank.macro[0].u_update.u_sram.u_macro (224.22, 18.048)
   fail drop/VSS: 9.3871 % (at most 3), 59.1 mV at gen_bank[3].u_bank.macro[0].u_update.u_sram.u_macro (224.22, 17.664)

Diagnosis
---------

The hold and slew misses are those that run 011 repairs on the routed database, plus the ``scan_in`` inputs in
shift mode, which no stage repairs because the flow times only the ``func`` constraints.

The drop follows the power. The workload gives 101.8 mW at SS, of which 91.0 mW is in the macros: the fakeram
Liberty views carry their own internal power (4.6 mW for each ``fakeregfile``, 2.3 mW for each ``fakeram``,
68.8 mW in all), and sign-off adds the specification's assumption of 1.8 mW and 0.6 mW a macro (22.2 mW) on top.
A scratch run of ``power`` and ``ir`` alone, with copies of the four macro views whose power groups were removed
at run time, gave 33.0 mW and a drop of 2.78% (17.5 mV), within the 3% limit. That run is not part of the flow
and its views are not committed. The worst drop in both runs lies at the south-east banks, farthest along their
M9 straps from the feed points at 33.48 um.

=================================  ======================
figure                             run 012
=================================  ======================
setup WNS at SS / TT / FF, func    +18.9 / +182.3 / +275.2 ps
setup WNS at SS, shift             +640.6 ps
hold WNS at FF / TT / SS, func     -4.1 / +4.8 / +10.0 ps
hold WNS at SS, shift              -51.4 ps
clock latency (clk, SS)            348 ps
power at SS                        101.8 mW (33.0 mW with the macros at the specified power)
IR drop VDD / VSS                  10.9% / 9.4%
standard cells, SLVT share         63,937, 12.4%
utilization                        55.6%
=================================  ======================

Own scripts in the same command: the floorplan and target check on the final database passed (keep-out, pin
sides, macros, chains, layers, SLVT 12.4%), the scan shift passed on all 16 chains, the four-state run passed at
three ``cfg_clk`` phases, every planted netlist fault was caught, and the hand-off views were written and read
back clean, with their planted faults reported.

Not run: the whole command from a clean checkout. The stage databases were those that this commit's scripts had
built, and their content stamps were unchanged.
