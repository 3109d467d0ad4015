R03: placement after the first RTL timing fixes
===============================================

Commit 92a16ad's RTL (tracking, acquisition and loop filter fixes from R02's paths, FFT not yet
changed) went through the flow unchanged from R02's second attempt.

.. list-table::
   :header-rows: 1

   * - Step
     - core_clk WNS (ps)
     - core_clk TNS (ns)
     - Violating endpoints
   * - R02, after detailed placement
     - -106.8
     - -11.1
     - 373
   * - R03, after repair
     - -161.7
     - -2.9
     - 98
   * - R03, after detailed placement
     - -166.4
     - -3.3
     -

Violating endpoints after repair, by the unit of their endpoint:

.. code-block:: text

   u_acquisition.u_code                  4   -161.7
   u_acquisition.u_fft.g_group[*]       71    -89.5
   u_acquisition.u_ring                  5    -58.8
   u_acquisition.u_detector              1    -45.6
   u_acquisition                         5    -29.1
   u_acquisition.u_code.g_stream[*]     11    -11.4
   u_loop_filter.u_square                1     -5.4

The tracking engine and the loop filter are now clean apart from one multiplier bit, and the
total negative slack fell from 150 ns (R02's first attempt) to 3 ns. The worst path now runs from
the ring word register through the search control's issue decision into the chip FIFO's free
count of the acquisition code generator:

.. code-block:: text

   Startpoint: u_acquisition.ring_word[0]$_SDFFE_PP0P_
   Endpoint: u_acquisition.u_code.fifo_free[6]$_SDFF_PP1_
      2   17.5  100.5   86.6  226.9 v _205948_/Y (OR4x2_ASAP7_75t_L)
      3   30.2   22.8   71.7  298.6 v wire758/Y (BUFx12f_ASAP7_75t_L)
      1    1.2   20.4  118.8  417.4 v _205949_/Y (OR2x2_ASAP7_75t_L)
      ...
                             1099.9   data arrival time
                              933.6   data required time
                             -166.4   slack (VIOLATED)

The FFT group endpoints are the span-8 twiddle products that commit fd57cd2 replaces, and the
code generator's free count is being reworked next. The layout picture of this run is
``doc/images/placed_r03.png``. Not run: clock tree, routing, hold and shift-mode timing.
