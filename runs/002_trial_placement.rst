002: trial placement of the full-size netlist
=============================================

The depth-32 netlist was taken from synthesis through detailed placement with the project's own stages
(``make flow-detail-place``, 6 threads, 8 minutes 23 seconds from an empty build at commit bc00bdc). Timing
below is at SS with ideal clocks and placement parasitics, read from ``build/flow/3_place.odb`` by
``report_checks`` after ``estimate_parasitics -placement``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 267.84 x 133.92 um
   * - Core
     - 265.68 x 131.76 um
   * - Utilization at floorplan
     - 51.86% (cells with scan flops 8,178.5 um2, taps 169.7 um2, macros 9,804.2 um2)
   * - Utilization after repair
     - 53% (18,442 um2 of cells and macros)
   * - Setup WNS, TNS (SS)
     - +53.9 ps, 0
   * - Hold WNS (SS, no hold repair yet)
     - +28.3 ps
   * - Translation-cache compare stage (edge 6) slack
     - +202.4 ps, against the 150 ps kept for the parity check
   * - Slew violators
     - 5, worst 18.8 ps over the 320 ps limit

The worst setup path is the delivery ready input, which goes from the pin straight to the load enable of the
bank output queue, as the port rules require::

    Startpoint: dlv_ready (input port clocked by clk)
    Endpoint: u_scanner.bank[0].u_scan.count[2]$_SDFF_PP0_
                          590.0  590.0 v input external delay
                               1050.1   data arrival time
                               1104.0   data required time
                                 53.9   slack (MET)

The translation-cache compare stage starts from the registered translation address and ends at the way
select, 909.7 ps of arrival, and keeps 202.4 ps. Global placement alone gave WNS -10 ps, which
``repair_design`` and ``repair_timing`` closed.

Not yet run at this stage: clock trees, hold repair at FF, routing and the parasitics they give, so the
figures are estimates that the clock tree and wires will move. Five slew violators remain after detailed
placement and are left to the repair after the clock tree. The layout picture in the README is of this
database.
