R17: release run of 1.1
=======================

R17 ran on commit ef02f7a. A clean clone of that commit, with an empty build folder, ran::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It started at 02:51 UTC, on a machine that ran nothing else but a logger of ``free`` and
``/proc/loadavg`` each minute, and ended at 07:35 UTC, after 17,033 s (4 h 44 min), with exit
status 0. This run is release 1.1's sign-off record.

What changed since R16
----------------------

R16 (``runs/r16_release.rst``) failed sign-off's RTL check alone in both configurations: the
check's register search ran out of its fixed time while it waited for cores in pools of 5 and 8
held by the other checks' runs. Commit ef02f7a changed ``make signoff`` and the ECO's patience, and
nothing in the RTL, the flow stages or the limits:

- the two sign-offs run one after the other, each with a pool of all the machine's cores
  (``SIGNOFF_POOL``, ``nproc``, 15 here): 1.0's beside the ECO's final database, GDS and views, and
  the ECO's beside 1.0's own checks;
- the ECO's configuration has a patience of 4 again, as 1.0's has and as in E06.

Verdicts
--------

From ``logs/signoff_release10.log`` and ``logs/signoff_eco1.log``::

    SIGNOFF PASS gnss_baseband: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gnss_baseband_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both were run with ``--release``, in both modes and at SS, TT and FF. The RTL check passed 7 of 7
in both: 1.0's at 2,305 s of its sign-off, the ECO's at 2,420 s, each after its mutants (2,067 s
and 2,336 s) and gate-level bench (1,956 s and 2,051 s). The ECO's configuration passed
equivalence with the patched synthesis (6 of 6), the RTL check against the patched RTL, the bench
with the patched cases (18 of 18), frozen (7 of 7) and the record check (20 of 20). The four
status files of the recipe read 0, and a search of both logs for 'FAIL' and 'Error' finds only
the header of the scan shift table.

What was built
--------------

- Release 1.0's stages: ``final.odb`` is byte for byte R14's, R15's and R16's (sha256
  27100a8f49dd...). Stage times: synthesis 232 s (the ECO's, beside it, 235 s), clock tree 448 s,
  tree repair 439 s, global route 1,021 s, detailed route 1,941 s, timing ECO 2,326 s, slew ECO
  162 s; ``final.gds`` was written at 04:53, 2 h 2 min after the start.
- 1.0's views took 15 to 368 s each, beside the ECO's cones (58 s) and placement (209 s). The ECO's
  route took 2,247 s (05:01 to 05:39); its first session stopped with DRT-1231 as in E06, R15 and
  R16, and the second routed clean. Its report (``eco1/reports/eco1_route.txt``) gives the same
  figures as R15's and R16's: 1,708 s of detailed route in 2 attempts, 1 net cleared after
  DRT-1231, no route violation, no unrouted net.
- 1.0's sign-off ran from 05:39 to 06:27, beside the ECO's final database, GDS and views (done at
  06:13); the ECO's sign-off then ran from 06:27 to 07:12 beside 1.0's own checks, and the ECO's
  own checks to 07:35.

ECO 1 on the release run
------------------------

Sign-off's frozen figures (``report.json`` of the ECO's run): 319 cells added, 73 removed,
0 resized, 0 start cells moved, 777 nets rerouted; ports, pins, pin order, outline, clock tree
and placement with 0 changes, the 73 removed cells being the ``frozen.except`` entries. These are
E06's figures.

Slack before and after the ECO (the route report, extracted, in ps)::

    corner check  before  after
    SS     setup    11.3   11.6
    SS     hold     30.9   31.2
    TT     setup   249.6  249.8
    TT     hold     18.7   18.7
    FF     setup   365.7  365.9
    FF     hold      9.6    9.6

Sign-off's worst slack on the ECO's database: setup +11.6 ps (func, SS), hold +8.2 ps (shift,
FF); clock pin slew at TT 40.9 ps; IR drop 1.93%; power 107.0 mW over the ``test=power`` window.

Own checks
----------

Every own check of both parts passed with its rejection case. The ECO's
(``logs/signoff_eco1.log``; the lines below were read):

- read-back of the views: most optimistic port 0.7 ps in func at SS and FF, 0.6 ps in shift at SS
  and 0.5 ps in shift at FF, against the 2.0 ps tolerance; smallest hold slack 8.2 ps in the block
  and 7.7 ps in the model at ``scan_in[6]`` in shift at FF;
- clocks at SS: core skew 44.0 ps and insertion 251.7 to 295.7 ps, adc 16.5 ps, fab 24.8 ps, ref
  9.6 ps; SRAM lead 23.7 ps mean, 11.5 to 29.6 ps over 15 pins; core skew 38.3 ps at TT and
  37.4 ps at FF;
- hold cells 4.35% of the standard-cell area, SLVT 2.21% of cells, 60.2% routed utilization;
- four-state outputs defined after power-up and each of the four resets; scan shift 8 of 8 chains;
  the shift exceptions proved (1,128 cut links inside one domain, none into a scan input).

1.0's figures equal R14's (read-back at most 0.7 ps optimistic, hold share 4.36%, SLVT 2.21% of
cells, core skew 44.0 ps).

Reading
-------

With each sign-off alone on a pool of 15 cores, both RTL checks passed, 39 and 40 minutes into
their runs, against 53 minutes and a failure in R16. The check's fixed search time stays a
weakness of the release run: its margin here is not measured, and a slower or busier machine can
fail it again. The run took 4 h 44 min, inside the six-hour landing window; the flow's detailed
route and timing ECO took 324 s and 370 s more than in R16 for the same databases.
