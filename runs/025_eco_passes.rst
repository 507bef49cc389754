ECO reroute passes with the clock nets held
============================================

A development run of the parity ECO on this machine, on run 024's block (release 1.0's final database,
unchanged), at the ECO's fixed 10 threads, with nothing else running beside it. It first tried the reroute
stage's pass on run 024's own input with the keep-out's new cut-back, then ran the route, repair and reroute
stages again from run 024's import, and last a corner round outside the stage. The scripts are those of the
commit that records this run, with two exceptions, both stated where they matter: the first reroute pass ran
before ``clock_copies`` was added to ``flow/scripts/eco_reroute.py`` (the stage was stopped after it and resumed
with ``ECO_REROUTE_RESUME=1``), and the stages ran before the keep-out's index and a cache of the closed block's
shapes were changed for speed only (on run 024's hold database both versions build the same 101,003
obstructions, in 65 s in place of 118 s, and the cache returns the same 2,310,595 shapes in 3 s in place of
53 s). The corner round ran with the committed scripts.

The keep-out in the reroute passes
----------------------------------

Run 024's first pass counted 91,882 markers, most of them untouched signal wires against the keep-out's
obstructions. Two causes were read from its report and the technology LEF:

- The keep-out stopped at the LEF's spacing from other metal. The end-of-line rules reach further (end-to-end
  spacing 31 to 40 nm, end-of-line keep-out 31 to 48 nm ahead of a line end and, on M4 to M7, 24 to 32 nm to
  the side, which covers the next track), and the router takes an obstruction as metal. Of 40 sampled
  end-of-line keep-out markers against obstructions, 18 were on signal wires that the pass had not moved; of
  40 sampled shorts against obstructions, all 40 were on nets that the pass had routed again, which the router
  had forced through obstructions in crowded places.
- Beside ``clk``, ``cfg_clk`` and ``clknet_0_clk_regs`` the two kept tracks were one obstruction 72 nm wide,
  which the spacing table of M4 and M5 takes as wide metal (72 nm to every neighbour).

The keep-out now stops two pitches short of other metal along a track, and two pitches either side of each end
of a wire on the next track beyond it, and is laid as one ring a track (``flow/scripts/eco_keepout.py``). On the
router's checker over two 40 um windows of run 024's hold database (the densest of the old pass's
obstruction markers), the old keep-out gave 16,810 and 13,196 markers naming an obstruction and the new one 0.
It covers less: 13,334 obstructions on M2 (2,361 um), 23,711 on M3, 41,739 on M4 (12,900 um), 19,237 on M5,
2,062 on M6 and 479 on M7, where the old one had 24,648 on M2 (3,264 um) and 71,534 on M4 (20,155 um).

The same first pass on run 024's hold database with the new cut-back (still with one obstruction over two
tracks) took 17 min 32 s and 28.5 GB and counted 1,594 markers::

   1,380  end-of-line keep-out   clock net and signal net
      99  end-of-line spacing    clock net and signal net
      43  metal spacing          clock net and signal net
      61  metal spacing          obstruction and signal net (all within 128 nm of clk, cfg_clk or clknet_0_clk_regs)
      11  on signal nets alone

1,480 of the 1,522 clock-net markers are on signal wires that the pass did not move: the closed block's own
geometry under the router's end-of-line rules. The 61 obstruction markers all lie beside the two-track nets,
which led to the ring a track. The pass routed 769 nets again and no clock net.

Route and repair
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 024 (keep-out cut back at the LEF's spacing)
     - Run 025
   * - route
     - 6,188 nets; rounds of 12, 4 and 0 violations (156 and 91 nets); 4,176 s
     - 6,188 nets; rounds of 12, 3 and 0 violations (148 and 74 nets); 3,281 s
   * - repair
     - 34 new or resized cells, 380 nets, 0 violations; 1,570 s
     - 31 new or resized cells, 352 nets (49 and 303 beside them), 0 violations; 1,042 s
   * - clock nets with other wires than the block's
     - 3 of 2,050, the three leaf nets that the patch touched
     - the same 3 after each stage (``eco_clock_wiring``)

Clock arrival and coupling after the route stage, by ``make eco-clock-compare CLOCK_CORNERS=SS`` on the route
stage's database against the block's final database, both with the flow's own extraction (the block's final
SPEF and the repair stage's ``2_route.spef``), so estimates until sign-off's parasitics are compared:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024, route stage
     - Run 025, route stage
   * - ``clk`` clock pins, change of arrival
     - mean +0.3 ps, worst -4.3 ps; none beyond 5 ps of 10,501
     - mean -0.4 ps, worst -3.3 ps (``u_dtc.update_address[3]``); none beyond 5 ps of 10,501
   * - ``cfg_clk`` clock pins
     - mean +1.8 ps, worst +2.1 ps
     - mean +1.8 ps, worst +2.0 ps
   * - ``clk`` port net coupling
     - 4.465 to 5.115 fF (over the bound)
     - 4.465 to 4.451 fF
   * - ``clknet_0_clk_regs`` coupling
     - 3.325 to 3.327 fF
     - 3.325 to 2.662 fF (-0.66 fF, over the bound)
   * - clock nets outside 10% or 0.5 fF
     - 68
     - 39: 35 with less coupling, 4 with more (the touched leaves ``clknet_leaf_42_clk_regs`` +0.79 and
       ``clknet_leaf_248_clk_regs`` +0.83 fF, ``clknet_leaf_488_clk_regs`` +0.88 and ``clknet_leaf_22_clk``
       +0.63 fF)

On each of the 35 nets with less coupling, the coupling lost is almost all to nets that the route stage routed
again (the patch's nets, and the 3,648 nets whose M1 to M3 wires meet a new cell and are freed so that the
router can move them aside), which did not return to their block tracks beside the clock: for example
``clknet_6_27__leaf_clk_regs`` lost 1.99 fF to routed nets and gained 0.20 fF from held ones. The keep-out
leaves a freed net's old place open, but the router is free to take another.

The reroute stage
-----------------

The stage's extraction and hold repair (1 cell) as in run 024. Its first pass, with the new keep-out and no copy
of the clock shapes, counted 1,532 markers (1,496 of them naming a clock net). The corner-spacing check after
it found 137 corner-spacing markers between nets in both of its passes, 136 of them between a clock net and a
signal net (117 on M3). Their signal wires were new in the route stage (60), the repair (2) or the pass (75):
the router counts no corner spacing between its own wires and held wiring, and in a pass the clock nets are
held, so no pass saw them. In run 023's passes, with the clock nets ordinary, the check found 1 and then 0.

The stage was stopped there, and ``clock_copies`` added: in a pass, an obstruction over every shape of each held
clock net on M2 to M7 (143,027 of them), which the router does judge its wires against. Resumed after pass 1
with ``ECO_REROUTE_RESUME=1``, pass 2 stopped twice on DRT-1231 at ``u_tracker.g_entry[30].device[2]``'s SE pin,
once as it stood and once with the keep-out and copies cut back within 1.5 um of the pin, and then ran with
that pin's net (``net2345``, a scan-enable net) unrouted, as the stage provides. It counted 2,279 markers. The
check after it found 12 corner-spacing markers between nets in both passes (137 after pass 1), but also 13
shorts, 11 of them on ``net2345``, which the pass had routed again in the router's first iteration only.

Pass 3 stopped on DRT-1231 at ``u_tracker.g_entry[29].collection[0]``'s SE pin in the same way, and was running
with that pin's net (``net2199``) unrouted when the stage was stopped for good: a pass that frees a
scan-enable net routes it again in the router's first iteration alone, which is where the shorts came from.
Both SE pins stopped their pass again with the keep-out and the copies cut back within 1.5 um of them, so the
access was not lost to an obstruction at the pin itself. Pass 1, without copies, stopped on no pin. The router gives every instance of a master and orientation
the access points of one of them, so a copy beside the pins of one flop can take the access of another; this is
the likely cause, and it was not traced further. Cutting the copies back within two pitches of every pin, as the
keep-out is, was tried on run 024's hold database without routing: it leaves 33,433 copies of 143,027, and of
the 137 corner-spacing pairs after pass 1 it would cover 3, leave 62 at a bare clock shape, and 72 could not be
matched to a clock shape, so it was not taken.

Time and memory
---------------

Route stage 3,281 s (run 024: 4,176), repair stage 1,042 s with its extraction (46 s) (run 024: 1,570 s). In the
reroute stage the extraction and hold repair took 3 min, pass 1 (no copies) 16 min and its check 9 min; pass 2
took 46 min, of which 26 min went to its two stops on DRT-1231, each 14 min into the pass; pass 3 stopped twice
in the same way before the stage was ended. The largest sample of memory in use (every 10 s) was 31.0 GB, in
pass 2. The ECO's stages took 1 h 12 min to the end of repair. A reroute stage of one pass, its check, one
corner round and its check would take about 50 min more at these times (an estimate from the parts above),
against the 2 h 15 min asked of the stages; each stop on DRT-1231 costs 14 min.

A corner round with obstructions over the held shapes at its markers
---------------------------------------------------------------------

The held round of ``flow/scripts/eco_hold.py`` gained ``held_copies``: an obstruction over every held shape (signal
and clock) on M2 to M7 within 1 um of a corner-spacing marker of the check, so that a round over the nets of
those markers sees both sides of each pair, and no copy lies elsewhere. It ran once, outside a stage, as a held
round (``ECO_REROUTE_HELD``) on pass 1's database over the 134 nets that the check after pass 1 named, with the
137 markers as zones: 94,951 obstructions, no stop on DRT-1231. Its first round ran the router's first 12
iterations, from 1,372 violations after the first to 1 (a short on M2 at (105.26, 87.55) between ``_22624_``
and ``_46073_``); its second round, over those nets and the one beside them, left 1 (metal spacing at the same
place).
Its third round, over the same three nets, ended with 0 violations, and the check after it (both passes of
the checker) found 68 corner-spacing markers between nets. None of them is at the place or between the nets of
one of the 137 that the round took on, so all 137 were cleared, but 61 of the 68 name a net that the round
routed again, and 65 are between two signal nets (49 on M3): the nets' new wires met held signal wires away from
the markers, where no copy lay, and so unseen by the router. The round took 35 min (three rounds, 22.6 GB at most)
and its check 10 min. The next step is therefore to lay the copies over the held shapes along the global routes
of the nets being routed rather than around the markers alone, which would let the held route itself see
corner spacing against held wiring; that has not been run.

What this run leaves
--------------------

- The keep-out's new cut-back and rings: committed (33a3656) and used by the route and repair stages above.
- ``clock_copies`` in the passes: committed, but the passes that used it stopped on DRT-1231 and left shorts,
  so the reroute stage as committed does not end clean.
- ``held_copies`` in the held round: committed, used only by the corner round above, outside the stage.
- No final database, sign-off run, clock comparison on sign-off's parasitics, port-timing difference,
  hand-off views or marker table of the ECO came from this run.

The closed block's marker table
-------------------------------

``make route-markers-block MARKERS_THREADS=10`` on the block's final database (release 1.0's, rebuilt in run
024), alone on the machine but for a CI run in its first half, 59 min: the router's checker in 8 strips, twice
with the gcell grid moved by half a tile, found 908 markers in the first pass and 420 in the second, and **no
marker in both** (metal spacing 0, corner spacing 0, end-of-line 0, short 0, other 0), so every one of them lies
on a tile edge of one pass. The clock shapes nearer than the tree's rule are those of the Integration notes
(M2 53,804 of 62,412, M3 32,710 of 53,773, M4 11,260 of 19,904). The ECO's table waits for a final ECO database.
