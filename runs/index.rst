Runs
====

Every run below stops after detailed placement. Slacks are core_clk setup at SS with 5% derates
and 30 ps uncertainty, on ideal clocks with placement parasitics. Hold, overflow from a trial
global route and DRC need stages that do not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 8 14 18 12 12 10 12 10 14

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - R01
     - before 013e538, 8 lanes
     - detailed placement
     - -688.7
     - -1557.3
     - not run
     - placer reverted, 0.204
     - not run
     - 45,819
   * - R02
     - 80a75b2, 4 lanes
     - detailed placement (second attempt)
     - -106.8
     - -11.1
     - not run
     - placer reverted, 0.217
     - not run
     - 37,963
   * - R03
     - 92a16ad
     - detailed placement
     - -166.4
     - -3.3
     - not run
     - placer reverted, 0.210
     - not run
     - 38,040

   * - R05
     - 0452ce3
     - detailed placement
     - -0.7
     - -0.0007
     - not run
     - placer reverted, 0.216
     - not run
     - 37,581

Area is the standard cells and macros after repair. The records are ``r01_place_8_lanes.rst``,
``r02_place_4_lanes.rst``, ``r03_place_timing_fixes.rst`` and ``r05_place_timing_met.rst``. R04
was stopped after synthesis (see R05).
