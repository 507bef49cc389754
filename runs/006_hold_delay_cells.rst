Hold repair with delay cells
============================

Stage ``flow-cts`` on the placed database of commit 1a758d3 (placement unchanged, WNS +53.9 ps), 6 threads, run
twice side by side from the same ``3_place.odb``. The first run is the stage as committed. The second frees the
kit's RVT delay cells (``HB1xp67`` to ``HB4xp67``) for hold repair only. The platform bars them with every other
``xp`` cell, so hold repair had only ``BUFx2`` and larger buffers to work with.

The tree and the setup repair are the same in both runs. Before hold repair the worst hold at FF is -76.8 ps
and the hold TNS -38.9 ns, over 4,755 endpoints, nearly all macro data and address pins::

   u_dtc.u_macro.u_macro/wd_in[30] (fakeram7_64x256)  311.37  238.57  -72.80 (VIOLATED)

Repair then gave::

   [INFO RSZ-0032] Inserted 8021 hold buffers.      (buffers only)
   [INFO RSZ-0032] Inserted 4663 hold buffers.      (delay cells freed, all HB4xp67_ASAP7_75t_R)

=============================  ====================  =====================
figure                         buffers only          delay cells freed
=============================  ====================  =====================
hold buffers                   8,021                 4,663
setup WNS / TNS at SS          +21.72 ps / 0         +21.63 ps / 0
hold WNS / TNS at FF           +7.00 ps / 0          +6.95 ps / 0
design area, utilization       19,504 um2, 56%       19,395 um2, 55%
=============================  ====================  =====================

``HB4xp67`` has the footprint of ``BUFx4`` and about twice the delay of ``BUFx2``, so 3,358 fewer cells reach the
same hold slack. The delay cells are freed around ``repair_timing -hold`` in both the tree and the global-route
stage, and barred again afterwards, so that setup repair never picks them. The second form is kept.

Not checked here: pin access of ``HB4xp67`` in detailed routing, which the routed run records.
