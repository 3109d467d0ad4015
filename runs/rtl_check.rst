RTL check: register misses of run R10
=====================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by register. It pairs
registers by name, guesses the rest from their behaviour after reset (constants, copies, recoded
state machines) and proves every pairing by induction. On run R10 it proved all 67 outputs and
every register clock, but left 984 RTL and 472 netlist registers without a partner, and 3,343 of
28,201 next states and 251 of 1,689 macro inputs differed (R10's ``report.json``, against 3,344
in its pending row). We traced this to two causes in synthesis and two kinds of register in the
RTL.

Every later figure comes from ``signoff run signoff/gnss_baseband.toml --only rtl -j 2`` on a
fresh ``make synth``. No layout of the changed RTL exists, and the check reads its netlist from
``files.odb``, so ``make synth-odb`` (``scripts/synth_odb.tcl``) links the synthesized netlist
and writes it there, the way ``signoff help project`` describes for faults that need no layout.
These runs therefore compare the synthesized netlist, without scan, with the RTL.

Causes and fixes
----------------

**Array words joined by synthesis.** Yosys's memory passes joined up to four neighbouring words
of a register array into one wide word, which became one register named after the first word.
The check reads the RTL with one register per word, so the netlist's
``delay_im[1][0]`` to ``[1][47]`` (words 4 to 7 of an FFT delay line) paired with RTL word 1, and
words 1 to 3 carried names that the RTL does not have::

   only in the final netlist: u_acquisition.u_fft.g_group[0].u_even.u_span8.delay_im[0][12]
   only in the RTL: u_acquisition.u_fft.g_group[0].u_even.u_span8.delay_im[4][0]
   unmatched registers u_acquisition.u_fft.g_group[0].u_even.u_span8.delay_im[1][0]

415 of R10's netlist-only registers were such words, from 15 arrays. ``flow/synth.tcl`` now
maps arrays word by word before coarse synthesis, and ties the read-mux inputs beyond an array's
last word to X, as the RTL reads them.

**State machines recoded.** Yosys recoded eight state machines to one-hot, whose state bits
have no RTL partner. With ``-nofsm`` they keep the RTL's encoding, and the 21 one-hot bits and
eight unnamed registers (``_181277_`` to ``_181284_``) of R10's netlist-only list are gone. A
further 22 (the ring buffer's ``read_pending``, the front end's ``cos_value`` and ``sin_value``,
and others) paired by name once both synthesis changes were in. Commit 5b9544d holds both.

**A copy of a register.** After the synthesis changes, 576 RTL registers and one netlist
register were left without a partner, and four next states differed outright::

   differs registers u_acquisition.u_search_control.state[0]
   differs registers u_acquisition.u_code.read_delay

In the code generator, ``read_delay[0]`` loaded the same value as ``acq_code_req`` under the
same reset, and synthesis merged the two. The check took the rest of ``read_delay`` for a
recoded state register, that guess failed its proof, and the check then dropped all its other
guesses, so all 576 stayed unpaired. Once ``read_delay`` took ``acq_code_req`` as its first
stage (commit ac35293), the check paired most of them as constants or copies (write masks with
equal bits, sign extensions, the detector's padding cells).

**Constant bits without a reset.** The next run left 47 RTL registers unpaired, and every
difference came through them. 39 are bits that every write loads with the same constant and that
no reset sets::

   only in the RTL: u_acquisition.code_length[10]
   only in the RTL: u_acquisition.u_ring.age_offset[16]
   only in the RTL: lfw_addr[9]
   only in the RTL: search_report_words[31]
   only in the final netlist: u_acquisition.u_code.chip_excess[0]

Synthesis ties such a bit to its constant, but the check starts a register that no reset sets at
0, so a constant 1 cannot be proved. Commit a6b7a41 stores only the bits that change:

.. list-table::
   :header-rows: 1

   * - Module
     - Registers
     - Constant bits removed
     - Now
   * - ``acq_code_generator``
     - ``code_length``, ``code_steps``, ``length_complement``
     - 17
     - one bit ``long_code``, lengths derived from it and ``insertion``
   * - ``ring_buffer``
     - ``age_offset``
     - 13
     - 15 bits, the low 17 (``17'h1ffd1``) added as a constant
   * - ``loop_filter``
     - ``lfw_addr``, ``lfw_wdata``
     - 4
     - word and record fields stored, select and valid flag constant
   * - ``tracking``
     - ``mwr_addr``
     - 2
     - word stored, macro select constant
   * - ``detector``
     - ``search_report_words``
     - 3
     - tag and body stored, header fields constant

The remaining one, ``start_chip[0]``, was named ``chip_excess[0]`` in the netlist, because bit 0
of ``length_complement`` is always 1 and so the two nets are equal. It pairs by behaviour once the
constants are gone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL-only
     - Netlist-only
     - Next states differing
     - Macro inputs differing
     - Left to random cycles
     - Verdict
   * - R10, routed netlist
     - 984
     - 472
     - 3,343 of 28,201
     - 251 of 1,689
     - 440
     - fail
   * - synthesis keeps names
     - 576
     - 1
     - 913 of 28,608
     - 246
     - 378
     - fail
   * - read delay
     - 47
     - 1
     - 181 of 28,853
     - 10
     - 468
     - fail
   * - constant bits
     - 7
     - 0
     - 0 of 28,728
     - 0
     - 160
     - pass

The run of the second row used ``flow/synth.tcl`` before the X ties were added, and the last two
its final form. The last row is the run on commit 12eb80c, which dropped the check's pending
row: ``rtl`` passes 7 of 7 items in 539 s. All 27,562 clocks, edges, resets and sets are proved,
and the 160 points that the proof left open showed no difference in 64 random runs of 20,000
cycles. The run before it, on the same netlist and RTL, gave the same figures and failed only
because nothing failed under the pending row.

The seven RTL registers still unpaired are never read. Of the command parser's ``load_end`` only
bits 8 to 5 are used, and ``read_bits[0][1]`` and ``[0][3]`` of the code window are selected
only when the upper-half flags of window bit 0 are set, which compare its own address with
itself. Synthesis removes them, no compare point depends on them, and they were left in the RTL.

The synthesized netlist changed: 141,688 cells against R10's 140,770, 27,040 flip-flops against
27,126 and 32,438 against 32,455 um2 (``reports/synth_stat.txt``).

Not checked
-----------

- No layout of the new netlist was built, so the check has not run on a routed netlist, and
  setup and hold of the new netlist are not known. R10's six scan lockup latches had no partner
  either, and the synthesized netlist does not have them.
- The RTL changes were checked with the bench (``--only design,bench``, 11 of 11 runs after each
  change), not proved equal to the RTL before them. On the final RTL, ``--only coverage,mutants``
  gives 97.71% of lines and 96.21% of branches, and 29 of 30 and 17 of 20 mutants caught, with
  the four survivors that the README names. ``--only gatesim`` passes all 11 runs from three
  random starts and from all ones on the new synthesized netlist, which here is also the final
  netlist, so no routed netlist was simulated.
