R20: design faults mended, laid out once
========================================

R20 laid out the RTL of commit 9a196ca once, from a clean clone of main with an empty build
folder, and signed it off with the renewal of the record::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

The RTL holds the mends of eight faults found at the ports: the acquisition's code window near
code ends, the state read right behind a SETUP, the second measurement block of an epoch in the
block take cycle, the drain's mixed and repeated records, the overrun count, the loop restart
after a generation wrap, the held divider through a core reset, and the lockstep check from a
random start. The testbench and documents are those of ef49634, pulled into the clone before
sign-off started; they change no input of the flow. The whole run took 12,449 s (3 h 27 min):
1,589 s in detailed route and 1,967 s in the timing ECO.

Outline
-------

The mends add about 670 um2 of cells, most of it the acquisition's longer word queues and chip
FIFO (``logs/2_floorplan.log``)::

    FLOORPLAN kept core 304.83 x 203.31 um at 57.01% utilization
    FLOORPLAN cells 21849 um2, macros 13483 um2, core 304.83 x 203.31 um, south macro row 150.5 um

A core sized afresh at 56% would be 307.64 x 205.20 um, a die of 65,362 um2 against the
specification's 64,300. The flow therefore keeps release 1.1's core (``CORE_KEEP_RANGE`` of 1.1
points) and the die of 64,189 um2, and starts at 57.0% instead of 56%.

Tree, routing and ECO
---------------------

``reports/10_tree.txt``::

    core_clk: 6430 sinks, 416 leaf buffers, 133 clock gates with 1199 clones, 15 SRAM gates,
    1748 leaf drivers, top tree of 5 levels (1 4 16 64 256 buffers)

Detailed placement read -12.1 ps (the transform's twiddle multiply and the loop filter's CORDIC),
the repair after the tree +6.4 ps, and global route +4.5 ps with no overflow (24.7% of
capacity). Detailed route ended with 0 violations. The timing ECO's first detailed route stopped
with DRT-1231 on the scan-enable pin of ``u_tracking.u_buffer.g_buffer[1].g_row[14].row[4]``, and
the second attempt, with that net cleared, routed clean::

    corner check  WNS before   TNS before endpoints  WNS after    TNS after endpoints
    SS     setup         0.5          0.0         0        4.2          0.0         0
    SS     hold         28.2          0.0         0       28.2          0.0         0
    FF     hold          7.5          0.0         0        7.3          0.0         0

Sign-off
--------

From ``report.json``::

    SIGNOFF PASS gnss_baseband: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - R19
     - R20
   * - setup, func SS (ns)
     - 0.0082
     - 0.0042
   * - hold, func FF (ns)
     - 0.0084
     - 0.0073
   * - hold, shift FF (ns)
     - 0.0073
     - 0.0042
   * - ``power_mw``
     - 51.74
     - 52.99
   * - ``cell_power_mw``
     - 32.51
     - 33.76
   * - synthesized cells
     - not recorded
     - 146,538
   * - cell area (um2)
     - not recorded
     - 24,426
   * - static drop, worse rail
     - 0.83%
     - 0.92%

The worst hold in shift at FF is the port path from ``core_rst_n`` into
``u_core_reset.meta_sync_reg`` (+4.2 ps); it was not traced further. The bench runs took 57.5 s
in all, over the 40 s under which sign-off's gate-level and mutant runs stay quick.

Own checks
----------

Every own check of ``make signoff`` passed, and each rejection case failed on its bad input:
the floorplan check (57.0% at floorplan), the read-back of the views at SS and FF in both modes,
the clock report (core skew 57.1 ps at SS, insertion 238.1 to 295.2 ps; SRAM lead 9.5 to 38.1
ps), the hold share (4.36%), the threshold shares (SLVT 2.46% of cells), the utilization (61.4%
routed), the four-state check, the scan shift simulation (8 chains) and the shift exception
proof.
