Detailed route
==============

Stage ``flow-detail-route`` (``flow/scripts/detail_route.tcl``) on the globally routed database, 8 threads::

   openroad -no_init -threads 8 -exit flow/scripts/detail_route.tcl > build/flow/logs/5_2_route.log

Every row is filled first (decaps and fillers of all three threshold voltages), so that the router sees the
fillers. The first two starts failed within a minute, on script errors that are fixed in the script::

   [ERROR DPL-0050] No fillers found for LVTN.
   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The third start placed 90,801 fillers and ran pin access (534 unique instance patterns) and track assignment in
about 9 minutes. The first routing iteration then ran as follows::

   Completing 30% with 8310 violations.
   elapsed time = 00:08:30, memory = 18601.25 (MB).
   Completing 40% with 8310 violations.
   elapsed time = 00:15:36, memory = 18637.40 (MB).
   Completing 50% with 8310 violations.
   elapsed time = 00:19:15, memory = 20241.81 (MB).

No further line had come 15 minutes later.

At that pace the first iteration alone takes 40 minutes or more, so routing did not finish within the time set for
this run. The final stage (``flow/scripts/final.tcl``) and the stream-out were queued behind it with the flow's
own commands, and their logs are ``build/flow/logs/6_final.log`` and ``build/flow/logs/6_gds.log``.

Not checked
-----------

No DRC count, routed wire length, extracted timing, final cell count or GDS is recorded here, because
detailed routing had not ended when this record was written.
