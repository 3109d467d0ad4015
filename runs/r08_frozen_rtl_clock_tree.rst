R08: the frozen RTL through the clock tree
==========================================

R08 takes the frozen RTL (commit 6f5a3e9: 140,770 cells, 27,126 flops, 132 clock gates) through
placement, scan stitching, the clock tree and both repair stages, in a build of its own. Its
first tree (flow of commit 59bf33c) was far worse than R07's on the larger RTL:

.. code-block:: text

   Clock core_clk
    334.28         network latency u_tracking.u_state_a.u_macro/rclk
           954.55 network latency u_acquisition.u_power.p1_magnitude[0][24]$_SDFF_PP0_/CLK
   SLACK core_clk   worst     -242.7 ps  total negative     -53205.6 ps
   HOLD core_clk   worst     -116.3 ps  total negative     -49418.3 ps

The SRAM taps had counted two buffer levels above the nearest register leaf. On this tree the
nearest leaf of three SRAM pins was a buffer right below the root, so the count went past the
root buffer and put the pins on the ``core_clk`` port net. The port's ``BUFx2`` then drove the
root buffer and three SRAM pins across the die, and the port alone took 209 ps:

.. code-block:: text

   net core_clk iterms 4
     u_tracking.u_state_b.u_macro rclk
     u_tracking.u_state_b.u_macro wclk
     u_code_memory.g_macro\[3\].u_sram.u_macro clk
     core_clk_root A

The taps now pick the tree net whose arrival is nearest to 60 ps before the registers around
the macro, and never the root or port net (commit abc6e92). A tree built without insertion
delays (``-no_insertion_delay``) was tried on the same database and was worse (184 to 1,205 ps),
so the default stays.

.. list-table::
   :header-rows: 1

   * - Step
     - First tree
     - Taps by arrival
   * - core_clk arrival at registers (ps)
     - 334 to 955
     - 384 to 573
   * - setup WNS after the tree (ps)
     - -242.7
     - -97.7
   * - setup WNS after repair (ps)
     - not repaired
     - -18.4, TNS -0.08 ns
   * - hold after repair
     - not repaired
     - -67.0 ps, TNS -4.1 ns
   * - shift stage
     - not run
     - setup +3,533 ps, hold met
   * - cells and macros (um2)
     -
     - 37,479 after the shift stage

Every SRAM pin lands within 10 ps of its target, 28 to 64 um from the macro pin. Placed timing
with ideal clocks was -7.0 ps (TNS -0.13 ns) before the tree.

Hold repair stopped early: it found 15,161 endpoints, inserted 374 buffers and gave up with
RSZ-0064. The misses are chain links between flops on different branches, for example
``u_lanes.a_large[1][6]`` (clock at 249 ps, fast corner) into ``u_power.set_count[1]/SI``
(378 ps). The chains are ordered by location before the tree exists, and with 132 clock gates
neighbours often sit on different branches. The next pass must order the chains by leaf buffer
after the tree, or keep the gated branches closer to the free ones. Global and detailed routing
of this build were not run.
