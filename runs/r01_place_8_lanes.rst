R01: first placement at eight lanes
===================================

The first netlist went through the flow with ``ACQ_LANES`` at 8, from the RTL as it stood just
before commit 013e538 (all units present, loop filter and FFT freshly written). The run stopped at
detailed placement by design.

.. code-block:: text

   Number of cells:               226254
   Chip area for module '\gnss_baseband': 42265.068100
   [WARNING GPL-0999] Revert to iter:  403 overflow: 0.204
   Design area 45819 um^2 57% utilization.
   SLACK core_clk   worst     -688.7 ps  total negative   -1557251.0 ps

Cell count by unit at synthesis:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - acquisition (FFT included)
     - 136,855
     - 21,107
   * - tracking
     - 49,562
     - 8,084
   * - loop filter
     - 19,869
     - 2,905
   * - fabric bridge, parser, reports, time base, others
     - about 20,000
     - about 2,500

What we learned:

- The Doppler FFT alone maps to about 88,000 cells at eight lanes. Its transpose store holds a
  full pass of partial correlations as gated registers, and each group has three general twiddle
  multipliers. The whole block is 4.5 times the planned 50,000 cells, and the synthesized netlist
  would break the specification's ceiling of 150,000. We therefore set ``ACQ_LANES`` to 4, the
  value nearest the planned size (commit 013e538).
- Every one of the worst paths runs from the span-8 twiddle register of the FFT into the twiddle
  products of both groups, through a chain of fanout buffers of about 1.2 ns. Synthesis had
  mapped the products without Booth encoding and the flow had no timing repair. Both were added
  to the flow for the next run.
- Global placement reverted to its iteration 403 with an overflow of 0.204, so the routability
  figure of this run is not trusted. No trial global route was made.

Not run: clock tree, routing, hold, and any shift-mode timing.
