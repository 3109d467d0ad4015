Plan of gnss_baseband
=====================

``gnss_baseband`` is the BOC(1,1) acquisition and tracking baseband for the 1575.42 MHz band
(Galileo E1, GPS L1C, BeiDou B1C). It takes 4-bit complex samples at 65.472 MHz, searches with
partial correlations and a Doppler FFT, tracks 48 time-shared channels and talks to the chip
fabric in packets. We build it as one flat block in ASAP7 with 12 SRAM macros at ``ACQ_LANES`` = 4 and sign it off
at 1.0 GHz at SS (0.63 V, 100 C). At about 50,000 cells one placement sees every path, so we
keep no hierarchy.

The ports, registers, packets and reset behaviour are specified in the interface note.

Clocks and domains
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 58

   * - Domain
     - Source
     - Period
     - Logic
   * - core
     - chip PLL
     - 1.000 ns
     - front end, ring, acquisition, code memory, tracking, loop filter, control
   * - adc
     - RF front end, forwarded
     - 15.273 ns
     - input register, sample FIFO write side
   * - fab
     - chip fabric
     - 2.000 ns
     - stream ports, FIFO fabric sides, packet word counters
   * - ref
     - TCXO
     - 38.461 ns
     - time base

The four clocks are asynchronous. Each crossing is a wrapper (``sync2``, ``toggle_sync`` or
``gray_fifo``) and is bounded in the constraints by a maximum delay without clock latency.
Each reset pin is synchronised in its own domain and used synchronously, because no ASAP7 scan
flop has an asynchronous reset.

The crossing reset follows one rule on every side A of a crossing with domain B:

- ``close_A = rst_A | sync2_A(rst_B_n pin inverted)``, with the neighbour pin taken through a
  plain two-flop synchroniser that has no asynchronous clear. A neighbour reset therefore
  reaches A on an A clock edge, on assertion and on release.
- The port flops of side A (valid, ready) are forced low while ``close_A`` is high.
- The pointers or toggles on side A are reset while ``close_A & sync2_A(close_B)`` is high, so
  they move only after both sides have stopped using them.
- State behind the crossing is reset only by its own domain.

Closing takes at most 3 edges of the side's clock and the pointer reset needs the far side's
close as well, so a pulse must cover the round trip through the slowest clock. We therefore
specify 16 cycles of the slowest clock that a reset touches, which is 615 ns for core and ref
resets.

Data flow
---------

#. The adc input register samples ``adc_data`` at the west pins and writes the 8-entry sample
   FIFO. The core reads one sample a cycle and numbers it (``sample_count``).
#. The front end mixes each sample with the search carrier, strips the subcarrier at four
   quarter-chip phases and quantises chip sums to 2 bits. Eight chips make one ring word.
#. The ring (five ``fakeram_256x128``) holds five 2 ms periods. A search reads a snapshot of four
   consecutive periods while the front end keeps writing the fifth macro.
#. ``ACQ_LANES`` PCO lanes correlate each ring word against the local code. A 32-point Doppler
   transform turns 16 segment sums into 32 bins, and the power unit accumulates four periods in
   ``ACQ_LANES / 4`` ``fakeregfile_128x64``. The detector keeps the strongest cell.
#. The tracking engine runs 48 channels in 16-cycle slots on 64-sample blocks, with channel
   state in two ``fakeregfile_128x64``.
#. The loop filter takes one dump per slot and returns new rates to the tracking engine.
#. Code memory (four ``fakeram_256x128``) serves codes, loop filter records and measurement
   records on a fixed 16-cycle schedule.
#. The command parser, report arbiter, measurement drain and fabric bridge handle the packets.
   The time base counts ``ref_clk`` and sends epochs to the core.

Front end and sample ring
-------------------------

Search carrier
~~~~~~~~~~~~~~

``fe_phase`` is a 32-bit phase, zero after a core reset, advanced by ``fe_rate`` after every
sample. The table index of a sample is ``fe_phase[31:28]`` before the add. Mixing uses

.. list-table:: Carrier table (amplitude 7)
   :header-rows: 1
   :widths: 10 90

   * - Index
     - 0 to 15
   * - cos
     - 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7
   * - sin
     - 1, 4, 6, 7, 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1

with ``Im = I*cos + Q*sin`` and ``Qm = Q*cos - I*sin``. The largest ``|cos| + |sin|`` in the table
is 10, so a mixed value never exceeds 80 in magnitude and fits 8 bits signed. Tracking uses the
same table and formula.

Chip windows
~~~~~~~~~~~~

Chip c covers samples 64c to 64c + 63 of the sample count. Phase k (0 to 3) of chip c sums the
64 samples from 64c + 16k with subcarrier +1 on the first 32 and -1 on the last 32. Each phase
has its own window because the subcarrier period is one chip. With one shared window, phases 2
and 3 would be the negatives of phases 0 and 1.

A window sum is at most 64 x 80 = 5120 in magnitude, so the accumulators are 14 bits signed.
At the window end each of I and Q becomes a 2-bit value: sign bit ``acc < 0``, magnitude bit
``|acc| > fe_threshold``, value +-1 or +-3. ``fe_threshold`` is 13 bits, which covers the whole
accumulator range.

Ring word
~~~~~~~~~

.. list-table:: Ring word of period P, word w (chips 2048P + 8w to + 7)
   :header-rows: 1
   :widths: 24 76

   * - Bits
     - Contents
   * - [16j + 15 : 16j]
     - chip j of the word, j = 0 to 7
   * - [16j + 4k + 3 : 16j + 4k]
     - phase k of chip j as {I sign, I magnitude, Q sign, Q magnitude}

A word is complete when phase 3 of its last chip is complete, at sample 64 x (8w + 8) + 47 of
the period's chip grid. The front end writes one word every 512 samples (about 7,820 core
cycles). The period number is ``sample_count[31:17]`` of the period's first chip and the word
address is ``sample_count[16:9]``. One macro holds one period of 2048 chips, 131,072 samples or
2.002 ms.

Ring tags and snapshot
~~~~~~~~~~~~~~~~~~~~~~

Every ring macro carries a tag: period P (15 bits), setting generation, complete flag and mixed
flag. The generation counts changes of ``fe_rate`` and ``fe_threshold``, and a period that sees a
change is marked mixed. A period sees a change made while any of its words is formed, up to
sample 47 of the next period.

- A search takes the newest run of four consecutive complete periods P to P + 3 with none mixed
  and all written under its setting generation, provided P + 3 completed no more than four
  periods (4 x 131,072 samples) ago. Otherwise it waits.
- While a snapshot is held, the front end writes only the macro that the snapshot does not hold.
  Otherwise it writes the macro with the oldest period.
- A search at a new centre rate writes ``fe_rate`` and waits for four fresh periods, 8 to 10 ms.
  Searches that follow each other within the age limit reuse one snapshot.

Acquisition
-----------

The method follows "B1C navigation signal acquisition algorithm based on PCO+FFT", section 1.1
(partial correlation of code segments followed by an FFT over the segment sums, with the
subcarrier stripped in four phases 90 degrees apart) and section 1.2 (choice of segment length
and FFT size). We take 16 segments of 128 chips per 2 ms period and zero-pad them to 32 points,
which gives 250 Hz bins over 8 kHz around the search centre. Four periods are then summed
incoherently.

Pass schedule
~~~~~~~~~~~~~

A pass reads the 256 words of one snapshot period, one word a cycle, so it takes 256 cycles. A
lane set takes four passes, one per period q = 0 to 3 of the snapshot, so 1,024 cycles. Lane set
j covers code phases c0 + ``ACQ_LANES`` x j + l for l = 0 to ``ACQ_LANES`` - 1, each at four
quarter-chip phases. At ring chip i of pass q, lane l uses code chip
(c0 + ``ACQ_LANES`` x j + l + 2048q + i) mod code length.

.. list-table:: Search time at ACQ_LANES = 8, snapshot already held
   :header-rows: 1
   :widths: 20 20 20 40

   * - System
     - Code length
     - Lane sets
     - Pass time
   * - E1
     - 4092
     - 512
     - 524,288 cycles (0.52 ms)
   * - L1C, B1C
     - 10230
     - 1279
     - 1,309,696 cycles (1.31 ms)

A full code search is therefore far shorter than the snapshot age limit of 8 ms.

Partial correlations
~~~~~~~~~~~~~~~~~~~~

Per lane, phase and word the lane forms the sum over the word's 8 chips of code chip times ring
value, for I and Q. Sixteen words make a segment of 128 chips. The segment sum is at most
128 x 3 = 384 in magnitude and is kept exact in 10 bits signed. A pass gives 16 segments for
each of ``ACQ_LANES`` x 4 sequences.

The acquisition code generator forms 15 code chips per cycle for the lanes (8 new chips and the
7 that the lane offsets reach beyond them). It reads the code memory in slot cycles 4 to 7.

Doppler transform
~~~~~~~~~~~~~~~~~

Each sequence x0 to x15, zero-padded to 32 points, goes through a radix-2 decimation-in-frequency
transform with five stages and natural-order input. At stage s (span h = 16 >> s) the butterfly
is ``a' = a + b`` and ``b' = round((a - b) * W32^(k * 2^s))`` for k = 0 to h - 1 within the
group. Twiddles are ``C[m] = floor(4096 cos(2 pi m / 32) + 0.5)`` and
``S[m] = floor(-4096 sin(2 pi m / 32) + 0.5)``. Each real result of the complex product is
rounded as ``(x + 2048) >>> 12``. There is no scaling between stages and stage 0 needs no adder,
because x16 to x31 are zero. Bins leave in bit-reversed order. Bin m is m x 250 Hz from the
centre for m below 16 and (m - 32) x 250 Hz from 16 up.

The word growth follows from the input bound of 384 per component (543 in magnitude):

.. list-table:: Word growth
   :header-rows: 1
   :widths: 20 30 20 30

   * - After stage
     - Largest component
     - Bits signed
     - Note
   * - input
     - 384
     - 10
     - exact PCO sum
   * - 0
     - 543
     - 11
     - rotation only
   * - 1
     - 1,086
     - 12
     -
   * - 2
     - 2,172
     - 13
     -
   * - 3
     - 4,344
     - 14
     -
   * - 4
     - 8,689
     - 15
     - output
   * - output port
     -
     - 16
     - one bit of margin for rounding

The twiddle product is at most a 14 x 14 bit signed multiply, which takes two pipeline stages.

Power and detector
~~~~~~~~~~~~~~~~~~

Bin power is ``min(65535, (re^2 + im^2) >> acq_power_shift)``, summed over the four passes with
saturation at 65535. ``re^2 + im^2`` can reach 2^26.2, so the shift register covers 0 to 15.
With noise only, a ring value has a mean square of about 5, so a bin has a mean power near
2 x 16 x 128 x 5 = 20,480 per pass, and about 82,000 over four passes. A power shift of 2 to 3
keeps the noise floor near 10,000 to 20,000 and leaves room for a peak of 3 to 6 times the floor.

.. list-table:: Power word (64 bits)
   :header-rows: 1
   :widths: 24 76

   * - Bits
     - Contents
   * - [16 (m mod 4) + 15 : 16 (m mod 4)]
     - bin m of bin group b (m = 4b to 4b + 3, natural order), one (lane, phase) sequence

A sequence needs 8 words, so a lane set needs ``ACQ_LANES`` x 32 words. At 8 lanes that is 256
words in two 128-word macros, and one macro serves 4 lanes. The FFT gives ``ACQ_LANES / 2`` bins,
one word per 4 lanes, each cycle, so one pass is exactly 256 cycles. Each word is read, added
and written once per pass, 256 cycles apart, so the two-port macros see no read of a word that
is being written. In the last pass the sums go to the detector instead of back to the macro.

The detector keeps the strongest cell of the whole search (first wins on equal power, in the
order lane set, lane, phase, natural bin), counts cells with power above ``acq_threshold``, and
takes the noise figure from the final lane set. Its code phase in quarter chips is
4 x (c0 + ``ACQ_LANES`` x j + l) - k, reduced mod 4 x code length. Phase k accumulates a window
that starts k/4 chip after the chip grid, so it matches a code that is k/4 chip earlier, and the
reported figure is the code position at the snapshot's first sample. A finished result waits in the
detector until the report path takes it. A following search can run its passes meanwhile but
does not complete.

An abort stops the final sweep and drops every bin and cell still in the power pipeline and in
the detector's compare tree. The power unit then ignores passes and starts no sweep until the
next search begins, so the search behind an abort sees only its own cells.

``ACQ_LANES`` must be 4, 8 or 12. Other values would split a power word between macros, and the
RTL asserts it at elaboration.

Code memory
-----------

The four code macros are shared on a fixed 16-cycle schedule. ``slot_cycle`` counts 0 to 15
from the core reset, and exactly one client may address the macros in each cycle.

.. list-table:: Code memory slot schedule
   :header-rows: 1
   :widths: 18 14 24 44

   * - Slot cycle
     - Client
     - Access
     - Use
   * - 0 to 3
     - trk
     - 4 reads
     - code words for the channel of the next slot
   * - 4 to 7
     - acq
     - 4 reads
     - code words for the lanes
   * - 8
     - lfr
     - 1 read
     - loop filter record, word 160 + ch of macro 3
   * - 9
     - lfw
     - 1 write
     - loop filter record
   * - 10
     - mrd
     - 1 read
     - measurement record for the report drain
   * - 11
     - mwr
     - 1 write
     - measurement record from the tracking slot
   * - 12 to 15
     - load
     - 4 writes
     - LOAD_CODE words

A client drives request, address {macro[1:0], word[7:0]} and write data from its own flops in
its cycle, and read data returns registered two cycles later.

- Tracking needs the chips around the code position for five offsets spanning one chip. For the
  Weil codes it needs L at two positions (t and t + w) and each can straddle a word boundary,
  so 4 reads per slot cover the worst case.
- Acquisition consumes 128 chips per 16 cycles. For a Weil code that is one read of each
  Legendre stream, which leaves two reads a window for the extra words at a code end, an L1C
  insertion, a sequence wrap or a pass start. Several of these can fall together at a pass
  boundary, so each stream reads up to six words ahead, and a 192-chip FIFO feeds the lanes
  until the words arrive. The first read of a search waits until the FIFO and the word queues
  are full.
- The loop filter and the measurement path each need one read and one write per slot, because
  at most one dump and one record are handled per slot.
- Code loads get 4 writes per 16 cycles. A macro word takes 4 fabric words, which arrive at most
  one per 2 ns, so a load never waits for the schedule.

.. list-table:: Code macro 3
   :header-rows: 1
   :widths: 20 80

   * - Words
     - Contents
   * - 0 to 159
     - Legendre sequences, L1C at bit indices 0 to 10222, B1C at 10223 to 20465
   * - 160 to 207
     - loop filter record of channel 0 to 47
   * - 208 to 255
     - measurement record of channel 0 to 47

Macros 0 to 2 hold eight E1 codes each in 32 words per code. The 20,466 Legendre bits take
159.9 words, so the two sequences fit in 160 words and leave exactly two words per channel for
the records.

.. list-table:: Measurement record (word 208 + ch)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [13:0]
     - chip index
   * - [45:14]
     - code fraction
   * - [77:46]
     - carrier phase
   * - [85:78]
     - carrier cycle count
   * - [117:86]
     - block sample number
   * - [121:118]
     - generation
   * - [127:122]
     - zero

.. list-table:: Loop filter record (word 160 + ch)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [39:0]
     - carrier integrator, signed, carrier rate x 2^16
   * - [57:40]
     - previous P_I
   * - [75:58]
     - previous P_Q
   * - [79:76]
     - generation
   * - [80]
     - written since reset
   * - [127:81]
     - zero

Tracking
--------

Slot schedule
~~~~~~~~~~~~~

A block is 64 samples, b = samples 64b to 64b + 63. The sample buffer holds two blocks (2 x 64 x
8 bits). The engine starts a block when it is complete and all 48 channels have finished the
previous one. Each channel takes one 16-cycle slot and processes 4 samples a cycle. A block
therefore keeps the engine busy for 48 x 16 = 768 cycles, while it lasts 64 x 15.273 = 977.5
cycles at the nominal sample rate. The load is 768 / 977.5 = 78.6%, and the 209 spare cycles per
block absorb the crossing jitter of the sample stream. If a block completes while two are still
waiting, it is dropped, the channels do not advance over it, and a STATUS report is sent.

The next channel's state is fetched during the current slot and the previous channel's state is
written back, so a channel change costs no cycle. The loop filter writes rates in a fixed cycle
that never addresses the channel being fetched, and a rate takes effect in the first slot of its
channel whose fetch starts after the write.

Per-sample arithmetic
~~~~~~~~~~~~~~~~~~~~~

For sample n of the block, with carrier phase theta and code position (chip, fraction):

- the raw sample is mixed with table index ``theta[31:28]``,
- five replicas at -1/2, -1/4, 0, +1/4 and +1/2 chip (VE, E, P, L, VL) are the code chip at
  position + offset (a quarter chip is 2^30 on the fraction) times the subcarrier at that
  shifted position, +1 when bit 31 of the fraction of position + offset is 0,
- each correlator accumulates replica x (Im, Qm),
- theta advances by the sign-extended carrier rate, and the cycle count steps up when theta
  wraps past 2^32 and down when it wraps below 0,
- the code position advances by 2^26 + offset, with the chip index wrapping at the code length.

Per cycle the 4 products that belong to the current accumulation are summed, divided by
2^s for the channel's input shift s with rounding half away from zero, and added to the 18-bit
accumulator with saturation. With h = 2^s / 2 the contribution is (sum + h) >> s for a
non-negative sum and -((h - sum) >> s) for a negative one.

Epochs
~~~~~~

An epoch falls where the prompt enters chip 0, or where the dump counter reaches ``dump_chips``
(when not 0). The counter counts prompt chip transitions and restarts at every epoch. The sample
at which the prompt enters the new chip opens the new accumulation, and the samples before it
close the dump. If the prompt enters the new chip with the advance after the last sample of a
block, the dump closes in that block's slot and the new accumulation opens at the first sample
of the next block. The ten values go to the loop filter at the end of the slot. There is at most
one epoch per block. A block spans slightly more than one chip when the code rate offset is
positive, so ``dump_chips`` must not be 1 and two epochs must never fall one chip apart (the code
length modulo ``dump_chips`` must not be 1).

A pull-in channel starts with ``dump_chips`` = 1023 (1 ms, four epochs per E1 period and ten per
L1C or B1C period). The two-quadrant FLL discriminator then holds +-250 Hz, which covers the
125 Hz error of a search result half a bin off. With 10 ms epochs it holds only +-25 Hz, so the
channel is set up again with 0 once the carrier has settled. 1023 divides both code lengths, so
the counter epochs fall on the code period ends.

Set-up and stop
~~~~~~~~~~~~~~~

A set-up carries state valid at sample S (a block start) and is applied in the channel's own
slot of block S / 64, with accumulators and dump counter zeroed and the generation incremented.
The set-up is late if that block has started or S is more than 2^21 samples ahead. Stop is
applied in the channel's slot of the next block. The command parser waits for each set-up, so
only one is pending.

Channel state
~~~~~~~~~~~~~

Per-slot state is five 64-bit words per channel, 240 of the 256 words of the two state macros.
The configuration (active, generation, code descriptor, input shift, ``dump_chips``) is in flops.

.. list-table:: Channel state words
   :header-rows: 1
   :widths: 10 16 74

   * - Word
     - Bits
     - Field
   * - W0
     - [31:0]
     - carrier phase, cycles x 2^32
   * - W0
     - [55:32]
     - carrier rate, signed, cycles per sample x 2^32
   * - W0
     - [63:56]
     - carrier cycle count, wraps
   * - W1
     - [31:0]
     - code fraction, chips x 2^32
   * - W1
     - [45:32]
     - chip index, 0 to code length - 1
   * - W1
     - [63:46]
     - code rate offset, signed, chips per sample x 2^32
   * - W2
     - [17:0], [35:18], [53:36]
     - VE_I, VE_Q, E_I
   * - W2, W3
     - [63:54], [7:0]
     - E_Q (low 10 bits in W2)
   * - W3
     - [25:8], [43:26], [61:44]
     - P_I, P_Q, L_I
   * - W3, W4
     - [63:62], [15:0]
     - L_Q (low 2 bits in W3)
   * - W4
     - [33:16], [51:34]
     - VL_I, VL_Q
   * - W4
     - [63:52]
     - dump counter, chips since the last epoch

The ten accumulators are packed from bit 0 of W2 upward in the order VE_I, VE_Q, E_I, E_Q, P_I,
P_Q, L_I, L_Q, VL_I, VL_Q, 180 bits in all. A 128-word macro cannot take three words of every
channel (144), so the words are split with W4 shared out, for example W0, W1 and W4 of channels
0 to 31 in one macro and W2, W3 and W4 of channels 32 to 47 in the other. The exact addresses
are internal to the tracking unit.

Accumulator width
~~~~~~~~~~~~~~~~~

The carrier rate of 24 bits covers +-2^23 / 2^32 cycles per sample, which is +-125 kHz at
65.472 MHz and well beyond Doppler and oscillator offset. The code rate offset of 18 bits covers
+-2,000 chips per second around the nominal 1.023 MHz, which the carrier aiding needs for
+-125 kHz (a ratio of 1540).

For the correlators we take 55 dB-Hz as the strongest signal, 4-bit samples with the AGC at a
noise of 2.5 LSB per component, the table gain of 7.1 and a 10 ms epoch of 654,720 samples.

.. list-table:: Prompt sum over a 10 ms epoch
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - C/N0
     - Signal sum
     - Noise (1 sigma)
     - Peak (signal + 4 sigma)
     - Bits signed
     - Input shift for 18 bits
   * - 45 dB-Hz
     - 363,000
     - 14,400
     - 421,000
     - 20
     - 2
   * - 50 dB-Hz
     - 646,000
     - 14,400
     - 704,000
     - 21
     - 3
   * - 55 dB-Hz
     - 1,149,000
     - 14,400
     - 1,207,000
     - 22
     - 4

An 18-bit accumulator with an input shift of 0 to 7 therefore covers the strongest signal at
shift 4, with three shift steps to spare. Noise alone at shift 0 reaches only 4 x 14,400 in
magnitude. A full-scale input (every mixed value 80) gives 320 per cycle and 5.2 x 10^7 over
10 ms, 27 bits, which saturates at every shift, so saturation and not wrap is tested there.

The contribution is rounded to nearest rather than shifted arithmetically. A plain shift rounds
toward minus infinity and adds a mean of (1 - 2^-s) / 2 LSB per cycle. Over the 163,680 cycles
of a 10 ms epoch that is 61,000 LSB at s = 2 and 77,000 LSB at s = 4, as large as the signal
itself, on the I and Q of every correlator. The reference model keeps the plain shift as an
option only to show this bias in its tests.

Loop filter
-----------

The loop filter is a pipeline of 16-cycle stages that accepts one dump per slot, so a block in
which all 48 channels dump needs no queue. It uses an iterative CORDIC and one shared 18 x 18
multiplier, which takes the ten correlator squares in slot cycles 0 to 9, the carrier aid in
cycle 10 and the dot and cross products of the prompts in cycles 11 to 14. The new rates leave
in cycle 0 of the following slot, and the tracking unit writes them to the channel state in
cycle 4 of that slot. Angles are in units of 2^-16 cycle.

- PLL discriminator: the two-quadrant arctangent of Q_P / I_P, within +-1/4 cycle, as in
  "Improving the performance of the carrier tracking loop for GPS receivers in presence of
  transient errors due to PVT variations", section II, equation (4).
- FLL discriminator: the two-quadrant arctangent of cross / dot of the previous and current
  prompt (same paper, section II, equation (3)). The result in angle units per dump is also the
  rate error in rate units to 0.1% for a 1023-chip dump.
- Carrier filter: first-order FLL-assisted second-order PLL (same paper, section II, Fig. 2, and
  the linear form in section III, equation (9)). The 40-bit integrator (16 fraction bits) takes
  ``(phase_error << 16) >> pll_int_shift`` and ``(frequency_error << 16) >> fll_shift``, and the new
  carrier rate is ``(integrator + ((phase_error << 16) >> pll_prop_shift)) >> 16``, saturated to
  24 bits.
- Code discriminator: the five-correlator combination of "Studies on Unambiguous Tracking of
  GNSS BOC(1,1) Signals", section 2.5 (Five-Correlator Architecture). With powers
  VE, E, P, L and VL of the five correlators we use

  ``D = (2 (E - L) + (VE - VL)) / (2 (E + P + L))``

  The very early pair enters with the sign of the early pair, because with the opposite sign the
  curve crosses zero again near 0.4 and 0.7 chip. The prompt power keeps the slope near zero
  moderate, because E + L alone is only an eighth of the peak there. The division is
  sign-magnitude on a 24-bit normalised denominator, D has 13 fraction bits and is limited to
  +-2.
- Code loop: carrier-aided first-order DLL. The code rate offset is
  ``carrier_rate / 1540 - (D >> dll_shift)``, saturated to 18 bits, with ``carrier_rate`` the
  new carrier rate of the same update and the aiding computed as
  ``((carrier_rate >> 6) x 87154 + 2^20) >> 21``.

The arctangents lie within 4.2 units of 2^-16 cycle and D within 1.001 units of 2^-13 of the
exact values, with the exact D also limited to +-2.

A record of another generation, or none since the channel's last set-up, restarts the loop from
the channel's rate with no frequency error. The gain fields and their reset values are given with the registers in
the interface note. Short gains suit 1 ms dumps (about 12 Hz PLL bandwidth) and long gains suit
4 ms and 10 ms periods (about 6 Hz).

Measurement and reports
-----------------------

When an epoch reaches the core, the first block that the engine starts from that cycle on is the
measurement block. Every active channel writes its record in slot cycle 11 of its slot. After the
block, the drain reads the records of the channels that wrote one, in channel order, in slot
cycle 10, and presents each as a MEASUREMENT packet. A fabric stall delays the records instead of
losing them, until the next measurement block writes a channel's record over an unsent one. That
record leaves the drain's list in the cycle after the write and is counted as lost. The unsent
record of a channel that is stopped in that block is dropped and counted as lost when the block
ends. At the minimum epoch interval of 1 ms the drain has over a thousand blocks to send 48
packets of 4 words.

Report sources present a whole packet of up to 7 words and hold it until the arbiter has copied
all of it into the report FIFO, so packets never interleave and a waiting source loses nothing.

FIFO depths
-----------

**Sample FIFO, 8 entries.** The core reads a sample in every cycle in which one is visible. A
write is seen by the core after at most 3 core cycles (synchroniser and edge alignment), read in
the next, and the read pointer is seen by the adc side after at most 3 adc cycles. At the
fastest test rate (1.25 ns) the round trip is 3 + 1 + 3.75 = 7.75 ns, or 6.2 adc cycles, so the
writer never sees more than 7 entries in use and 8 entries never overflow. At the nominal 15.273
ns at most one entry is ever occupied.

**Fabric FIFOs, 16 x 32 each way.** The round trip through the core side and back is about 3 +
1 ns plus 3 fab cycles, 10 ns or 5 fab cycles. Eight entries would already sustain one word per
fab cycle. We double that for two reasons:

- the longest report is 7 words, so 16 entries hold two whole reports and one can drain while
  the next is copied,
- the longest fixed command is 7 words (SETUP), so a SETUP or SEARCH can be taken in one burst
  behind a command that the parser is still executing.

Gray pointers need a power-of-two depth, so 16 is the next size up. The measurement burst of
up to 192 words is not held in the FIFO but drained from code macro 3.

Timing budget
-------------

Core path at SS
~~~~~~~~~~~~~~~

Flop figures are read from the ASAP7 SEQ Liberty at SS (RVT, 20 ps clock slew, 2.9 fF load, 20
ps data slew). ``SDFHx1`` has a clock-to-QN of 97 ps (rise) and 99 ps (fall) and a D setup of 36
ps. The LVT cell has 72 ps.

.. list-table:: 1.000 ns core path at SS
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ps
     - Left
   * - clock period
     -
     - 1000
   * - setup uncertainty, 3%
     - 30
     - 970
   * - capture setup, SDFHx1
     - 36
     - 934
   * - clock OCV, 5% either way on 150 ps of unshared tree
     - 15
     - 919
   * - launch clock-to-QN, 99 ps with 5% late derate
     - 104
     - 815
   * - logic and wire at nominal delay (815 / 1.05)
     - 776
     -

A NAND2 at SS drives 2.9 fF in about 25 ps and an XOR2 in about 42 ps. With fanout and wire a
level costs 45 to 60 ps, so we plan at most 12 levels a stage (about 660 ps) and keep about 100
ps for placement and routing. The one-cycle loops (correlator and NCO accumulate) are a 32-bit
add and a select, which fits at this depth with a parallel-prefix adder.

Ports
~~~~~

- ``adc_data``, 7.6 ns max and 0.3 ns min against ``adc_clk`` at the pin. Setup leaves about 7
  ns. Hold leaves 0.3 ns less the adc insertion delay, the flop hold and 10 ps of uncertainty.
  The few adc flops sit at the west pins, and on run R11 the adc tree gave 103 to 119 ps of
  insertion at SS with adc_data hold met at every corner, so the adc tree takes the general
  350 ps limit.
- Fabric ports, 0.9 ns in and 1.0 ns out on a 2 ns clock, counted from the mean clock arrival.
  The input path has about 1 ns and the output path about 840 ps after the flop, so both are a
  flop and a buffer with the registers at the east edge.
- ``time_epoch`` and ``time_mark``, 15 ns out on 38.461 ns. Not critical.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The fakeram views are typical only: read 218 ps, setup and hold 50 ps on every input, the same
at every corner. We derate the typical read by 10%, to 240 ps. Every macro output is registered
within a few microns of its pins before any logic, so the read path is 240 + 36 + 30 ps plus a
short wire.

Hold on the inputs is the hard side. At FF ``SDFHx1`` has a clock-to-QN of 47 ps (20 ps slew,
2.9 fF), 45 ps after a 5% early derate. Against 50 ps of hold and 10 ps of uncertainty, a
macro clocked with its launching flops fails by 15 ps before any skew, on each of 1,818 input
pins. We therefore take the SRAM clock pins off the tree before clock tree synthesis and hang
them one level above the leaves, about 60 ps early. The inputs then have 45 + 60 - 60 = 45 ps
of hold slack, enough for a leaf-level skew of about 40 ps. With the tree of run R11 the taps
gave 12 to 30 ps of lead (mean 24 ps at SS, extracted), the levels being about 25 ps apart, and
hold repair met hold on every SRAM input at every corner. The requirement is therefore restated
from R11: a macro must not lag its neighbouring registers and must not lead them by more than 80
ps. The read paths gain the 60 ps, and
the input paths give it up from a budget of 1000 - 30 - 104 - 50 = 816 ps for one flop, one
select and the wire. This offset is part of the clock specification and is kept out of the
register skew figure.

Hold budget
~~~~~~~~~~~

Hold buffers must stay under 10% of standard-cell area, about 1,350 um2 at the estimate below
(23,000 ``HB1xp67`` at 0.058 um2 each). Each source is fixed at its cause first and then padded
within its share.

.. list-table::
   :header-rows: 1
   :widths: 22 22 36 20

   * - Source
     - Endpoints
     - Fix at the cause
     - Share of cell area
   * - macro inputs
     - 1,818 pins
     - SRAM clock 60 ps early
     - 2%
   * - scan links
     - about 27,000 flops
     - stitch on the built tree, leaf net by leaf net; lockup latch between trees
     - 3%
   * - ports
     - 8 adc, 34 fab inputs
     - short adc tree, input flops at the pins
     - 0.5%
   * - functional paths
     - flop to flop
     - none, padded by repair
     - 3%
   * - reserve
     -
     -
     - 1.5%

Floorplan
---------

Area estimate
~~~~~~~~~~~~~

.. list-table:: Macros (LEF sizes)
   :header-rows: 1
   :widths: 30 14 22 14 20

   * - Macro
     - Count
     - Size (um)
     - um2 each
     - um2
   * - ``fakeram_256x128``
     - 9
     - 16.72 x 84.00
     - 1,404.5
     - 12,640
   * - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.60
     - 280.9
     - 1,124
   * - total
     - 13
     -
     -
     - 13,764

.. list-table:: Flop estimate by unit at ACQ_LANES = 8
   :header-rows: 1
   :widths: 40 20 40

   * - Unit
     - Flops
     - Largest part
   * - FFT
     - 12,000
     - one pass of segment sums, 512 x 20 bits
   * - tracking
     - 5,200
     - channel configuration (48 x 55) and sample buffer (1,024)
   * - macro input and output registers
     - 2,700
     - nine 128-bit read registers
   * - control and fabric bridge
     - 2,500
     - two 16 x 32 FIFOs
   * - loop filter
     - 1,500
     - CORDIC and divider
   * - PCO lanes
     - 1,200
     - 8 x 4 x 2 10-bit sums
   * - front end, ring, code generator, power, detector
     - 1,900
     -
   * - total
     - 27,000
     -

At 0.36 um2 per scan flop the flops take about 9,800 um2. With about 3,000 um2 of logic and 700
um2 of tree, buffering and hold cells, the standard cells come to about 13,500 um2. At 56%
utilization with the macros counted, the core is (13,764 + 13,500) / 0.56 = 48,700 um2, or
about 270 x 180 um at 1.5:1. The first placed area replaces this estimate, and the outline is
then fixed.

Macro row and logic band
~~~~~~~~~~~~~~~~~~~~~~~~

- The 84 um macro height is about half the core height, so the nine tall macros stand in one
  row along the south edge. From west to east: ring macros 0 to 4, then code macros 0 to 3.
- Every fakeram pin is on its west edge on M4, and the macros block M1 to M4. Macros go in
  facing pairs, the first of each pair flipped (FN) so that both pin edges face one shared
  channel, and the pairs stand back to back. The pairs are ring 0 and 1, ring 2 and 3, ring 4
  and code 0, code 1 and 2. Code 3 is flipped and stands last, with its pins facing the logic
  east of the row. Each channel is 17 um wide, enough for two 267-pin edges escaping on M3 and
  M5, and is kept free of cells by a hard placement blockage. The row is 9 x 16.72 + 4 x 17 =
  218.5 um wide.
- Above the ring: sample input and front end at the west pins, then the PCO lanes, FFT and power
  unit, with the power macros (``ACQ_LANES`` / 4 of them) against the north edge above the FFT.
  A pair faces one channel like the south row. A lone macro has its channel on its west side.
- Above the code macros: the tracking engine with the two channel-state macros against the north
  edge, and the loop filter.
- Control, report arbitration and the fabric bridge at the east edge. The time base at the
  north edge near its pins.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Pins
   * - west
     - ``adc_clk``, ``adc_rst_n``, ``adc_data``, centred on the logic band and clear of the macro
       row, because M4 is blocked over the macros
   * - east
     - fabric group
   * - north, centre
     - ``core_clk``, ``core_rst_n``, over the core tree root
   * - north, beside the centre
     - ``ref_clk``, ``ref_rst_n``, ``time_epoch``, ``time_mark``
   * - south, east end
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, beyond the macro row

Clock plan
----------

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Clock
     - Root
     - Sinks
     - Target at SS
   * - ``core_clk``
     - root buffer under the north pin, first tree buffer at the centre of its registers
     - about 27,000 flops behind 132 clock gates or none, and 13 macros
     - skew 80 ps, insertion 350 ps
   * - ``adc_clk``
     - west edge
     - about 100 flops at the pins
     - skew 80 ps, insertion 350 ps
   * - ``fab_clk``
     - east edge
     - about 650 flops
     - skew 80 ps, insertion 350 ps
   * - ``ref_clk``
     - north edge
     - about 150 flops
     - skew 80 ps, insertion 350 ps

Clock-pin slew must stay under 60 ps at TT on every register and macro. Skew and insertion are
counted over the registers of a domain, and the SRAM pins are reported apart from them.

Tree structure
~~~~~~~~~~~~~~

The tree is our own, built by ``flow/clock_tree.py`` and balanced by ``flow/cts.tcl``. The stock
tree builder balanced the gated branches by padding the free ones, which gave run R10 407 to 528
ps of insertion and 121 ps of skew. Every register now sits exactly one stage below a top tree of
equal depth, so that gated and free registers see the same number of stages.

- Each clock port drives one ``BUFx16f`` root buffer under its pin, because the specification
  drives every port with a ``BUFx2``.
- Leaf drivers. Free registers are cut into clusters of at most 24 within a 40 um box, each
  under a ``BUFx12f`` at its centre. A clock gate with more registers than that is cloned, one
  ``ICGx4`` copy at the centre of each cluster of its registers, with the enable and test enable
  of the original. All gate inputs then sit at the same tree level as the leaf buffers.
- Top tree. The leaf drivers are cut four ways, by equal count across the longer side of their
  box, down to a fixed depth that leaves at most eight drivers under a bottom buffer. Each part
  gets a ``BUFx16f`` at the centre of its children. For ``core_clk`` this gives five levels of 1,
  4, 16, 64 and 256 buffers over about 1,600 leaf drivers; the small domains take two levels.
- Balancing. Branches over sparse parts of the core have longer wires and come late. From the
  first level down, each node whose latest register is more than 16 ps ahead of the latest node
  of its level takes one ``BUFx4f`` delay buffer per 16 ps at its input.
- Every tree cell is SLVT, because at 0.63 V an LVT tree stage is about a quarter slower.
- Clock nets route on M4 to M7 and are estimated at the M5 resistance.
- Legalisation after the tree may move a cell by at most 20 um across and 10 um up or down. The
  stage reports how many cells moved and the largest move.

The budget at SS, from the placed block of the first trial on R10's placement (estimated wires):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Delay, ps
     - Arrival, ps
   * - port and root buffer
     - 45
     - 45
   * - level 0 (centre, long wires to the quadrants)
     - 29
     - 74
   * - level 1
     - 34
     - 94 to 148
   * - level 2
     - 28
     - 130 to 196
   * - level 3
     - 24
     - 158 to 228
   * - level 4
     - 22
     - 182 to 254
   * - leaf buffer or clock gate, and the leaf wire
     - 21 to 45
     - 204 to 317

The latest register then stands at about 317 ps, 333 ps with the 5% late derate, inside 350 ps.
Before balancing, the spread of 102 ps comes about half from the top tree (48 ps at the inputs of
level 4) and half from the gates, whose stage is 10 ps slower than a leaf buffer's, and from the
leaf wires. Balancing pads the early branches up to the latest, so the spread left is what lies
inside one bottom branch.

SRAM clock pins
~~~~~~~~~~~~~~~

The SRAM clock pins stay on the root net while the tree is built and then join the tree buffer
whose arrival is nearest to 60 ps before the mean arrival of the registers within 60 um, less 20
ps for a ``BUFx8`` of their own beside the pins. With levels about 25 ps apart, the lead that a
tap can give is coarse, so the run record states the lead reached and the hold budget of the
macro inputs is read from the routed block.

Clock gates (``clock_gate`` around ``ICGx1``, test enable on ``scan_en``) cover
the FFT storage, the tracking sample buffer, the lane accumulators and idle units. They also clock
the per-channel set-up fields, the tracking slot registers, the loop filter stages and the front
end and lane stages. Each of these banks loads in a single known cycle and takes the registered
strobe of that cycle as its enable, so it needs no hold select.

Power plan
----------

- M1 rails in every row, with M2 follow pins over them.
- M5 and M6 straps over the logic band, with M5 straps over the M4 supply stripes of every
  macro.
- M8 and M9 mesh over the whole block. The block supply pins are on M9 along every M9 strap,
  because the chip grid feeds the block from above.
- Signals route on M1 to M7 only.

The static drop limit is 3% per rail, 18.9 mV at 0.63 V, with 1.5 mW per 256 x 128 macro and 0.8
mW per 128 x 64 macro (16.7 mW for the 13). The strap pitches are set from a drop estimate of
the placed block before the first grid run.

Sign-off takes power, and the drop from it, from the bench run ``test=power`` on the final
netlist, between the figures ``power_from_ns`` and ``power_to_ns`` that the run prints. That run
keeps every clock at its signed-off period (the workload run drives ``adc_clk`` at 1.25 ns and
``ref_clk`` at 0.96 ns to fill the ring quickly, and sign-off refuses a workload faster than the
SDC). In its window 48 channels of the three systems track noise samples over 16 blocks (78.57%
tracking load) while the ring is written. No search runs in the window: a snapshot needs four
ring periods, 8 ms at the signed-off sample period, which is beyond a gate-level run. The power
figure therefore leaves out the FFT, power unit and detector activity of a search.

Vt plan
-------

Synthesis uses RVT and LVT. From the floorplan on, SLVT is loaded as well. The clock tree is
built from SLVT, and the repairs may use it on paths that fail with LVT. SLVT must stay at or
under 35% of cells, for standby leakage.

Scan plan
---------

- Every flop except the reset synchronisers is replaced by the mux-D scan flop ``SDFH`` by an
  OpenDB script after synthesis.
- Eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``) of about 3,400 flops, stitched on the
  built clock tree so that most links join flops of one leaf net and are short.
- A chain crosses between clock trees only through a lockup latch, because the core tree has
  several times the insertion of the three small trees. No chain ends on the first stage of a
  synchroniser.
- In shift every clock pin is driven at 100 MHz by the tester, ``test_mode`` is 1 and the reset
  synchronisers are bypassed.

The chains are stitched after the clock tree by ``flow/scan_stitch.py`` (stage 11). A chain walks
the leaf nets of its strip in bands, serpentine inside each band, and the flops of each leaf net
from the nearest one, so that a link joins two leaf nets only where the walk moves on (2,206 of
27,039 links in run R09). A link between two leaf nets carries the skew between their
branches, and only those need hold delay. Run R08 stitched by location before the tree, so that
neighbouring flops of different clock-gate branches followed each other, and hold repair stopped
at -67 ps on 15,161 endpoints. Every chain starts and ends on ``core_clk``, so that the registers
on the scan ports sit on the core tree. The three small domains are visited in the middle of
chains 1, 3 and 7, each with a ``DLLx1`` lockup latch on the way in and on the way out (six in
all). The latch is clocked by the tree of the flop before it and is open while that clock is
low, so it holds the bit for half a test clock. The latches add no shift cycle. Every ``SDFH``
stores its input inverted, so the flop at chain position p holds the ``scan_in`` bit inverted
when p is even, and a chain of n flops returns the bit after n test clocks, inverted when n is
odd.

``scan_en`` reaches about 27,000 scan inputs and the clock gates' test enables. The functional
mode holds it low, so the shift repair stage buffers it as a placed tree: the loads are split by
location into groups of 16, each group gets a ``BUFx4f`` at its centre, the buffers are grouped
again, and a root buffer under the pin drives the top (four levels, about 2,200 buffers).
``test_mode`` is constant in both modes, so no repair buffers it either, and it gets the same
tree (run R07's sign-off read 824 ps of slew on its unbuffered net).

In shift the tester clocks every domain together, so the functional crossings become paths of
one clock. ``constraints/shift.sdc`` takes hold off them for the following reason. With
``scan_en`` high every scan flop loads its scan input, so a D input that these paths reach is not
selected, and the synchroniser stages are on no chain. A hold miss there cannot change a shifted
bit. The chain links that leave a FIFO word or the held divider run between flops of one tree,
and the functional mode checks their hold on the same tree. ``scripts/shift_exceptions.py``
(``make check-exceptions``) proves this on the stitched chains of each build: it reads the hold
exceptions of both constraint files and the chain order, and fails if a path that a shift
exception cuts ends on a scan input or a lockup latch, or if a chain link that one cuts changes
clock domain or is cut for hold in the functional mode too. On run R09's chains the three
exceptions cut 1,128 chain links, each inside one domain, and reach no scan input. The check fails
on an added cut into the scan inputs of the held divider (``make check-exceptions-reject``).

Figures
-------

The first synthesis (run R01 in ``runs/``) counted 226,254 cells at ``ACQ_LANES`` = 8, 4.5 times
the planned 50,000, and the FFT alone took about 88,000. We therefore set ``ACQ_LANES`` to 4, the
allowed value nearest the planned size. The block then has 12 macros (one power macro) and
searches four code phases per pass.

.. list-table:: Cells after synthesis at ACQ_LANES = 4 (run R05)
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Area (um2)
   * - acquisition (front end, ring, code generator, lanes, FFT, power, detector)
     - 78,070
     - 17,162
   * - tracking
     - 49,568
     - 6,909
   * - loop filter
     - 21,685
     - 2,755
   * - fabric bridge
     - 6,620
     - 834
   * - command parser, report arbiter, measurement drain, time base, others
     - 11,102
     - 1,383
   * - code memory (with its four macros)
     - 2,123
     - 5,711
   * - total
     - 169,168
     - 34,754

The synthesized netlist holds 27,432 flip-flops. The flow sizes the core from these cells, with
flip-flops counted at their scan size (23,544 um2), and the 13,483 um2 of macros at 56%: the core
is 315.0 x 210.1 um and the die 319.3 x 214.4 um. Note that 169,168 cells exceeded the
specification's ceiling of 150,000 for the synthesized netlist. The largest contributors were the
FFT's transpose store and twiddle products, the tracking engine's per-channel configuration and
pipeline contexts, and the loop filter's two multipliers.

We then made the units smaller without changing any value or cycle seen at the block ports:

- register banks that load in a single known cycle are clocked through gates instead of
  holding through a select on every flop,
- the loop filter serves its squares, dot and cross products and carrier aid from one
  multiplier,
- the corner turn, the FFT delay lines and the tracking sample rows hold alternate taps in
  complement, so every shift is driven straight from the inverted output of the kit's flop,
- the tracking sample rows shift samples in rather than decoding a byte store.

The same synthesis flow then gives the counts below, with 27,126 flip-flops and 132 clock gates
(50 before). The flow sizes the core from these cells in the same way: 304.9 x 203.3 um.

.. list-table:: Cells after synthesis at ACQ_LANES = 4, run R05 and reduced units
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - R05
     - Reduced
   * - acquisition
     - 78,070
     - 65,156
   * - tracking
     - 49,568
     - 39,906
   * - loop filter
     - 21,685
     - 15,972
   * - fabric bridge
     - 6,620
     - 6,622
   * - command parser, report arbiter, measurement drain, time base, others
     - 11,102
     - 11,149
   * - code memory (with its four macros)
     - 2,123
     - 1,965
   * - total
     - 169,168
     - 140,770

RTL freeze
----------

The RTL is frozen at commit 6f5a3e9, the merge of the reduced units. The first full pass (run
R07, on the earlier RTL) called for one RTL change, the size: 156,190 cells without buffers and
ties against the ceiling of 150,000, which the reduced units bring to 130,083. From here on an
RTL change needs a reason from a report, a review or a failing test, named in its commit.

Die area
~~~~~~~~

The die area goal is at most 64,300 um2. It follows from the specification's starting
utilization of 56%, macros counted, measured at the floorplan on the frozen synthesized netlist
in a 1.5:1 rectangle. On R10's netlist that is a core of 304.9 x 203.3 um and, with the 2.16 um
margin, a die of 309.3 x 207.6 um (64,211 um2), which the floorplan stage sizes from
``CORE_UTILIZATION`` and ``ASPECT_RATIO`` directly. The tree, the repairs and scan add cells
after the floorplan, so the routed utilization is higher (59.5% on R10) and is reported beside
the starting figure, not used to size the die.

Release 1.1 and ECO 1
---------------------

Release 1.1 (commit ef02f7a) is release 1.0 with error code 7 (bad value) in the command parser:
a SETUP or SEARCH with system 3, or with system 0 and an E1 slot above 23, and a TB_DIVIDER
write of 1 are rejected (interface note, `Error codes`). It was made as a functional ECO on 1.0's
routed database (run E06, ``runs/e06_eco1.rst``): 319 cells added, 73 removed, none moved, 777
nets rerouted, with the RTL, model and bench change kept as a patch beside 1.0's sources.
Release 2.0 folds that patch into ``rtl/``, ``model/`` and ``tb/`` and is implemented again from
the RTL, so 2.0 no longer needs the ECO's scripts, patch and configuration. They are kept in
``eco/release11/``, outside the build and CI, and run at commit ef02f7a.

Clock gating, release 2.0
-------------------------

Release 1.1 draws 107.0 mW at TT over the ``test=power`` window (sign-off's ``power`` check, run
R17). The specification's goals for 2.0 are at most 75.0 mW in all and at most 43.0 mW in
standard cells (``power_mw - macro_power_mw``). Every macro clock pin toggles on every core
cycle, because the wrappers pass ``clk`` straight to the macro, and the acquisition's registers
are clocked while no search runs. The RTL therefore changes after its freeze for this reason,
sign-off's power report of release 1.1.

Power before the change
~~~~~~~~~~~~~~~~~~~~~~~

From sign-off's ``power/instances.tsv`` of run R17 (release 1.1, ECO 1's database), grouped by
``scripts/power_units.py``. Synthesis flattens the logic, so registers and clock gates keep their
unit's name and the combinational cells do not; those are one row. The specification's macro
figures (1.5 mW per ``fakeram_256x128``, 0.8 mW per ``fakeregfile_128x64``, 15.9 mW for the 12)
are in sign-off's ``macro_power_mw`` and not in the instance file.

.. list-table:: Power at TT over the test=power window, release 1.1 (run R17), mW
   :header-rows: 1
   :widths: 46 14 40

   * - Group
     - Power
     - Expected after the change
   * - ring macros (5), clock pins
     - 14.10
     - about 0.1: one write every 7,800 cycles at the signed-off sample period, no read
   * - code memory macros (4), clock pins
     - 11.30
     - about 1.5: each macro is addressed in about 2 of every 16 cycles
   * - power unit register file (1), clock pins
     - 5.51
     - about 0.1: not used without a search
   * - tracking state register files (2), clock pins
     - 11.06
     - about 4: read and write pins clocked only on their accesses
   * - macros, specification's figures
     - 15.90
     - 15.90, unchanged
   * - core_clk tree buffers (1,513)
     - 15.91
     - about 13: the leaf nets of gated registers stop; gate cells replace leaf buffers
   * - acquisition registers: FFT, code generator, power unit, detector, control, ring
     - 9.39
     - about 1: the acquisition is clocked only around a search
   * - tracking, loop filter, front end, search control and other core registers
     - 11.52
     - about 11.5 unless a tracking gate is built
   * - other standard cells (logic, hold and scan buffers)
     - 11.92
     - about 11.5
   * - fab, adc and ref trees
     - 0.40
     - unchanged
   * - total (sign-off's ``power_mw``)
     - 107.0
     - about 58, of which about 37 in standard cells

The macro rows are Liberty's internal energy on the clock pins alone, 1.345 pJ on each rise and
each fall of each clock pin whatever the chip enable, so a pin that is gated draws nothing on its
idle cycles. Sign-off's ``macro_power_mw`` holds these rows and the specification's figures
(57.9 mW in R17), and the specification's cell figure is ``power_mw - macro_power_mw`` (49.1 mW in
R17). Sign-off takes every pin's activity, clock pins and gated clocks included, from the bench
simulation of the final netlist, so the gated pins are charged only for the edges they get.
About 35 mW of the expected saving is macro clock-pin energy and rests on that model, so it is an
estimate: a real SRAM already draws far less on a cycle with chip enable low, and on silicon the
macro share of the saving would be smaller.

Power after the change
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``power`` on the routed blocks of runs R18 (SRAM gates alone, commit eca651a) and R19
(SRAM and acquisition gates, commit 132d55b), both read from the detailed route before the timing
ECO, grouped by ``scripts/power_units.py``:

.. list-table:: Power at TT over the test=power window, mW
   :header-rows: 1
   :widths: 46 14 14 14

   * - Group
     - R17 (1.1)
     - R18
     - R19
   * - ring macros (5)
     - 14.10
     - 0.65
     - 0.65
   * - code memory macros (4)
     - 11.30
     - 0.93
     - 0.93
   * - power unit register file (1)
     - 5.51
     - 0.13
     - 0.13
   * - tracking state register files (2)
     - 11.06
     - 1.62
     - 1.62
   * - macros, specification's figures
     - 15.90
     - 15.90
     - 15.90
   * - core_clk tree, SRAM buffers or gates
     - 15.91
     - 15.93
     - 13.57
   * - acquisition registers and gates
     - 9.39
     - 9.40
     - 1.07
   * - other core registers and gates
     - 11.52
     - 11.53
     - 11.67
   * - other standard cells
     - 11.92
     - 12.02
     - 5.90
   * - fab, adc and ref trees
     - 0.40
     - 0.31
     - 0.30
   * - ``power_mw``
     - 107.0
     - 68.4
     - 51.7
   * - ``power_mw - macro_power_mw``
     - 49.1
     - 49.2
     - 32.5

The macro rows after the change are almost all leakage (0.13 mW a macro): the ring and the power
unit saw no clock edge in the window. Of the 55.3 mW saved, 38.7 mW is macro clock-pin energy and
rests on the typical-only SRAM models. The acquisition gate saved more than its registers: the
transform's datapath, which toggled on every cycle behind its free-running read position, stops
with them, and the other standard cells fell by 6.1 mW.

SRAM clock gates
~~~~~~~~~~~~~~~~

- Each wrapper gates its macro's clock pins with ``clock_gate`` (``ICGx1`` in the RTL, sized by
  the tree stage): ``sram_256x128`` gates ``clk`` with its chip enable, ``regfile_128x64`` gates
  ``rclk`` with its read enable and ``wclk`` with its write enable. The enable is the access
  request itself, so the macro sees a rising edge exactly on the cycles in which its enable is
  high, as before, and no edge otherwise. The macro models update nothing on an edge with enable
  low, so the ports see the same transfers in the same cycles.
- The test enable of every gate is ``scan_en``, as for the existing gates: in shift every macro is
  clocked on every cycle, as in release 1.1.
- Timing. The gate's latch is open while its clock is low, so the request must settle before the
  rising edge at the gate's clock pin. That pin is one gate delay ahead of the macro pin, which
  itself leads the registers around it (23.7 ps mean at SS in R17). The request is a few gates
  from its flops, as ``ce_in`` is in release 1.1, where it meets the macro's 50 ps setup; the gate
  check is timed at SS in every mode and corner by sign-off's ``slack`` (gating checks) and by
  the flow's repairs.
- Tree. The gate sits beside the macro's pins and takes the place of the ``BUFx8`` that release
  1.1 put there: ``flow/clock_tree.py`` leaves a gate that drives only macro clock pins on the
  root net, and ``flow/cts.tcl`` joins its clock pin to the tree buffer whose arrival is nearest
  to ``CTS_SRAM_LEAD`` plus the gate's delay before the registers around the macro, as it did
  for the buffer. The macro keeps its lead of 0 to 80 ps, and the gate's clock pin is a leaf of
  the designed tree, counted in its insertion delay.
- Hold at the macro inputs while a gate is closed needs nothing: a closed gate gives no edge, so
  no input is captured, and an open gate gives the edge at the time release 1.1 gave it.
- The first access after an idle cycle: the enable rises after the edge before the access, the
  latch passes it while the clock is low, and the access edge is the first edge the macro sees.
  The SRAM models need no edge before an access.

Unit clock gates
~~~~~~~~~~~~~~~~

- Acquisition. With no search, the code generator, the Doppler transform, the power unit, the
  detector, the acquisition's own pipeline registers and the ring's read side hold their values
  but are clocked on every cycle (9.4 mW of registers in R17). They take one enable,
  ``acq_clock_enable``, from the search control's state: high from the cycle of a search start
  until the search machine is idle, the transform, power pipeline and detector are empty and the
  search report has been taken, and while the command parser may write a register that these
  units copy. The front end, the ring's write side and the search control stay on the free
  clock, since the ring is written whether or not a search runs. Inside the gated units the
  existing gates AND their enables with ``acq_clock_enable``, so no gate drives another.
- Tracking between blocks. The engine idles for 209 of every 977.5 cycles at the nominal sample
  rate (21.4%). A gate on the tracking datapath, code window and loop filter stages is built only
  if the first measured run leaves the cell goal within 2 mW, since each gate must serve a
  measured saving.
- Each gated unit's enable must be high in every cycle in which any of its registers would load a
  new value in release 1.1. The locked bench, the gate-level bench and the mutants check this on
  the function; the per-unit argument for each enable is in the RTL beside it.
- The tree stage clones a unit gate with more registers than a leaf holds, one ``ICGx4`` copy
  per cluster of 24 registers, at the same depth as the leaf buffers, so gated and free registers
  keep one stage below the top tree and the skew and insertion budgets hold through the gates.
- Resets. Every gated register that has a synchronous reset must see its reset edge. The
  enables are forced high while the unit's reset is asserted, so a core reset reaches every
  register as in release 1.1.

Checks of the gates
~~~~~~~~~~~~~~~~~~~

The locked bench checks the ports. What it cannot see is checked in the RTL by assertions in the
wrappers, which run in every bench run and stop it:

- every cycle with an access (enable high) gives the macro clock pin a rising edge;
- the first access after one or more closed cycles gives that edge;
- a closed gate (enable and ``scan_en`` low) gives no edge.

``make gate-check-reject`` runs one bench run with each wrapper's enable delayed by a cycle and
must see the first assertion stop it.

Targets of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Power targets, set before the first run
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.1 (R17)
     - Target for 2.0
   * - ``power_mw``, sign-off, ``test=power`` window at TT
     - 107.0
     - at most 75.0 (specification's goal)
   * - ``cell_power_mw``, the same less the macros
     - 49.1
     - at most 43.0 (specification's goal)
   * - search estimate, ``make power-search``
     - 116.8 (R14)
     - lower than 1.1's; reported, no bound (R19: 86.2)
   * - starting utilization
     - 56.0%
     - 56% in a die of at most 64,300 um2; release 1.1's outline is kept up to 57.3% (R23: 57.2%, missed and open in ``tb/pending``; the die holds at most 21,284 um2 of cells at 56%)

Every other target of release 1.1 holds: setup and hold in both modes at every corner, skew 80
ps and insertion 350 ps per domain, clock pin slew, hold buffers under 10% of cell area, SLVT at
most 35% of cells, die at most 64,300 um2, signals on M1 to M7, IR drop 3% per rail, the
throughput goals, coverage, mutants and the gate-level bench, the four-state check, the scan
shift simulation, the shift exception proof and the hand-off read-back.

Release 2.1
-----------

Release 2.1 is release 2.0 with the abort mend of the acquisition (`Power and detector`_). The RTL
changes after its freeze for this reason, the searches behind aborts in the bench run
``test=workload``, which fail on 2.0's RTL. The mended netlist has 21,986 um2 of cells and fills release 1.1's core to 57.2%, so
the core is kept up to 1.3 points above the target utilization. The targets of release 2.0 hold
for 2.1.

Open points
-----------

- The strongest signal level for the accumulator width is taken as 55 dB-Hz, which the
  requirements do not state.
