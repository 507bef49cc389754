Runs
====

Each row is one run of the flow at the commit named, on 6 threads. Timing is at SS (0.63 V, 100 C) with 5%
derates, 10% on the typical-only SRAM views and 35 ps of setup uncertainty, so every slack that crosses a
macro is an estimate. Placement figures use ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - a8f4e11 to bc00bdc
     - synthesis
     -
     -
     -
     -
     -
     - 7,412
     - :doc:`001_tracker_depth`
   * - 002
     - bc00bdc
     - detailed placement
     - +53.9
     - 0
     - +28.3 (SS only)
     - not routed
     - not routed
     - 8,638 (18,442 with macros)
     - :doc:`002_trial_placement`
