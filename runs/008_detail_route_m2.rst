Detailed route with the stock layer adjustment
==============================================

Stage ``flow-detail-route`` on the global route of run 007, 8 threads. Pin access and track assignment took about
3 minutes. The first iteration took 26 minutes and ended with 30,556 violations, two thirds of them on M2 and M3::

   [INFO DRT-0199]   Number of violations = 30556.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    479      0    384      0     26      0     15      0
   EOL                  0   1599      0    508      0    263      0     48      0      5      0      0
   Metal Spacing       80    798      0   2307      0    697      0    250      0     19      0      0
   Recheck             28   3379      0   2424      0    625      0     93      0     16      0      3
   Short                0   2724    135   1071     24    669     33    227      4     52      4     11
   eolKeepOut           0   8373      0   1719      0   1256      0    192      0     15      0      0

The second iteration had reached 23,788 violations at 30% after 12 minutes, in 28 GB. The run was stopped there,
for two reasons. At that pace routing would have taken well over two hours. Its pins also did not keep the order
that the Integration notes give: the pin placer had packed each interface near its registers, in no set order.

Diagnosis and fix
-----------------

The first-pass violations sit where the cells' M1 pins are reached from M2 and M3, while the global router saw
M2 at 37% and M3 at 39% of their capacity with a flat adjustment of 0.25. The global router now keeps half of M2 and
40% of M3 free (adjustments 0.5 and 0.4, 0.25 above), which moves wire up to M4 to M6 before detailed routing
starts. The floorplan now places every pin itself, spread evenly over its interface's range in the documented
order and on a routing track. Both changes are judged at global route in run 009.

Not checked: the routed wire length, DRC and timing of this run, which did not finish.
