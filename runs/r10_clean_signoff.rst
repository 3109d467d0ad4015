R10: the frozen RTL from a clean checkout to sign-off
=====================================================

R10 is ``make signoff`` in a clean checkout of commit ff35382 with an empty build folder: eight
threads for the flow stages, fourteen for the detailed router and ``-j 8`` for sign-off. It
repeats run R09 with the north macros snapped onto the M4 tracks, which had stopped R09's
detailed router.

Flow
----

.. code-block:: text

   stage times (s): 1_synth 229, 2_floorplan 12, 6_pdn 89, 7_global_place 77, 8_repair 197,
   9_detail_place 196, 10_cts 112, 11_scan_stitch 6, 12_cts_repair 436, 13_shift_repair 139,
   14_global_route 1176

   MACRO u_acquisition.u_power.g_macro\[0\].u_power.u_macro R0 at 91.98 171.84
   MACRO u_tracking.u_state_a.u_macro MY at 185.54 171.84
   MACRO u_tracking.u_state_b.u_macro R0 at 213.90 171.84

   SCAN 8 chains, 27047 flops, 6 lockup latches, 8 tie cells removed, 8 port buffers added
   LINKS 2219 between leaf nets of 27039, 1330 leaf nets

   12_cts_repair: 5,022 + 3 hold buffers     SLACK core_clk worst -48.6 ps, TNS -2.28 ns
                                             HOLD core_clk worst -1.0 ps
   13_shift_repair: 265 hold buffers         test_clk setup +3,481 ps, hold +9.8 ps
   14_global_route: 368 hold buffers, GRT overflow 0 / 0 / 0 at 23.60%
                                             SLACK core_clk worst -59.1 ps, TNS -2.98 ns
                                             HOLD met in every domain (+10.0 ps margin)

Placed timing with ideal clocks was -7.0 ps, as in R08 and R09. After the tree the worst path
is the ring buffer's age comparison (``u_sample_input.sample_count`` into ``u_ring.age_offset``),
which the tree costs about 118 ps of skew: its launch registers arrive at 537 ps, its capture
registers at 419 ps. R09, with four threads and the north macros 0.03 um higher, ended the same
stage at -16.6 ps on other endpoints (the power macro's write data) and global route at -8.7 ps.
Setup repair does not recover the skew, and the flow has no useful-skew step yet.

Detailed routing, GDS and views
-------------------------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5940.      (1st optimization iteration)
   [INFO DRT-0199]   Number of violations = 4245.
   [INFO DRT-0199]   Number of violations = 127.
   [INFO DRT-0199]   Number of violations = 0.         (4th)
   Total wire length = 1104283 um.
   Total number of vias = 1671636.
   [INFO DRT-0267] cpu time = 04:54:54, elapsed time = 00:24:15, memory = 23469.63 (MB), peak = 25990.31 (MB)
   gds: 334691 instances of 169 masters (fakeram_256x128, fakeregfile_128x64 black boxes), 1775665 vias of 18 kinds

   stage times (s): 15_detail_route 1761, final 27, final.gds 19, views: slow 126, fast 143,
   func SDC 39, shift SDC 21

The snapped north macros and the 20 um register file channels routed without a marker, where
R07 had left 1,623 at the 13 um channels. The routed picture is ``doc/images/routed_r10.png``
(``make routed-picture``).

Sign-off
--------

``signoff run signoff/gnss_baseband.toml -j 8`` inside ``make signoff``. Its verdict came out
FAIL for a reason of the project's own: the pending list of the checkout still held R07's rows
for parasitics, routing, LVS, DRC, power, IR and gate-level simulation, and each of these checks
now passes, which fails a check whose pending row has nothing under it. The misses themselves
were slack, electrical, clocks, rtl and record, which the list also held. The list was then
renewed from this run, and sign-off was run again on the same build (last section).

.. code-block:: text

   SIGNOFF FAIL gnss_baseband (not signed off): 16 passed; failed: gatesim, routing, power, ir, drc, lvs, parasitics;
   open: rtl, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  size, placement, structure, design, grid, crossings, equiv, coverage, bench, macros,
         corners, exceptions, constrained, sdc, mutants, goals
   N/A   rebuilt, frozen, lock (no lock folder beside this checkout), antenna (no rules), levels, faults
   OPEN  electrical   slew/func/SS: 88 pins over; worst u_acquisition.u_frontend.s1_threshold[12]$_DFF_P_/D 0.4513 ns (at most 0.32)
                      slew/func/TT and FF: 6 pins over; worst _206075_/A 0.3665 ns; the same in shift
   OPEN  slack        setup/func/SS: -0.041544 ns, u_sample_input.sample_count[18]$_SDFFE_PP0P_/QN to
                      u_acquisition.u_ring.age_offset[23]$_DFFE_PP_/D; 80 of 55952 endpoints miss, by 1.707 ns in all
                      hold/func/SS -0.005805 ns (5 endpoints), TT -0.004286 ns (5), FF -0.012691 ns (67, 0.4552 ns in all);
                      the same in shift
   OPEN  clocks       slew/func/TT: 71.735 ps (at most 60), u_adc_reset.out_sync_reg$_DFF_PN1_/CLK; 7 of 27132 pins over
   FAIL  parasitics, lvs, power, gatesim, ir, drc, routing: "nothing fails under the pending row: remove the row"
   OPEN  rtl          ports, outputs (67 of 67) and clocks (27,018 of 27,018) proved equal to the RTL;
                      registers: 3344 of 28201 registers' next states differ from the RTL (random cycles);
                      macros: 251 of 1689 macro inputs differ; 984 RTL and 472 netlist registers have no partner
   OPEN  record       runs/signoff.csv has no row for gnss_baseband
   power 101.1 mW on the run test=power, mode func, corner TT, 100% of 559,595 pins annotated;
         every clock at its signed-off period (adc_clk 15.274 ns, ref_clk 38.462 ns)
   IR    VDD worst 13.4 mV, 1.91%; VSS 13.1 mV, 1.87% (limit 3%), both at u_tracking.u_state_a
   gatesim  11 of 11 runs pass on the synthesized and on the final netlist, from three random
            starts and from all ones
   DRC   the deck ran on 131 of the die's 651 windows

Worst path of each mode, corner and check, from sign-off's ``setup.rpt`` and ``hold.rpt``:

.. code-block:: text

   func  SS setup slack    -41.5 ps  arrival  1442.8  required  1401.2  u_sample_input.sample_count[18]$_SDFFE_PP0P_ -> u_acquisition.u_ring.age_offset[23]$_DFFE_PP_
   func  SS hold  slack     -5.8 ps  arrival   457.9  required   463.7  u_loop_filter.s4_integrator[31]$_SDFF_PN1_ -> u_loop_filter.lfw_wdata[31]$_DFF_P_
   func  TT setup slack    241.8 ps  arrival  1060.2  required  1302.0  u_sample_input.sample_count[18]$_SDFFE_PP0P_ -> u_acquisition.u_ring.age_offset[21]$_DFFE_PP_
   func  TT hold  slack     -4.3 ps  arrival   337.1  required   341.4  u_loop_filter.s4_integrator[31]$_SDFF_PN1_ -> u_loop_filter.lfw_wdata[31]$_DFF_P_
   func  FF setup slack    327.6 ps  arrival   928.5  required  1256.1  u_acquisition.u_ring.g_macro[4].u_ring.u_macro -> u_acquisition.ring_data[23]$_DFF_P_
   func  FF hold  slack    -12.7 ps  arrival   281.3  required   293.9  u_loop_filter.code_step[5]$_SDFF_PN0_ -> u_loop_filter.s4_code_step[5]$_DFF_P_
   shift SS setup slack   3549.0 ps  arrival  6547.3  required 10096.2  core_rst_n -> u_acquisition.u_code.g_stream[1].u_stream.entry_remaining[0][2]$_DFFE_PP_
   shift SS hold  slack     -5.8 ps  arrival   457.9  required   463.7  u_loop_filter.s4_integrator[31]$_SDFF_PN1_ -> u_loop_filter.lfw_wdata[31]$_DFF_P_
   shift TT setup slack   3851.5 ps  arrival  6161.3  required 10012.8  core_rst_n -> u_acquisition.u_code.chunk_valid$_SDFF_PP0_
   shift TT hold  slack     -4.3 ps  arrival   337.1  required   341.4  u_loop_filter.s4_integrator[31]$_SDFF_PN1_ -> u_loop_filter.lfw_wdata[31]$_DFF_P_
   shift FF setup slack   4024.3 ps  arrival  5935.1  required  9959.4  core_rst_n -> u_acquisition.u_code.chunk_valid$_SDFF_PP0_
   shift FF hold  slack    -12.7 ps  arrival   281.3  required   293.9  u_loop_filter.code_step[5]$_SDFF_PN0_ -> u_loop_filter.s4_code_step[5]$_DFF_P_

Own checks
----------

``make measure`` on the final database (the clock report reads placement-style estimates, not
sign-off's extraction):

.. code-block:: text

   clock slow core_clk registers: 26223, skew 121.0 ps (target 80) MISS
   clock slow core_clk registers: insertion 407.3 to 528.3 ps (target 350) MISS
   clock slow core_clk SRAM offset: mean 9.0 ps, -20.4 to 37.3 ps over 15 pins (target 40 to 80) MISS
   clock slow adc_clk registers: 106, skew 44.3 ps (target 80) PASS
   clock slow adc_clk registers: insertion 138.8 to 183.1 ps (target 100) MISS
   clock fast core_clk registers: 26223, skew 102.8 ps (target 80) MISS
   clock typical core_clk registers: 26223, skew 103.8 ps (target 80) MISS
   hold share: total                      6345 cells      645.3 um2   2.78% of 23246.2 um2 (target under 10%) PASS
   vt share: SLVT          0 cells   0.00% of cells,   0.00% of cell area (limit 35% of cells) PASS
   utilization: 59.5% of 61996.9 um2 core, with 23388.2 um2 of standard cells and 13483.0 um2 in 12 macros (informative)
   xcheck: passed (6 outputs defined after each of five resets)
   SCAN SHIFT PASS: 8 chains, 3445 shift clocks, every bit out with its polarity after exactly its chain length
   shift exceptions: PASS, 3 exceptions, 27039 chain links, 27047 flops on chains

``make measure`` stopped at the failing clock report, so the other checks ran by hand with
``make -k`` on the same build; ``make signoff`` now calls ``make -k measure``.

Sign-off again on the same build
--------------------------------

The checkout was moved to commit 7d72bd4, which changed only the pending list, the documents and
the Makefile's call of the own checks (``make -k measure``), and ``make signoff`` ran again. Every
stage from synthesis to the views was up to date, so only sign-off and the own checks ran:

.. code-block:: text

   stage: build/gnss_baseband/15_detail_route.odb is up to date
   stage: build/gnss_baseband/final.gds is up to date
   PASS  lvs, parasitics, routing, drc, power, ir, gatesim (as in the first run, now without stale rows)
   OPEN  rtl          4 of 6 items passed, 2874 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN gnss_baseband (not signed off): 23 passed; open: rtl, slack, clocks, electrical, record;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every figure equals the first run's: setup -0.041544 ns, hold -0.012691 ns, 101.12 mW, 1.91%.

A third sign-off of the same build, ``signoff run signoff/gnss_baseband.toml -j 8 --record``, wrote
``runs/signoff.csv`` from these figures; its record check then passed, which failed that run only
on the stale pending row for the record, now removed:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row gnss_baseband:record: remove the row
   SIGNOFF FAIL gnss_baseband (not signed off): 23 passed; failed: record; open: rtl, slack, clocks, electrical
