Parity ECO: a route of the touched nets with every other wire held
====================================================================

Run 017 found that the detailed router's cost did not follow the size of the parity ECO: every iteration
covered the whole block, and DRT-1231 stopped it on pins that the patch did not touch. This record is the
route that replaced it, made on run 015's final database with the scripts of this record's commit
(``make eco-route``, 8 threads). The import is that of run 017, unchanged: 73 changed inputs, 1,255 cells added
and 609 removed, legalized at the same places.

The held route
--------------

``flow/scripts/eco_hold.py`` holds every routed signal net that the route need not touch as special wiring:
the shapes of its wires become special wires of the net, its own wire is detached and kept in the block,
and its guides are put aside. The detailed router then neither routes nor moves it, and sees its shapes as
fixed. After the route each held net gets its own wire and guides back unchanged. The decoding of a wire into
shapes was checked on run 015's database (tests/cases/eco_hold_decode.py): every one of 753,577 segments of
65,318 nets equals the database's own shape of it. A hold and release of 200 nets gave back each wire word for
word and the same number of guides (tests/cases/eco_hold_roundtrip.py), and in a probe that is not committed,
the guides of 3,000 nets in their order once release creates them in reverse.

Three faults of the tools were met on the way, each with a small case on run 015's database:

- The router ends with a segmentation fault in ``dbITerm::setAccessPoint`` when it writes its access points
  over those that the database keeps from an earlier route while the block holds special signal nets
  (tests/cases/eco_hold_access_points.py, 20 nets routed with every other net held, run before the stage
  removed the access points itself: a crash with ``APMODE=plain``, 0 violations with ``APMODE=destroy``, which
  removes them first; as committed, both modes now take the stage's removal). The stage removes them before each route; the router computes them again in any case.
- The router reads a special net's guides and stops on them (DRT-0218), so a held net's guides are put aside
  with its wire.
- The guides of an untouched net were made for the access points of the start database. Beside the new
  cells the router chooses other access points, does not find them in the old guides (DRT-0215) and stops
  (DRT-0218, 37 nets in the first try of a second round). The incremental global route does not route again
  a net whose pins did not change (its guides were the same after ``addDirtyNet``). A net that is routed again
  for that reason gets guides along its own old wires, widened by 0.5 um, with a box 1 um around each pin on
  M1 to M3; on run 015's database 41 nets so freed, a clock leaf among them, routed with 0 violations
  (tests/cases/eco_hold_free_route.py, before the pin boxes were put on every layer).

The nets that the route covers are the 2,540 that the patch touched and every net with a wire or via on M1
to M3 that meets a new cell (widened by 0.2 um), so that the router can move such a net aside for the new
pins: 3,833 nets. In the first trials without them, the router kept 116 to 153 violations from the twelfth
iteration on, all but five of them shorts and end-of-line spacing on M2 between a held wire and a new one.
Where violations remain, the route runs again on the nets named in them and on the nets at the violations
and at those nets' pins, for at most four rounds, the last with the router's full schedule.

Route
-----

Three runs of ``make eco-route`` were made with the held route. The first, with the touched nets alone, plateaued
at 116 to 153 violations (above). The second added the neighbours and reached 10 violations in its first round;
its second round stopped on DRT-0218 for five untouched nets that the second round freed, and its process was
then killed for memory (49 GB, the machine's limit) while the router went on after the error. The third, the
scripts of this record's commit, gave guides over the pins on every routing layer as well, since one of the
five nets ends at a pin of the message-queue macro on M4 (DRT-0215 on ``u_ingress.u_queue.u_macro/rdata_out[17]``).

First round of the third run, 6,373 nets routed (2,540 touched, 3,833 beside the new cells), 59,607 held;
pin access 3 min 13 s, then the router's iterations (12 at most in a round that is not the last)::

   iteration   0      1     2    3    4    5    6    7    8 to 12
   violations  8,698  1,372 850  65   17   15   15   12   12
   elapsed     6:36   7:19  3:08 1:37 1:12 0:48 0:41 2:26 0:39 to 1:20

27 min 49 s for the iterations, peak 23.0 GB, against about 26 min and 30 GB for each iteration of the
whole-block routes of run 017. The twelve violations left are four each between three pairs of untouched
nets (``_23444_``/``_23446_``, ``_29754_``/``_30043_``, ``_46058_``/``_46103_``): shorts, spacing and end-of-line
keep-out on M2.

The second round freed those six nets and 321 beside them. The router stopped again on DRT-0218 for the same
five nets as in the second run (``_12498_``, ``_23458_``, ``_23480_``, ``_01223_``, ``_46093_``), all untouched and
held in the first round, and its memory grew past 42 GB; the run was stopped there. Why those five nets'
guides along their own wires, with boxes on every layer at their pins, are not connected for the router is not
known yet. The next run should write the database after the first round, so that the second can be tried from
it alone in minutes.

A fourth run, with the same first round, freed in later rounds only nets that the first round had routed
(this record's commit). Its first round again ended at 12 violations on the same three pairs; its second
round routed the 6 nets and 156 beside them with 65,818 held, met no DRT-0218, and stopped at once on an
internal error of the router::

   [ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.

Not run
-------

The ECO's route is therefore still not complete: no ``build/eco/2_route.odb``, repair stage, final database,
GDS, ECO sign-off run, own checks or hand-off views exist, and no figure of the ECO's timing, power, drop or
DRC. ``flow/scripts/eco_repair.py`` (the repair stage, now routed the same way) has not run.

Also in this record's commit
----------------------------

- The IR rows of signoff/pending were tried again, as the command's revised closing notes ask of every
  ``tool:`` row: ``signoff run signoff/safflower_its.toml --only ir`` on run 015's database (signoff 1.6d) gave
  10.893% on VDD and 9.3875% on VSS, as before, so the rows stay.
- The revised notes say to write a block's timing views in one session per corner, and from constraints
  without ``set_driving_cell``. ``flow/scripts/handoff.tcl`` already does both: each view is written in its own
  session with only that corner's Liberty loaded, under ``flow/scripts/handoff_probe.sdc``, which has no
  driving cell.
- ``make signoff`` now runs the block's sign-off, own scripts and hand-off views (``make signoff-block``, 6
  threads) side by side with the ECO (8 threads), so that the release run can fit in a session; it has not
  been run in that form.
- ``eco/frozen_except.py`` writes the ECO's ``[frozen]`` table with the placement kept and every removed or
  moved start cell under ``except``, from the ECO's own reports; it needs the repair stage's report and has not
  run. ``make eco-frozen-check`` holds the committed table to the reports and plants a table without the fill
  entry, which it must report.
