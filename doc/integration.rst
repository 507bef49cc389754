Integration notes
=================

Safflower-ITS is delivered as a hard block for one quadrant, and the chip carries four
copies. The block is a rectangle twice as wide as it is tall, with its signal pins on all
four edges, a 25 x 25 um keep-out at its south-west corner for the quadrant's process
monitor and thermal diode, and its supply pins on M9. Signals and their protocols are
specified in the Interface specification, and the floorplan is derived in the
Implementation plan. Coordinates below are in um from the die's south-west corner of the
frozen outline, 267.84 x 133.92 um. The hand-off LEF and pin list give each pin's place.


Pins
----

Pins on the west and east edges are on M4 and pins on the north and south edges on M5.
Each interface occupies one range of its edge, and its pins are spread evenly over it in
the order below, with bit 0 of a bus first. Each pin is 24 nm wide, 84 nm deep and on a
routing track.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Edge
     - Range (pin centres)
     - Pins in order
   * - West
     - y 27.85 to 83.20, south to north
     - ``msg_valid``, ``msg_ready``, ``msg_device_id[15:0]``, ``msg_event_id[15:0]``
   * - North
     - x 34.48 to 88.24, west to east
     - ``m_axi_arvalid``, ``m_axi_arready``, ``m_axi_arid[5:0]``, ``m_axi_araddr[47:0]``,
       ``m_axi_arlen[7:0]``, ``m_axi_arsize[2:0]``, ``m_axi_arburst[1:0]``,
       ``m_axi_arcache[3:0]``, ``m_axi_arprot[2:0]``, ``m_axi_rvalid``, ``m_axi_rready``,
       ``m_axi_rid[5:0]``, ``m_axi_rresp[1:0]``, ``m_axi_rlast``, ``m_axi_rdata[127:0]``
   * - East
     - y 121.74 to 12.20, north to south
     - ``dlv_credit[0]`` to ``dlv_credit[15]``, ``dlv_valid``, ``dlv_ready``,
       ``dlv_core[4:0]``, ``dlv_intid[10:0]``, ``dlv_credit[16]`` to ``dlv_credit[31]``.
       The credits of cores 0 to 15 lie in the north half, beside banks 0 and 1, and those
       of cores 16 to 31 in the south half.
   * - South
     - x 37.60 to 76.52, west to east
     - ``cfg_clk``, ``cfg_rst_n``, ``csr_req``, ``csr_write``, ``csr_addr[7:0]``,
       ``csr_wdata[31:0]``, ``csr_ack``, ``csr_rdata[31:0]``
   * - South
     - x 78.06 to 95.20, west to east
     - ``scan_en``, ``scan_in[15:0]``, ``clk``, ``rst_n``, ``scan_out[15:0]``

The edges carry 34 (west), 215 (north), 50 (east) and 112 (south) pins. No pin lies along
the keep-out. The north range is narrow because it sits over the walker, which takes every
AXI signal, and the quadrant's AXI interconnect should reach it from the north.


Keep-out
--------

.. code-block:: text

   y 131 +-----------------------------------------------------------------+
         | DTC |strip| walker |MB| TC0 TC1 TC2 TC3 |  banks 0, 1  |      |
         |     |     |        |  |   (north row)   |  (north row) | dlv  |
    msg  |                                                          | pins |
    pins |   logic band: compares, collection, tracker, scanner     | east |
         |                                                          |      |
         |     |Q|            |  TC4 TC5 TC6 TC7   |  banks 2, 3  |      |
    y 25 +-----+ |            |   (south row)     |  (south row) |      |
         | KO  | |                                                     |
    y 0  +-----+-+--csr pins--+-scan, clk-+-------------------------------+
         x 0   x 25                                                  x 262

The keep-out (KO) is the square from (0, 0) to (25, 25). Inside it the block has no cell,
no macro, no rail and no wire or pin on M1 to M4, and the hand-off LEF has no obstruction
on those layers there, so the quadrant can place the monitor and the diode in it and wire
them on M1 to M4 from the west or south edge. Block signals and power straps on M5 and above
may cross it. Q is the message queue macro, MB the miss buffer and DTC the device-table
cache.


Clocks
------

``clk`` (850 MHz) and ``cfg_clk`` (100 MHz) are independent and asynchronous, and the
quadrant drives each to its south-edge pin. The block has no generated or divided clock
and forwards no clock. The port budgets of the Interface specification count from the mean
clock arrival at the block's port registers, so the quadrant balances its own registers
on each interface against that arrival. The insertion delay from each clock pin to the
registers is given in the Liberty view. In scan shift the quadrant runs both clocks at
100 MHz on the same pins and drives ``scan_en`` high. The 16 chains connect to the
quadrant's test controller, and chain 15 belongs with the ``cfg_clk`` chains.

The flow's clock tree synthesis gives the root and trunk nets a non-default rule, twice the
LEF's spacing (36 nm on M1 to M3, 48 nm on M4 and M5, 64 nm on M6 and M7), and leaves the
leaf nets without it. Release 1.0's block as rebuilt in run 024 has 269 such rules on its
548 root and trunk nets and none on its 1,374 leaf nets. A geometry count on that final
database (each clock shape against the nearest metal of another net, not the router's
checker) finds these clock shapes nearer a neighbour than the rule's spacing:

.. list-table::
   :header-rows: 1

   * - Layer
     - Clock shapes
     - Nearer than the rule
     - Of them on nets with the rule
     - Nearest neighbours
   * - M1, M2
     - 15,222 and 62,412
     - 14,155 and 53,804
     - 840 and 2,749
     - cell pins, rails and cell obstructions beside the flops' clock pins
   * - M3
     - 53,773
     - 32,710
     - 4
     - signal wires
   * - M4, M5
     - 19,904 and 6,273
     - 11,260 and 1,879
     - 0
     - signal wires
   * - M6, M7
     - 756 and 168
     - 232 and 34
     - 0
     - signal wires

None is nearer than the LEF's spacing. On M1 and M2 the near shapes are the pin connections
of nets with and without the rule, and on M3 to M7 all but four belong to leaf nets.


Resets
------

Both resets are asynchronous, active low and held for at least 60 ns. The quadrant drives
``rst_n`` from the same source as the resets of the following blocks.

- The AXI interconnect is reset whenever ``rst_n`` is low, for at least as long. No beat
  for a read accepted before the reset may reach the block after it. The interconnect may
  be released at any time, because the block holds each read address until
  ``m_axi_arready``.
- Every core's delivery receiver is reset with ``rst_n``. While in reset it holds its
  ``dlv_credit`` bit low and takes no interrupt, and after the reset it holds no interrupt
  and owes no credit.
- The register requester is reset with ``cfg_rst_n``, so that no request stays raised
  across that reset.


Supply
------

VDD and VSS are M9 straps, 1.6 um wide at a pitch of 21.6 um for each net, which are the
block's supply pins. The quadrant feeds every M9 strap of each net at two points, at one
quarter and three quarters of the block's height (y 33.48 and y 100.44), through its bumps
or its upper grid. That gives 13 straps and 26 feed points a net. The sign-off
configuration lists the same points, and their coordinates are confirmed from the routed
database. The block's static drop limit is 3% of the supply from these points down, and
the drop in the quadrant's grid above them is the quadrant's share of the chip's budget.

On release 1.1's block (run 028), sign-off's workload gives 33.5 mW at SS with the macros at
the specified 1.8 and 0.6 mW (22.2 mW of it in the macros), and ``make ir-assumed`` gives a
drop of 2.85% on VDD and 2.56% on VSS. The drop is highest at the south row, 2.85% at the
bank 3 macros, 2.74% at bank 2 and 2.66% at the south translation macros, and at most 2.37%
elsewhere (the run record gives every region). These are estimates, since the macros' views
are typical only. The quadrant's grid must keep its own drop within the chip's budget above
the block's, since the two add.


Hand-off views
--------------

``make handoff`` writes the views for chip integration from the final database
(``build/flow/final/safflower_its.odb``) into ``build/handoff/``, reads each of them back,
and fails on any error. The views are not committed. ``HANDOFF_DB`` names another
database for a trial hand-off, and ``HANDOFF_SPEF`` and ``HANDOFF_GDS`` then name its
parasitics and layout. Without them those two views are missing and the target fails.

.. list-table::
   :header-rows: 1
   :widths: 13 24 31 32

   * - View
     - File
     - How it is made
     - Read back against
   * - GDS
     - ``safflower_its.gds``
     - Copy of the final stream. The fakeram macros have no layout in the kit, so their
       cells in it are empty.
     - Header and end-of-library records and size of the source, then
       ``flow/scripts/handoff_gds.py`` in KLayout with the kit's layer map: one top cell,
       extent and DIEAREA equal to the outline, every cell of the netlist with supplies
       placed as often as there and nothing else but vias, a layout for every standard
       cell, each pin's label at its center over a pin shape, and no shape below M5
       inside the keep-out.
   * - LEF
     - ``safflower_its.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with the keep-out cut out of every
       layer below M5.
     - ``read_lef`` in a fresh session, class BLOCK, pins, keep-out file.
   * - Liberty
     - ``safflower_its_func_SS_early.lib`` and ``safflower_its_func_SS_late.lib``, the
       same for TT and FF, and ``safflower_its_shift_SS_early.lib`` and so on for
       ``shift``
     - The block's derated port timing under the probe constraints, in the pins of
       ``write_timing_model``, one session per mode and corner for both views.
     - ``read_liberty``, signal pins equal to the LEF's, supply pins, timing arcs, clock
       insertion delay below the clock's period in the SDC, the same number of arcs in
       the early and the late view, and in ``shift`` an arc at every scan port.
   * - Netlist
     - ``safflower_its.v``
     - ``write_verilog`` without taps and fillers.
     - Linked against the SS cell and macro Liberty views, ports equal to the LEF's.
   * - Netlist with supplies
     - ``safflower_its_power.v``
     - ``write_verilog -include_pwr_gnd``, every cell.
     - Linked as above, taps and fillers against their LEF views.
   * - SPEF
     - ``safflower_its.spef``
     - Copy of the final extraction.
     - ``read_spef`` on the linked power-free netlist.
   * - SDC
     - ``func.sdc``, ``shift.sdc``
     - ``write_sdc`` after each mode's constraints are read on the final database with
       its SPEF at TT.
     - ``read_sdc`` on the linked netlists, ``func`` on the first and ``shift`` on the
       one with supplies.
   * - Pin list
     - ``safflower_its_pins.csv``
     - From the block's terminals in the database.
     - Pin shapes of the LEF, edge and order.
   * - Keep-out
     - ``safflower_its_keepout.txt``
     - From the hard placement blockage and the routing blockages at the south-west
       corner, with what the block has inside it.
     - Obstructions and pins of the LEF.

A warning counts as an error in every read, apart from two that the kit causes. The taps and
fillers have no Liberty view, and the fakeram Liberty views have no supply pins.

Each pair of timing views is written in its own session with only that corner's Liberty views
loaded, because a session with several corners puts the slow corner's clock-to-output into the
fast views, where it hides hold misses. The macros have a typical view only, so every corner
uses the same macro file, and arcs through a macro are estimates at SS and FF. The views are
timed under the probe constraints of ``flow/scripts/handoff_probe.sdc``, which take each
mode's clocks, case analysis, loads and port exceptions but no driving cell, since a driving
cell's delay from the clock pin would be counted into every arc. In ``func`` the scan ports
are false paths and ``scan_en`` is held low, so the scan ports carry no arcs. In ``shift``
``scan_en`` is left free, because OpenSTA passes no clock edge through a clock gate whose
test enable is held at 1, and 13 scan ports at chains that start or end behind a gate would
have no arc. The ``shift`` views therefore also carry the functional arcs, and the top holds
``scan_en`` itself. Clocks are propagated, and the clock pins carry the derated insertion
delay to the earliest and the latest register. Parasitics come from the final SPEF, or from
placement estimates in a trial hand-off without one. The kit's extraction rules have one
corner, so one SPEF serves all three corners. The writer gives VDD and VSS as signal inputs,
and they are changed into supply pins at the corner's voltage.

The LEF obstructs every layer that the block uses over its whole outline. Below M5 the
keep-out is left free on every layer, implants and cuts included, so the quadrant can place
and wire the monitor and the diode there.

The project's SDC files take each port budget from the mean clock arrival at the registers,
through a procedure of the sign-off command. The hand-off SDC files hold the result, so they
need no other script. Each budget names the register clock pin nearest the mean arrival at
TT as its ``-reference_pin``, and every number is in ps and fF. The reason for each timing
exception is given in the project's own files (``flow/constraints/``).

The pin list has one row per signal pin, in order along each edge. Coordinates are the
center of the pin shape in um from the block's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Column
     - Contents
   * - ``edge``
     - ``west``, ``north``, ``east`` or ``south``
   * - ``order``
     - Position along the edge from 1, south to north on the west edge, north to south on
       the east edge and west to east on the north and south edges
   * - ``pin``
     - Port name, with the bit of a bus in brackets
   * - ``direction``
     - ``input`` or ``output``
   * - ``layer``
     - Layer of the pin shape
   * - ``x``, ``y``
     - Center of the pin shape

The keep-out file holds one line per keyword, with coordinates in um, after two comment
lines that name the database.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Keyword
     - Contents
   * - ``block``
     - Outline of the block
   * - ``keepout``
     - The keep-out rectangle
   * - ``placement_blockage``
     - Always ``hard``, so no cell or macro is placed inside
   * - ``routing_blockage``
     - Layers blocked for the block's router over the keep-out
   * - ``free_layers``
     - Layers that the LEF leaves free over the keep-out
   * - ``block_cells``, ``block_pins``
     - Cells and pins of the block inside the keep-out
   * - ``block_supply_shapes_below_M5``, ``block_signal_nets_below_M5``
     - Supply shapes and signal nets of the block below M5 inside the keep-out

The last four counts are found in the database. Each must be zero, or the LEF is not
written and the target fails.

``make handoff`` also runs the check once on the planted faults of
``tests/cases/handoff_faults.tcl``, which are a Liberty view cut off halfway, a 5 ns clock
tree in another, an M3 obstruction in the keep-out, a cell that no library has and two pins
swapped in the list. The GDS check runs once more on the planted faults of
``tests/cases/handoff_gds_faults.py``, made on the layout in memory: a pending-bank macro
deleted, a pin label moved by 1 um, an M2 box and a tap cell in the keep-out, and an M9 box
outside the outline. The target fails unless every one is reported.

KLayout's DEF reader writes the hard placement blockage over the keep-out as one box on a
layer that the kit's map does not name (31/0 in the streams of runs 014 and 015); the GDS check allows
that one box and no other shape there. The fakeram cells in the stream are empty, since the
kit has no layout for them.

Apart from the clock insertion delay and the arcs at the scan ports, the check doesn't read
the values in the models. How closely they follow the block is measured instead, below. The
figures measured on the routed database, and whether it has passed sign-off, are in the README.


Accuracy of the timing models
-----------------------------

The Liberty views are written from the block's own timing. ``write_timing_model`` takes no
derate and writes one delay table for each output, so its models were optimistic against
the block by up to 71.2 ps for hold at the outputs at SS, 40.2 ps for hold at the outputs at
FF and 35.8 ps for setup at the inputs at SS (release 1.0's block, run 015's database). Its
file therefore gives only the pins, their capacitance, the load index and the clock pins,
and every arc of a data pin is replaced.

Each data port is timed on the block with the corner's cell views, the final SPEF and the
derates of the mode's SDC (5% on cells and nets, 10% on the macros), under the probe
constraints, one clock at a time with every data port at delay 0 from it. An input's setup
time is the clock period less its setup slack, and its hold time is its hold slack negated.
An output's delay is the period less its setup slack in the late view and its hold slack in
the early view. The inputs are timed at transitions of 0 to 320 ps at the pin, the outputs at
the seven loads of the template from 1.44 to 92.16 fF, and every port again at transitions of
0 to 320 ps at its clock pin, whose change of slack is added to each row of the table. Every
sweep is also timed halfway between its points, and a table is moved up, or down for the early
delays, until its interpolation is a bound there as well. Both views carry the same setup and
hold times.

OpenSTA's effective capacitance changes its model at some loads, so that the delay of an output
steps by about 3 ps between two loads (``m_axi_arid[1]`` at FF between 60 and 65 fF). A sample
interval whose slope stands out from both of its neighbours' is taken to hold such a step, and
the table is moved by the step's size as well. OpenSTA also keeps each reduced output net with
the load that it was first reduced with and does not see a smaller load set later, so the SPEF
is read again for every load of the sweep. Output pins carry no capacitance, because each table
holds the load at the port with the block's own wire inside it.

The two views of a mode and corner are loaded together, for example:

.. code-block:: tcl

   read_liberty -min safflower_its_func_FF_early.lib
   read_liberty -max safflower_its_func_FF_late.lib

The late view alone gives optimistic hold at the outputs, and the early view alone optimistic
setup. The views contain the block's on-chip variation, so a chip-level derate on the block's
cell counts it a second time.

``make handoff-compare`` (part of ``make handoff``) checks the views of both modes at SS, TT and
FF against the block. The block is timed as above, and the views in a wrapper with the block's
ports under the same probe constraints, in four cases of transition at every input and clock
pin and load at every output: 0 ps and 10 fF (the probe's own), 30 ps and 10 fF, 200 ps and
10 fF, and 30 ps and 60 fF. Each load lies between the points of the load index, and 30 and
200 ps between those of the transition index. The target writes ``compare_func_SS.csv`` and so
on into ``build/handoff/``, one row for each data port, clock and case with the worst setup and
hold slack of both sides and their difference, views minus block, positive where the views are
optimistic. It fails and lists the port when a difference is above 0.5 ps, and when one side
times a port that the other doesn't. ``make handoff-faults`` plants faults for it: a port and a hold path dropped from the
block's side, and in ``tests/cases/handoff_compare_faults.tcl`` the late TT view read for the
shortest paths as well, as a single delay table would be, with the setup time of
``m_axi_arready`` 20 ps short. The target fails unless each is reported, and the planted views
are reported at 416 slacks, every output's hold in every case and the setup of
``m_axi_arready``.

The differences below are those of release 1.1's block, measured by ``make handoff`` in its
``make signoff`` (run 028) on the final database with its SPEF. Each cell gives the most
pessimistic difference and the median over every port, clock and case, in ps, as the target's
lines ``in every case`` print them.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode, corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - ``func``, SS
     - -0.55, median -0.06
     - -1.37, median -0.10
     - -6.51, median -0.30
     - -3.74, median -0.21
   * - ``func``, TT
     - -0.68, median -0.03
     - -1.17, median -0.05
     - -6.59, median -0.29
     - -3.72, median -0.18
   * - ``func``, FF
     - -0.66, median -0.07
     - -0.81, median -0.01
     - -6.63, median -0.30
     - -3.71, median -0.13
   * - ``shift``, SS
     - -0.55, median -0.07
     - -1.37, median -0.10
     - -6.51, median -0.30
     - -3.74, median -0.21
   * - ``shift``, TT
     - -0.68, median -0.03
     - -1.17, median -0.05
     - -6.59, median -0.30
     - -3.72, median -0.20
   * - ``shift``, FF
     - -0.66, median -0.07
     - -0.81, median -0.01
     - -6.63, median -0.30
     - -3.71, median -0.20

No difference is above 0.13 ps. At the load of 10 fF no port is more than 1.4 ps pessimistic.
The large figures at the outputs come from the case of 60 fF, at the ``m_axi_arid`` outputs (up
to 6.6 ps for setup at ``m_axi_arid[4]`` and 3.7 ps for hold at ``m_axi_arid[1]``), whose tables
were moved over a step of OpenSTA's effective capacitance. The tables were moved by up to 5.7 ps
up and 5.2 ps down in all. Release 1.0's block, without parity, gave up to 10.3 ps there
(``m_axi_arvalid``).

Outside their indexes, above 320 ps or 92.16 fF, the tables are extrapolated and not checked,
and a step of the effective capacitance that begins and ends between two samples is not seen.
The insertion delays at the clock pins are taken at an ideal clock transition, and no arc uses
them. The probe has no clock uncertainty, which the chip adds. Paths that start or end at a macro
rest on the typical-only macro views, so their figures at SS and FF are estimates.


Translation-cache parity
------------------------

The block contains the translation-cache parity of the Interface specification
(Translation-cache parity), and its ``ID`` register reads revision 0x03.

Release 1.0 (commit 31468eb, run 023) handed over the block without parity and, as a second
database, a parity ECO made on it, whose ``ID`` read revision 0x02. The ECO moved the
block's clock. On run 022's ECO database, which run 023 rebuilt byte for byte, every ``clk``
register was clocked 26 to 28 ps later at SS than in the block, and at SS the port slacks
fell against the block's by up to 42.8 ps in ``func`` (``m_axi_araddr[12]``, output setup)
and 125.0 ps in ``shift`` (``scan_out[7]``, output setup). The scripts and patches that
built the ECO stay in the tree outside the build and CI, and they run in a checkout of
commit 32b4d58 (``make eco-final`` there).
