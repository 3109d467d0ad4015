E04: timing ECO with one detailed-route session an attempt, on R12's routed database
===================================================================================

Run R12's ``15_detail_route.odb`` (the routed block that R12b signed off after the slew ECO) was
copied with its stamp into a scratch build, and the ECO stage (``flow/eco.tcl``, stage
``16_eco``) ran on it at commit 9ef98e6, with the machine otherwise idle::

    make eco -o build/gnss_baseband/15_detail_route.odb THREADS=8

Since R12's first ECO trial (``r12_closure.rst``), each detailed-route attempt runs in an
OpenROAD session of its own (``flow/eco_route.tcl``). It starts from the database written before
routing, ``16_eco_preroute.odb``, and removes the wires of every net whose pin stopped an earlier
attempt with DRT-1231.

Result
------

From the stage's report, ``reports/16_eco.txt``:

.. code-block:: text

    cells added                  80
    cells resized                2
    cells moved                  0
    cells with new connections   266
    cells removed                0
    nets to route                131
      on no changed cell         0
    detailed route seconds       1548
    detailed route attempts      2
    nets cleared after DRT-1231  1
    route violations             0
    unrouted nets                0

- ``repair_design``, with the 20% slew and capacitance margin, found 49 slew violations (pins
  over 256 ps at SS on the stage's own extraction). It resized 2 cells and inserted 80 buffers
  on 47 nets. Setup and hold repair found nothing to do.
- Attempt 1 stopped after 3 minutes with DRT-1231 on
  ``u_acquisition.u_frontend.word_data[61]$_DFF_P_/SE``. That pin is on an untouched scan-enable
  net, ``scan_en_tree_0_130_net``, which the incremental route had ripped up beside a changed
  net. This is the same stop as R12's first trial.
- Attempt 2, in a new session with that net's wires removed, routed the 131 changed nets and the
  cleared net. Its violation counts were 1,389, 31, 13, 1, 1 and then 0, in 9 minutes 55 s on 8
  threads, with a peak of 26.5 GB. R12's earlier second attempt, run in the same session as the
  first, had ended at 712 violations.
- The whole stage took 2,180 s.

The report's slack table came from the earlier ``flow/eco_timing.tcl``. That version printed
only missing endpoints, so every cell read 0.0: no corner had a setup or hold miss before or
after the ECO. The script now prints each corner's worst slack, met or not.

That version was then run by hand on this stage's result and its own SPEF
(``16_eco_after.spef``), in the functional mode:

.. code-block:: text

    SS setup worst 11.3 total 0.0 endpoints 0
    SS hold worst 30.9 total 0.0 endpoints 0
    FF setup worst 365.7 total 0.0 endpoints 0
    FF hold worst 9.6 total 0.0 endpoints 0

For R12b (the slew ECO alone), sign-off read setup +11.4 ps at SS and functional hold +9.6 ps
at FF.

The slew ECO (``flow/vt_swap.tcl``, now stage ``17_vt_swap``) then ran on the ECO's database. It
found no pin within 5% of the 320 ps limit at SS (limit 304.0 ps) and moved no cell, in 171 s.

On this evidence the timing ECO is now a stage of ``make signoff``: detailed route, then
``16_eco``, then ``17_vt_swap``, then the final stage.

What was not run: sign-off of this scratch result. The first sign-off of the chain is the
release run's, from an empty build folder.
