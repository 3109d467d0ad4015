R09: the frozen RTL from a clean checkout, stopped in detailed routing
=====================================================================

R09 is ``make signoff`` in a clean checkout of commit 18821be with an empty build folder, four
threads for the flow stages and twelve for the detailed router. It was the first full pass on the
frozen RTL (commit 6f5a3e9), and it stopped in detailed routing (below). Before it, the flow
changed at four causes found in runs R07 and R08:

- Scan chains are stitched after the clock tree (stage 11), leaf net by leaf net, instead of by
  location before it. R08's hold repair had stopped at -67 ps on 15,161 endpoints, because
  neighbouring flops sat on different clock-gate branches.
- ``test_mode``, constant in both modes and never buffered by repair (824 ps of slew in R07),
  gets the placed fanout tree of ``scan_en``.
- Each SRAM gets a clock buffer beside its pins. The taps lie up to 60 um away, and their wire
  gave up to 181 ps of clock slew at TT (limit 60 ps). Leaves hold at most 30 registers within
  60 um, where 41 within 80 um had given 100 ps.
- The register file channels are 20 um wide; R07's router left 1,623 markers at the facing pin
  columns of the 13 um channels.

The clock tree repair also runs setup and hold a second time after legalisation. The first
round met both, but legalisation moved its 3,663 hold buffers out of the SRAM pin channels and
left -42.7 ps of setup at the ring macros' address pins.

A trial build of the same commit in the development folder gave the same figures through stage
13, to the tenth of a picosecond, so the flow repeats at a fixed thread count.

Clock tree and repair
---------------------

.. code-block:: text

   SCAN 8 chains, 27047 flops, 6 lockup latches, 8 tie cells removed, 8 port buffers added
   LINKS 2206 between leaf nets of 27039, 1330 leaf nets

   12_cts_repair, first round:
   [INFO RSZ-0046] Found 5787 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3663 hold buffers.
   second round:
   [INFO RSZ-0094] Found 9 endpoints with setup violations.
   [INFO RSZ-0046] Found 15 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 14 hold buffers.
   SLACK core_clk   worst      -16.6 ps  total negative       -129.1 ps
   HOLD core_clk   worst       -9.6 ps  total negative        -28.8 ps

   13_shift_repair:
   SCAN ENABLE scan_en: 2185 buffers in 4 levels
   SCAN ENABLE test_mode: 1 buffers in 1 levels
   SLACK test_clk   worst     3500.1 ps  total negative          0.0 ps
   HOLD test_clk   worst       10.0 ps  total negative          0.0 ps

Against R08, hold after repair went from -67.0 ps (TNS -4.1 ns) to -9.6 ps (TNS -28.8 ps) on
four endpoints. The worst, ``u_ring.age[3][6]`` into ``u_ring.pair_age[1][6]/D`` at the fast
corner, is a functional path with 72 ps between launch (257.6 ps) and capture (329.1 ps) clock.
Hold repair reports it fixed (final WNS +10.0 ps) and legalisation undoes it, in both rounds.

``make check-clock`` on the stage 13 database (placement parasitics):

.. code-block:: text

   clock slow core_clk registers: 26223, skew 96.4 ps (target 80) MISS
   clock slow core_clk registers: insertion 393.7 to 490.1 ps (target 350) MISS
   clock slow core_clk SRAM offset: mean 5.0 ps, -40.7 to 35.4 ps over 15 pins (target 40 to 80) MISS
   clock slow adc_clk registers: 106, skew 68.7 ps (target 80) PASS
   clock slow adc_clk registers: insertion 138.4 to 207.1 ps (target 100) MISS
   clock slow fab_clk registers: 654, skew 17.3 ps (target 80) PASS
   clock slow ref_clk registers: 143, skew 16.1 ps (target 80) PASS

Core skew fell from 141.9 ps (R08) to 96.4 ps and the longest insertion from 546 to 490 ps. The
SRAM lead fell from 22.7 ps to 5.0 ps: the new buffer beside each macro and its long input wire
take more than the 20 ps that the tap choice allows for (``CTS_SRAM_BUFFER_DELAY``).

Global route
------------

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          8049087       1896156           23.56%             0 /  0 /  0
   [INFO RSZ-0046] Found 814 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 540 hold buffers.
   SLACK core_clk   worst       -8.7 ps  total negative        -18.2 ps
   HOLD core_clk   worst       10.0 ps  total negative          0.0 ps

Global routing left no overflow, with 23.56% of the resources used. Setup on global-route
parasitics is -8.7 ps (TNS -18.2 ps) and hold meets the 10 ps margin in every domain.

Detailed route: stopped
-----------------------

.. code-block:: text

   Failed to find a path between pin u_tracking.u_state_a.u_macro/rdata_out[26] and source aps:
   ( 461 197 3 ) (Idx) / ( 195510 175692 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_tracking.file_a_read_data\[26\] in worker of routeBox ( 191520 175560 ) ( 195510 179550 ).
   Error: detail_route.tcl, 24 DRT-0255

Four pins of the channel-state register file ``u_state_a`` could not be reached, and the router
stops at the first such error. The north macros stood with their top on the core's north edge,
at y = 171.87 um. Their M4 pins sit 0.060 um plus a multiple of 0.048 um above the macro origin,
and the M4 tracks run at 0.012 um plus a multiple of 0.048 um, so every pin of the north
macros lay 0.030 um off its track. The south row stands at y = 2.16 um, a multiple of the pitch,
and its pins are on the tracks. R07's core, of another height, happened to place the north
macros differently.

Fix (commit ff35382): ``flow/macros.py`` snaps the origin of the north macros down onto
the M4 pitch (171.84 um) and fails if any macro signal pin on M4 is off a track; with the snap
taken out it fails on ``u_power.g_macro[0]/rdata_out[0]`` at 171.930 um, as it should. The
floorplan check accepts a north macro up to one M4 pitch below the core's edge.
