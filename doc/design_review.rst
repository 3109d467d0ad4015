Design review
=============

The plan was checked in two rounds before design work, each working from the requirements and
the plan alone. Findings R1 to R13 come from the first round on the architecture, and S1 to S6
from the second round on the revised plan. Every finding was shown with a failing case, and every fix is
now part of the plan or the interface note. Test names are testbench runs (``test=NAME``) and
runs are flow or script results. The status says whether the named runs pass today and whether
they cover the whole case.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 24 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With one 64-sample window for all four subcarrier phases, phases 2 and 3 are the
       negatives of 0 and 1, half the acquisition work repeats and a 0.375-chip delay loses
       8.4 dB.
     - High
     - Phase k sums its own 64-sample window starting 16k samples after the chip start.
     - test=workload (E1 satellites at 0, 0.25, 0.5 and 0.75 chip, every SEARCH_RESULT equal
       to the model)
     - fixed, covered
   * - R2
     - Phases, rates, ten 32-bit accumulators and loop filter state need about 500 bits per
       channel, and two 128 x 64 macros give at most 341.
     - High
     - Per-slot state in five 64-bit words with 18-bit saturating accumulators and an input
       shift. Loop filter and measurement records move to code macro 3 and the code selection
       to flops.
     - test=track_pull_in (full-scale input at shift 0 saturates every dump, rates equal to the
       model, which wrapped sums would change). The 10 ms epoch at 55 dB-Hz is open
     - fixed, partly covered
   * - R3
     - Data and pilot channels dump 16 cycles apart and all 48 can dump in one block, which a
       sequential loop filter of 50 to 100 cycles cannot absorb.
     - Medium
     - The loop filter is a pipeline of 16-cycle stages taking one dump per slot.
     - test=epoch_aligned (48 channels dump in one block with the loops open, every code rate
       update checked). Closed loops in that block are open
     - fixed, partly covered
   * - R4
     - 48 measurement packets at one epoch are 192 words against a 16-word FIFO, so a 64 ns
       fabric stall drops measurements.
     - Medium
     - Records are latched in code macro 3 and drained with flow control. Only a record
       overwritten by the next epoch is lost, and it is counted.
     - test=workload (``fab_out_ready`` low from 5 us before an epoch to 8 us after it, 48
       packets arrive, overrun count 0)
     - fixed, covered
   * - R5
     - A rate write that lands after its channel's fetch applies one block late, and RTL and
       model differ by the rate step over 64 samples.
     - Low
     - Rate writes use a fixed cycle that never addresses the channel being fetched, and apply
       from the first fetch after the write.
     - test=track_dumps, test=track_pull_in (new rates from the block after each dump, carrier
       phase of every MEASUREMENT equal to the model). State addresses are not visible at the
       ports
     - fixed, partly covered
   * - R6
     - A core reset moves the report FIFO write pointer by two Gray bits, so the fab side sees
       a false count and sends a stale word, and ``fab_in_ready`` stays high while the core is
       in reset.
     - High
     - Each crossing closes both ports while either domain is in reset and resets its pointers
       only after both sides have closed (final form in S6).
     - test=reset_core, test=reset_adc, test=reset_fab, test=reset_ref (each alone in
       mid-traffic, no transfer while closed, first transfer after it correct)
     - fixed, covered
   * - R7
     - A core reset cuts a 129-word code load, and the restarted parser reads code bits as
       headers. A cut report misframes every later report.
     - High
     - Fab-side word counters, reset only by ``fab_rst_n``, drop the rest of a cut command and
       pad a cut report, followed by a STATUS abort. A fab reset makes the core drop partial
       packets.
     - test=reset_core (report cut after two words, code load after 40), test=reset_fab
       (command cut after 40 words, report after two)
     - fixed, covered
   * - R8
     - A core reset drops the time base request toggle and the ref side loads a divider of 0.
       A ref reset drops the epoch toggle and the core sees a false epoch.
     - Medium
     - Both ends of each handshake are reset together under the crossing rule. The time base
       keeps its setting unless ref is reset.
     - test=reset_core (epochs go on with their divider), test=reset_ref (reset after one
       epoch, no false epoch). Odd event counts at a core reset are open
     - fixed, partly covered
   * - R9
     - Channel 5 is stopped and set up again while its old loop update is pending, and the old
       rate overwrites the new one. A write-back fetched one slot early can overwrite a new
       phase.
     - Medium
     - Set-up and stop are applied in the channel's own slot, and a per-channel generation
       drops stale loop results.
     - test=channel_reassign (channel set up again in the block after its dump starts at the
       commanded rate and phase)
     - fixed, covered
   * - R10
     - Every fakeram input needs 50 ps hold, and an SDFH launching at FF gives about 45 to 53
       ps, so 1,818 pins fail hold and padding them takes 3 to 7% of cell area.
     - High
     - SRAM clock pins hang one level above the leaves, about 60 ps early. Hold buffers are
       budgeted by source.
     - run: FF and TT hold report after clock tree synthesis for SRAM inputs, and the hold
       share by source on the routed block, planned, flow
     - fixed in the plan, run open
   * - R11
     - ``core_clk`` at the south-east corner gives a 235 um feed and 315 to 460 ps of
       insertion against 350.
     - Medium
     - ``core_clk`` and ``core_rst_n`` at the centre of the north edge, 40 um above the root.
     - run: insertion delay per domain on the routed block, planned, flow
     - fixed in the plan, run open
   * - R12
     - At 6 lanes the power values need 192 words, one macro short, and at 5 lanes the FFT
       gives 2.5 bins a cycle.
     - Medium
     - ``ACQ_LANES`` is 4, 8 or 12, asserted at elaboration.
     - open (lint and elaboration at 4, 8 and 12 and a failing run at 6)
     - fixed in the RTL, check open
   * - R13
     - The adc pin group centred at y = 84 um puts half its pins on M4 blocked by ring macro 0.
     - Low
     - The adc group is centred on the logic band, clear of the macro row.
     - run: CI floorplan check of pin sides and pins over blocked layers (``make
       check-floorplan-reject`` moves ``adc_data[0]`` beside ring macro 0 and must be rejected)
     - fixed, covered by the CI floorplan check
   * - S1
     - A search result half a bin (125 Hz) off cannot be pulled in by an FLL on 10 ms epochs,
       which holds only +-25 Hz.
     - High
     - A channel can dump every ``dump_chips`` chips. 1023 gives 1 ms epochs for pull-in and a
       later set-up returns to the full period.
     - test=track_pull_in (64-chip dumps from 2 kHz off, every rate equal to the model). Lock
       and the return to full-period dumps take longer than the bench allows and are open
     - fixed, partly covered
   * - S2
     - The host cannot turn a search result into a channel set-up, because neither carries a
       sample number and the code phase drifts while commands are in flight.
     - High
     - The search report carries the sample number of its snapshot, and a set-up gives the
       state valid at an apply sample S, applied in block S/64 or rejected as late.
     - test=workload (channel set up from a search result, rates equal to the model, code
       within a quarter chip of the satellite at the next epoch), test=errors (late set-ups)
     - fixed, partly covered
   * - S3
     - A search at a new centre rate takes its snapshot from periods mixed with the old rate
       and misses the signal.
     - High
     - Front end settings carry a generation. Ring periods are tagged with it and marked mixed
       on a change, and a search uses only periods of its own generation.
     - test=workload (search at a new centre rate reports a snapshot after the change and the
       model's result for that rate, and a search at another centre sent as soon as a search has
       reported does not take its snapshot)
     - fixed, covered
   * - S4
     - Back-to-back searches each wait for four fresh periods, or take the front end's only
       free macro, and starve the ring.
     - Medium
     - A search takes the newest four consecutive periods if the newest is at most four periods
       old, so quick searches share a snapshot. The front end writes only the fifth macro while
       a snapshot is held.
     - test=workload (searches of the case share one snapshot, 256 cycles a period)
     - fixed, covered
   * - S5
     - A short fabric stall at the end of a search loses its result when the next search
       finishes.
     - Medium
     - A finished result waits in the detector until the report path takes it. The next search
       runs its passes but does not complete meanwhile.
     - test=workload (a repeat of the search at the new centre rate completes while
       ``fab_out_ready`` is held low and reports the same result)
     - fixed, covered
   * - S6
     - With the neighbour's raw reset clearing a side asynchronously, a one-domain reset
       changes valid and ready between clock edges and can reset pointers while the other side
       still uses them.
     - High
     - The neighbour reset is taken through a plain synchroniser on assertion and release, the
       port closes on its own clock edge, and pointers reset only after both sides have closed.
     - test=reset_core, test=reset_adc, test=reset_fab, test=reset_ref with a port monitor on
       clock-edge changes
     - fixed, covered

Static IR drop was not checked in either round, because the plan gave no strap pitch. The first
power grid run measures it.

Clock gating, release 2.0
-------------------------

The change of release 2.0 (plan, *Clock gating, release 2.0*) was checked before its RTL by a
fresh review that worked from the requirements, the plan and the change alone. Findings C1 to C13
follow. Where a finding rests on a figure that only a routed run gives, the status names the run
that will settle it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 24 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The gate's clock pin is one gate delay ahead of the macro pin, so the access request
       loses that delay plus the gate's setup against the macro's 50 ps, and the code memory's
       decoded request could miss it.
     - High
     - The request stays the enable, and the gate is tapped like the macro pin it replaces the
       buffer of. The enable slack is read at every stage.
     - ENA slack of the 15 SRAM gates at SS after shift repair, placement estimates: 55.0 ps
       (ring) to 637.5 ps, hold 78.9 ps and more; sign-off's ``slack``
     - fixed, routed figure open
   * - C2
     - A gate slower than allowed for makes the macro lag its registers, which fails hold on
       the macro inputs at FF.
     - Medium
     - The tree stage swaps every SRAM gate to ``ICGx4`` SLVT before the tap is chosen, and the
       tap allows ``CTS_SRAM_GATE_DELAY`` (25 ps) for it.
     - own clock report: lead 13.4 to 34.0 ps at SS (mean 25.9) over 15 pins after shift repair;
       sign-off's hold at FF
     - fixed, routed figure open
   * - C3
     - The SRAM gates' clock pins are early endpoints and could inflate the register skew.
     - Medium
     - The own report counts flip-flop clock pins as registers and the macro pins apart; the
       gates are neither.
     - own clock report: 26,137 registers, skew 46.0 ps at SS after shift repair
     - fixed
   * - C4
     - A wrapper on the acquisition's gated clock would put a gate behind a gate, and a ring
       gated with the acquisition would stop the front end's writes.
     - Medium
     - Every wrapper takes the free core clock; the tree stage stops on a gate that drives a gate.
     - ``flow/clock_tree.py``; test=workload and the acquisition lockstep check
     - fixed, covered
   * - C5
     - A gate that closes on a request, valid or report held high freezes it, and the code
       memory or the report path sees it for the whole idle time.
     - Medium
     - The enable stays high while any request, valid or pending report leaves the gated units.
     - lockstep check (``FUNCTIONAL``): a request, report or finish pending behind a closed gate
       stops the run; ``scripts/acq_gate_reject.sh`` case report
     - fixed, covered
   * - C6
     - Gated registers that load every cycle or follow free-running state (slot phase, sample
       count) go stale behind a closed gate.
     - High
     - No gated register copies ``slot_cycle``, ``sample_count`` or a parser register. The
       transform's read position, which runs on every cycle in release 1.1, freezes, and what it
       carries is marked invalid until a held pass restarts it.
     - lockstep check of the gated acquisition against an ungated copy in every bench run;
       ``scripts/acq_gate_random.sh`` (random searches and aborts in every state)
     - fixed, covered
   * - C7
     - A copy of a parser register behind the gate misses a write made while it is closed.
     - High
     - ``acq_threshold`` and ``acq_power_shift`` are read where they are used and not copied.
     - ``scripts/acq_gate_random.sh`` (threshold and shift writes while the gate is closed)
     - fixed, covered
   * - C8
     - Tags, held set and age compare behind the read-side gate would stop aging a held
       snapshot, and the front end would keep writing one macro.
     - Medium
     - Only ``read_pending`` and the read data register are gated; the ring's write side, tags,
       held set and age compare stay on the free clock.
     - test=workload; lockstep check
     - fixed, covered
   * - C9
     - A combinational enable from the start decision drives several hundred gate inputs at
       1 GHz.
     - Medium
     - The enable is one register on the free clock, set in the cycle after ``search_start``;
       the flow's repair buffers its fanout.
     - sign-off's ``slack`` on the gate inputs
     - fixed, routed figure open
   * - C10
     - A tracking gate across the gap between blocks would put the loop filter out of step with
       ``slot_cycle`` and stop work that runs in the gap.
     - Medium
     - No tracking gate is built in release 2.0.
     - not applicable
     - not built
   * - C11
     - Checks written against the enable pass a broken enable, and only the first check was to
       be shown failing.
     - Medium
     - The wrapper checks compare the macro's own enable pins with the edges at its clock pins,
       both ways, and each gate kind is shown failing.
     - ``make gate-check-reject``: delayed enable, enable tied high, write gate on the read
       enable. The checks count edges in the high phase only, and the gate-level bench does not
       run them.
     - fixed, covered in part
   * - C12
     - The cell goal was read as ``power_mw`` less the specification's macro figures only.
     - High
     - Sign-off's ``macro_power_mw`` holds the macros' Liberty clock-pin energy and the
       specification's figures (57.9 mW in R17), so the cell figure of R17 is 49.1 mW. The plan's
       note on the model was wrong and now says that the energy comes on every clock edge
       whatever the enable.
     - sign-off's ``power`` figures of R17
     - plan corrected
   * - C13
     - A power tool that took clock activity from the clock definition would charge gated pins
       at 1 GHz.
     - Medium
     - Sign-off takes every pin's activity, gated clocks included, from the bench simulation of
       the final netlist.
     - sign-off's ``power``, ``power/instances.tsv`` per macro
     - routed figure open
