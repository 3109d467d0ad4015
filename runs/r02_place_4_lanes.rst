R02: four lanes, Booth products and timing repair
=================================================

The netlist of commit 80a75b2's RTL with ``ACQ_LANES`` at 4 went through the flow with two
changes taken from R01: Booth encoding in synthesis and ``repair_timing`` after
``repair_design``. The first attempt stopped in detailed placement, and a second attempt on the
same netlist with a corrected row cut reached the end.

.. code-block:: text

   Number of cells:               173082
   FLOORPLAN cells 23849 um2, macros 13483 um2, core 316.22 x 210.87 um
   [ERROR DPL-0033] detailed placement checks failed.
   [WARNING DPL-0004] Placed in rows check failed (198).

Cause of the stop: at four lanes one power macro stands alone on the north edge with its pin
channel on its west side. The row segment west of it reached into the channel blockage, so its
end cap stood where no cell may go. The power grid stage now cuts every row back to the edges of
each hard blockage (commit after 92a16ad), and the second attempt legalised.

.. list-table::
   :header-rows: 1

   * - Step
     - core_clk WNS (ps)
     - core_clk TNS (ns)
     - Violating endpoints
   * - global placement, before repair
     - -2733
     - -2446
     - 5024
   * - first attempt, after repair
     - -204.6
     - -150.2
     - 2843
   * - second attempt, after detailed placement
     - -106.8
     - -11.1
     - 373

The two attempts differ only in rows near the lone macro, so the spread between -204.6 and
-106.8 ps shows how much placement noise the repair leaves at this size. The worst paths of the
first attempt were grouped by the unit of their endpoint:

.. code-block:: text

   u_acquisition.u_fft.g_group[*]          150   -204.6
   u_tracking.u_config                    1492   -172.1
   u_tracking                              325   -159.7
   u_acquisition.u_code.g_stream[*]        549   -120.7
   u_acquisition.u_ring                     80   -100.3
   u_acquisition.u_power.g_macro[*]         17    -97.2
   u_loop_filter.u_phase_cordic             15    -94.9

Most tracking endpoints were fed by the global slot counter through wide decodes, the FFT
twiddle registers fed every product of a group, and the loop filter's CORDIC shift and
multiplier operands sat behind buffer chains. These paths were fixed in the RTL (commit
92a16ad and the FFT change that follows it). Global placement again reverted to an earlier
iteration (overflow 0.217), and no trial global route was made. Not run: clock tree, routing,
hold and shift-mode timing.
