Integration of gnss_baseband
============================

``gnss_baseband`` goes into the chip as one hard block. It is a flat ASAP7 layout with 12 SRAM
macros, four asynchronous clocks, 135 signal pins on M4 and M5 at the die edge and its supply pins
on M9, through which the chip grid feeds it from above. The memories have no layout in the kit, so
the chip merges their GDS at its own stream-out. This note gives what the chip needs to place,
supply, clock, reset and test the block.

The figures are those of run R12, and each table gives the run and the report that it comes from.
R12 is ``make signoff`` started with an empty build folder at commit eff4370 and continued at
commit ea39d41. Between the two commits only the ECO stage changed among the build stages, and
that stage is not used, because the final database is the detailed route (stage
``15_detail_route``). The RTL is the one frozen at 6f5a3e9 with the changes for sign-off's RTL
check (README, Status).

R11 was the first layout with the clock tree built by script. A leaf buffer or a cloned ``ICGx4``
sits one stage above every register, a four-way top tree of equal depth drives the leaf drivers,
and every tree cell is SLVT (plan, Tree structure). R12 is the first run with the tree repair's
hold margin at 15 ps and with a chain of repeaters per load group on the ``test_mode`` net
(``flow/shift_repair.tcl``). Sign-off's verdict on R12 itself is FAIL (``report.json``); its only
failure was slew on 11 pins at SS. Run R12b added the slew ECO
(``flow/vt_swap.tcl``), which moved the drivers of those pins' two nets and three others to SLVT
and kept every wire, so its outline, pins, supply, clock tree and scan chains are R12's. R12b
gave SIGNOFF PASS (``runs/r12_closure.rst``).

Release 1.0 is run R14 (``runs/r14_release.rst``): ``make signoff`` in a clean clone of commit
9954b39 with an empty build folder. Its global and detailed routes are byte for byte R12's. Its
routed stage then runs the timing ECO, which added 80 buffers on 47 signal nets for slew and
routed 132 nets again, keeping every other wire; the slew ECO after it changed nothing. The
outline, pin map, supply pins, scan chains, lockup latches and macros below are therefore R14's
as well. The clock insertion and IR-drop tables give R14's figures. The port budgets at the clock
pin and the worst port slacks are R12's, and their tables name it; the README gives R14's sign-off
figures, and section Timing models the read-back of the views that run H01 wrote from R14.

Release 1.1 is commit ef02f7a, signed off in run R17 (``runs/r17_release.rst``): ``make signoff``
with ``--release`` in a clean clone with an empty build folder, which rebuilt R14's ``final.odb``
byte for byte and ECO 1 on it (``runs/e06_eco1.rst`` describes the ECO). ECO 1 adds 319 logic
cells (265 of the patched command parser's logic and 54 buffers), removes 73, moves no start
cell, drives the net ``tb_config_valid`` by new logic in place, and keeps the ports, pins, outline,
clock tree and scan chains, which sign-off's frozen check holds (7 of 7 in R17). Release 1.1's
views are the ECO's, written by the same rules as 1.0's into ``build/gnss_baseband/eco1/handoff/``
with the file names of the hand-off table in the README: the LEF abstract, late and early models
for func at SS, TT and FF and for shift at SS and FF, SPEF at SS, TT and FF, and the port SDC per
mode and corner. Their read-back in R17 reads at most 0.7 ps better than the flat block in func at
SS and FF, 0.6 ps in shift at SS and 0.5 ps in shift at FF, against the 2.0 ps tolerance derived in
section Timing models. The smallest hold slack at a port is 8.2 ps in the block and 7.7 ps in the
model at ``scan_in[6]`` in shift at FF (R14: 8.5 ps), and the smallest setup slack 498.1 ps in the
block and 498.0 ps in the model at ``fab_out_ready`` in func at SS. The tables below keep the runs
that they name; where they name R14, R17's 1.0 database is the same, and the ECO moved no cell and
changed no clock wire of it, while R17's own clock report on the ECO reads the core insertion
0.1 ps later (251.7 to 295.7 ps at SS).

Release 2.1 on main is implemented again from the RTL with ECO 1 folded in, the clocks of idle
SRAMs and of the acquisition gated (plan, *Clock gating, release 2.0*), eight design faults and
the abort fault of the acquisition mended. Its ports, pin names and packets are release 1.1's.
The outline is release 1.1's (core 304.83 x 203.31 um, die 309.15 x 207.63 um, 64,189 um2),
which the netlist fills to 57.2% at floorplan. Pins are placed by the same rules. Sign-off's
power over the ``test=power`` window at TT falls from 107.0 mW to 52.9 mW, of which 19.2 mW in
the macros (run R23, ``runs/r23_abort_mend.rst``), and the static drop to 0.71% on the worse
rail.
Its views are written by the same rules into ``build/gnss_baseband/handoff/``. The tables below
are still release 1.0's and 1.1's.

A later run will replace the figures, and each table that holds them carries the run in its title,
so that it can be swapped whole. The budgets from the constraints do not change with the run.

Outline and pins
----------------

.. list-table:: Outline, run R12 (``final.odb``)
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - die
     - 309.150 x 207.630 um (64,189 um2), origin at the lower left corner
   * - core
     - 304.830 x 203.310 um (61,975 um2), 2.16 um inside the die on every side
   * - utilization
     - 60.2% routed, 23,807 um2 of standard cells and 13,483 um2 of macros
       (``reports/utilization.txt``)
   * - signal layers
     - M2 to M7. Sign-off found no signal wire on M1, M8 or M9
   * - supply layers
     - M1 and M2 rails, M5 to M9 straps, block pins on M9

Every signal pin is a 0.024 um wide shape reaching 0.200 um into the die from its edge, centred on a
routing track (0.048 um grid, offset 0.012 um). Pins stand 0.384 um apart (eight tracks) on every
side. Positions are the pin centres along the edge, from the die origin. The west and east groups
are centred on the logic band above the macro row. ``core_clk`` sits at the middle of the north
edge, right above the root buffer of its tree.

.. list-table:: Pin map, run R12 (``final.odb``)
   :header-rows: 1
   :widths: 9 8 7 22 54

   * - Side
     - Layer
     - Pins
     - Span (um)
     - Order
   * - west
     - M4
     - 10
     - y 144.108 to 147.564
     - from the south: ``adc_data[3]`` to ``adc_data[0]``, ``adc_rst_n``, ``adc_clk``,
       ``adc_data[7]`` to ``adc_data[4]``
   * - east
     - M4
     - 70
     - y 132.588 to 159.084
     - from the south: ``fab_out_ready``, ``fab_out_valid``, ``fab_out_data[31]`` to
       ``fab_out_data[0]``, ``fab_rst_n``, ``fab_clk``, ``fab_in_data[31]`` to ``fab_in_data[0]``,
       ``fab_in_ready``, ``fab_in_valid``
   * - north
     - M5
     - 37
     - x 154.572 to 168.396
     - from the west: ``core_clk``, ``core_rst_n``, ``ref_clk``, ``ref_rst_n``, ``time_epoch``,
       ``time_mark[0]`` to ``time_mark[31]``
   * - south
     - M5
     - 18
     - x 300.060 to 306.588
     - from the west: ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``,
       ``scan_out[0]`` to ``scan_out[7]``

The hand-off abstract (``gnss_baseband.lef``, written by ``flow/abstract.py``) blocks M1 to
M7 over the whole block, M8 only at the block's 20 supply straps and V8 at its 280 via arrays. It
puts nothing on M9 besides the supply pins, so the chip can route M8 and M9 across the block between
the straps.

Supply
------

VDD and VSS each have 14 pin shapes on M9, one on every M9 strap of the block grid. The chip grid
must land on them from above, because the block has no supply pin on its edges.

.. list-table:: Supply pins, run R12 (``final.odb``)
   :header-rows: 1
   :widths: 10 8 8 40 12 22

   * - Net
     - Layer
     - Shapes
     - Centre x (um)
     - Width (um)
     - Extent y (um)
   * - VDD
     - M9
     - 14
     - 9.56 + 21.6 k for k = 0 to 13 (9.56 to 290.36)
     - 1.6
     - 2.151 to 205.479
   * - VSS
     - M9
     - 14
     - 7.56 + 21.6 k for k = 0 to 13 (7.56 to 288.36)
     - 1.6
     - 2.151 to 205.479

Sign-off measures 107.0 mW at TT (0.70 V) over the window of the bench run ``test=power``, about 153
mA on each rail (R12 and R14). With a search running, the estimate on R14 is 116.8 mW, about 167 mA
(``make power-search``, ``reports/power_search.txt``). The method is that of the record *Power and
static IR drop with a search running*.

Sign-off solves the static drop of the block alone, at TT and with ideal supplies at its 14 M9 pin
shapes per net. In the chip the drop of the chip grid up to these pins adds to the block's, so the
chip grid has only what the block leaves of the specification's 3% per rail, which is 21.0 mV at
0.70 V.

.. list-table:: Static IR drop per rail, run R14 (sign-off ``report.json``, estimate ``reports/power_search.txt``)
   :header-rows: 1
   :widths: 10 26 28 36

   * - Rail
     - Sign-off, ``test=power``
     - Estimate with a search
     - Left for the chip grid
   * - VDD
     - 13.5 mV, 1.93%
     - 13.4 mV, 1.921%
     - 1.07% (7.5 mV)
   * - VSS
     - 13.2 mV, 1.88%
     - 13.2 mV, 1.879%
     - 1.12% (7.8 mV)

The worst point of both rails is the tracking state register file ``u_tracking.u_state_a`` on the
north edge, near (189.7, 188.8) um, and a search does not move it. The solver's average drop is
1.80 mV on VDD and 1.59 mV on VSS (R12 and R14 sign-off, ``ir/VDD.log`` and ``ir/VSS.log``). The share left
for the chip is taken from sign-off's figure, the larger of the two.

Clocks
------

The four clocks are asynchronous to each other and every crossing is synchronised inside the block,
so the chip need not keep any phase relation between them.

.. list-table:: Clocks (``constraints/func.sdc``, ``constraints/shift.sdc``)
   :header-rows: 1
   :widths: 14 12 12 14 12 36

   * - Clock
     - Pin
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Source
   * - ``core_clk``
     - north
     - 1.000 ns
     - 30 ps
     - 10 ps
     - chip PLL
   * - ``adc_clk``
     - west
     - 15.273 ns
     - 459 ps
     - 10 ps
     - forwarded by the RF front end with ``adc_data``
   * - ``fab_clk``
     - east
     - 2.000 ns
     - 60 ps
     - 10 ps
     - chip fabric
   * - ``ref_clk``
     - north
     - 38.461 ns
     - 1,154 ps
     - 10 ps
     - TCXO
   * - ``test_clk``
     - all four
     - 10.000 ns
     - 300 ps
     - 10 ps
     - tester, shift mode only

Both modes derate cells and nets by 5% either way, and the SRAM arcs by 10%.

Insertion is counted from the clock pin to the register clock pins. The block's own clock report
gives the range over every register of a domain. It reads sign-off's extracted parasitics of each
corner and leaves the derates out, so its ranges are the tree's own delays and not the derated
arrivals that sign-off times with. Sign-off gives the mean arrival, and this mean is the reference
of the port budgets below. The registers at the ports lie within 1.5 ps (``adc_clk``, 8
registers), 10.6 ps (``fab_clk``, 95) and 1.4 ps (``ref_clk``, 33) of their domain's mean at SS
(sign-off's register arrivals in ``timing/func/SS/sta.tsv``, R12 and R14).

.. list-table:: Clock insertion, run R14 (own clock report ``reports/clock_*.txt`` on sign-off's extracted SPEF per corner, and sign-off ``report.json``)
   :header-rows: 1
   :widths: 16 10 20 18 18 18

   * - Clock
     - Registers
     - SS, own report (ps)
     - TT, own report (ps)
     - FF, own report (ps)
     - Mean at SS / TT / FF, sign-off (ps)
   * - ``core_clk``
     - 26,137
     - 251.6 to 295.5
     - 197.3 to 234.8
     - 168.5 to 205.6
     - 273.1 / 216.7 / 187.1
   * - ``core_clk``, 15 SRAM clock pins
     -
     - 239.8 to 271.5
     - 186.7 to 215.6
     - 158.5 to 186.1
     -
   * - ``adc_clk``
     - 106
     - 103.4 to 119.9
     - 79.9 to 95.0
     - 67.5 to 82.1
     - 112.4 / 86.9 / 73.4
   * - ``fab_clk``
     - 654
     - 112.9 to 137.6
     - 86.9 to 106.4
     - 73.5 to 90.7
     - 121.6 / 94.2 / 80.0
   * - ``ref_clk``
     - 143
     - 69.4 to 79.0
     - 53.4 to 60.9
     - 45.0 to 51.3
     - 74.4 / 57.3 / 48.3
   * - ``test_clk`` (shift)
     -
     -
     -
     -
     - 267.7 / 212.4 / 183.3

Port timing
-----------

Every input is timed with a ``BUFx2_ASAP7_75t_R`` driving it and every output with a 10 fF load, so
the chip's drivers must be at least as strong and its loads no larger. The fabric and time base
budgets count from the mean clock arrival of the block's registers. Each hand-off SDC turns them
into delays from the clock pin by adding the arrival of one reference register at its own corner
(section Timing models). At SS the arrivals are 111.5 ps early and 131.7 ps late for ``fab_clk``,
67.4 ps and 81.4 ps for ``ref_clk`` and 247.9 ps and 287.7 ps for ``test_clk`` (R12).

.. list-table:: Port budgets (``constraints/func.sdc``) and at the clock pin, run R12 hand-off SDC
   :header-rows: 1
   :widths: 26 10 28 36

   * - Ports
     - Clock
     - Budget in the SDC
     - At the clock pin (hand-off SDC)
   * - ``adc_data[7:0]`` in
     - ``adc_clk``
     - max 7,600 ps, min 300 ps, from the pin
     - the same
   * - ``fab_in_valid``, ``fab_in_data[31:0]``, ``fab_out_ready`` in
     - ``fab_clk``
     - max 900 ps, min 0, from the mean arrival
     - max 1,031.7 ps, min 111.5 ps
   * - ``fab_in_ready``, ``fab_out_valid``, ``fab_out_data[31:0]`` out
     - ``fab_clk``
     - max 1,000 ps, min 0, from the mean arrival
     - max 868.3 ps, min -111.5 ps
   * - ``time_epoch``, ``time_mark[31:0]`` out
     - ``ref_clk``
     - max 15,000 ps, min 0, from the mean arrival
     - max 14,918.6 ps, min -67.4 ps
   * - ``core_rst_n``, ``adc_rst_n``, ``fab_rst_n``, ``ref_rst_n`` in
     - none
     - asynchronous, at most 1,000 ps from the pin to the synchronisers without clock latency,
       no hold
     - the same
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]`` in
     - none
     - held at 0 in the functional mode
     - the same
   * - ``scan_out[7:0]`` out
     - none
     - not timed in the functional mode
     - the same

In shift every input other than the clocks and ``test_mode``, which is held at 1, has max 5,000 ps
and min 0 from the mean ``test_clk`` arrival, and every output the same (``constraints/shift.sdc``).
At the clock pin that is max 5,287.7 ps and min 247.9 ps at the inputs and max 4,712.3 ps and min
-247.9 ps at the outputs (R12 hand-off SDC).

.. list-table:: Worst port slack, run R12 sign-off (functional mode, ``timing/func/*/sta.tsv``)
   :header-rows: 1
   :widths: 34 33 33

   * - Ports
     - Setup at SS / TT / FF (ps)
     - Hold at SS / TT / FF (ps)
   * - ``adc_data[*]``
     - 7,271.1 / 7,262.3 / 7,257.3
     - 183.3 / 206.6 / 215.7
   * - ``fab_in_data[*]``
     - 850.6 / 914.7 / 948.1
     - 71.8 / 43.8 / 26.7
   * - ``fab_in_valid``
     - 819.6 / 892.4 / 930.0
     - 124.3 / 78.0 / 50.6
   * - ``fab_out_ready``
     - 498.1 / 668.1 / 761.6
     - 92.6 / 59.4 / 38.8
   * - ``fab_in_ready``
     - 621.9 / 729.6 / 789.3
     - 234.4 / 158.8 / 115.3
   * - ``fab_out_valid``
     - 628.4 / 729.3 / 785.0
     - 228.4 / 155.1 / 114.2
   * - ``fab_out_data[*]``
     - 546.5 / 677.9 / 750.2
     - 214.5 / 146.6 / 107.8
   * - ``time_epoch``
     - 21,808.4 / 21,977.7 / 22,071.0
     - 415.0 / 269.7 / 190.2
   * - ``time_mark[*]``
     - 21,883.5 / 22,024.8 / 22,104.5
     - 301.9 / 199.3 / 141.9
   * - ``core_rst_n``
     - 677.9 / 766.1 / 815.9
     - not timed
   * - ``adc_rst_n``
     - 830.6 / 871.8 / 893.9
     - not timed
   * - ``fab_rst_n``
     - 916.5 / 942.9 / 957.6
     - not timed
   * - ``ref_rst_n``
     - 940.6 / 960.5 / 970.8
     - not timed

Every port that the functional mode times meets its budget at every corner. The smallest margin is
the hold of ``fab_in_data[*]`` at FF, 26.7 ps.

Resets
------

Each domain has an active-low reset pin and its own synchroniser (``reset_sync``), two flops with an
asynchronous set. The domain reset therefore asserts as soon as the pin falls and is released on the
second rising edge of the domain's clock after the pin rises. Every other register takes the reset
synchronously, because no ASAP7 scan flop has an asynchronous reset, so each clock must run while
its reset is low. The chip can drive the pins from any clock or none, without a timing relation.

Each side of a crossing also watches the neighbour's reset pin through a plain two-flop synchroniser
and closes its port by the 3rd rising edge of its own clock after either pin falls (interface note,
Reset of one domain). A pulse must therefore cover the slowest clock of every crossing that it
touches.

.. list-table:: Reset per domain (interface note, Reset of one domain)
   :header-rows: 1
   :widths: 12 14 16 26 32

   * - Pin
     - Clock
     - Minimum pulse
     - Crossings touched
     - After release
   * - ``core_rst_n``
     - ``core_clk``
     - 615 ns (16 ``ref_clk``)
     - sample FIFO, both fabric FIFOs, time base handshakes
     - registers 0, channels inactive, sample count from 0. Code memory keeps its contents
   * - ``adc_rst_n``
     - ``adc_clk``
     - 245 ns (16 ``adc_clk``)
     - sample FIFO
     - first sample at the 4th rising ``adc_clk`` edge after the pin rises
   * - ``fab_rst_n``
     - ``fab_clk``
     - 32 ns (16 ``fab_clk``)
     - both fabric FIFOs
     - first transfer at the 4th rising ``fab_clk`` edge after the later of ``core_rst_n`` and
       ``fab_rst_n`` rises
   * - ``ref_rst_n``
     - ``ref_clk``
     - 615 ns (16 ``ref_clk``)
     - time base handshakes
     - counter from 0, divider 0, no epoch until the next TB_DIVIDER write

At power-up we hold all four pins low for at least 1 us with the clocks running, release
``core_rst_n``, ``fab_rst_n`` and ``ref_rst_n`` together, and release ``adc_rst_n`` at least 1 us
after ``core_rst_n``. Sample 0 is then exactly the ``adc_data`` value at the 4th rising ``adc_clk``
edge after ``adc_rst_n`` rises, which the testbench relies on. A domain can also be reset alone, and
the interface note describes what its ports then do.

Test mode and scan
------------------

``test_mode`` is static. It is 0 in functional operation and 1 in test, where it bypasses the four
reset synchronisers so that each domain reset comes straight from its pin. ``scan_en`` selects the
scan input of every scan flop, opens every clock gate and is held at 0 in functional operation. In
shift the tester drives all four clock pins at 100 MHz.

Every flop is a mux-D ``SDFH`` scan flop except the synchroniser flops, which stay on no chain.
These are the 71 flops of the crossing synchronisers and the 8 flops with an asynchronous set in the
four reset synchronisers (R12, stage ``3_scan`` and ``final.odb``). ``scan_en`` drives a placed
buffer tree of 2,185 buffers in four levels. ``test_mode`` has a root buffer beside its pin and a
chain of repeaters to each of its four groups of two loads, 23 buffers in all, and no net of it is
longer than 56.4 um (R12, stage ``13_shift_repair``). A chain passes from one clock tree to another
only through a ``DLLx1`` lockup latch, clocked by the tree of the flop before it and open while that
clock is low, so the latches add no shift cycle. Every chain starts and ends on ``core_clk``. Every
``SDFH`` stores its input inverted, so a chain of n flops returns each bit after exactly n test
clocks, inverted when n is odd.

.. list-table:: Scan chains, run R12 (``reports/scan_chains.txt``)
   :header-rows: 1
   :widths: 8 22 10 10 34 16

   * - Chain
     - Ports
     - Flops
     - Lockups
     - Segments from ``scan_in``
     - At ``scan_out``
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 3,371
     - 2
     - core 1,639, adc 94, core 1,638
     - inverted
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 3,370
     - 0
     - core 3,370
     - true
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 3,370
     - 0
     - core 3,370
     - true
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 3,370
     - 2
     - core 1,616, ref 138, core 1,616
     - true
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 3,370
     - 0
     - core 3,370
     - true
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 3,370
     - 0
     - core 3,370
     - true
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 3,370
     - 0
     - core 3,370
     - true
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 3,370
     - 2
     - core 1,379, fab 630, core 1,361
     - true

.. list-table:: Lockup latches, run R12 (``reports/scan_chains.txt``)
   :header-rows: 1
   :widths: 30 10 30 30

   * - Latch
     - Chain
     - Between flops
     - From, to
   * - ``scan_lockup_0_0``
     - 0
     - 1,639 and 1,640
     - ``core_clk``, ``adc_clk``
   * - ``scan_lockup_0_1``
     - 0
     - 1,733 and 1,734
     - ``adc_clk``, ``core_clk``
   * - ``scan_lockup_3_0``
     - 3
     - 1,616 and 1,617
     - ``core_clk``, ``ref_clk``
   * - ``scan_lockup_3_1``
     - 3
     - 1,754 and 1,755
     - ``ref_clk``, ``core_clk``
   * - ``scan_lockup_7_0``
     - 7
     - 1,379 and 1,380
     - ``core_clk``, ``fab_clk``
   * - ``scan_lockup_7_1``
     - 7
     - 2,009 and 2,010
     - ``fab_clk``, ``core_clk``

Flop 1 is the one next to ``scan_in``. In all, 26,961 flops and 6 latches are on the chains.

R12's sign-off gives the shift mode +3,546.9 ps of setup slack at SS and meets shift hold at every
corner. The worst shift hold at SS (+30.9 ps) lies on the same endpoint as in the functional mode.
At FF it is +8.6 ps from ``scan_in[6]`` to the first flop of chain 6, the smallest hold margin of
the block in either mode. The scan shift simulation of the routed netlist (``make scan-shift``,
R12) shifted a 56-bit pattern into every chain and read each bit back at ``scan_out`` with its
polarity after exactly the chain length, with no bit wrong. It gives flop outputs 50 ps and wires
no delay, so it shows order and polarity but not shift timing. The ``scan_out`` pins follow the
last flop of their chain in functional operation too, so the chip must not use them there.

Macros and hand-off views
-------------------------

.. list-table:: Macros, run R12 (``final.def``)
   :header-rows: 1
   :widths: 48 22 8 22

   * - Instance
     - Master
     - Orient
     - Origin (um)
   * - ``u_acquisition.u_ring.g_macro[0].u_ring.u_macro``
     - ``fakeram_256x128``
     - FN
     - 2.160, 2.160
   * - ``u_acquisition.u_ring.g_macro[1].u_ring.u_macro``
     - ``fakeram_256x128``
     - N
     - 35.880, 2.160
   * - ``u_acquisition.u_ring.g_macro[2].u_ring.u_macro``
     - ``fakeram_256x128``
     - FN
     - 52.600, 2.160
   * - ``u_acquisition.u_ring.g_macro[3].u_ring.u_macro``
     - ``fakeram_256x128``
     - N
     - 86.320, 2.160
   * - ``u_acquisition.u_ring.g_macro[4].u_ring.u_macro``
     - ``fakeram_256x128``
     - FN
     - 103.040, 2.160
   * - ``u_code_memory.g_macro[0].u_sram.u_macro``
     - ``fakeram_256x128``
     - N
     - 136.760, 2.160
   * - ``u_code_memory.g_macro[1].u_sram.u_macro``
     - ``fakeram_256x128``
     - FN
     - 153.480, 2.160
   * - ``u_code_memory.g_macro[2].u_sram.u_macro``
     - ``fakeram_256x128``
     - N
     - 187.200, 2.160
   * - ``u_code_memory.g_macro[3].u_sram.u_macro``
     - ``fakeram_256x128``
     - FN
     - 203.920, 2.160
   * - ``u_acquisition.u_power.g_macro[0].u_power.u_macro``
     - ``fakeregfile_128x64``
     - N
     - 91.982, 171.840
   * - ``u_tracking.u_state_a.u_macro``
     - ``fakeregfile_128x64``
     - FN
     - 185.544, 171.840
   * - ``u_tracking.u_state_b.u_macro``
     - ``fakeregfile_128x64``
     - N
     - 213.904, 171.840

A ``fakeram_256x128`` is 16.72 x 84.00 um and a ``fakeregfile_128x64`` 8.36 x 33.60 um. Both have
their pins and supply stripes on M4 and block M1 to M4, and the block grid reaches their stripes
with M5 straps.

The kit has no layout of either memory, so the block's GDS keeps each as an empty cell named after
its master and placed as in the DEF (R12's ``final.gds`` holds 9 and 3 such placements, with a
database unit of 0.25 nm). The chip reads the memory GDS into the same layout at its own stream-out,
where the cells of the same name take the memory's shapes, and the chip's DRC and LVS then see them.
Block sign-off treats the memories as black boxes. Their Liberty views are typical only (0.70 V, 25
C), with a read of 218 ps and 50 ps of setup and hold on every input, and the block uses them at
every corner under the 10% derate.

The views to take are ``final.gds``, ``final.v``, ``gnss_baseband.lef``, the SPEF at SS, TT and
FF, and the timing models and port constraints of the next section.

Timing models
-------------

Each mode has a pair of Liberty models at each corner, written from ``final.odb`` in an OpenROAD
session that loads that corner's libraries only. The late model times max paths and the early model
min paths, so the chip reads both, with ``read_liberty -max`` and ``read_liberty -min``, together
with the port constraints of the same mode and corner. The two models differ only in their
clock-to-output tables. A chip that reads the late model alone times hold at the outputs with the
late delays, which is optimistic by 16 to 28 ps at SS (run H01).

.. list-table:: Timing models and port constraints (``build/gnss_baseband/handoff/``)
   :header-rows: 1
   :widths: 10 10 28 32 30

   * - Mode
     - Corner
     - Late model
     - Early model
     - Port constraints
   * - func
     - SS
     - ``gnss_baseband_slow.lib``
     - ``gnss_baseband_slow_early.lib``
     - ``gnss_baseband_func.sdc``
   * - func
     - TT
     - ``gnss_baseband_typical.lib``
     - ``gnss_baseband_typical_early.lib``
     - ``gnss_baseband_func_typical.sdc``
   * - func
     - FF
     - ``gnss_baseband_fast.lib``
     - ``gnss_baseband_fast_early.lib``
     - ``gnss_baseband_func_fast.sdc``
   * - shift
     - SS
     - ``gnss_baseband_shift_slow.lib``
     - ``gnss_baseband_shift_slow_early.lib``
     - ``gnss_baseband_shift.sdc``
   * - shift
     - FF
     - ``gnss_baseband_shift_fast.lib``
     - ``gnss_baseband_shift_fast_early.lib``
     - ``gnss_baseband_shift_fast.sdc``

The functional models and the SS constraints keep their names of release 1.0. The shift models come
from ``constraints/shift.sdc``, so they have arcs from ``scan_en``, ``scan_in`` and the reset pins
against ``test_clk`` on all four clock pins, and hold ``test_mode`` at 1.

``flow/views.tcl`` writes each model with OpenSTA's ``write_timing_model`` and then corrects it
where that command departs from the block's timing:

- Derates. ``write_timing_model`` sets the derates of the constraints aside. A check arc (setup or
  hold of an input against a clock edge) is the worst of data delay, clock latency and check time
  over the registers that the input reaches, so the derates move it by exactly what they take off
  the port's worst slack to that clock edge. The session finds these slacks with and without the
  mode's derates and adds the difference to each arc, so the check arcs carry the block's 5% and
  the SRAMs' 10%. A timer never derates check arcs, so the chip must not add ``-cell_check``
  derates to the model.
- Clock to output. The hand-off SDC keeps the global derates (0.95 early, 1.05 late), and a timer
  applies them to the model's delay arcs like to any cell's. Each clock-to-output table therefore
  holds the block's derated arrival divided by that derate, the late arrival in the late model and
  the early arrival in the early model. The load slope of the table comes from the output driver
  and is derated by the chip as well.
- Reset inputs. Their bound of one core period counts without clock latency
  (``set_max_delay -ignore_clock_latency``), but ``write_timing_model`` still takes the capture
  clock latency off the setup arc. This made the reset ports of 1.0's models 86 to 133 ps
  optimistic. The setup arcs of every port under such a bound now come from a second model written
  with ideal clocks, whose latency is 0. The flops' check times are then taken at an ideal clock
  edge, which reads 3 to 8 ps pessimistic.
- Port slews and loads. The model is written without ``set_driving_cell``, because
  ``write_timing_model`` would add the driver to every arc. Each input instead takes the slews that
  the ``BUFx2_ASAP7_75t_R`` of the constraints gives its port in the block, early and late, and
  each input pin of the model carries the early and late capacitance of its port net
  (``rise_capacitance_range``), so that the chip's driver sees the block's load at either side.

Every port constraint file is written at its own corner, with the arrivals of the reference
registers at that corner. The fabric inputs' min delay is 111.5 ps at SS and 73.7 ps at FF, and the
shift inputs' 246.5 ps and 170.0 ps (run H01). The SS files used at FF would thus put these inputs
38 and 77 ps late, which is optimistic for hold.

Read-back
~~~~~~~~~

``make handoff-check`` reads the technology LEF, the abstract and both models of a mode into
OpenROAD, places the block in a wrapper with the same ports and reads that mode's port constraints
on the wrapper. It compares every port's worst setup and hold slack with the routed block's, timed
flat from ``final.odb`` with the same SPEF and the mode's own constraints, for the functional and
the shift mode at SS and FF. It fails if a view cannot be read, if a port is missing from the LEF
or a model, if a pin lies on another layer or side, if a check is timed on one side only, or if a
model reads better than the block at any port, setup or hold, by more than the tolerance of
2.0 ps. ``make handoff-check-reject`` shows it failing on a LEF without ``fab_out_valid`` and on
models whose setup and hold arcs at ``fab_in_valid`` are 5 ps smaller than written.

The tolerance comes from the wires that the wrapper does not have. At an output the model holds the
block's net from the output driver to the pin as capacitance only, so the external load does not
see that net's resistance as it does in the block. At an input the chip's driver sees the port net
as a lumped capacitance, without the resistance that shields part of it in the block. In both
cases the model can read better by at most the Elmore delay of the port net with its load,
R (C\ :sub:`net` + C\ :sub:`load`), with R the net's total resistance in the SPEF and
C\ :sub:`load` the 10 fF budget at outputs and 0 at inputs. Over the 135 port nets of R14 the
largest is 1.80 ps (``time_mark[2]``, 174.6 ohm, 0.30 fF and 10 fF), and no input net exceeds
0.11 ps. The kit has one extraction for every corner, so the same bound holds at SS and FF, and the
tolerance is 2.0 ps. A chip load above 10 fF adds R times the excess, up to 1.7 ps per 10 fF.

Run H01 wrote the views of R14's ``final.odb`` and read them back (``runs/h01_handoff_views.rst``).
No port reads better in a model than in the block by more than 0.7 ps. The thinnest margins are
kept: the functional hold at FF is 26.7 ps at ``fab_in_data[31]`` on both sides, and the shift
hold at FF at ``scan_in[6]`` is 8.5 ps in the block and 7.9 ps in the model.

.. list-table:: Read-back of run H01, model minus flat in ps, setup / hold, from the most optimistic bit (``reports/handoff_check_*.txt``)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Ports
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - ``adc_data[*]``
     - 0.0 / 0.0
     - 0.0 / 0.0
     - -0.3 / -1.2
     - -0.1 / -0.5
   * - ``fab_in_data[*]``
     - -0.1 / 0.0
     - 0.1 / 0.0
     - -1.3 / 0.0
     - -0.5 / 0.0
   * - ``fab_in_valid``
     - -0.1 / 0.0
     - 0.0 / 0.0
     - -1.4 / 0.0
     - -0.6 / 0.0
   * - ``fab_out_ready``
     - -0.1 / 0.0
     - 0.0 / -0.1
     - -1.3 / 0.0
     - -0.6 / -0.1
   * - ``fab_in_ready``
     - 0.5 / -0.5
     - 0.5 / -0.5
     - 0.5 / -1.8
     - 0.5 / -1.0
   * - ``fab_out_valid``
     - 0.5 / -0.5
     - 0.5 / -0.4
     - 0.5 / -1.8
     - 0.5 / -1.0
   * - ``fab_out_data[*]``
     - 0.6 / -0.4
     - 0.5 / -0.4
     - 0.6 / -1.7
     - 0.5 / -1.0
   * - ``time_epoch``
     - 0.4 / -0.5
     - 0.5 / -0.5
     - -1.0 / -0.6
     - -0.2 / -0.4
   * - ``time_mark[*]``
     - 0.7 / -0.4
     - 0.7 / -0.5
     - -0.8 / -0.5
     - 0.1 / -0.5
   * - ``core_rst_n``
     - -7.6 / untimed
     - -3.2 / untimed
     - -0.2 / -1.3
     - 0.0 / -0.6
   * - ``adc_rst_n``
     - -6.9 / untimed
     - -3.6 / untimed
     - -0.3 / -1.2
     - -0.2 / -0.5
   * - ``fab_rst_n``
     - -4.0 / untimed
     - -5.7 / untimed
     - -1.3 / -0.1
     - -0.5 / -0.1
   * - ``ref_rst_n``
     - -7.5 / untimed
     - -6.5 / untimed
     - 0.0 / -1.4
     - 0.0 / -0.6
   * - ``scan_en``
     - held at 0
     - held at 0
     - -0.1 / -1.3
     - -0.1 / -0.6
   * - ``scan_in[*]``
     - held at 0
     - held at 0
     - -0.2 / -1.3
     - 0.0 / -0.5
   * - ``scan_out[*]``
     - untimed
     - untimed
     - -0.6 / -0.7
     - 0.2 / -0.6

What is estimated
-----------------

- The SRAM timing is the typical view under a 10% derate at SS and FF, not a corner view.
- The SRAM power is the Liberty clock-pin power plus the specification's fixed 1.5 mW per
  ``fakeram_256x128`` and 0.8 mW per ``fakeregfile_128x64``, 15.9 mW for the 12 macros. Reads and
  writes during a search are not modelled beyond that.
- Sign-off's power and drop come from ``test=power``, in which no search runs. The search figures
  (116.8 mW, 1.921% and 1.879%) are an estimate on R14 made beside sign-off, at TT, from one E1
  search of 32 lane sets over a 15.6 us window. Both figures leave out glitch power. Neither
  covers dynamic drop, electromigration or a corner other than TT.
- A drop solved in the same session as the timer reads 3.61% on VDD and 3.53% on VSS on R14
  (3.51% and 3.45% on R10). PSM then adds the timer's own power of every cell to the power that it
  is given, so each instance draws twice, while its report shows the given power only. Sign-off and
  the estimate solve on the database alone, and the estimate stops if its solver session holds a
  Liberty file or draws other than the instance table's power. The record *Power and static IR
  drop with a search running* gives the experiment.
- The timing models match the flat block within the tolerance of the read-back only for loads up
  to the 10 fF budget and for the ``BUFx2_ASAP7_75t_R`` drivers of the constraints. Their check
  arcs are single values, so a slower driver in the chip does not slow the block's first cells.
  The TT models are not read back.
- The kit has one set of extraction rules, so the slow session extracts once and the TT and FF
  SPEF files are copies. On R14 (run H01) the extraction equals sign-off's ``parasitics/SS.spef``
  except for the date line.

Not yet available
-----------------

- Power or drop at SS or FF, dynamic drop, peak supply current and electromigration limits.
- Test patterns and fault coverage. Sign-off's fault check was not applicable on R12, because no
  fault run is listed.
- An antenna check, for which the kit has no rules.
- DRC of the whole die. Sign-off ran its deck on 131 of the die's 651 windows.
