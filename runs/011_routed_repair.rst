Repair on the routed database
=============================

Stage ``flow-eco`` on the detailed route of run 010, 10 threads. The routed wires were extracted in a session of
their own (32 s, 64,758 nets), because extraction drops the router's patches from the database that it reads, and
the parasitics were loaded into both scenes. Against them the routed block reads::

   worst slack max 8.79          setup at SS
   worst slack min -4.10         hold at FF, tns -7.49, on three scan inputs of the tracker
   output336/A                           320.00  472.04 -152.04 (VIOLATED)
   gen_bank[2].u_bank.macro[0].u_update.forward_data[7]$_DFF_P_/QN  320.00  442.98 -122.98 (VIOLATED)

The slew misses (28 nets, up to 152 ps over the 320 ps limit) are long nets whose global-route estimate was
short. Repair then inserted 43 buffers on 28 nets, resized one cell and added 4 hold cells. Only those 48 cells
were free to move, and the 82 nets on them lost their wires::

   [INFO RSZ-0038] Inserted 43 buffers in 28 nets.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   eco: 48 new or resized cells
   eco: 82 nets routed again

The detailed router did not keep to those nets. Its first iteration passed over the whole block in 18.7 minutes
and ended with 2,894 violations, 1,639 of them metal spacing on M1 and M2 where the fillers had been removed::

   [INFO DRT-0199]   Number of violations = 2894.
   Metal Spacing      614   1025      0     35      0     20      0     10      0     12      0      0

Its second iteration would have taken about as long as those of run 010, so the run was stopped after 38
minutes. The final stage takes the database of run 010 unchanged, and the slew and hold misses above stand as
open items of the sign-off run (run 012).

A second attempt, outside the flow, placed the fill again before the detailed route instead of after it. Its
first iteration took 23.9 minutes on 8 threads and ended with exactly the same 2,894 violations in the same
classes, so the missing fill is not the cause. The likely cause is ``global_route -end_incremental``, which writes
new guides for every net, after which the router takes every net as its own to route again. That attempt was
stopped after its first iteration as well.

Next: route the touched nets without writing new guides for the others (skip the incremental global route and
give the router guides for those nets alone, or destroy and reroute only them), then judge the cost at one
iteration before the stage goes back into the final chain.
