Global route
============

Stage ``flow-global-route`` (``flow/scripts/global_route.tcl``) on the tree database, 8 threads::

   openroad -no_init -threads 8 -exit flow/scripts/global_route.tcl > build/flow/logs/5_1_global_route.log

Signals are routed on M2 to M7 and clocks on M4 to M7, with a layer adjustment of 0.25. The floorplan's M1 to M4
obstructions keep signals below M5 out of the south-west keep-out. After the first route the design is repaired
against the routed parasitics (slew, setup at SS, hold at FF with a 10 ps margin), legalized and routed again
incrementally.

The first route needed two extra iterations and ended without overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              647517        240924           37.21%             0 /  0 /  0
   M3              870287        342814           39.39%             0 /  0 /  0
   M4              674830        196354           29.10%             0 /  0 /  0
   M5              763967        139330           18.24%             0 /  0 /  0
   Total          4125201       1021320           24.76%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 713034 um

Repair fixed 6 slew violations with 14 buffers, one setup endpoint by a Vt swap, and 264 hold endpoints with 258
hold buffers.

=========================  ======================  ======================
figure                     first route             after repair
=========================  ======================  ======================
overflow                   0                       0
setup WNS / TNS at SS      +0.2 ps / 0             +13.0 ps / 0
hold WNS / TNS at FF       -1.1 ps / -1.1 ps       -1.0 ps / -1.0 ps
hold buffers (total)       8,021                   8,279
design area                19,504 um2              19,525 um2, 56%
run time                                           21.7 min
=========================  ======================  ======================

The one hold miss left (``u_walker.r_data[27]``, -1.0 ps at FF) is an AXI read-data input. Repair had
it at +10 ps, and legalization and the incremental route then moved it. ``check_antennas`` finds nothing, because
the kit's technology LEF has no antenna rules and no diode cell, so nothing could be repaired. Six pins still miss
the 320 ps slew limit by up to 4 ps.

Overflow is 0 and setup is positive, so the run went on to detailed routing.
