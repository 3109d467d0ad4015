R06: clock tree trials on the placed database
=============================================

These trials ran ``flow/cts.tcl`` and ``flow/cts_repair.tcl`` on copies of the R05-equivalent
placed database of commit de28120 (the R05 RTL and flow, scan flops swapped, chains not yet
stitched), at the slow corner with placement parasitics and clock wires at the M5 resistance.
They decided the root buffers, the SRAM taps and the sink clusters of the first full pass (R07).

The first trial let the tree start at the ``core_clk`` port and hung the SRAM pins on the port
net. The port is driven by a ``BUFx2``, and the net then reached 15 SRAM pins and the tree root
across the die, 460 fF in all. The root buffer's input took 1.37 ns and the clock arrived at
the registers between 0.86 and 2.99 ns:

.. code-block:: text

     17  460.7  169.8   86.3   96.8 ^ core_clk_root/Y (BUFx12f_ASAP7_75t_L)
      2    8.6  135.2 1371.6 1468.4 ^ clkbuf_0_core_clk_tree/Y (BUFx16f_ASAP7_75t_L)

We put one ``BUFx12f`` under each clock pin and started the tree from its output. The search
for the SRAM taps then found no leaf, because the builder names its balancing buffers
``delaybuf_*``, and the search followed only ``clkbuf_*``. It now follows any ``BUFx*`` cell.

.. list-table::
   :header-rows: 1

   * - Trial
     - Sinks per leaf, diameter
     - core_clk arrival (ps)
     - Setup WNS (ps)
     - Hold TNS (ns)
   * - SRAMs on the port net
     - 20, 60 um
     - 858 to 2,989
     - -1,215
     - -10,290
   * - root buffers, SRAM taps found
     - 20, 60 um
     - 412 to 688
     - -91
     - -6.6
   * - root buffers, larger clusters
     - 40, 80 um
     - 392 to 650
     - -99
     - -3.4

With 40 sinks a leaf the register tree needs 476 leaf buffers instead of 952, and 95% of the
registers arrive between 500 and 575 ps. The tails come from the clock gate branches (FFT corner
turn rows up to 650 ps) and a few registers far from their cluster. Repair after the tree
(20-sink trial) reached -20.7 ps of setup on two endpoints and met hold at both corners with
2,512 hold buffers, 0.7% of the area.

The full pass takes 40 sinks within 80 um, and the SRAM pins two levels above the nearest leaf,
because one level gave them only about 25 ps of lead on the bulk of the registers, against the
60 ps of the plan. Insertion stays above the 350 ps target in every trial. What is not measured
here: the trees after routing, the TT corner, and the SRAM lead after the change to two levels.
