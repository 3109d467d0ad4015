R16: release run of 1.1
=======================

R16 ran on commit 2b02759. A clean clone of that commit, with an empty build folder, ran::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It started at 21:05 UTC and ended at 01:46 UTC, after 16,808 s, with exit status 2. An earlier
start of the same command on the same commit was stopped with its machine while the ECO's
detailed route ran, about 2 h 30 min in; nothing of it is used here.

What changed since R15
----------------------

R15 (``runs/r15_release.rst``) failed the ECO's RTL check alone. Commit 2b02759 changed three
things and nothing in the RTL, the flow stages or the limits:

- ``make signoff`` ran the ECO's synthesis beside 1.0's stages, since it needs only the patched
  sources;
- 1.0's sign-off ran with a pool of 5 cores (``SIGNOFF10_JOBS``) beside the ECO's sign-off with 8
  and its views with 2, so that together they asked for no more than the machine's 15 cores;
- the ECO's configuration had a patience of 12 (1.0's keeps 4), on the reading then that the
  check's solver had timed out.

Verdicts
--------

From ``logs/signoff_release10.log`` and ``logs/signoff_eco1.log``::

    SIGNOFF FAIL gnss_baseband (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL gnss_baseband_eco1 (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults

Both configurations failed sign-off's RTL check alone, and every other check passed, the record
check (20 of 20) in both and frozen (7 of 7) in the ECO's::

    1.0:  FAIL  rtl  4 of 6 items passed, 3202 s
            fail registers: 745 of 28486 registers' next states differ from the RTL
            fail macros: 242 of 1689 macro inputs differ from the RTL
            note: 524 registers of the RTL have no partner
    ECO:  FAIL  rtl  4 of 6 items passed, 3200 s
            fail registers: 746 of 28484 registers' next states differ from the RTL
            fail macros: 242 of 1689 macro inputs differ from the RTL
            note: 527 registers of the RTL have no partner

Release 1.0's check passed on the same ``final.odb`` in R14 and R15, and the ECO's on the same
routed database in E06 (7 of 7), where 7 RTL registers had no partner.

What was built
--------------

- Release 1.0's stages: ``final.odb`` is byte for byte R14's and R15's (sha256 27100a8f49dd...).
  Stage times: synthesis 271 s (the ECO's, beside it, 268 s), clock tree 463 s, tree repair
  447 s, global route 1,024 s, detailed route 1,617 s, timing ECO 1,956 s, slew ECO 174 s;
  ``final.gds`` was written at 22:57, 1 h 52 min after the start.
- 1.0's views took 14 to 362 s each, two at a time beside the ECO's cones (56 s) and placement
  (199 s). The ECO's route then took 2,216 s (23:04 to 23:41) and stopped once with DRT-1231 as in
  E06 and R15 before its second session routed clean. Its report, ``eco1/reports/eco1_route.txt``,
  gives the same figures as R15's: no route violation, no unrouted net, and SS setup +11.6 ps,
  FF hold +9.6 ps after the route.
- The two sign-offs then ran side by side from 23:46: the ECO's ended at 3,973 s, 1.0's at
  5,446 s (its mutants last).

Own checks
----------

Every own check of both parts passed with its rejection case; each part's make failed only with its
sign-off's status (a search of both logs for 'FAIL' and 'Error' finds the RTL check and those two
make lines). 1.0's figures equal R14's (read-back at most 0.7 ps optimistic, hold share 4.36%,
SLVT 2.21% of cells, 60.2% routed utilization). The ECO's (``logs/signoff_eco1.log``; the lines
below were read):

- read-back of the views: most optimistic port 0.7 ps in func at SS and FF, 0.6 ps in shift at SS
  and 0.5 ps in shift at FF, against the 2.0 ps tolerance; smallest hold slack 8.2 ps in the block
  and 7.7 ps in the model at ``scan_in[6]`` in shift at FF;
- clocks at SS: core skew 44.0 ps and insertion 251.7 to 295.7 ps, adc 16.5 ps, fab 24.8 ps, ref
  9.6 ps; SRAM lead 23.7 ps mean, 11.5 to 29.6 ps over 15 pins;
- hold cells 4.35% of the standard-cell area, SLVT 2.21% of cells.

Cause of the RTL check failures
-------------------------------

The RTL check pairs registers that lost their names by a search from the reset state, which ends
after a fixed 30 minutes whatever the patience, and drops every guess that it has not settled when
the time is up; the registers that those guesses would have paired are then reported as
differing. Each solver call of the search is a tool run, and signoff hands every tool run a core
from its own run's pool (``-j``), so the search waits whenever the pool is held by other checks'
runs. In R16, 1.0's pool of 5 and the ECO's of 8 were held for most of an hour by the bench,
coverage, mutants, LVS and gate-level runs; the RTL checks took 3,200 s against 704 s for the
ECO's check alone after R15, and both left 524 and 527 RTL registers without a partner against 7.
The machine itself was not oversubscribed: its load average stayed at or under 15 on 15 cores
(``free`` and ``/proc/loadavg`` logged each minute beside the run).
Patience scales the time-outs of the solver calls, not the search's time, which is why the
ECO's patience of 12 did not help. This reading comes from signoff's source (the core pool and
the search's time limit), read for this record, and from the two runs below.

Two ``--only`` runs on R16's build folder, started side by side at 01:01 while 1.0's sign-off and
own checks were still running (load average 17 to 20 on 15 cores), with the same checks and only
the pool changed::

    signoff run signoff/gnss_baseband.toml --only rtl,bench,coverage,gatesim,lvs -j 15 --out exp_c
    signoff run signoff/gnss_baseband.toml --only rtl,bench,coverage,gatesim,lvs -j 5  --out exp_a

Both passed the RTL check 7 of 7: with the pool of 15 at 1,111 s, with the pool of 5 at 2,114 s.
In the second, 24 minutes in, five gate-level bench runs held the pool's five cores and the RTL
check's last solver call was four minutes old. The pool alone thus doubled the check's time with
the same checks beside it; the mutants, whose runs held the release run's pools for its first hour
and more, were not in these runs, so the failure itself was not reproduced. These are partial runs
and sign nothing off.

After R16, a full ``signoff run signoff/gnss_baseband.toml -j 15 --release`` of 1.0's configuration
on R16's build folder (into a folder of its own), started at 01:48 beside a ``make test`` of commit
095925b in a clean clone (passed, 1,037 s) for its first 17 minutes, passed the RTL check 7 of 7 at
1,900 s, after the mutants (1,797 s) and the gate-level bench (1,832 s) in the same run. It ended
after 2,048 s (R16's 1.0 sign-off: 5,446 s) with::

    SIGNOFF PASS gnss_baseband: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is 1.0's configuration alone, not the release run, which needs both; it is the condition
that the new recipe gives each sign-off.

What follows
------------

``make signoff`` now runs the two sign-offs one after the other, each with a pool of the machine's
cores (``SIGNOFF_POOL``, ``nproc`` by default), 1.0's beside the ECO's final database, GDS and
views, and the ECO's beside 1.0's own checks; the ECO's patience is 4 again, as in E06. Each
sign-off then has the machine to itself, as 1.0's had in R14, where the check passed, and a pool
three times R16's smallest. This keeps the check's search from waiting behind the other
sign-off's runs; within its own run it can still wait behind the mutants, so it is a better
chance and not a cure, and the check's fixed search time stays a weakness of the release run.
The recipe has not run yet as a whole; with the sign-off times above, a release run should take
about 4 h 10 min. Release 1.1 is not named.
