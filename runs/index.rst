Runs
====

Slacks are core_clk setup at SS with 5% derates and 30 ps uncertainty. Up to detailed placement
the clocks are ideal with placement parasitics; from the clock tree on they are propagated, with
placement or global-route parasitics as the stage gives, and hold is the worst of the slow and
fast corners. R06 to R08 reach the clock tree and beyond. R10's slacks are sign-off's, on its
extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 8 14 18 12 12 10 12 10 14

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - R01
     - before 013e538, 8 lanes
     - detailed placement
     - -688.7
     - -1557.3
     - not run
     - placer reverted, 0.204
     - not run
     - 45,819
   * - R02
     - 80a75b2, 4 lanes
     - detailed placement (second attempt)
     - -106.8
     - -11.1
     - not run
     - placer reverted, 0.217
     - not run
     - 37,963
   * - R03
     - 92a16ad
     - detailed placement
     - -166.4
     - -3.3
     - not run
     - placer reverted, 0.210
     - not run
     - 38,040

   * - R05
     - 0452ce3
     - detailed placement
     - -0.7
     - -0.0007
     - not run
     - placer reverted, 0.216
     - not run
     - 37,581

   * - R06
     - de28120
     - clock tree trials, repair
     - -20.7
     - -0.04
     - met, 2,512 buffers
     - not run
     - not run
     - 38,493
   * - R07
     - f521aff (pre-freeze RTL)
     - global route
     - -69.6
     - -0.28
     - met, 8,511 buffers
     - 0
     - not run
     - 39,131
   * - R08
     - abc6e92 (frozen RTL)
     - clock tree and repairs
     - -18.4
     - -0.08
     - -67.0 ps, TNS -4.1 ns
     - not run
     - not run
     - 37,479
   * - R09
     - 18821be (frozen RTL)
     - global route; detailed route stopped (DRT-0255)
     - -8.7
     - -0.02
     - met, 4,458 buffers
     - 0
     - not run
     - 36,827
   * - R10
     - ff35382 (frozen RTL)
     - sign-off, from a clean checkout
     - -41.5 (extracted)
     - -1.71
     - -12.7 ps at FF (67 endpoints)
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 36,871
   * - R11
     - 9e9f8ee (RTL check fixes)
     - sign-off; scripted clock tree
     - -1.2 (extracted, 1 endpoint)
     - -0.001
     - met at SS, TT and FF
     - 0
     - 0 router violations after nine iterations
     - 39,124 at global route
   * - R12
     - ea39d41 (stages built at eff4370)
     - sign-off of the detailed route
     - +11.4 (extracted)
     - 0
     - met at SS, TT and FF (worst +8.6 ps at FF)
     - 0
     - 0 router violations after eight iterations; sign-off failed on slew at 11 pins
     - 37,148
   * - R12b
     - 2662e8e (R12's stages 1 to 15)
     - sign-off after the slew ECO
     - +11.4 (extracted)
     - 0
     - met at SS, TT and FF (worst +8.6 ps at FF)
     - 0
     - 0 router violations; SIGNOFF PASS
     - 37,148
   * - R14
     - 9954b39 (release 1.0), clean clone, empty build folder
     - release sign-off after the timing ECO and the slew ECO
     - +11.3 (extracted)
     - 0
     - met at SS, TT and FF (worst +8.5 ps at FF)
     - 0
     - 0 router violations; SIGNOFF PASS under the release bars
     - 37,160
   * - E05
     - 1.0 with ``eco/eco1.patch`` (ECO 1), on R14's ``final.odb``
     - functional ECO (trial 3), routed, sign-off of the ECO's configuration
     - +7.8 (extracted)
     - 0
     - met at SS, TT and FF (worst +8.4 ps at FF in shift)
     - not run (changed nets only)
     - 0 router violations; SIGNOFF PASS of the ECO's configuration
     - 37,192
   * - E06
     - 1.0 with ``eco/eco1.patch`` (ECO 1), on R14's ``final.odb``
     - functional ECO (third attempt: a net driven anew), routed, sign-off of both configurations
     - +11.6 (extracted)
     - 0
     - met at SS, TT and FF (worst +8.2 ps at FF in shift)
     - not run (changed nets only)
     - 0 router violations; SIGNOFF PASS of both configurations
     - 37,186
   * - R15
     - a1be3f7 (1.1 candidate), clean clone, empty build folder
     - release sign-off of 1.0 and ECO 1
     - +11.6 (extracted, ECO)
     - 0
     - met at SS, TT and FF (worst +8.2 ps at FF in shift)
     - 0
     - 0 router violations; 1.0 SIGNOFF PASS, ECO SIGNOFF FAIL on the RTL check alone
     - 37,186
   * - R16
     - 2b02759 (1.1 candidate), clean clone, empty build folder
     - release sign-off of 1.0 and ECO 1
     - +11.6 (extracted, ECO)
     - 0
     - met at SS, TT and FF (worst +8.2 ps at FF in shift)
     - 0
     - 0 router violations; 1.0 and ECO SIGNOFF FAIL on the RTL check alone (search out of time in a busy core pool)
     - 37,186
   * - R17
     - ef02f7a (release 1.1), clean clone, empty build folder
     - release sign-off of 1.0 and ECO 1, one after the other on pools of 15 cores
     - +11.6 (extracted, ECO)
     - 0
     - met at SS, TT and FF (worst +8.2 ps at FF in shift)
     - 0
     - 0 router violations; 1.0 and ECO SIGNOFF PASS
     - 37,186
   * - R18
     - eca651a (SRAM gates), copy of the commit, empty build folder
     - detailed route, then sign-off's power, IR, slack, electrical and clocks
     - +16.3 (extracted)
     - 0
     - met at SS, TT and FF (worst +9.3 ps at FF)
     - 0
     - 0 router violations; electrical 4 pins over slew (no ECO run)
     - 37,248 (global route)
   * - R19
     - 132d55b (SRAM and acquisition gates), copy of the tree, empty build folder
     - GDS, then a full sign-off without ``--release``
     - +8.2 (ECO, extracted)
     - 0
     - met at SS, TT and FF (worst +7.3 ps at FF in shift)
     - 0
     - 0 router violations; sign-off 25 passed, failed coverage (pragmas), goals (stale pending rows), record
     - 37,282 (global route)
   * - R20
     - 9a196ca (eight design faults mended), clean clone, empty build folder
     - GDS, views, full sign-off with ``--record`` and the own checks
     - +4.2 (sign-off, extracted)
     - 0
     - met at SS, TT and FF (worst +4.2 ps at FF in shift, ``core_rst_n`` into its synchroniser)
     - 0
     - 0 router violations; SIGNOFF PASS, 28 passed; every own check passed
     - 38,042 (global route)
   * - R21
     - 9a196ca with word queues of 3 to 5 words and chip FIFOs of 192 to 248 chips
     - floorplan (two variants); acquisition random gate bench
     - not run
     - not run
     - not run
     - not run
     - not run; the code window runs dry at 8 and 12 lanes
     - 35,043 and 34,782 (floorplan, 56.54% and 56.12%)
   * - R22
     - 9a196ca, mapped with the area script
     - floorplan; stopped in global placement
     - not run
     - not run
     - not run
     - not run
     - not run
     - 35,289 (floorplan, 56.94%)
   * - R23
     - 3181dd7 (abort mend), clean clone, empty build folder
     - GDS, views, full sign-off with ``--record`` and the own checks
     - +11.8 (sign-off, extracted)
     - 0
     - met at SS, TT and FF (worst +6.5 ps at FF in both modes, a scan link in ``u_tracking.u_config``)
     - 0
     - 0 router violations; SIGNOFF PASS, 27 passed, ``lock`` not applicable in the clone and passed alone; every own check passed
     - 38,116 (global route)

Area is the standard cells and macros after repair. The records are ``r01_place_8_lanes.rst``,
``r02_place_4_lanes.rst``, ``r03_place_timing_fixes.rst``, ``r05_place_timing_met.rst``,
``r06_clock_tree_trials.rst``, ``r07_first_full_pass.rst``, ``r08_frozen_rtl_clock_tree.rst``,
``r09_clean_signoff.rst``, ``r10_clean_signoff.rst``, ``r11_clock_tree.rst``, ``r12_closure.rst`` (R12 and R12b)
``r14_release.rst`` (release 1.0), ``r15_release.rst``, ``r16_release.rst`` and ``r17_release.rst`` (release runs of 1.1; R17 signs 1.1 off); ``r18_sram_gates.rst`` (the SRAM clock gates alone), ``r19_acquisition_gate.rst`` (SRAM and acquisition gates, release 2.0's RTL), ``r20_design_faults.rst`` (the eight design faults mended, laid out once), ``r21_utilization.rst`` (R21 and R22, two attempts at the starting utilization judged at the floorplan), ``r23_abort_mend.rst`` (the abort mend, laid out once); ``e01_eco_trial.rst``, ``e02_eco.rst``,
``e03_eco_r11.rst`` and ``e04_eco_r12.rst`` record the trials of the timing ECO stage (E03: 74 buffers, 144 nets
rerouted with no violation, R11's setup miss closed; E04: per-session routing on R12's block,
clean after one DRT-1231 stop), and ``rtl_check.rst`` the tracing of R10's RTL check
failure. ``e05_eco1.rst`` records functional ECO 1 on R14's routed block and ``e06_eco1.rst`` its
third attempt, which meets the plan's targets, and
``h01_handoff_views.rst`` the hand-off views written again from R14's block with models no better
than the flat block and shift-mode models.
R04 was stopped after synthesis (see R05).
