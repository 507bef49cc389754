Repair stage with held wires, and a sign-off run that failed on corner spacing
==============================================================================

Run 026 stopped in its repair stage, whose detailed route over the whole block stopped on DRT-1231 after one
buffer was inserted. The stage now routes only the changed cells' nets and the nets beside them, with every
other wire held (commit 7191655 and after). This run took run 026's routed database (``5_2_route.odb``, whose
content stamps are unchanged) through the new stage three times, then through the final stage, sign-off and
the project's own checks. Every stage on this machine, signoff 1.6d, 12 threads in the repair stage.

Repair
------

The stage's repair is the same as in run 026: two slew misses on net ``_22110_`` (332.8 and 331.8 ps against
320 ps), one buffer, two nets without wires. The driver ``_60168_`` is already a ``BUFx2`` at SLVT, and the
slew at the far pins comes from the wire (37.7 fF of wire against 8.6 to 12.0 fF of pins), so no
swap of threshold voltage, which would keep every wire, could mend it. The 15 nets whose wires on M1 to M3
cross the new cell were routed again too.

.. list-table::
   :header-rows: 1

   * - Try
     - Commit
     - Held-shape copies
     - Corner-spacing pairs after each check
     - Time (s)
   * - 1
     - 7191655
     - beside the last check's pairs, one corner round
     - 19, 6
     - 1,342
   * - 2
     - de54e4c
     - over every held shape within the routed nets' guides
     - stopped: two end-of-line keep-out violations against the copies (nets ``net8244`` and
       ``_22033_``) in rounds 1, 2 and 3
     -
   * - 3
     - b86c169
     - beside the last check's pairs, four corner rounds
     - 19, 6, 6, 4, 8
     -  2,800

The router counted no violation at the end of any round of tries 1 and 3. The pairs are those that the
router's checker finds between two nets in both of its passes over the whole block (the second with its tiles
moved by half a tile). In try 3 the same three nets (``_22095_``, ``_28034_`` and
``u_ingress.read_data[28]``) went back and forth between two routes, because each corner round copied only the
last check's pairs, and the stage kept the last route, with 8. Commit 0040d18 keeps the copies of every round
so far and the route with the fewest pairs.

Sign-off of try 3
-----------------

``make signoff SIGNOFF_ARGS=--record`` at commit b86c169 in a worktree (so ``lock`` was not applicable there;
``signoff run --only lock`` in the main checkout passed 2 of 2 items)::

   FAIL  routing      4 of 5 items passed
         fail rules/Corner_Spacing/M3: 8 ... _22095_ and _24682_ at 81.063 45.485 um, _22095_ and net7581 at
         70.083 33.451 um, _28034_ and _41324_ at 85.887 52.441 um and 5 more
   OPEN  ir           0 of 2 items passed   (the tool: rows of signoff/pending)
   FAIL  drc          3 of 4 items passed
         fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (81.06, 45.48) ...
   SIGNOFF FAIL safflower_its (not signed off): 24 passed; failed: routing, drc; open: ir

The eight pairs of the routing check are the eight of the stage's last check, and the deck's five are among
them. Every other check passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func
     - +9.5 ps at SS, +186.5 ps at TT, +274.1 ps at FF
   * - Hold slack
     - +1.7 ps at FF, +6.7 ps at TT, +15.1 ps at SS
   * - Slew, capacitance
     - electrical 13 of 13
   * - Clock skew, port skew
     - 88.8 ps, 27.5 ps
   * - Power at SS
     - 102.4 mW (estimate: typical-only SRAM views)
   * - Placed cells, utilization
     - 67,428, 56.98% placed
   * - Wire length, vias
     - 611,398 um, 796,099
   * - IR drop as sign-off counts it
     - 10.90% VDD, 9.40% VSS (open, tool: rows)

The release bars (4 threads, beside it) ended ``SIGNOFF FAIL`` on routing, drc and ir.

Own checks on the final database
--------------------------------

- ``make targets``: floorplan clean on the frozen outline, 13.2% SLVT (8,924 of 67,428 cells).
- ``make scan-shift``, ``four-state`` and ``netlist-faults`` stopped at compile: Icarus cannot build the
  testbench's parity-fault hooks in the ``fakeram_256x64`` model. Commit 16ed514 puts the hooks under
  ``ITS_PLAIN_MACROS`` for the netlist simulations. Run again on this database: scan shift passes on 16
  chains, four-state passes at three ``cfg_clk`` phases (ID 0x5af12003), and every planted fault is caught.
- ``make ir-assumed``: 2.85% (18.0 mV) on VDD and 2.56% (16.2 mV) on VSS, at the SRAM clock buffers.
- ``make stage-slack`` fails at SS. The registered interrupt number and collection of the edge-6 stage have
  120.4 ps and 93.9 ps, under the 150 ps that the plan keeps for the parity check. The registered hit has
  175.0 ps. TT and FF are above 350 ps. With the check now in the RTL, the stage meets sign-off's slack, but
  the plan's budget is not met (signoff/pending).
- ``make bench-depth`` fails as in run 026, with the same rates.
- The hand-off views were stopped unwritten, since this database is superseded.
