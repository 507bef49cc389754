Global route with delay-cell hold repair
========================================

Stage ``flow-global-route`` on the tree of run 006 (delay cells freed for hold repair), 6 threads, 10.1 min.
Layers and settings are those of run 004: signals on M2 to M7, clocks on M4 to M7, adjustment 0.25.

The first route needed extra iterations and ended without overflow, with less wire than run 004 (707,907 um
against 713,034 um), because 3,358 fewer hold cells stand in front of the macros::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              647544        239457           36.98%             0 /  0 /  0
   M3              870287        341764           39.27%             0 /  0 /  0
   M4              674830        196675           29.14%             0 /  0 /  0
   M5              763967        137460           17.99%             0 /  0 /  0
   M6              581763         79017           13.58%             0 /  0 /  0
   M7              586837         22081            3.76%             0 /  0 /  0
   Total          4125228       1016454           24.64%             0 /  0 /  0

Repair against the routed parasitics added 16 slew buffers and 166 hold cells (170 endpoints, mostly AXI read data
and scan inputs). Legalization and the incremental route then left one setup endpoint short::

   u_scanner.bank[2].u_scan.count[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1471.88 1473.64   -1.75 (VIOLATED)

==========================  ======================  ======================
figure                      first route             after repair
==========================  ======================  ======================
overflow                    0                       0
setup WNS / TNS at SS       +5.17 ps / 0            -1.75 ps / -1.75 ps
hold WNS / TNS at FF        -0.86 ps / -0.86 ps     +3.41 ps / 0
hold cells (total)          4,663                   4,829
design area                 19,395 um2              19,415 um2, 55%
==========================  ======================  ======================

The setup miss of 1.75 ps is within the 20 to 45 ps that setup usually gains from global-route to extracted
parasitics on this kit, so the run went on to detailed routing without another repair. Six pins miss the 320 ps
slew limit by at most 0.8 ps. ``check_antennas`` finds nothing, because the kit's technology LEF has no antenna
rules and no diode cell.
