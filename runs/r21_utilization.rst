R21 and R22: two more attempts at the starting utilization
===========================================================

Run R20 laid out release 2.0 in release 1.1's core at 57.01% against the specification's starting
utilization of 56% (``runs/r20_design_faults.rst``). These runs tried two other ways to bring the
netlist down to the size that fits 56% inside the specification's die of at most 64,300 um2. Both
were judged at the floorplan, where the figure is measured; neither was laid out further, since
neither could meet the target.

What the target allows
----------------------

The floorplan sizes the core as (cells + macros) / 0.56 in a 1.5:1 rectangle with a 2.16 um
margin. With 13,483 um2 of macros, a die of 64,300 um2 holds at most 21,284 um2 of synthesized
standard cells. Release 2.0 before the fault mends (R19) had 21,177 um2; R20 has 21,849 um2.
The mends therefore have to fit in about 107 um2, and they take 672 um2.

Where the mends' area is
------------------------

A01 is a synthesis of main (9a196ca's RTL) and of the RTL before the mends (28f7575) with a copy of
``flow/synth.tcl`` that keeps every module's boundary (``keep_hierarchy`` on all modules rather than
on the top-level units only) and stops after mapping. The copy was not committed; its
``synth_units.txt`` gives each module's own area. Modules that moved by more than 10 um2
(um2, before and after the mends):

.. list-table::
   :header-rows: 1

   * - Module
     - 28f7575
     - 9a196ca
     - Change
   * - ``acq_code_stream``, stream 0 (word queue of 4, then 6 words)
     - 791.2
     - 989.5
     - +198.3
   * - ``acq_code_stream``, stream 1
     - 789.1
     - 1,000.5
     - +211.4
   * - ``acq_code_generator`` (chip FIFO of 96, then 192 chips)
     - 444.4
     - 528.3
     - +83.9
   * - ``measurement_drain``
     - 148.0
     - 220.2
     - +72.3
   * - ``loop_filter`` (own logic)
     - 966.6
     - 989.5
     - +22.9
   * - ``tracking`` and ``track_config`` (own logic)
     - 2,649
     - 2,675
     - +26.3
   * - ``pco_lanes`` (no RTL change; mapping noise)
     - 978.0
     - 946.6
     - -31.5

A queue word costs about 100 um2 (128 flip-flops and their hold, shift and fill selection), while
a FIFO chip costs about 0.9 um2. The two extra words of each stream are 61% of the mends' area.

R21: the reserve in the chip FIFO instead of the word queues
-----------------------------------------------------------

Idea: keep the reserve that a pass boundary needs as chips in the FIFO, which are cheap, and go
back to shorter word queues. Variants (``DEPTH`` in ``rtl/acq_code_stream.sv``, ``FIFO_CHIPS`` in
``rtl/acq_code_generator.sv``, both below the 8-bit counts) were run through the acquisition's
random gate bench, ``ACQ_LANES=L scripts/acq_gate_random.sh SEED 300``, which draws Weil searches
whose passes start next to code ends, insertions and sequence wraps:

.. list-table::
   :header-rows: 1

   * - Words, chips
     - 4 lanes
     - 8 lanes
     - 12 lanes
   * - 6, 192 (main)
     - seeds 2 to 4 pass
     - seeds 2 to 4 pass
     - seeds 2 to 4 pass
   * - 5, 192
     - seed 1 passes
     - not run
     - seed 1 fails
   * - 5, 240
     - seed 1 passes
     - not run
     - seed 1 fails
   * - 4, 192
     - seed 1 passes
     - not run
     - seed 1 fails
   * - 4, 240
     - seeds 1 to 4 pass
     - seeds 2, 3 pass; 4 fails
     - seed 1 passes; 2, 3, 4 fail
   * - 4, 248
     - seeds 2 to 4 pass
     - seeds 2 to 4 pass
     - seed 3 passes; 2, 4 fail
   * - 3, 240
     - seeds 2 to 4 pass
     - seed 2 passes; 3, 4 fail
     - seeds 2 to 4 fail
   * - 3, 248
     - seeds 2 to 4 pass
     - seed 3 passes; 2, 4 fail
     - seeds 2 to 4 fail
   * - 2, 248
     - seeds 1, 2 fail
     - not run
     - seeds 1, 2 fail

Every failure is the fault that the mend removed: the code window runs dry at word 0 of a pass and
``doppler_fft.sv`` stops with "partial correlation segment out of step", for example::

    code window dry at cycle 678601 in pass 7 word 0 of search 7 (system 2, w 8571, p 16, c0 4070, 3 lane sets)
    code window dry at cycle 890856 in pass 3 word 0 of search 99 (system 2, w 3205, p 32, c0 4080, 3 lane sets)
    code window dry at cycle 656441 in pass 1 word 0 of search 0 (system 2, w 2317, p 4245, c0 8178, 2 lane sets)

A larger FIFO does not stand in for queue words. The FIFO only takes chips that both stream heads
hold, so while the last words of the ending pass fill a short queue, the next pass's first words
are not read, and no FIFO size covers that wait. Two of the variants were synthesized and
floorplanned with the project's flow (``make floorplan``):

.. list-table::
   :header-rows: 1

   * - Words, chips
     - Cells (um2)
     - Utilization in 1.1's core
     - Die at 56%
   * - 4, 240
     - 21,560
     - 56.54%
     - 64,801 um2
   * - 3, 248
     - 21,299
     - 56.12%
     - 64,327 um2

Neither meets the target even before the failures, and both fail the acquisition's bench at 8 or
12 lanes. R21 is dropped; the main RTL keeps six words and 192 chips.

R22: area-oriented technology mapping
-------------------------------------

Idea: map with the platform's area script (``abc_area.script``: structural hashing, choice
computation, ``map -B 0.9``, then the same buffering and sizing) instead of the speed script, to
take the mends' area back from the whole netlist. The floorplan stage gives::

    FLOORPLAN kept core 304.83 x 203.31 um at 56.94% utilization
    FLOORPLAN cells 21806 um2, macros 13483 um2, core 304.83 x 203.31 um, south macro row 150.5 um

The area script saves 43 um2 (0.2%) of the 565 um2 needed, and would cost setup slack on a block
that R20 closed at +4.2 ps. Its placement was started and stopped at global placement, since the
floorplan figure already misses. R22 is dropped.

Result
------

Best figure: 57.0% at the floorplan (R20), with the die at 64,189 um2, inside the specification's
64,300. Cause: the acquisition's code-window mend needs two more 128-bit words in each of its two
word queues (about 410 um2), and the other mends about 260 um2 more, against about 107 um2 of room
that the die limit leaves at 56%. The target stands open in ``tb/pending``, and release 2.0 is not
signed off as a release.

Not tried: sizing the core from the netlist without the mapper's buffers and sizes, which the
placement repair adds back; it would move the count, not the die.
