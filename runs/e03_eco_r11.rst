E03: timing ECO stage on R11's routed database
==============================================

The ECO stage (``flow/eco.tcl``, stage ``16_eco``, described in ``e02_eco.rst``) ran on run R11's
``15_detail_route.odb``, copied into a scratch build, with the machine otherwise idle apart from
the early stages of the next run. Command, at commit ee3ec09 with the report-folder fix of
eff4370 (the stage stopped at once in an empty build folder, since its timing sessions wrote
into a ``reports`` folder that did not exist yet)::

    make eco -o build/gnss_baseband/15_detail_route.odb THREADS=8 DROUTE_THREADS=7

Result
------

From the stage's own report, ``reports/16_eco.txt``:

.. code-block:: text

    cells added                  74
    cells resized                6
    cells moved                  0
    cells with new connections   259
    cells removed                0
    nets to route                144
      on no changed cell         0
    detailed route seconds       1340
    detailed route attempts      1
    route violations             0
    unrouted nets                0

    corner check  WNS before   TNS before endpoints  WNS after    TNS after endpoints
    SS     setup        -1.2         -1.2         1        0.0          0.0         0
    SS     hold          0.0          0.0         0        0.0          0.0         0
    TT     setup         0.0          0.0         0        0.0          0.0         0
    TT     hold          0.0          0.0         0        0.0          0.0         0
    FF     setup         0.0          0.0         0        0.0          0.0         0
    FF     hold          0.0          0.0         0        0.0          0.0         0

A WNS of 0.0 with no endpoint means no violation; the report does not print positive slack.

- ``repair_design`` with a 20% slew and capacitance margin found 53 nets over the margin, resized
  5 cells and inserted 74 buffers on 48 nets. Setup repair changed one cell's Vt and closed the
  one failing endpoint (-1.2 ps before, the code generator's ``chunk_data[13]``). Hold repair
  found nothing to do.
- Only the 144 nets of changed cells went to the router, and every other wire was kept. The
  detailed route ended with no violation after 22 minutes on 7 threads; its peak memory was
  32.6 GB. The whole stage took 1,919 s.
- The stage's before figures on its own extraction equal sign-off's for R11 (-1.2 ps on one
  endpoint, hold met).

What was not run: sign-off on this ECO result. It was a trial of the stage; the stage is now the
routed stage of ``make signoff`` (``ROUTED_STAGE = 16_eco``), and run R12 is the first to take it.
