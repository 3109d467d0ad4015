R12: hold margin, test-mode repeaters and the slew ECO
======================================================

R12 closes what R11 left open: the 11.25% hold-cell share, the -1.2 ps setup endpoint and the
701 ps slew on the test_mode net. It is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` started
in a worktree of commit eff4370 with an empty build folder. Stages 1 to 15 ran there. The run
then went on at later commits, none of which changed an input of those stages, so their stamps
held:

- b3d6b0f, 18d13e4 and c40a408 made the timing ECO (``16_eco``) the routed stage. Its router
  stopped twice with DRT-1231, and the third attempt ended with 712 violations (below).
- ea39d41 took stage 15 as the final database again. Sign-off of that database is **R12**.
- 2662e8e added the slew ECO (``16_vt_swap``). Stages 1 to 15 were copied with their stamps into
  a second build folder, where ``make signoff`` found them up to date and built the slew ECO,
  the final database, GDS, views and sign-off. That is **R12b**, the closing run.

Stage times were 216 s for synthesis, 358 s for the tree, 320 s for the tree repair, 792 s for
global routing and 1,524 s for detailed routing (eight iterations, 26.3 GB peak).

Cause and fix
-------------

*Hold cells.* R11's tree repair kept 35 ps of hold margin, taken from R10's gap between global
route and sign-off. R11's own tree cut that gap to 7 ps, so the margin put a delay cell on most
scan links. The margin is now 15 ps (``HOLD_MARGIN``), and setup repair keeps 5 ps
(``SETUP_MARGIN``).

.. code-block:: text

    12_cts_repair  [INFO RSZ-0046] Found 10392 endpoints with hold violations.
                   [INFO RSZ-0032] Inserted 9408 hold buffers.
    14_global_route worst slack max 4.49   worst slack min 14.71

*Test-mode slew.* test_mode is constant in both modes, so no repair buffers it, and R11's root
buffer beside the pin drove the four reset synchronisers' bypass gates across the die. The net
now gets a repeater chain per group of loads, with a repeater at least every 50 um along the
Manhattan path and none on a macro (``flow/shift_repair.tcl``):

.. code-block:: text

    TEST MODE test_mode group 0: 2 loads, 341.3 um from the root, 7 repeaters
    TEST MODE test_mode group 1: 2 loads, 125.3 um from the root, 3 repeaters
    TEST MODE test_mode group 2: 2 loads, 257.2 um from the root, 6 repeaters
    TEST MODE test_mode group 3: 2 loads, 288.5 um from the root, 6 repeaters
    TEST MODE test_mode: longest net 56.4 um (test_mode_rep_0_5 to test_mode_rep_0_6/A), limit 100.0 um

*Routed slew.* R12's sign-off then failed on 11 pins at SS only, in both modes, on two nets:
the QN net of the scan flop ``u_acquisition.ring_data[4]`` (four loads and a scan link) and the
output of ``_215017_`` (AND3x1, six loads). Global route's repair had kept 20% of the limit in
hand on its own estimate, and the routed wires took it.

.. code-block:: text

    fail slew/func/SS: 11 pins over; worst _143886_/A 0.3393 ns (at most 0.32), _136281_/A 0.3391 ns (at most 0.32)

The slew ECO (``flow/vt_swap.tcl``) extracts the routed block in a session of its own, times it
at SS (its worst pin read 339.30 ps, as sign-off's did), and moves the driver of every pin within
5% of the limit to SLVT. The three flavours share footprint and pin shapes, so every wire stays.
On R12's detailed route it moved five cells and left no pin over 304 ps:

.. code-block:: text

    u_acquisition.ring_data[4]$_DFF_P_       SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
    _215017_                                 AND3x1_ASAP7_75t_L -> AND3x1_ASAP7_75t_SL
    u_tracking...u_correlator.values[7]$_DFF_P_  SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
    _129819_                                 INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
    wire2942                                 BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_SL
    pins over the limit after   0

Its first version saved the database in the session that had extracted it. The gds stage then
counted 406,453 M1-M2 vias in the DEF against 490,876 in the stream and stopped, so the
extraction now runs in a child session that writes only the SPEF.

*Timing ECO.* With timing already met, the ECO stage found 49 nets over its 20% slew margin and
added 80 buffers. Its detailed route stopped with DRT-1231 on the SE pin of the scan flop
``u_acquisition.u_frontend.word_data[61]``. The flop and its neighbours had not moved. Its
scan-enable net was unchanged, and the router ripped it up in the first iteration without the
pin access that an incremental route computes only for the nets it is given. The retry in the
same session first missed the pin (its name lost its backslashes in a Tcl list); once the net
was cleared, the attempt ended with 712 violations after 20 iterations, mostly shorts of a new
buffer net. Each attempt now runs in a session of its own from the database written before
routing (``flow/eco_route.tcl``). That version has not run yet, and the stage is not part of
``make signoff``.

Sign-off
--------

.. code-block:: text

    R12   SIGNOFF FAIL gnss_baseband (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    R12b  SIGNOFF PASS gnss_baseband: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Both ran with ``--record``, so the record check was not applicable, and neither found
``../shared/lock`` from its worktree, so the lock check was not applicable either.

.. list-table:: R11 against R12 and R12b (sign-off, extracted parasitics)
   :header-rows: 1

   * - Figure
     - R11
     - R12
     - R12b
   * - setup, func SS
     - -1.2 ps (1 endpoint)
     - +11.4 ps
     - +11.4 ps
   * - hold, worst of every mode and corner
     - +27.4 ps
     - +8.6 ps (shift, FF)
     - +8.6 ps (shift, FF)
   * - pins over the slew limit at SS
     - 8 (701 ps)
     - 11 (339 ps)
     - 0 (worst 298.7 ps)
   * - clock-pin slew at TT
     - 41.3 ps
     - 40.9 ps
     - 40.9 ps
   * - placed cells
     - 177,965
     - 159,983
     - 159,983
   * - standard-cell area
     - 25,499 um2
     - 23,665 um2
     - 23,665 um2
   * - wire length
     - 1,159,461 um
     - 1,130,644 um
     - 1,130,644 um
   * - power at TT, ``test=power``
     - 107.4 mW
     - 107.0 mW
     - 107.0 mW
   * - IR drop VDD / VSS
     - 1.93% / 1.89%
     - 1.93% / 1.88%
     - 1.93% / 1.88%

R12's hold fell from R11's +27.4 ps to +8.6 ps at FF as the margin came down. The worst hold
path in shift mode runs from ``scan_in[6]`` into the first flop of chain 6.

The worst setup and hold path of R12b per mode and corner, from sign-off's ``slack`` items:

.. code-block:: text

    setup/func/SS       +11.4 ps  u_core_reset.out_sync_reg$_DFF_PN1_/QN
                                 to u_acquisition.u_code.g_stream[0].u_stream.min_second[12]$_DFFE_PP_/D
    hold/func/SS        +30.9 ps  u_acquisition.u_fft.g_group[0].u_transpose.g_row[14].g_column[15].from_right[11]$_DFF_P_/QN
                                 to u_acquisition.u_fft.g_group[0].u_transpose.g_row[14].g_column[15].from_below[0]$_DFF_P_/SI
    setup/func/TT      +249.5 ps  u_core_reset.out_sync_reg$_DFF_PN1_/QN
                                 to u_acquisition.u_code.g_stream[0].u_stream.min_second[12]$_DFFE_PP_/D
    hold/func/TT        +18.7 ps  u_acquisition.u_fft.g_group[0].u_odd.u_span4.delay_im[1][2]$_DFF_P_/QN
                                 to u_acquisition.u_fft.g_group[0].u_odd.real8[3]$_DFF_P_/SI
    setup/func/FF      +365.6 ps  u_core_reset.out_sync_reg$_DFF_PN1_/QN
                                 to u_acquisition.u_code.g_stream[1].u_stream.ready_count[0]$_SDFF_PP0_/D
    hold/func/FF         +9.6 ps  u_acquisition.u_fft.g_group[0].u_odd.u_span4.delay_im[1][2]$_DFF_P_/QN
                                 to u_acquisition.u_fft.g_group[0].u_odd.real8[3]$_DFF_P_/SI
    setup/shift/SS    +3546.5 ps  core_rst_n
                                 to u_acquisition.u_code.g_stream[0].u_stream.min_second[12]$_DFFE_PP_/D
    hold/shift/SS       +30.9 ps  u_acquisition.u_fft.g_group[0].u_transpose.g_row[14].g_column[15].from_right[11]$_DFF_P_/QN
                                 to u_acquisition.u_fft.g_group[0].u_transpose.g_row[14].g_column[15].from_below[0]$_DFF_P_/SI
    setup/shift/TT    +3838.6 ps  core_rst_n
                                 to u_acquisition.u_code.g_stream[0].u_stream.min_second[12]$_DFFE_PP_/D
    hold/shift/TT       +18.7 ps  u_acquisition.u_fft.g_group[0].u_odd.u_span4.delay_im[1][2]$_DFF_P_/QN
                                 to u_acquisition.u_fft.g_group[0].u_odd.real8[3]$_DFF_P_/SI
    setup/shift/FF    +3984.1 ps  core_rst_n
                                 to u_acquisition.u_code.g_stream[1].u_stream.ready_count[0]$_SDFF_PP0_/D
    hold/shift/FF        +8.6 ps  scan_in[6]
                                 to u_acquisition.u_code.g_stream[0].u_stream.entry_data[0][30]$_DFFE_PP_/SI

Setup at SS is bound by the fan-out of the core reset synchroniser into the code generator, and
hold by chain links into scan inputs, which the functional mode times too.

Own checks
----------

.. list-table:: Own checks, R12 and R12b
   :header-rows: 1

   * - Check
     - R12
     - R12b
   * - core_clk skew at SS / TT / FF
     - 44.0 / 37.8 / 37.1 ps
     - 44.0 / 37.8 / 37.1 ps
   * - core_clk insertion at SS
     - 251.6 to 295.6 ps
     - 251.6 to 295.6 ps
   * - adc, fab, ref skew at SS
     - 16.5, 24.8, 9.6 ps
     - 16.5, 24.8, 9.6 ps
   * - SRAM lead at SS
     - 23.8 ps mean, 12.2 to 29.6 ps
     - 23.8 ps mean, 12.2 to 29.6 ps
   * - hold cells
     - 10,114 cells, 4.36% of cell area (scan links 3.78%)
     - 10,114 cells, 4.36% (unchanged)
   * - SLVT share of cells
     - 2.20%
     - 2.21% (five cells more)
   * - utilization, routed
     - 60.2%
     - 60.2%
   * - hand-off read-back, largest model minus flat
     - 132.7 ps (``fab_rst_n`` setup)
     - 132.7 ps (``fab_rst_n`` setup)
   * - xcheck, scan shift (8 chains), shift-exception proof, floorplan check
     - pass
     - pass
   * - every rejection case of ``make measure-reject``, the floorplan check and the read-back
     - pass
     - pass

What was not run
----------------

- ``signoff run --release`` and a ``make signoff`` from a clean checkout of the commit that R12b
  ran at. R12b reused R12's stages through their content stamps. A second worktree that built the same
  stages from an empty folder at commit 18d13e4 (run R13, continued at ea39d41) gave a
  byte-identical ``15_detail_route.odb``. Its sign-off was asked for ``--record`` and
  ``--release`` together and stopped at once with SIGNOFF ERROR ("CI and releases compare figures
  with the record; write it in a run of your own"), so R13 has no sign-off.
- The timing ECO with one session per routing attempt (commit 981d573).
- The search power estimate on R12b; it ran on R12 (``runs/power_search.rst``).
- The slew ECO judges SS only. Hold at TT and FF after its five swaps comes from sign-off.
