R23: abort mend, laid out once
==============================

R23 laid out the RTL of commit 3181dd7 once, from a clean clone of main with an empty build
folder, and signed it off with the renewal of the record::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

The testbench and the interface note are those of b262e1c, pulled into the clone before sign-off
started; they change no input of the flow. The whole run took 15,898 s (4 h 25 min), with 2,616 s
in detailed route and 2,424 s in the timing ECO. Two CI runs beside it, from synthesis into
detailed route, slowed those stages.

Cause and fix
-------------

A SEARCH right behind ABORT_SEARCH could report cells of the aborted search. The power unit's
pass count kept counting while the aborted search was discarded, and the next search loaded its
own pass count several cycles before its ``begin_search``. When the old count equalled the new
one, a sweep of the old totals started in that gap. A sweep that was already running at the
abort also ran on through the discard. In both cases ``begin_search`` stopped the sweep, but the
cells already in the power pipeline reached the detector after it had been cleared, marked
final, and went into the noise sum, the count over the threshold and the strongest cell.

In 3181dd7 a flag set by ``begin_search`` and cleared by the discard gates the pass count, the
feed and the sweep start of ``power_accumulator``. The discard also ends a running sweep, clears
``sweep_done`` and the pipeline's valid bits, and clears the detector's compare tree.

The chip bench's ``test=workload`` now aborts a search at the new centre rate at 63 points and
checks the search behind each abort against the model's result (37 aborts every 97 cycles over
a search of three lane sets, 26 every 7 cycles where the twelfth pass of a search of four lane
sets leaves the transform). On the RTL of 9a196ca it fails 9 of the 63::

    ERROR search behind an abort 3492 cycles into 3 lane sets: word 4 is 000001fc, model 000001ef
    ERROR search behind an abort 3393 cycles into 4 lane sets: word 4 is 000001fa, model 000001ef

Probes on the power unit (not committed) showed the pass count at 12 of 12 with the sweep running
for the first kind, and at 12 of 16 when the discard fell for the second. An earlier form of the
test, a 13th bench run on the first snapshot with a search of two lane sets, also gave a false
detection (phase ``06700014`` with power ``74a6`` against the model's ``06850002`` and ``05fd``);
sign-off allows at most 12 bench runs, so the test moved into the workload. On 3181dd7 every
search passes.

The acquisition gate bench required a sweep to run on after an abort, which can no longer happen.
It now fails when a sweep runs with no search active; on 9a196ca's RTL it does so at 4 lanes (12
idle cycles), and on 3181dd7 it passes at 4, 8 and 12 lanes (seed 1, 300 searches).

Outline
-------

The mended netlist is 137 um2 larger than R20's, 142 um2 of it in the acquisition, although the
mend adds one flop and a few gates. The loop filter, whose RTL did not change, moved by -5.6 um2,
so part of the difference is the mapping's own variation. The first attempt sized the core
afresh (``logs/2_floorplan.log``) and was stopped in repair::

    FLOORPLAN core 304.83 x 203.31 um would be 57.23% full, so the core is sized afresh
    FLOORPLAN cells 21986 um2, macros 13483 um2, core 308.23 x 205.74 um, south macro row 150.5 um

That core gives a die of 65,654 um2 against the specification's 64,300. ``CORE_KEEP_RANGE`` went
from 1.1 to 1.3 points (commit a4fc8ea), and the second attempt, R23 proper, kept release 1.1's
core::

    FLOORPLAN kept core 304.83 x 203.31 um at 57.23% utilization

Tree, routing and ECO
---------------------

``reports/10_tree.txt``::

    core_clk: 6430 sinks, 422 leaf buffers, 133 clock gates with 1197 clones, 15 SRAM gates,
    1752 leaf drivers, top tree of 5 levels (1 4 16 64 256 buffers)

Detailed placement read -7.6 ps, the repair after the tree +6.8 ps, and global route +4.8 ps with
no overflow (24.62% of capacity). Detailed route ended with 0 violations after 2,616 s.
The timing ECO added 51 cells and resized 2 for hold. Its first detailed route
stopped with DRT-1231 on the scan-enable pin of a transpose flop in the FFT
(``u_acquisition.u_fft.g_group[0].u_transpose.g_row[15].g_column[2].from_below[14]``), and
the second attempt, with that net cleared, routed the 83 nets clean (``reports/16_eco.txt``)::

    corner check  WNS before   TNS before endpoints  WNS after    TNS after endpoints
    SS     setup        11.9          0.0         0       11.8          0.0         0
    SS     hold         16.5          0.0         0       16.8          0.0         0
    FF     hold          6.2          0.0         0        6.5          0.0         0

Sign-off
--------

From the run's log::

    PASS  gatesim      24 of 24 items passed, 3844 s
    SIGNOFF PASS gnss_baseband: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

The clone lay outside the project's workspace, so sign-off found no locked files and took
``lock`` as not applicable. ``signoff run --only lock`` on main's checkout of the same commit
passed its 3 items; no other check was run there.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - R20
     - R23
   * - setup, func SS (ns)
     - 0.0042
     - 0.0118
   * - hold, func FF (ns)
     - 0.0073
     - 0.0065
   * - hold, shift FF (ns)
     - 0.0042
     - 0.0065
   * - ``power_mw``
     - 52.99
     - 52.87
   * - ``cell_power_mw``
     - 33.76
     - 33.64
   * - synthesized cells
     - 146,538
     - 146,794
   * - cell area (um2)
     - 24,426
     - 24,499
   * - static drop, worse rail
     - 0.92%
     - 0.71%
   * - clock pin slew at TT (ps)
     - 59.2
     - 56.1

The worst setup path runs from ``u_acquisition.u_code.engine_started[2]`` to
``u_acquisition.u_code.pass_left[6]``, and the worst hold, in both modes at FF, is the scan link
from ``u_tracking.u_config.stop_write[5]`` into the chain input of
``u_tracking.u_config.g_channel[1].fields[0]``. Neither was traced further.

The bench runs took 77 s in all, ``workload`` 50.6 s of it, with the 63 aborts. The gate-level
workload on the routed netlist took about 1,800 s a run, so ``gatesim`` took 3,844 s (2,873 s in
R20). Mutant 107 of the control set, ``cells_valid`` set instead of cleared under
``rst || discard`` in ``power_accumulator``, survives. Survivors 19, 90 and 106 are the mutations
of R20's survivors 20, 90 and 106, and R20's survivor 111 is not among the survivors. By reading the RTL we find that it cannot reach a port, because the detector
clears its compare tree on the discard and the next ``begin_search`` clears the one cell that
follows.

Own checks
----------

The own checks of ``make signoff`` passed, and each rejection case failed on its bad input: the
floorplan check (57.2% at floorplan), the read-back of the views at SS and FF in both modes (at
most 0.8 ps better than the flat block, against 2.0 ps), the clock report (core skew 57.3 ps at
SS, insertion 248.3 to 305.6 ps; SRAM lead 11.3 to 35.4 ps), the hold share (4.10%), the
threshold shares (SLVT 2.14% of cells), the utilization (61.5% routed), the four-state check,
the scan shift simulation (8 chains, 3,460 and 3,461 flops) and the shift exception proof.
