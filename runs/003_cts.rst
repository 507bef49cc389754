Clock tree and post-tree repair
===============================

Stage ``flow-cts`` (``flow/scripts/cts.tcl``) on the placed database, 8 threads::

   openroad -no_init -threads 8 -exit flow/scripts/cts.tcl > build/flow/logs/4_cts.log

The SRAM clock pins (29 pins on 19 macros) are disconnected before ``clock_tree_synthesis`` and joined to the
register tree afterwards. Both clocks get one tree from their south pins, with ``-balance_levels`` and clock wires
estimated on M5. The constraints are then read again with ``clock_tree_built`` set, so that the port budgets count
from the built tree, and setup (SS) and hold (FF, 10 ps margin) are repaired before detailed placement.

First attempt: SRAM pins on the register leaf nets
--------------------------------------------------

Each SRAM clock pin went onto the nearest register leaf net. Ten macro pins (two translation macros and two banks,
25 fF each) landed on one ``BUFx8`` leaf, and the macros were clocked about 240 ps after the registers::

   11  166.55  288.03   65.84 1559.91 ^ clkbuf_leaf_257_clk_regs/Y (BUFx8_ASAP7_75t_L)
               366.35  134.31 1694.22 ^ u_tc.gen_macro[2].u_macro.u_macro/clk (fakeram_256x64)
   -174.42   slack (VIOLATED)     hold at ff, u_tc.gen_macro[2].u_macro.u_macro/wd_in[14]

Hold TNS at FF was -74.8 ns before repair. The run was stopped.

Fix: a buffer for each SRAM
---------------------------

Each macro now gets its own ``BUFx12`` at its clock pin, driven from the input net of the nearest register leaf
buffer, so that it sits at the level of the register leaves. Before repair the worst macro hold at FF fell to
-77 ps and its TNS to -38.9 ns. Repair inserted 8,021 hold buffers, about four for each macro data input, as the
floorplan expected.

Figures
-------

=============================  ====================  =====================
figure                         leaf nets (stopped)   own buffer (kept)
=============================  ====================  =====================
setup WNS at SS, before        +1.9 ps               +2.1 ps
hold WNS at FF, before         -178.7 ps             -76.8 ps
hold TNS at FF, before         -74,789 ps            -38,920 ps
setup WNS / TNS at SS, after                         +21.7 ps / 0
hold WNS / TNS at FF, after                          +7.0 ps / 0
hold buffers                                         8,021
design area, utilization                             19,504 um2, 56%
run time                                             10.5 min
=============================  ====================  =====================

``report_clock_skew`` gives 231.5 ps setup skew on clk, but its target there is a clock-gate pin
(``u_dtc.u_update_gate.u_icg/CLK``), and -136.6 ps hold skew from a register to the device-table macro.
``report_clock_latency`` spans 172 to 459 ps on clk over both scenes (cfg_clk 81 to 162 ps). The tree builder
puts the 266 clock gates on a tree of their own and balances it against the 4,179 free registers with 37 delay
buffers, which is coarse. The gated branches come out earlier than the free ones.

Open
----

Slew still exceeds 320 ps on five data pins (worst -21 ps) from the placement stage. Skew at the port
registers against sign-off's 5% or 30 ps rule is not measured here.
