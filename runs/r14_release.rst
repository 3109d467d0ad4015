R14: release 1.0, make signoff from a clean checkout
====================================================

R14 is the release run of ``gnss_baseband`` 1.0. It ran on commit 9954b39.
A clean clone of that commit, with an empty build folder, ran::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

``--release`` runs every check and applies the release bars, under which nothing may be open;
the pending list is empty. The clone sat beside the specification's lock, so sign-off's lock
check compared the locked limits itself (it was N/A in R12b's worktree). Apart from drawing the
layout picture from its final database, the machine ran nothing else during the run. It started
at 12:39 UTC and ended at 16:09 UTC, after 12,594 s, with exit status 0.

Verdict: **SIGNOFF PASS**, from the run's log::

    SIGNOFF PASS gnss_baseband: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against R12b, two more checks ran and passed. The lock check found the project's copy of the
locked limits unchanged. The record check found R14's figures within the tolerances of
``runs/signoff.csv``, which R12b's ``--record`` run wrote. Every own check of ``make signoff``
passed, and each rejection case failed on its bad input as it should.

Flow
----

Stage times in seconds (``logs/stage_times.txt``):

.. code-block:: text

    1_synth.v                       298
    2_floorplan.odb                  14
    3_scan.odb                        2
    4_macros.odb                      2
    5_pins.odb                        1
    6_pdn.odb                        93
    7_global_place.odb               82
    8_repair.odb                    165
    9_detail_place.odb              208
    10_tree.odb                       4
    10_cts.odb                      472
    11_scan_stitch.odb                7
    12_cts_repair.odb               432
    13_shift_repair.odb             157
    14_global_route.odb            1211
    15_detail_route.odb            2089
    16_eco.odb                     2288
    17_vt_swap.odb                  129
    final.odb                        20
    final.gds                        23
    gnss_baseband.lef                16
    gnss_baseband_slow.lib          137
    gnss_baseband_typical.lib       131

Every stage up to detailed routing gave the same database as R12's stage, byte for byte. The one
exception is ``12_cts_repair.odb``, whose digest differs. The next stage's database,
``13_shift_repair.odb``, is again identical, as are ``14_global_route.odb`` and
``15_detail_route.odb``. The detailed route ended with 0 violations after eight iterations,
the same sequence as R12's (45,542, 6,351, 4,567, 243, 86, 10, 6, 6, 0), with a peak of 26.4 GB.
Those stages took about 35% longer than R12's (global route 1,211 s against 792 s, detailed
route 2,089 s against 1,524 s).

The timing ECO (``16_eco``) made the same changes as E04 on R12's copy
(``runs/e04_eco_r12.rst``), and its database is byte for byte E04's. Its first route attempt
stopped with DRT-1231 on ``u_acquisition.u_frontend.word_data[61]$_DFF_P_/SE``, and the second,
with that pin's scan-enable net cleared, went 1,389, 31, 13, 1, 1, 0 violations. From
``reports/16_eco.txt``:

.. code-block:: text

    cells added                  80
    cells resized                2
    cells moved                  0
    cells with new connections   266
    cells removed                0
    nets to route                131
      on no changed cell         0
    detailed route seconds       1686
    detailed route attempts      2
    nets cleared after DRT-1231  1
    route violations             0
    unrouted nets                0

    corner check  WNS before   TNS before endpoints  WNS after    TNS after endpoints
    SS     setup        11.4          0.0         0       11.3          0.0         0
    SS     hold         30.9          0.0         0       30.9          0.0         0
    TT     setup       249.5          0.0         0      249.6          0.0         0
    TT     hold         18.7          0.0         0       18.7          0.0         0
    FF     setup       365.6          0.0         0      365.7          0.0         0
    FF     hold          9.6          0.0         0        9.6          0.0         0

The slew ECO (``17_vt_swap``) after it:

.. code-block:: text

    pins over the limit before  0
    cells moved to SLVT         0 (margin 5%, limit 304.0 ps)
    pins over the limit after   0
    worst hold at SS            30.8840 ps before, 30.8840 ps after

The slew ECO saved the database unchanged. The final stage also saved it unchanged, because the
ECO had placed the fill already. The GDS and the views were then built from it.

Sign-off figures
----------------

From ``build/signoff/gnss_baseband/report.json``:

.. code-block:: text

    setup/func/SS   +11.345 ps  u_core_reset.out_sync_reg -> u_acquisition.u_code.g_stream[0].u_stream.min_second[12]
    setup/func/TT   +249.61 ps  (same path)
    setup/func/FF   +365.73 ps  u_core_reset.out_sync_reg -> ...g_stream[1].u_stream.ready_count[0]
    hold/func/SS    +30.884 ps  ...u_transpose.g_row[14].g_column[15].from_right[11] -> ...from_below[0]/SI
    hold/func/TT    +18.717 ps  ...u_odd.u_span4.delay_im[1][2] -> ...u_odd.real8[3]/SI
    hold/func/FF    +9.593 ps   (same path)
    setup/shift/SS  +3545.6 ps  core_rst_n -> ...g_stream[0].u_stream.min_second[12]
    hold/shift/FF   +8.491 ps   scan_in[6] -> u_acquisition.u_code.g_stream[0].u_stream.entry_data[0][30]/SI
    slew/func/SS    0 pins over; worst _235317_/B 257.8 ps (at most 320)
    capacitance     0 pins over; worst _230880_/Y 11.33 fF at SS (at most 23.04)
    clock slew/TT   40.929 ps (at most 60), 0 of 27046 pins over
    ir drop/VDD     1.9267 % (at most 3), 13.5 mV at u_tracking.u_state_a.u_macro
    ir drop/VSS     1.8846 % (at most 3), 13.2 mV at u_tracking.u_state_a.u_macro
    power           107.0 mW on the run test=power, mode func, corner TT
    routing         0 of 161467 signal nets open, 0 shorts, 0 violations
    lvs             0 shorts, 0 of 161469 nets open
    drc             deck ran 258 rules, 0 violations
    goals           die 64189 um2 (at most 64300), acq cycles 256 (at most 256), track load 78.56% (at most 79)
    size            130,755 cells without buffers and ties (at most 150,000); 160,063 placed
    bench 17/17, coverage 97.71% lines and 96.21% branches, mutants 29/30 and 17/20, gatesim 22/22

Against R12b, the timing ECO's buffers took the worst slew at SS from 298.7 to 257.8 ps and the
worst capacitance from 17.41 to 11.33 fF. Setup moved from +11.4 to +11.3 ps, shift hold at FF
from +8.6 to +8.5 ps, and placed cells from 159,983 to 160,063.

Own checks
----------

From the run's log and ``build/gnss_baseband/reports/``:

.. code-block:: text

    floorplan check: utilization at floorplan 56.0%, 12 macros, 135 ports, 26961 scan flops; passed
    hand-off read-back: largest difference 132.7 ps over 262 port checks, model minus flat (fab_rst_n setup)
    clock slow core_clk registers: 26137, skew 44.0 ps (target 80) PASS
    clock slow core_clk registers: insertion 251.6 to 295.5 ps (target 350) PASS
    clock slow core_clk SRAM offset: mean 23.6 ps, 11.5 to 29.6 ps over 15 pins (target 0 to 80) PASS
    clock slow adc_clk 16.5 ps, fab_clk 24.8 ps, ref_clk 9.6 ps of skew; insertion at most 137.6 ps
    clock typical core_clk skew 37.5 ps; clock fast core_clk skew 37.0 ps
    hold share: total 10114 cells 1032.2 um2 4.36% of 23677.4 um2 (target under 10%) PASS
    vt share: SLVT 3534 cells 2.21% of cells, 3.23% of cell area (limit 35% of cells) PASS
    utilization: 60.2% of 61975.0 um2 core, with 23819.4 um2 of standard cells and 13483.0 um2 in 12 macros
    xcheck: power-up and each of the four resets: 6 outputs defined PASS
    SCAN SHIFT PASS: 8 chains, 3435 shift clocks, every bit out with its polarity after exactly its chain length
    shift exceptions: PASS, 3 exceptions, 26953 chain links, 26961 flops on chains

The rejection cases of the floorplan check, the hand-off read-back, the clock report, the hold
share, the Vt share, the utilization, the four-state check, the scan shift and the exception
proof each rejected their bad input.

The layout picture ``doc/images/routed_r14.png`` was drawn from this run's ``final.odb`` with
``flow/layout_boxes.py`` and ``flow/layout_picture.py``. The commands were those of
``make layout-picture``, run by hand in the run's checkout after ``final.odb`` was written.

What was not run
----------------

- DRC covers the windows that sign-off draws, as in every earlier run.
- The search power estimate (``make power-search``) was not repeated on R14. Its figures are R12's
  (``runs/power_search.rst``), and R14 differs from R12 by the ECO's 80 buffers.
- ``.ci/run`` was not run on 9954b39 by hand; CI runs it at the stop.
