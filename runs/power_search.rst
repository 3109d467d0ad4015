Power and static IR drop with a search running (estimates on R10, R12 and R14)
==============================================================================

Sign-off's power and IR drop take their activity from the bench run ``test=power``, in which 48
channels track and the ring is written but the acquisition engine stays idle, because a snapshot
needs four ring periods (8 ms at the signed-off sample period). A search runs on stored samples at
``core_clk``, so its activity per core cycle does not depend on the sample rate. We therefore fill
the ring at the fast sample rate, return ``adc_clk`` to its signed-off period and measure a window
inside a search. The figures below are an estimate made beside sign-off, on the routed databases
of runs R10, R12 and R14 (release 1.0), and are not a sign-off result.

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
- It runs OpenSTA at TT (0.70 V, the Liberty of each flavour in the netlist and the two macro
  views) with the SPEF, the clocks at their signed-off periods, the specification's port driver and
  load, and the SAIF. Every macro draws its Liberty power for the window plus the specification's
  figure (1.5 mW per ``fakeram_256x128``, 0.8 mW per ``fakeregfile_128x64``).
- It solves the static drop of VDD and VSS with PSM, each in a session with the database and the
  instance powers only, as sign-off does. No Liberty may be loaded there, because PSM would add the
  timer's power of every cell to the power it is given (see *The 3.5% drop of a solve beside the
  timer*). The sources are the net's 14 pin shapes on M9, and the layers take the platform's
  resistance per square (``setRC.tcl`` times the LEF width, M7's figure for M8 and M9).
- Each solver writes its network as a SPICE deck, and the script adds up the deck's current sinks
  to get the power that the solver really drew. The deck (130 MB a rail) is deleted after that.

The script stops with a non-zero exit if an input is missing, a run fails, the window is empty,
less than 95% of pins are annotated, a loaded driver has no parasitics, the core clock's toggle
count in the SAIF is off by more than 1%, the instance table differs from the power run's total by
more than 0.2%, a solver session holds a Liberty file, a solver draws more than 0.5% off the
table, or a figure cannot be read. ``make power-search-reject`` passes ``test=errors``, which
prints no window, and expects that failure.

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

- ``make power-search`` takes ``build/gnss_baseband/final.odb`` and sign-off's
  ``build/signoff/gnss_baseband/parasitics/TT.spef`` unless ``POWER_ODB`` and ``POWER_SPEF`` name
  others. The script itself takes them as ``--odb`` and ``--spef``.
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
- When PSM ran in the same session as the timer, it read 3.51% on VDD and 3.45% on VSS. The
  cause is a double count of every instance's power in that session. It is traced in *The 3.5%
  drop of a solve beside the timer*.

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

Results on R14 (release 1.0)
----------------------------

The estimate ran on R14's ``final.odb`` with the TT SPEF of R14's sign-off, now with the checks on
the solvers' power described in *Method*. R14 has R12's routes plus the 80 buffers of the timing
ECO, and its total power and drops equal R12's to within 0.01 mW and 0.001 percentage points.

.. code-block:: text

    drawn      VDD 116.82 mW and VSS 116.82 mW at the solvers' current sinks, for 116.82 mW of instance powers
    power_mw              116.82
    macro_power_mw         57.82  (Liberty 41.92, specification 15.90, 12 macros)
    internal_power_mw      78.41
    switching_power_mw     20.74
    leakage_power_mw        1.77
    clock_power_mw         18.16
    sequential_power_mw    22.55
    combinational_mw       18.28
    ir_drop_VDD_pct       1.921  (13.4 mV at u_tracking.u_state_a.u_macro (189.724, 188.784), within the 3% limit; 14 sources on M9)
    ir_drop_VSS_pct       1.879  (13.2 mV at u_tracking.u_state_a.u_macro (189.724, 188.400), within the 3% limit; 14 sources on M9)
    RESULT ESTIMATE power_search, IR drop within the limit

.. list-table:: Sign-off against the estimate with a search, R14 at TT
   :header-rows: 1

   * - Figure
     - Sign-off, ``test=power``
     - Estimate, ``test=power_search``
   * - power
     - 107.0 mW
     - 116.8 mW
   * - IR drop, VDD
     - 1.93% (13.5 mV)
     - 1.921% (13.4 mV)
   * - IR drop, VSS
     - 1.88% (13.2 mV)
     - 1.879% (13.2 mV)

The worst point of both rails is the register file ``u_tracking.u_state_a``, whose own power sets
the drop there. It draws 6.33 mW in sign-off's window and 6.31 mW in the search's, so the estimate
reads a little under sign-off although the block draws 9.8 mW more.

The 3.5% drop of a solve beside the timer
-----------------------------------------

On R10, PSM solved in the same session as the timer read 3.511% on VDD and 3.448% on VSS, against
1.904% and 1.865% from the database alone. The difference is a double count of the instance
powers.

PSM takes each instance's power from two places and adds them (``IRSolver::buildNodeCurrentMap``).
It asks the timer for the power of every instance that has a Liberty cell, and then adds the power
given by ``set_pdnsim_inst_power``. Its ``Total power`` line, however, shows the given power only.
In a session that holds the Liberty and the SAIF, every cell therefore draws its power twice, and
every macro its Liberty power twice plus the specification's figure once, while the report still
reads 117 mW. Sign-off and the script solve on the database alone, where the timer has no power
to add.

We repeated the solve on R14 with the search's activity. The three sessions beside the timer load
the Liberty, SPEF and SAIF as ``scripts/power_search.tcl`` does and then solve both rails with the
script's resistances and sources. They differ only in what ``set_pdnsim_inst_power`` is given.
Every solver wrote its SPICE deck, and the sum of the deck's current sinks gives the power that the
solver really drew.

.. list-table:: Static drop of R14 at TT with the search's activity
   :header-rows: 1
   :widths: 30 18 14 14 12 12

   * - Solve
     - Power given
     - Reported
     - Drawn
     - VDD
     - VSS
   * - Database alone (the script)
     - table, 116.82 mW
     - 117 mW
     - 116.82 mW
     - 1.921%
     - 1.879%
   * - Beside the timer, as on R10
     - table, 116.82 mW
     - 117 mW
     - 217.75 mW
     - 3.610%
     - 3.529%
   * - Beside the timer
     - macros' 15.90 mW
     - 15.9 mW
     - 116.82 mW
     - 1.921%
     - 1.879%
   * - Beside the timer
     - 0 W everywhere
     - 0 mW
     - 100.92 mW
     - 1.688%
     - 1.650%

The 100.92 mW of the last row are the timer's own total for the window, without the
specification's macro figures, and the second row draws the sum of the first and the last. The grid
is linear, so the drops add as well. At every one of the 339,823 pin nodes of the voltage files the
second row's drop equals the sum of the first and last rows' to within 1 uV, the files' resolution,
and the third row's equals the first's. On R10 the rise of 1.607 and 1.583 percentage points fits
the timer's 95.2 mW of that window.

The other settings were compared with sign-off's own IR script of R14 (``ir/VDD.tcl``) and give no
difference:

- Resistance. PSM's map, printed with ``set_debug_level PSM resistance 1``, is the same beside the
  timer and alone, and equals sign-off's: 1.2675, 0.8322, 0.6539, 0.4874, 0.4632 and 0.3796 Ohm
  per square on M1 to M6, 0.401 on M7 to M9, and 17.2, 11.8, 8.2 and 6.3 Ohm per cut on V1 to V3,
  V4 and V5, V6 and V7, and V8 and V9. Neither session has a ``set_layer_rc``, so PSM takes the
  figures that the script sets in the database. With M8 and M9 at the extraction rules' 8.4e-3 and
  8.9e-3 kOhm/um (0.336 and 0.356 Ohm per square) the drop reads 1.918% and 1.879%.
- Sources. Each rail is fed at its 14 pin shapes on M9, the same rectangles as sign-off's.
  ``-source_type`` only applies to a net without pins, and ``-vsrc`` is not used.
- Supply. Both percentages are of 0.70 V, the TT Liberty's ``nom_voltage``, as in sign-off.
- Macro powers. The table holds 116.82 mW, which is the timer's 100.92 mW plus the specification's
  15.90 mW once.
- Activity and corner. Only the TT Liberty is read, and 100.0% of pins take their activity from the
  SAIF of the window 801260 to 816870 ns.

The script already solved alone, so its figures do not change. The change guards against the trap
returning unseen. ``scripts/power_search_ir.tcl`` stops if any Liberty is loaded, the script adds up
each solver's sinks and stops if they are more than 0.5% off the table, and it holds the table
against the power run's total. Each check was made to fail once on R14 by spoiling one input:

.. code-block:: text

   IR FAIL Liberty is loaded, so every instance would draw its power twice
   POWER SEARCH FAIL: the VDD solver draws 10415.58 mW, the instance table holds 116.82 mW
   POWER SEARCH FAIL: the instance table holds 118.32 mW, the power run 116.82 mW

The first session read a macro Liberty before the solver script. For the second and third, the
script ran with a wrapper around ``openroad``. In the second, the solver sessions read every
Liberty file with the guard taken out, so the timer added its own power at default activity, while
PSM's report still gave 117 mW. The third added 1.5 mW to the table entry of
``u_tracking.u_state_b.u_macro``.

.. list-table:: Worst static drop, before and after
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - VDD
     - VSS
   * - R10, beside the timer
     - 3.511%
     - 3.448%
   * - R10, script
     - 1.904%
     - 1.865%
   * - R14, beside the timer
     - 3.610%
     - 3.529%
   * - R14, script before the change
     - 1.921%
     - 1.879%
   * - R14, script after the change
     - 1.921%
     - 1.879%
   * - R14, sign-off, ``test=power``
     - 1.93%
     - 1.88%

On ECO 1's database (run E06, ``make eco1-power-search`` with the TT SPEF of the ECO's sign-off)
the estimate reads 116.82 mW, 1.921% on VDD and 1.879% on VSS, the same as on R14, with the worst
point on both rails at ``u_tracking.u_state_a.u_macro``.

On three cores, the first run on R14 took 16 min 37 s: RTL bench build 167 s and run 9 s,
gate-level Verilator 195 s plus 314 s of compilation, gate-level run 167 s, power 77 s and the two
rails 63 s. Later runs reused the builds and the SAIF and took 146 to 171 s, of which 64 to 76 s
were the two rails with their SPICE decks. Each session beside the timer took 149 to 240 s on one
thread. The rejection case (``--test errors``) stopped at once with the expected message.

Not checked:

- ``make power-search`` and ``make power-search-reject`` were not run through make. The script was
  called with the Makefile's arguments, because the make targets would rebuild flow stages here.
- The installed OpenROAD has no source on the machine. The cause was read from PSM's source and
  shown by the experiment above, not by reading the installed build.
- ``-enable_em``, which sign-off passes to write its current files, was not tried. No corner other
  than TT, no dynamic drop and no electromigration limit were checked.
