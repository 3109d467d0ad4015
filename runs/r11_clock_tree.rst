R11: own clock tree, SLVT tree cells and the RTL check fixes
============================================================

R11 is ``make signoff`` in a worktree of commit 9c83710 with an empty build folder, continued at
commit 9e9f8ee after detailed routing stopped at filler placement (below). Eight threads for the
flow stages, fourteen for the detailed router. It is the first layout of the RTL and synthesis
changes of ``runs/rtl_check.rst`` and of the scripted clock tree in the plan's clock section.

Cause
-----

R10's tree came from the stock tree builder with the SRAM pins taken off. Its clock gates formed
their own branches, which the builder balanced by padding the free branches with up to ten
``BUFx16f`` delay buffers, so the latest register sat at 528 ps and the spread was 121 ps at SS.
The gates themselves were ``ICGx1`` in RVT, 60 to 80 ps a stage with 100 to 120 ps of output slew.
R10's worst setup path, the ring age comparison, took 118 ps of that skew against it.

.. code-block:: text

   R10, core_clk path to u_tracking.fetch_code_rate_3[0] (SS, placement estimate)
     core_clk_root/Y (BUFx12f_ASAP7_75t_L)                     36.1
     clkbuf_0 .. clkbuf_2, delaybuf_43 .. delaybuf_29 (x13)   380.3
     u_tracking.g_gate[3].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R) 58.8  439.0
     clkbuf_0_u_tracking.cycle0_clk, clkbuf_2_2__f_...         515.5

Fix
---

- ``flow/clock_tree.py`` builds the tree: a leaf buffer (``BUFx12f``) or a clone of the register's
  clock gate (``ICGx4``) one stage above every register, at most 24 registers in a 40 um box per
  leaf, and a four-way top tree of equal depth over the leaf drivers. Every tree cell is SLVT.
- ``flow/cts.tcl`` balances the tree level by level with ``BUFx4f`` delay buffers, taps the SRAM
  pins as before, and legalises with at most 20 um across and 10 um up or down.
- Synthesis keeps LVT and RVT. SLVT is loaded from the floorplan on, for the tree and the repairs.
- The repair at global route keeps 20% of the slew and capacitance limits in hand.

Trial on R10's placement
------------------------

Before the run, the tree was built on R10's detailed placement (with the SL LEF read into a copy)
and measured with the own clock report on placement estimates.

.. list-table:: core_clk at SS, placement estimates
   :header-rows: 1

   * - Tree
     - Insertion (ps)
     - Skew (ps)
   * - R10, stock builder
     - 407 to 528
     - 121.0
   * - own tree, before balancing
     - 215 to 317
     - 101.8
   * - own tree, balanced (717 delay buffers)
     - 259 to 306
     - 46.8

Before balancing, the top tree gave 48 ps of the spread (arrivals at level 4 from 182 to 230 ps),
and the gates' stage, 10 ps slower than a leaf buffer's, most of the rest. A first balancing
pass that padded a node by one buffer whenever it was 12 ps early ran away, since one buffer
delays by more than 12 ps; the stage now adds one buffer per 16 ps of lateness.

Flow
----

.. code-block:: text

   stage times (s): 1_synth 290, 2_floorplan 16, 6_pdn 94, 7_global_place 84, 8_repair 134,
   9_detail_place 183, 10_tree 4, 10_cts 464, 11_scan_stitch 6, 12_cts_repair 637,
   13_shift_repair 181, 14_global_route 1230

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 309.150 207.630 ) um
   core_clk: 11686 sinks, 534 leaf buffers, 132 clock gates with 907 clones, 1573 leaf drivers,
             top tree of 5 levels (1 4 16 64 256 buffers)
   adc_clk: 106 sinks, 12 leaf buffers, top tree of 2 levels (1 4 buffers)
   fab_clk: 654 sinks, 33 leaf buffers, top tree of 3 levels (1 4 16 buffers)
   ref_clk: 143 sinks, 8 leaf buffers, top tree of 1 level (1 buffer)
   CTS balancing added 630 delay buffers
   CTS legalisation moved 7932 cells that were placed before the tree, at most 4.6 um (_147856_)

   SCAN 8 chains, 26961 flops, 6 lockup latches, 8 tie cells removed, 8 port buffers added
   LINKS 2372 between leaf nets of 26953, 1626 leaf nets

   12_cts_repair: 269 hold buffers           SLACK core_clk worst +2.7 ps
                                             HOLD core_clk worst +34.0 ps (margin 35)
   13_shift_repair: 174 hold buffers         test_clk setup +3,532 ps, hold +35.0 ps
   14_global_route: 190 hold buffers, GRT overflow 0 / 0 / 0 at 24.79%
                                             SLACK core_clk worst -0.8 ps, TNS -1.4 ps
                                             HOLD +34.5 ps or more in every domain

.. list-table:: R10 against R11 before detailed routing
   :header-rows: 1

   * - Figure
     - R10
     - R11
   * - core_clk insertion at SS after the tree (estimate)
     - 407 to 528 ps
     - 263 to 304 ps
   * - core_clk skew at SS after the tree (estimate)
     - 121.0 ps
     - 41.3 ps
   * - setup after the tree's repair
     - -48.6 ps, TNS -2.28 ns
     - +2.7 ps
   * - setup at global route
     - -59.1 ps, TNS -2.98 ns
     - -0.8 ps, TNS -1.4 ps
   * - hold buffers, tree repair to global route
     - 5,658
     - 633
   * - design area at global route
     - 36,871 um2 routed (59.5%)
     - 39,124 um2 (63%)

The first detailed route stopped at filler placement (``DPL-0050``, no fillers for the SLVTN
implant), because the fill list still came from the synthesis Vt list. Commit 91ee5d9 took the
flow's list, and 9e9f8ee passed it on the router's command line instead of exporting it, since an
exported list changed every stage's stamp and started the whole flow again.
