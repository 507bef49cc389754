Ordered pins and a freer M2
===========================

Stages ``flow-synth`` to ``flow-global-route`` in a build folder of their own, 6 threads, with the two changes of
run 008. Synthesis is unchanged (the netlist is byte for byte that of run 006).

The pins now stand in the order of the Integration notes, spread over each interface's range. Placement lost 12 ps
of slack at ideal clocks, since the port registers now follow their pins along the whole range. The tree and the
global route then gave:

=============================  ====================  =====================
figure                         run 006 and 007       run 009
=============================  ====================  =====================
placed setup WNS, ideal        +53.9 ps              +42.0 ps
tree setup WNS / TNS at SS     +21.6 ps / 0          +16.9 ps / 0
tree hold WNS at FF            +7.0 ps              +7.8 ps
hold cells after the tree      4,663                 4,986
route setup WNS / TNS at SS    -1.75 ps / -1.75 ps   +9.95 ps / 0
route hold WNS / TNS at FF     +3.4 ps / 0           +1.3 ps / 0
M2 / M3 demand                 239,457 / 341,764     181,300 / 285,538
M4 / M5 / M6 demand            196,675 / 137,460     228,241 / 181,129
                               / 79,017              / 111,438
overflow                       0                     0
wire length                    707,907 um            718,597 um
design area                    19,415 um2            19,464 um2, 56%
pins over 320 ps slew          6, up to 0.8 ps       26, up to 27 ps
=============================  ====================  =====================

The global router moved about a quarter of the M2 wire and a sixth of the M3 wire up to M4 to M6, for 1.5% more
wire and no overflow. The 26 slew misses, all below 350 ps on inputs behind long nets of the tracker and walker,
are left to the repair on the routed database.

Checks on this global-route database: sign-off's ``placement``, ``size``, ``structure``, ``equiv``, ``macros``
and ``crossings`` passed. ``grid`` failed on 10,400 supply pins of hold cells added after the last
``global_connect``, which detailed routing runs before it routes. The scan shift through all 16 chains and the
four-state run at three ``cfg_clk`` phases passed on this database's netlist.
