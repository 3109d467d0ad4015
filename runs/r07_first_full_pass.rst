R07: first full pass, scan to GDS
=================================

R07 takes the R05 RTL (169,168 cells) through scan stitching, the clock trees, repair at the slow
and fast corners, global and detailed routing, fill and GDS, and runs the whole sign-off on the
result. It ran from commit f521aff in a build of its own. The RTL was made smaller afterwards
(commit 6f5a3e9), so the figures below belong to the pre-freeze netlist and show what the next
pass must fix, not the frozen design.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold
     - Area (um2)
     - Time (s)
   * - 10 scan stitch
     - not timed
     -
     -
     -
     - 8
   * - 11 clock tree
     - -123.1
     - -39.2
     - -108.5 ps, TNS -45.9 ns
     -
     - 97
   * - 12 repair, slow and fast
     - -74.1
     - -0.16
     - met, 7,642 hold buffers
     - 38,770
     - 548
   * - 13 shift repair
     - shift +3,545.7
     - 0
     - met, 250 hold buffers
     - 39,054
     - 263
   * - 14 global route and repair
     - -69.6
     - -0.28
     - met, 619 hold buffers
     - 39,131
     - 2,100

The chains are eight of 3,419 and 3,420 flops with six lockup latches and 46.6 mm of chain wire.
Most of the 7,642 hold buffers of stage 12 sit on chain links, because the functional mode times
the scan inputs too, and a link from one flop's output straight into the next flop's scan input
is shorter than the clock skew between them.

Shift repair, first attempt
---------------------------

The first shift stage let ``repair_design`` buffer ``scan_en``, which the functional mode holds
constant. It chained about a hundred buffers from the port:

.. code-block:: text

     7   10.4   64.1   32.1 5550.4 v scan_en (in)
    13   15.9   29.7   66.0 5616.3 v load_slew13192/Y (BUFx12_ASAP7_75t_R)
    ...
    10   12.0   29.0   45.6 10842.3 v load_slew11525/Y (BUFx6f_ASAP7_75t_R)
                            -833.7   slack (VIOLATED)

Hold repair then stopped after three buffers, because it does not trade setup for hold. The
stage now builds ``scan_en`` as a placed tree (four levels, 2,185 buffers) and shift setup has
3.5 ns of slack. In a trial global route of that attempt's database, shift hold repair had also
padded the functional crossings, and a FIFO word read broke its 1 ns bound by 276 ps:

.. code-block:: text

   Startpoint: u_fabric_bridge.u_command_fifo.storage[15][30]$_DFFE_PP_
   Endpoint: u_fabric_bridge.command_data[30]$_DFFE_PP_
     1    0.8   36.1   90.0  163.1 ^ hold14618/Y (HB4xp67_ASAP7_75t_R)
   ...
                            -275.9   slack (VIOLATED)

``constraints/shift.sdc`` now takes hold off the crossings in shift as well, for the reason in
the plan's scan section.

Global route
------------

Global routing has no overflow on any layer, with 24.7% of the resources used and 1.57 m of
wire. Pin access took most of the stage's 35 minutes at four threads.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              918140        454174           49.47%             0 /  0 /  0
   M3             1755822        662027           37.70%             0 /  0 /  0
   M4             1629636        588234           36.10%             0 /  0 /  0
   M5             1725238        188818           10.94%             0 /  0 /  0
   M6             1272953        227044           17.84%             0 /  0 /  0
   M7             1370370         19385            1.41%             0 /  0 /  0
   Total          8672159       2139682           24.67%             0 /  0 /  0

The worst path after repair (stage 12) is the loop filter's squaring multiplier, a 900 ps data path
launched 147 ps late and captured early:

.. code-block:: text

   Startpoint: u_loop_filter.u_square.b_0[3]$_DFF_P_
   Endpoint: u_loop_filter.u_square.part_0[23]$_DFF_P_
                         600.7  600.7   clock network delay (propagated)
                         453.8 1453.8   clock network delay (propagated)
                               -74.1   slack (VIOLATED)

The smaller RTL serves the loop filter's products from one multiplier, so this path changes in
the next pass.

Detailed route
--------------

The first detailed route had the stock limit of 64 iterations. It fell from 51,162 violations to
1,395 in ten iterations but by under 100 an iteration at the end, at four to seven minutes an
iteration on 12 threads, so it could not finish within the session. We stopped it and routed
again with ``DROUTE_END_ITER=6``, which ends after iteration 6 with 1,623 violations (58 minutes,
27 GB):

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0     13      0     47      0     20      0
   EOL                 19      0      8      0     12      0     87      0      0
   Metal Spacing       16      0      9      0    127      0     39      0      0
   Rect Only            0      0      0      0    130      0      0      0      0
   Short               42      4     24      0     21     37     76      3     12
   eolKeepOut         120      0     27      0    222      0    492      0     12

All but a dozen of the markers lie in four 40 um squares: the 13 um channel between the two
channel-state macros, whose pin columns face each other across it (840 markers), the west side
of the power macro (388), and the logic right above ring macros 3 and 4 (385). The pins of the
128 x 64 macros are at a 48 nm pitch on M4, and two facing columns do not escape in 13 um. The
next pass needs wider channels at the 128 x 64 macros, or their pins facing open logic, before
it routes again. The first route's iterations were identical to this one's up to iteration 5,
so the limit, not the settings, decided the count.

Sign-off
--------

Fill, the final database and the GDS took 90 s. Sign-off ran in four groups side by side, each
with its own output folder, so that each group's figures stand even if another does not end in
time: timing, layout, decks (DRC and LVS) and the netlist checks. It ran from the R07 checkout, so
its verdict lines count that checkout's pending rows, several of which were stale ("nothing fails
under the pending row"); the table gives what each check found.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 41 of 45 items pass. Func SS setup -30.2 ps on 8 of 56,496 endpoints (FFT twiddle into
       ``lower_im``), func and shift FF hold -1.1 ps on 3 scan links, shift FF output hold
       -8.6 ps on 5 ``fab_out_data`` ports. SS and TT hold are met; shift SS setup +3.59 ns.
   * - clocks
     - 14 of 16 pass. Clock pin slew at TT 139 ps against 60 ps on 93 of 27,438 pins, behind
       tracking datapath clock gates.
   * - electrical
     - 7 of 13 pass. 115 pins over the 320 ps slew limit at SS, worst 824 ps, on the
       ``test_mode`` net and what it feeds. Both modes hold ``test_mode`` constant, so repair
       never buffered it.
   * - parasitics
     - Fails: the 2,184 ``scan_en`` tree nets had the names of their buffers, and lost their
       parasitics in sign-off's netlist (fixed in commit 4377ee1).
   * - constrained, exceptions
     - The functional SDC of that checkout gave ``scan_out`` no output delay, so the false path
       to it matched no path. The SDC now gives the outputs a delay.
   * - corners, sdc, placement, macros, grid, antenna, structure
     - pass (only their stale pending rows failed)
   * - equiv
     - passes on the netlist with the tree nets renamed
   * - crossings
     - 10 of 11 pass. One crossing had no entry: the core side's command close flop, which
       synthesis names after the ``command_abort`` output. The entry now names it.
   * - lvs
     - 6 of 7 pass. 79 shorts, from the router markers.
   * - drc
     - 3 of 6 pass. 28 markers in M4.S.2, M5.S.2 and V4.S.1-2-3 on the 141 of 704 windows that
       the deck drew, all near (87, 95) um, where the router left markers above ring macro 3.
       73,474 markers in 21 rules that stock blocks also break were not judged.
   * - size
     - fails, 156,190 cells without buffers and ties (the pre-freeze RTL)

The netlist checks, power and IR drop failed at first because Yosys refused sign-off's netlist
(``final.v:684752: Cannot add cell scan_en_tree_0_0 because a signal with the same name was
already created``). They were run again on a copy of the final database with those nets renamed.

Own checks on the final database: the hold-buffer share is 3.41% of the standard-cell area
(8,511 cells, of which scan links 2.75%), SLVT 0% of cells, and utilization 59.1%. Clock skew at
SS is 136.1 ps over the 26,529 core registers, with insertion 443 to 579 ps; adc, fab and ref
skews are 21, 33 and 14 ps. The SRAM clock lead is 49.3 ps on average but spreads from -19.6 to
115.4 ps. The floorplan check refuses a routed database, so ``make signoff`` now runs it on the
stitched placement.

The scan shift simulation first failed on the routed netlist: chains 1 to 7 lost bits from the
first one out (chain 1: 33 of 66 wrong). With zero-delay cell models, a flop on a deeper branch of
the clock tree took its neighbour's new value in the same time step. With flop and latch outputs
delayed by 50 ps in the simulation's copies of the models, all eight chains pass:

.. code-block:: text

   chain  flops  lockups  polarity  bits checked  errors
       0   3420        0  true                65       0
       1   3419        2  inverted            66       0
       ...
       7   3419        2  inverted            66       0
   SCAN SHIFT PASS: 8 chains, 3484 shift clocks, every bit out with its polarity after exactly its chain length
