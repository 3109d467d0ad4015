R19: SRAM and acquisition clock gates
=====================================

R19 ran the whole flow on the RTL of commit 132d55b (SRAM gates and the acquisition gate) in a
copy of the working tree with an empty build folder, beside other work on the machine::

    make build/gnss_baseband/final.gds THREADS=8

The copy differed from 132d55b only in three verilator coverage comments, which that commit then
removed because sign-off's coverage check refuses them; synthesis reads them as comments. The
stages took 6,387 s (1 h 46 min), of which 1,699 s in detailed route and 1,498 s in the timing ECO.
A copy of the build folder also wrote a final database straight from the detailed route for an
early power reading (``ROUTED_STAGE=15_detail_route``).

Outline
-------

The acquisition gate replaces enable multiplexers of the gated registers, so the netlist is
smaller, and release 1.1's core would be 55.93% full, below the band of 56.0 to 56.2% in which
the flow keeps it (``logs/2_floorplan.log``)::

    FLOORPLAN core 304.83 x 203.31 um would be 55.93% full, so the core is sized afresh
    FLOORPLAN cells 21177 um2, macros 13483 um2, core 304.72 x 203.31 um, south macro row 150.5 um

The die is 309.04 x 207.63 um (64,166 um2), 0.16 um narrower than release 1.1's, under the
specification's 64,300 um2.

Tree and routing
----------------

``reports/10_tree.txt``::

    core_clk: 6391 sinks, 378 leaf buffers, 133 clock gates with 1198 clones, 15 SRAM gates,
    1709 leaf drivers, top tree of 5 levels (1 4 16 64 256 buffers)

The acquisition gate took 235 more clones than the gates it joins had. Global route had no
overflow and +5.0 ps of setup with placement estimates; detailed route ended with no violation.
The timing ECO added 39 cells and resized 3, rerouted 66 nets in one attempt with no DRT-1231
stop, and left::

    corner check  WNS before  WNS after
    SS     setup         8.0        8.2
    FF     hold          6.6        8.4

Power
-----

Sign-off's ``power`` on the detailed route (``--only power,ir``): ``power_mw`` 51.7 against the
specification's 75.0, ``macro_power_mw`` 19.2, so 32.5 mW in standard cells against 43.0, and
0.83% static drop on the worse rail. The table by group is in the plan (*Power after the change*).
The acquisition's registers and gates fell from 9.39 to 1.07 mW, the core tree from 15.91 to
13.57 mW and the other standard cells from 11.92 to 5.90 mW, because the transform's datapath no
longer toggles behind its read position while no search runs.

Sign-off
--------

``signoff run signoff/gnss_baseband.toml -j 8`` (no ``--release``) on the final database after
the timing and slew ECOs, from ``report.json``::

    SIGNOFF FAIL gnss_baseband (not signed off): 25 passed; failed: coverage, goals, record;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

The three failures are of the working tree, not of the block:

- ``coverage`` failed its ``pragmas`` item on the three coverage comments that commit 132d55b
  removed; lines and branches passed.
- ``goals`` failed only on the two rows of ``tb/pending`` for the power goals, which no longer
  fail; the rows are removed. Both goals passed: ``power_mw`` 51.74, ``cell_power_mw`` 32.51.
- ``record`` failed on ``power_mw`` (51.7 against the recorded 107.0) and on the new figure
  ``cell_power_mw``; ``runs/signoff.csv`` is renewed by a ``--record`` run of 2.0.

Every other check passed, among them ``rtl`` (7 of 7, with 159 of 85,626 compare points on
20,000 random cycles, all in the transform's half transforms), ``equiv`` (6 of 6), ``gatesim`` (24
of 24), ``mutants``, ``crossings``, ``drc``, ``lvs``, ``routing``, ``clocks``, ``electrical``,
``power`` and ``ir``.

.. list-table:: Slack, ns
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Mode and corner
     - setup R17 (1.1)
     - setup R19
     - hold R17 (1.1)
     - hold R19
   * - func SS
     - 0.0116
     - 0.0082
     - not listed
     - 0.0240
   * - func FF
     - not listed
     - 0.3799
     - 0.0096
     - 0.0084
   * - shift FF
     - not listed
     - 4.1034
     - 0.0082
     - 0.0073

Hold at FF is thinner than release 1.1's by 0.9 ps in shift and 1.2 ps in func, and setup at SS
by 3.4 ps. The paths were not traced in this run.

The search power estimate (``make power-search`` on this database with sign-off's TT
parasitics) first stopped on four drivers without parasitics, first ``rebuffer2864/Y``. Each is a
repair buffer whose output net has no load in the written netlist, so the SPEF has nothing for it;
the script took only the tree's dummy loads for such drivers. It now accepts a driver whose net
has no load and still fails on any loaded one. Run again, it read 86.2 mW with a search running
(R14: 116.8 mW), 27.4 mW of it in the macros, and a static drop of 1.02% on VDD and 0.98% on VSS.
The four buffers are dead cells that the layout keeps; sign-off's checks passed with them.

Not run here
------------

The own checks of ``make signoff`` (clock report, hold share, threshold shares, utilization,
four-state, scan shift, shift exceptions, read-back of the views) and the views themselves were
not run on R19; the release run of 2.0 runs them.
