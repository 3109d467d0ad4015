E02: timing ECO stage on R10's routed database
==============================================

``flow/eco.tcl`` (stage ``16_eco``, ``make eco``) repairs the last setup, hold and slew misses of
the routed block and routes only what it changed. This trial ran it on run R10's routed database.
Its repairs and legalisation ran to the end, but the kernel stopped its detailed route for want
of memory, so the route and the after figures are open. The stage is still outside
``make signoff``.

What the stage does
-------------------

- It extracts the routed block with the platform's ``rcx_patterns.rules`` and times it, one corner
  a session (``flow/eco_timing.tcl``), before and after the edits. The cut layers take the
  platform's via resistances first. The SS session extracts, and TT and FF read its SPEF.
- The repair session reads that SPEF into both of its corners (``read_spef -corner``) and sets the
  resizer's parasitics source to placement. Unchanged nets then keep their extracted RC, and only
  the nets that the resizer changes or adds get a Steiner estimate.
- Fill and decap are removed. ``repair_design`` (20% slew and capacitance margin), setup repair
  (margin 0) and hold repair (margin ``ECO_HOLD_MARGIN``, 5 ps, HB delay cells allowed) follow,
  all inside ``global_route -start_incremental`` and ``-end_incremental``.
- Every cell whose place and master are unchanged is LOCKED for ``detailed_placement``, and PLACED
  again after it.
- The incremental global route drops the wires of each net whose pins changed and routes it
  globally. The stage also drops any wire left on a net of a new, resized or moved cell, or on a
  pin whose net changed. Fill goes back in every Vt that the database holds, and
  ``detailed_route`` keeps every other wire.
- ``reports/16_eco.txt`` lists the cells added, resized, moved and reconnected, the nets routed
  again, the router's time and violations and the slacks before and after. The stage fails if
  the router leaves a violation or an unrouted net, or if a slack report cannot be read.

The extracted SPEF no longer matches the netlist once the resizer has changed it. The changed
nets are therefore estimated during the repair, and the after figures come from a new extraction
of the routed result, never from the SPEF that the repair read.

Trial on R10
------------

R10's ``15_detail_route.odb`` was copied into a scratch build, and the stage was run there by
``make eco -o build/gnss_baseband/15_detail_route.odb FLOW_VT_LIST="LVT RVT" DROUTE_THREADS=6``
at commit d252175. R10 has no SLVT masters, so the trial loaded the LVT and RVT libraries only,
as R10's flow and sign-off did. The extraction before the edits gave sign-off's figures exactly.

The slacks below are the stage's own, each corner timed in a session of its own on its
extraction (``reports/16_eco_before_*.txt``). The after columns were not reached.

.. list-table:: Slack on extracted parasitics (ps)
   :header-rows: 1

   * - Corner
     - Check
     - WNS before
     - TNS before
     - Endpoints before
     - WNS after
     - TNS after
     - Endpoints after
   * - SS
     - setup
     - -41.5
     - -1707.3
     - 80
     - not run
     - not run
     - not run
   * - SS
     - hold
     - -5.8
     - -17.9
     - 5
     - not run
     - not run
     - not run
   * - TT
     - setup
     - 0.0
     - 0.0
     - 0
     - not run
     - not run
     - not run
   * - TT
     - hold
     - -4.3
     - -9.2
     - 5
     - not run
     - not run
     - not run
   * - FF
     - setup
     - 0.0
     - 0.0
     - 0
     - not run
     - not run
     - not run
   * - FF
     - hold
     - -12.7
     - -455.2
     - 67
     - not run
     - not run
     - not run

The repairs changed the block as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Result in the log
     - Cells
   * - ``repair_design``
     - 152 slew violations, 232 buffers in 125 nets, 39 resized
     - 200 ``wire`` and 32 ``load_slew`` buffers
   * - setup repair
     - -41.5 to -32.4 ps, TNS -1707 to -1054 ps, 55 endpoints left (RSZ-0062)
     - 1 buffer, 4 resized (2 up, 2 Vt swaps), 9 pin swaps
   * - hold repair
     - 209 endpoints under the 5 ps margin, worst +5.0 ps after
     - 195 HB4xp67 at 66 places
   * - legalisation
     - 471 cells, at most 30.3 um, HPWL +0.02%
     - none moved besides the new and resized

The setup and hold figures in this table are the repair session's, on the extracted RC with
Steiner estimates for the changed nets. In all, 428 cells were added and 43 resized, and 672
unchanged cells were connected to a new net. 870 nets lost their wires: 833 on changed pins and
37 on unchanged cells. Every other net kept its wires.

The setup misses did not close. Their worst endpoint is the ring buffer's age comparison
(``u_acquisition.u_ring.age_offset[23]``), against which the clock tree gives 118 ps of skew,
and sizing alone cannot make that up.

Routing
-------

The stage's detailed route started at 03:32 with 6 threads and 43 GB free. It was suspended from
03:43 to 04:17 while another run's detailed route held 27 GB of the machine's 47, and resumed
once 28 GB were free. At about 04:28 (kernel log) the OOM killer stopped it at 29.7 GB, in its
first pass at 90% with 2,952 violations, while other runs' jobs held the rest of the memory. Six
minutes later the kernel stopped another OpenROAD process at 32.9 GB, which this stage had not
started. The stage
failed with the router's process (``make`` exit status 2), after 1 hour 7 minutes of which 34 were
suspended. No ``16_eco.odb`` was written.

An earlier run of the router alone on the same edits, from a database that this script wrote
just before ``detailed_route``, showed how the router takes them. It needed 12.5 minutes to load
the database, find pin access and assign tracks, and 9.5 for its first pass, at a peak of 24 GB with 6 threads. The
first pass ended with 3,806 violations (556 shorts on M2, 515 on M3 and 471 on M4) and 1,105,093 um
of wire, against R10's 1,104,283 um. By the router's source, its first three passes leave the
kept wires where they are, so most of those violations wait for the fourth. That run was stopped after the
first pass to leave memory to another run.

Routing only the changed nets
-----------------------------

OpenROAD's global router leaves every net that already has detailed wires alone: a full
``global_route`` on R10's database routed 0 nets. The detailed router keeps the wires it reads
from the database, and in its first three passes it routes only the nets without them. E01's
script was not run again, so its 2.25 million violations were not traced. Two problems stood in
the way of the new script:

- The resizer's global-route source builds each net's tree from the stored guides, and the
  detailed router has moved the pin access points since those were written. Repair stopped with
  RSZ-0074 (``found route to 1 pins, expected 4``), as it did in E01. The stage now uses the
  placement source on top of the extracted RC.
- The first count of nets to route was 2,974, because every net of a cell with one new
  connection lost its wires. Only the nets of the changed pins lose them now (870).

Resizer moves that are tried and then undone still mark their nets for the incremental global
router, which drops their wires. In this trial that cost 37 nets on unchanged cells, which the
report counts.

Checks and what was not checked
-------------------------------

- The stage did not finish, so the after figures, the router's final count and its time are not
  known. Sign-off and ``make final`` with ``ROUTED_STAGE=16_eco`` were not run.
- Hold and setup in the repair session are timed with both corners in one session, as in the
  routing stage. Its hold repair counted 209 endpoints under the 5 ps margin at either corner.
- The retry after DRT-1231 (a pin without access point) did not occur, so that path has not run.
- The three checks that end the stage were each seen to fail once, in runs with the timing
  sessions and the router stubbed out. A report without its hold line stopped the stage with
  ``16_eco_before_SS.txt: no hold figures``, a router count of 7 with ``detailed route left 7
  violations``, and a router that routed nothing with ``870 nets have no wires after detailed
  route``, each with exit status 1.
- Antennas, the SLVT share and the flow's other measurements were not run on the result.

Recommendation
--------------

We do not recommend switching ``ROUTED_STAGE`` to ``16_eco`` yet. The trial has not shown a clean
route or after figures, sign-off has not been run on a final database built from the stage, and
setup at SS is still missed (-32.4 ps in the repair session). The stage needs about 30 GB and,
from the router alone, over 45 minutes on 6 threads, so it should run when the machine is
otherwise idle. It should become the routed stage once one run of it routes clean and sign-off
passes on its result with no new failure.
