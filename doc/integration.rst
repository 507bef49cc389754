Integration notes
=================

Safflower-ITS is delivered as a hard block for one quadrant, and the chip carries four
copies. The block is a rectangle twice as wide as it is tall, with its signal pins on all
four edges, a 25 x 25 um keep-out at its south-west corner for the quadrant's process
monitor and thermal diode, and its supply pins on M9. Signals and their protocols are
specified in the Interface specification, and the floorplan is derived in the
Implementation plan. Coordinates below are in um from the die's south-west corner. They
were estimated for an outline of about 262 x 131 um, while the outline sized from the trial
netlist is 267.84 x 133.92 um. The hand-off LEF gives the final values.


Pins
----

Pins on the west and east edges are on M4 and pins on the north and south edges on M5.
Each interface occupies one range of its edge, and its pins follow the order below, with
bit 0 of a bus first.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Edge
     - Range (estimate)
     - Pins in order
   * - West
     - y 27 to 81, south to north
     - ``msg_valid``, ``msg_ready``, ``msg_device_id[15:0]``, ``msg_event_id[15:0]``
   * - North
     - x 34 to 83, west to east
     - ``m_axi_arvalid``, ``m_axi_arready``, ``m_axi_arid[5:0]``, ``m_axi_araddr[47:0]``,
       ``m_axi_arlen[7:0]``, ``m_axi_arsize[2:0]``, ``m_axi_arburst[1:0]``,
       ``m_axi_arcache[3:0]``, ``m_axi_arprot[2:0]``, ``m_axi_rvalid``, ``m_axi_rready``,
       ``m_axi_rid[5:0]``, ``m_axi_rresp[1:0]``, ``m_axi_rlast``, ``m_axi_rdata[127:0]``
   * - East
     - y 120 to 11, north to south
     - ``dlv_valid``, ``dlv_ready``, ``dlv_core[4:0]``, ``dlv_intid[10:0]``,
       ``dlv_credit[31:0]``. Credits of cores 0 to 15 lie in the north half, beside
       banks 0 and 1.
   * - South
     - x 37 to 73, west to east
     - ``cfg_clk``, ``cfg_rst_n``, ``csr_req``, ``csr_write``, ``csr_addr[7:0]``,
       ``csr_wdata[31:0]``, ``csr_ack``, ``csr_rdata[31:0]``
   * - South
     - x 74 to 90, west to east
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


Resets
------

Both resets are asynchronous, active low and held for at least 60 ns. The quadrant drives
``rst_n`` from the same source as the resets of the following blocks.

- The AXI interconnect is reset whenever ``rst_n`` is low, for at least as long, or
  drained of every read from the block before ``rst_n`` rises. No beat for a read accepted
  before the reset may reach the block after it. The interconnect may be released at any
  time, because the block holds each read address until ``m_axi_arready``.
- Every core's delivery receiver is reset with ``rst_n``. While in reset it holds its
  ``dlv_credit`` bit low and takes no interrupt, and after the reset it holds no interrupt
  and owes no credit.
- The register requester is reset with ``cfg_rst_n``, so that no request stays raised
  across that reset.


Supply
------

VDD and VSS are M9 straps, 1.6 um wide at a pitch of 21.6 um for each net, which are the
block's supply pins. The quadrant feeds every M9 strap of each net at two points, at one
quarter and three quarters of the block's height (about y 33 and y 98), through its bumps
or its upper grid. That gives about 12 straps and 24 feed points a net. The sign-off
configuration lists the same points, and their coordinates are confirmed from the routed
database. The block's static drop limit is 3% of the supply from these points down, and
the drop in the quadrant's grid above them is the quadrant's share of the chip's budget.
The block's estimated power is about 47 mW at SS.


Hand-off views
--------------

``make views`` writes every view from the routed database, each from one corner in its own
session, with no driving cell on the clock ports.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - Contents
   * - GDS
     - ``safflower_its.gds``
     - Layout of the block, with the macro layouts merged.
   * - LEF
     - ``safflower_its.lef``
     - Abstract: outline, pins, M9 supply pins, obstructions, and the keep-out free on M1
       to M4.
   * - Liberty
     - ``safflower_its_SS.lib``, ``safflower_its_FF.lib``, ``safflower_its_TT.lib``
     - Timing model of each corner.
   * - Netlist
     - ``safflower_its.v``
     - Final netlist, with scan chains stitched and macros as instances.
   * - SPEF
     - ``safflower_its_SS.spef``, ``safflower_its_FF.spef``
     - Extracted parasitics of the slow and fast corners.
   * - SDC
     - ``func.sdc``, ``shift.sdc``
     - Constraints of the functional and scan shift modes.

The views are written under ``build/views/`` and are not committed. The figures measured
on the routed database, and whether it has passed sign-off, are in the README.
