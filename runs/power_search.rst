Power and static IR drop with a search running (estimates on R10 and R12)
========================================================================

Sign-off's power and IR drop take their activity from the bench run ``test=power``, in which 48
channels track and the ring is written but the acquisition engine stays idle, because a snapshot
needs four ring periods (8 ms at the signed-off sample period). A search runs on stored samples at
``core_clk``, so its activity per core cycle does not depend on the sample rate. We therefore fill
the ring at the fast sample rate, return ``adc_clk`` to its signed-off period and measure a window
inside a search. The figures below are an estimate made beside sign-off, on run R10's routed
database, and are not a sign-off result.

Method
------

The bench run ``test=power_search`` keeps ``core_clk``, ``fab_clk`` and ``ref_clk`` at their
signed-off periods from reset on. It fills four ring periods with ``adc_clk`` at 1.25 ns, sets
``adc_clk`` back to 15.273 ns, sets up the 48 channels of ``test=power`` and then sends a search of
32 lane sets (E1, slot 0, centre rate 0, power shift 7 as in the acquisition case). Its window is 16
blocks, as in ``test=power``, and starts at the first block after the search command. The run
proves from the reported pass count that the passes cover the window: the passes cannot start
before the command or end after the result, and 32,768 pass cycles reach past both window edges.

.. code-block:: text

   FIGURE power_search_from_ns 801260
   FIGURE power_search_to_ns 816870
   FIGURE power_search_track_load_pct 78.57
   FIGURE power_search_pass_cycles 32768
   BENCH PASS

``make power-search`` (``scripts/power_search.py``) then does the following:

- It runs the bench on the RTL to get the window.
- It writes the netlist of the database and simulates it in Verilator with zero delays, with the
  kit's models for combinational cells and the models of ``scripts/asap7_sequential.sv`` for the
  five sequential cells (the kit builds them from UDP tables). The gate-level run must pass and
  print the same window, and a SAIF of the block covers the window.
- It runs OpenSTA at TT (0.70 V, the LVT and RVT Liberty and the two macro views) with the SPEF,
  the clocks at their signed-off periods, the specification's port driver and load, and the SAIF.
  Every macro draws its Liberty power for the window plus the specification's figure (1.5 mW per
  ``fakeram_256x128``, 0.8 mW per ``fakeregfile_128x64``).
- It solves the static drop of VDD and VSS with PSM, each in a session with the database and the
  instance powers only. The sources are the net's 14 pin shapes on M9, and the layers take the
  platform's resistance per square (``setRC.tcl`` times the LEF width, M7's figure for M8 and M9).

The script stops with a non-zero exit if an input is missing, a run fails, the window is empty,
less than 95% of pins are annotated, a loaded driver has no parasitics, the core clock's toggle
count in the SAIF is off by more than 1%, or a figure cannot be read. ``make power-search-reject``
passes ``test=errors``, which prints no window, and expects that failure.

We checked the method against sign-off first. On R10 and ``test=power`` the script gives sign-off's
figures to within 0.1 mW and 0.005 percentage points.

Results on R10
--------------

.. list-table:: R10, TT, 0.70 V
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Sign-off, ``test=power``
     - Script, ``test=power``
     - Script, ``test=power_search``
   * - Total power (mW)
     - 101.1
     - 101.0
     - 111.1
   * - Macros: Liberty + specification (mW)
     - 57.9
     - 57.8 (41.9 + 15.9)
     - 57.8 (41.9 + 15.9)
   * - Internal (mW)
     - 69.4
     - 69.3
     - 74.8
   * - Switching (mW)
     - 14.2
     - 14.1
     - 18.7
   * - Leakage (mW)
     - 1.7
     - 1.7
     - 1.7
   * - Clock (mW)
     - 12.0
     - 12.0
     - 13.1
   * - Sequential / combinational (mW)
     - 19.8 / 11.5
     - 19.8 / 11.4
     - 22.7 / 17.5
   * - IR drop VDD
     - 1.909% (13.4 mV)
     - 1.904% (13.3 mV)
     - 1.904% (13.3 mV)
   * - IR drop VSS
     - 1.870% (13.1 mV)
     - 1.864% (13.1 mV)
     - 1.865% (13.1 mV)

Internal, switching and leakage are the Liberty figures of every cell and macro, and the
specification's 15.9 mW of macro power comes on top of them in the total.

.. code-block:: text

   ir_drop_VDD_pct  1.904  (13.3 mV at u_tracking.u_state_a.u_macro (189.724, 188.784), within the 3% limit; 14 sources on M9)
   ir_drop_VSS_pct  1.865  (13.1 mV at u_tracking.u_state_a.u_macro (189.724, 188.400), within the 3% limit; 14 sources on M9)
   RESULT ESTIMATE power_search, IR drop within the limit

The search adds 10.0 mW (10%), all of it in standard cells: combinational power rises by 6.1 mW,
sequential by 2.9 mW and clock by 1.1 mW. Per instance, about 7 mW sits in cells without a
hierarchical name (buffers and flattened logic), 1.0 mW in the PCO lanes, 0.8 mW in the FFT and
0.2 mW in the power unit's logic. The macros draw the same in both windows, because their Liberty
gives power on the clock pin only.

The estimated static drop stays under the 3% limit on both rails, at 1.904% on VDD and 1.865% on
VSS. The worst point does not move: it is the tracking state register file ``u_state_a`` on the
north edge, whose own power sets the drop there. The lanes and the FFT lie south and west of it
(mean cell positions (149, 100) um and (84, 125) um), and the search raises the mean drop on VDD
from 1.61 mV (sign-off) to 1.90 mV but not the worst.

Runtime
-------

On three cores: RTL bench build 191 s and run 7 s, gate-level Verilator build 208 s plus 296 s of
compilation, gate-level run 155 to 191 s for 833 us, power 60 to 74 s and the two rails 55 s in
parallel. Builds and the SAIF are reused while their inputs are unchanged.

Notes and what was not checked
------------------------------

- The closing run has not been measured yet. ``make power-search`` takes ``build/gnss_baseband/final.odb``
  and sign-off's ``build/signoff/gnss_baseband/parasitics/TT.spef`` unless ``POWER_ODB`` and
  ``POWER_SPEF`` name others.
- Verilator 5.046 stops on a traced build of the bench (an internal error in its localize step,
  and a crash in its gate optimisation without that step) while the core clock loops in an
  ``initial`` block. The bench now runs that clock from an ``always`` block. The eleven runs of
  ``design.json`` pass on the RTL with unchanged figures (256 cycles a period, 78.56%, power window
  120488 to 136092 ns), but sign-off's bench, gate-level, mutant and coverage checks have not run on
  the changed bench.
- ``test=power_search`` is not listed in ``design.json``, so sign-off's bench, gate-level, mutant and
  coverage checks do not run it. Listing it would add its 833 us to every gate-level and mutant run.
- Activity comes from a zero-delay run, so glitch power is left out, as in sign-off.
- The macro figures are Liberty's clock power plus the specification's fixed figure; the ring and
  power macros' reads and writes during a search are not modelled beyond that.
- One search only: E1, 32 lane sets, noise samples, one 15.6 us window, TT only. No other corner,
  no dynamic drop and no electromigration limit were checked.
- When PSM runs in the same session as the timer, with the same instance powers, it reports 3.51%
  on VDD and 3.45% on VSS at the same macro, for both workloads. Sign-off and this script solve on
  the database alone and get 1.9%. The cause of the difference was not traced.

Results on R12
--------------

``make power-search`` ran on run R12's ``final.odb`` with sign-off's TT SPEF of that run, after
R12's sign-off had written it. Its first attempt stopped because ``scripts/asap7_sequential.sv``
had no model of ``ICGx4``, the cell of the tree's gate clones since R11; models of ``ICGx2`` to
``ICGx5`` were added (commit fdf68fb) and the second attempt ran through. R12b differs from R12
only by five cells moved to SLVT, and the estimate was not repeated on it.

.. code-block:: text

    power_mw              116.81
    macro_power_mw         57.82  (Liberty 41.92, specification 15.90, 12 macros)
    internal_power_mw      78.40
    switching_power_mw     20.74
    leakage_power_mw        1.77
    clock_power_mw         18.17
    ir_drop_VDD_pct       1.921  (13.4 mV at u_tracking.u_state_a.u_macro (189.724, 188.784), within the 3% limit; 14 sources on M9)
    ir_drop_VSS_pct       1.879  (13.2 mV at u_tracking.u_state_a.u_macro (189.724, 188.400), within the 3% limit; 14 sources on M9)

.. list-table:: Sign-off against the estimate with a search, R12 at TT
   :header-rows: 1

   * - Figure
     - Sign-off, ``test=power``
     - Estimate, ``test=power_search``
   * - power
     - 107.0 mW
     - 116.8 mW
   * - IR drop, VDD
     - 1.926%
     - 1.921%
   * - IR drop, VSS
     - 1.884%
     - 1.879%

A search adds 9.8 mW on R12 (R10: 10.0 mW), and the drop stays under 3%, so the grid needs no
change. The worst point on both rails is the tracking state register file, as in sign-off.
