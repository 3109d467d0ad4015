R05: placement with the FFT and acquisition fixes
=================================================

Commit 0452ce3 adds two RTL changes to R03: the FFT's span-8 twiddle product became fixed
multiples and a select (fd57cd2), and the acquisition issue decision and chip FIFO counts were
registered or precomputed (0452ce3). A run R04 with the FFT change alone was stopped after
synthesis, because the acquisition change came in and the machine was needed for R05.

.. list-table::
   :header-rows: 1

   * - Step
     - R03 WNS (ps)
     - R03 TNS (ns)
     - R05 WNS (ps)
     - R05 TNS (ns)
   * - after repair
     - -161.7
     - -2.9
     - +0.7
     - 0.0
   * - after detailed placement
     - -166.4
     - -3.3
     - -0.7
     - -0.0007

.. code-block:: text

   Number of cells:               169168
   FLOORPLAN cells 23544 um2, macros 13483 um2, core 314.98 x 210.06 um
   Design area 37581 um^2 57% utilization.
   SLACK fab_clk    worst      510.8 ps  total negative          0.0 ps
   SLACK core_clk   worst       -0.7 ps  total negative         -0.7 ps
   SLACK ref_clk    worst      543.5 ps  total negative          0.0 ps
   SLACK adc_clk    worst      810.2 ps  total negative          0.0 ps

One endpoint misses, by 0.7 ps, in the detector's strongest-cell compare:

.. code-block:: text

   Startpoint: u_acquisition.u_detector.tree_cell[1][12]$_DFF_P_
   Endpoint: u_acquisition.u_detector.best_set[11]$_SDFFE_PP0P_
      1    1.0   17.0   72.4  189.0 ^ _171965_/Y (MAJx2_ASAP7_75t_L)
      ...   seven MAJx2 stages of the power compare carry chain ...
     10   17.2   51.0   68.1  840.4 ^ _172017_/Y (BUFx6f_ASAP7_75t_R)
                             948.6   data arrival time
                             947.8   data required time
                              -0.7   slack (VIOLATED)

Placed timing at SS is therefore within the 5% that this stage asks for (-50 ps), and the
remaining path is a 16-bit compare feeding a wide load enable, which a registered compare
result would take off. Repair sized 319 cells and added 55 buffers, against 1,240 and 189 in
R02. Global placement still reverted to an earlier iteration (overflow 0.216). A trial global
route (``make congestion``) on R03's database printed nothing after its net warnings in 33
minutes and was stopped: ``core_clk`` (19,019 pins) and ``scan_en`` (27,333 pins) are still
unbuffered before the clock tree, so the routability of this floorplan is not known yet. The layout picture is
``doc/images/placed_r05.png``. Not run: clock tree, routing, hold and shift-mode timing.
