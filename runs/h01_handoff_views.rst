H01: timing models no better than the routed block, and shift-mode models
=========================================================================

Run H01 wrote the hand-off views of release 1.0's routed block (run R14's ``final.odb``, with
every stage's stamp) again and read them back. The worktree was commit 7b3819b with the changes to
``flow/views.tcl``, ``scripts/handoff_check.tcl``, the hand-off sections of the Makefile and
``doc/integration.rst``. Tools were OpenROAD 26Q2 with its OpenSTA 3.1.0. Every view and
read-back session ran on 4 threads, two at a time::

    make handoff-check                      # new rule, 1.0's views, before any change to the views
    make -j2 handoff
    make -j2 handoff-check
    make handoff-check-reject

``make`` was run with the default ``THREADS=8``, which the stamps of the routed stages hold, so no
stage before the views was rebuilt. The view sessions take their thread count from
``VIEW_THREADS`` (4).

Causes
------

The release read-back put every model port 6 to 133 ps better than the flat block at SS. Five
causes were found, in ``flow/views.tcl`` and in OpenSTA's ``write_timing_model``:

- Derates. ``write_timing_model`` sets the derates aside while it builds the model. The hand-off
  SDC keeps the global derates (0.95 and 1.05), which the wrapper applies to the model's
  clock-to-output arcs like to any cell's, but a timer never derates check arcs. The inputs'
  setup and hold arcs therefore lacked the block's 5% on data and clock: 6.7 to 30.2 ps.
- One clock-to-output table. The model holds the late arrival only, so hold at the outputs was
  timed with late delays: 17.8 to 24.3 ps.
- Reset inputs. ``set_max_delay 1000 -ignore_clock_latency`` bounds them without clock latency,
  but ``write_timing_model`` computes each setup arc as data delay minus capture latency plus
  check time, also for such ends. The capture clock's latency came off the bound: 86.0 to
  132.7 ps.
- Ideal input edges. Without ``set_driving_cell`` the model times the first cells behind each input
  from an ideal edge, where the block sees the 11 to 27 ps edge of the ``BUFx2_ASAP7_75t_R``. In
  a trial with the derates folded in, the hold of ``adc_data``, ``fab_in_valid`` and
  ``fab_in_data`` still read 3.8 to 4.3 ps better.
- One pin capacitance. The model pin carries the late capacitance of its port net only, so the
  wrapper's driver gave the clock pins their late delay on the early side too (``fab_clk`` 11.2
  ps against 8.3 ps in the block), and setup read up to 2.7 ps better.

The outputs' setup, 6.2 to 6.8 ps better in 1.0's model, was not traced to one of these causes
alone; the new models read 0.4 to 0.7 ps there. The port constraints were written at SS only, so a
read-back at FF with them would have put the fabric inputs 38 ps and the shift inputs 77 ps later
than at FF.

Fix
---

Each mode and corner now has a ports session and a model session. The ports session writes the
port constraints at its own corner and the early and late slew of every input in the block. The
model session writes the model without derates and with those slews assigned to the inputs, then
moves each check arc by what the mode's derates take off that port's worst slack to that clock
edge, with the launch taken out of the slack. The clock-to-output tables hold the derated arrival
divided by the hand-off SDC's derate, late in the model and early in a second, early model that
the chip reads with ``read_liberty -min``. Ports under an ``-ignore_clock_latency`` bound take their
setup arcs from a model written with ideal clocks. Input pins carry ``rise_capacitance_range`` and
``fall_capacitance_range`` from their port nets. Shift models come from ``constraints/shift.sdc``
at SS and FF. The slow session extracts, and the TT and FF SPEF files are its copies.

A first attempt folded the derates in by writing SDF, scaling it and annotating it back. The round
trip is not faithful for cells with conditional arcs: ``_189176_`` (``AO32x2_ASAP7_75t_L``) took
33.8 ps on B1 to Y where the block times 31.2 ps, and ``read_sdf`` could not match at least 1,000
IOPATHs (its message limit). The method was dropped.

``make handoff-check`` now reads back func and shift at SS and FF and fails on any port that reads
better in a model than in the block by more than 2.0 ps, at setup or hold. The tolerance is the
largest Elmore delay of a port net with its load, R (C\ :sub:`net` + C\ :sub:`load`), because the
wrapper has no wires at the block's pins. It is 1.80 ps on ``time_mark[2]`` (174.6 ohm, 0.30 fF
and 10 fF); no input net exceeds 0.11 ps (``doc/integration.rst``, Timing models).

Before and after
----------------

The new rule was run with ``make handoff-check`` on 1.0's views before they were changed, with a
provisional tolerance of 1.0 ps, and failed on 222 of the 262 port checks, every one that is timed.
It was run again by hand with the final script and tolerance on copies of those views, against the
new flat table (first three failures shown):

.. code-block:: text

    Largest difference: 132.7 ps over 262 port checks, model minus flat.
    Smallest setup slack: fab_out_ready, 498.1 ps in the block and 528.3 ps in the model.
    Smallest hold slack: fab_in_data[31], 71.8 ps in the block and 85.3 ps in the model.
    Most optimistic: 132.7 ps, model minus flat, against a tolerance of 2.0 ps.

    FAIL setup at fab_rst_n reads 132.7 ps better in the model (1049.2 ps) than in the block (916.5 ps)
    FAIL setup at adc_rst_n reads 132.6 ps better in the model (963.2 ps) than in the block (830.6 ps)
    FAIL setup at core_rst_n reads 124.0 ps better in the model (803.2 ps) than in the block (679.2 ps)

After the fix, the last lines of the four reports (``reports/handoff_check_*.txt``):

.. code-block:: text

    func SS   Most optimistic: 0.7 ps   Smallest hold slack: fab_in_data[31], 71.8 ps in the block and 71.7 ps in the model.
    func FF   Most optimistic: 0.7 ps   Smallest hold slack: fab_in_data[31], 26.7 ps in the block and 26.7 ps in the model.
    shift SS  Most optimistic: 0.6 ps   Smallest hold slack: scan_in[4], 54.1 ps in the block and 52.8 ps in the model.
    shift FF  Most optimistic: 0.5 ps   Smallest hold slack: scan_in[6], 8.5 ps in the block and 7.9 ps in the model.

Model minus flat in ps, from the most optimistic bit of each port class, setup / hold. Before is
1.0's slow model; the reset ports' hold is not timed in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 30 16 13 13 14 14

   * - Ports
     - func SS, 1.0
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - ``adc_data[*]``
     - 6.9 / 9.5
     - 0.0 / 0.0
     - 0.0 / 0.0
     - -0.3 / -1.2
     - -0.1 / -0.5
   * - ``fab_in_data[*]``, ``fab_in_valid``
     - 13.4 / 16.1
     - -0.1 / 0.0
     - 0.1 / 0.0
     - -1.3 / 0.0
     - -0.5 / 0.0
   * - ``fab_out_ready``
     - 30.2 / 15.4
     - -0.1 / 0.0
     - 0.0 / -0.1
     - -1.3 / 0.0
     - -0.6 / -0.1
   * - ``fab_in_ready``, ``fab_out_valid``, ``fab_out_data[*]``
     - 6.8 / 24.3
     - 0.6 / -0.4
     - 0.5 / -0.4
     - 0.6 / -1.7
     - 0.5 / -1.0
   * - ``time_epoch``, ``time_mark[*]``
     - 6.5 / 18.2
     - 0.7 / -0.4
     - 0.7 / -0.5
     - -0.8 / -0.5
     - 0.1 / -0.4
   * - ``core_rst_n``, ``adc_rst_n``, ``fab_rst_n``, ``ref_rst_n``
     - 132.7 / untimed
     - -4.0 / untimed
     - -3.2 / untimed
     - 0.0 / -0.1
     - 0.0 / -0.1
   * - ``scan_en``, ``scan_in[*]``
     - held at 0
     - held at 0
     - held at 0
     - -0.1 / -1.3
     - 0.0 / -0.5
   * - ``scan_out[*]``
     - untimed
     - untimed
     - untimed
     - -0.6 / -0.7
     - 0.2 / -0.6

The reset ports read 3.2 to 7.6 ps worse in the functional models, because their setup arcs take
the flops' check times at an ideal clock edge. ``make handoff-check-reject`` rejected the LEF
without ``fab_out_valid`` and the models with 5 ps taken off the check arcs of ``fab_in_valid``,
which read 4.9 ps better at setup and 5.0 ps at hold.

Run times
---------

Wall times of the last run, with the machine shared with other jobs (load near 13 of 15 cores),
two sessions at a time on 4 threads each. An earlier full run on a quieter machine took 880 s for
``make -j2 handoff``, with 151 to 171 s for a functional model.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Step
     - Sessions
     - Seconds each
   * - extraction (slow), copies for TT and FF
     - 1
     - 72
   * - ports session (constraints and slews)
     - 5
     - 76 to 115
   * - functional model session
     - 3
     - 200 to 205
   * - shift model session
     - 2
     - 305 to 346
   * - ``make -j2 handoff``, in all
     -
     - 1,014
   * - flat table of the read-back
     - 4
     - 76 to 99
   * - model side of the read-back
     - 4
     - about 6
   * - ``make -j2 handoff-check``, in all
     -
     - 201
   * - ``make handoff-check-reject``
     - 2
     - 24

What was not checked
--------------------

- The TT models are written but not read back.
- The models were read by OpenSTA only. No other timer, and no chip-level netlist, has read them.
- Loads above the 10 fF budget and drivers other than ``BUFx2_ASAP7_75t_R``. The check arcs hold
  a single value each, so they do not follow the chip's input slew.
- ``make signoff``, ``make test`` and ``.ci/run`` were not run on this change.
- The README's section Hand-off views and its read-back table still describe 1.0's views.
