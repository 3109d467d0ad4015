Interface of gnss_baseband
==========================

``gnss_baseband`` takes 4-bit complex samples of the 1575.42 MHz band, searches for Galileo E1,
GPS L1C and BeiDou B1C signals and tracks up to 48 channels. It is configured by command packets
on a 32-bit fabric stream and answers with report packets on a second stream. A receiver time
base on its own reference clock marks the measurement epochs. This note gives everything that is
seen at the ports. The processing behind the figures in the reports is defined in the plan.

Clocks and resets
-----------------

The block has four clock domains. They are asynchronous to each other and every crossing goes
through a Gray-pointer FIFO or a toggle handshake.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 58

   * - Domain
     - Clock
     - Period
     - Contents
   * - core
     - ``core_clk``
     - 1.000 ns
     - front end, sample ring, acquisition, code memory, tracking, loop filter, command parser,
       report arbiter
   * - adc
     - ``adc_clk``
     - 15.273 ns
     - sample input register, sample FIFO write side
   * - fab
     - ``fab_clk``
     - 2.000 ns
     - fabric stream ports, FIFO fabric sides, packet word counters
   * - ref
     - ``ref_clk``
     - 38.461 ns
     - time base counter, epoch divider, time outputs

Testbenches may run ``adc_clk`` faster than its nominal period, down to 1.25 ns, to fill the
sample ring quickly. The core takes one sample a cycle, so the sample FIFO still never fills.
The tracking engine processes all 48 slots of every block whether their channels are active or
not, so it cannot keep up at such rates. It drops blocks and sends STATUS reports with code 5,
which are merged while one of them waits.

Testbenches may also run ``ref_clk`` faster than its nominal period and use any TB_DIVIDER of 2
or more.

Each domain has an active-low reset pin. The pin asserts the domain's reset asynchronously and
a two-flop synchroniser releases it on the domain's own clock. With ``test_mode`` at 1 the
synchronisers are bypassed and the reset is taken straight from the pin. Resets of single domains
are described under `Reset of one domain`_.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``adc_clk``
     - in
     - 1
     -
     - sample clock forwarded by the RF front end, 65.472 MHz
   * - ``adc_rst_n``
     - in
     - 1
     - async
     - adc reset, active low
   * - ``adc_data``
     - in
     - 8
     - ``adc_clk`` rise
     - one complex sample, I at [7:4] and Q at [3:0], each 4-bit two's complement
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 500 MHz
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``fab_in_valid``
     - in
     - 1
     - ``fab_clk``
     - command word valid
   * - ``fab_in_data``
     - in
     - 32
     - ``fab_clk``
     - command word
   * - ``fab_in_ready``
     - out
     - 1
     - ``fab_clk``
     - block takes the command word
   * - ``fab_out_valid``
     - out
     - 1
     - ``fab_clk``
     - report word valid
   * - ``fab_out_data``
     - out
     - 32
     - ``fab_clk``
     - report word
   * - ``fab_out_ready``
     - in
     - 1
     - ``fab_clk``
     - fabric takes the report word
   * - ``ref_clk``
     - in
     - 1
     -
     - time base clock from the TCXO, 26 MHz
   * - ``ref_rst_n``
     - in
     - 1
     - async
     - time base reset, active low
   * - ``time_epoch``
     - out
     - 1
     - ``ref_clk``
     - one-cycle strobe at each epoch
   * - ``time_mark``
     - out
     - 32
     - ``ref_clk``
     - time base count at the latest epoch, held
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in test, bypasses the reset synchronisers
   * - ``scan_en``
     - in
     - 1
     - test clock
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - test clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - test clock
     - scan chain outputs, tied low in the RTL and driven after scan stitching

In functional operation ``test_mode`` and ``scan_en`` are held at 0. In scan shift every clock
pin is driven by the tester clock at 100 MHz.

Every output is driven from a flop of its own domain, so outputs change only on a rising edge of
their own clock.

Sample port
-----------

A sample is taken on every rising edge of ``adc_clk`` while the adc side is open. It crosses to
the core through an 8-entry FIFO and is numbered there. The sample number ``sample_count`` is a
32-bit count of samples delivered to the core since the core reset, and it wraps. Every block
time (ring periods, tracking blocks, set-up sample, measurement sample, snapshot sample) is
given as a sample number.

- After a core reset with ``adc_rst_n`` held low, if ``adc_rst_n`` rises at time t at least
  1 us after ``core_rst_n`` rose, sample 0 is the value of ``adc_data`` at the 4th rising edge of
  ``adc_clk`` after t. Testbenches that need exact sample numbers use this order.
- After a core reset alone, with ``adc_clk`` running and ``adc_rst_n`` high, sample 0 is the
  first sample that enters the FIFO once it reopens. Its position is known only to within a few
  adc cycles.
- A sample that finds the FIFO full is dropped and is not numbered. The core sends a STATUS
  report (sample gap). At the nominal adc rate this never happens, because the core drains one
  sample a cycle.

Fabric streams
--------------

Both streams use a valid and ready handshake on ``fab_clk``. A word is transferred on a rising
edge at which valid and ready are both high. ``fab_out_valid`` and ``fab_out_data`` are held
until the word is taken. The fabric may hold ``fab_out_ready`` low for any time and may drop
``fab_in_valid`` between words of a packet. The block may drop ``fab_in_ready`` at any time.

Every packet starts with a header word and is followed by the number of payload words given in
its length field.

.. list-table:: Header word
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - [31:28]
     - type
     - command or report type
   * - [27:20]
     - index
     - register, macro, channel, error code or status code, by type
   * - [19:12]
     - length
     - payload words that follow, 0 to 255
   * - [11:0]
     - tag
     - commands: chosen by the sender. Reports: the tag of the command answered, else 0

Commands
~~~~~~~~

Commands are executed one at a time in the order they arrive. A command that has no report of
its own gives no answer when it succeeds. A SETUP holds the command stream until it is applied
or rejected, which can take up to 2^21 samples (32 ms). A STOP holds it until it is applied in
the channel's slot of the next block, also for an inactive channel. ``fab_in_ready`` falls once
the command FIFO fills behind either.

.. list-table::
   :header-rows: 1
   :widths: 8 18 20 10 44

   * - Type
     - Name
     - Index
     - Length
     - Action
   * - 0x1
     - WRITE_REG
     - register address
     - 1
     - writes one register
   * - 0x2
     - LOAD_CODE
     - macro 0 to 3
     - 5 to 129
     - writes 1 to 32 words of a code macro
   * - 0x3
     - SETUP
     - channel 0 to 47
     - 6
     - starts or restarts a tracking channel at a given sample
   * - 0x4
     - STOP
     - channel 0 to 47
     - 0
     - stops a tracking channel
   * - 0x5
     - SEARCH
     - 0
     - 4
     - starts a search
   * - 0x6
     - ABORT_SEARCH
     - 0
     - 0
     - aborts the running search
   * - 0x7
     - READ_CHANNEL
     - channel 0 to 47
     - 0
     - asks for a CHANNEL_STATUS report
   * - 0x8
     - READ_COUNTERS
     - 0
     - 0
     - asks for a COUNTERS report

WRITE_REG
  The payload word is the value. Bits above the register's field are ignored.

LOAD_CODE
  Payload word 0 holds the first macro word address at [7:0], and [31:8] are ignored. Then each
  128-bit macro word follows as four payload words, bits [31:0] first and bits [127:96] last.
  Macro words are written at consecutive addresses. The length is 1 + 4n for n = 1 to 32. The
  word range must lie within words 0 to 255 of macros 0 to 2 and within words 0 to 159 of
  macro 3. The code map is given under `Codes`_.

SETUP
  The set-up gives the code and carrier state of the channel valid at sample S, which must be a
  multiple of 64 (bits [5:0] of S are ignored). The carrier phase and the carrier cycle count
  start at 0.

  .. list-table:: SETUP payload
     :header-rows: 1
     :widths: 10 12 22 56

     * - Word
       - Bits
       - Field
       - Meaning
     * - 1
       - [31:30]
       - system
       - 0 Galileo E1 memory code, 1 GPS L1C, 2 BeiDou B1C
     * - 1
       - [29:27]
       - shift
       - correlator input shift, 0 to 7
     * - 1
       - [26:22]
       - e1_slot
       - E1 code slot 0 to 23 (system 0 only)
     * - 1
       - [21:12]
       - zero
       -
     * - 1
       - [11:0]
       - dump_chips
       - 0 dumps at every code period end. N dumps every N chips and at every code period end
     * - 2
       - [31:30]
       - zero
       -
     * - 2
       - [29:16]
       - weil_w
       - Weil index w (systems 1 and 2)
     * - 2
       - [15:14]
       - zero
       -
     * - 2
       - [13:0]
       - point_p
       - insertion or truncation point p, 1-based (systems 1 and 2)
     * - 3
       - [31:0]
       - carrier rate
       - signed, cycles per sample x 2^32, must fit in 24 bits
     * - 4
       - [31:0]
       - code rate offset
       - signed, chips per sample x 2^32, must fit in 18 bits. Code rate is 2^26 + offset
     * - 5
       - [31:18]
       - chip index
       - prompt chip at sample S, 0 to code length - 1
     * - 5
       - [17:0]
       - code fraction
       - bits [31:14] of the prompt chip fraction (chips x 2^32), lower bits zero
     * - 6
       - [31:0]
       - S
       - apply sample number, a multiple of 64

  A dump_chips of 1023 gives 1 ms epochs for carrier pull-in on the 4 ms and 10 ms codes. The
  channel can later be set up again with dump_chips = 0 for full-period epochs.

STOP
  Stops the channel in its own slot of the next block. A STOP of an inactive channel leaves it
  inactive.

SEARCH
  Starts a search over ``lane sets`` x ``ACQ_LANES`` code phases, each at four quarter-chip
  phases and 32 Doppler bins around the centre rate.

  .. list-table:: SEARCH payload
     :header-rows: 1
     :widths: 10 12 22 56

     * - Word
       - Bits
       - Field
       - Meaning
     * - 1
       - [31:30]
       - system
       - as SETUP word 1
     * - 1
       - [26:22]
       - e1_slot
       - as SETUP word 1
     * - 1
       - other
       -
       - ignored
     * - 2
       - all
       - weil_w, point_p
       - as SETUP word 2
     * - 3
       - [31:0]
       - centre rate
       - search carrier NCO rate ``fe_rate``, cycles per sample x 2^32
     * - 4
       - [31:18]
       - c0
       - first code phase in chips
     * - 4
       - [17:14]
       - zero
       -
     * - 4
       - [13:0]
       - lane sets - 1
       - number of lane sets minus one

  If the centre rate differs from the current ``fe_rate``, the search writes it, and the front
  end setting generation advances. The search then waits for four fresh ring periods, about 8 to
  10 ms, before its first pass.

ABORT_SEARCH
  Stops the running search, which sends no report. A completed result that is still waiting for
  the report path is sent as usual. Without a running search the command has no effect. The
  aborted search takes a few tens of cycles to stop, and a SEARCH that follows at once waits for
  it instead of being rejected.

READ_CHANNEL, READ_COUNTERS
  Each is answered by one report with the command's tag.

Registers
~~~~~~~~~

Registers are written by WRITE_REG and cannot be read back. All of them except TB_DIVIDER are
0 after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 60

   * - Address
     - Name
     - Bits
     - Function
   * - 0x00
     - FE_THRESHOLD
     - [12:0]
     - front end magnitude threshold ``fe_threshold``. A write advances the setting generation
   * - 0x01
     - ACQ_THRESHOLD
     - [15:0]
     - detector threshold. A cell counts when its power is greater
   * - 0x02
     - ACQ_POWER_SHIFT
     - [3:0]
     - right shift of each bin power before accumulation
   * - 0x03
     - TB_DIVIDER
     - [31:0]
     - epoch interval D in ``ref_clk`` cycles, 2 or more. 0 stops the epochs and 1 is rejected
       with error 7
   * - 0x04
     - LOOP_GAINS_SHORT
     - [31:0]
     - loop gains for channels with dump_chips not 0
   * - 0x05
     - LOOP_GAINS_LONG
     - [31:0]
     - loop gains for channels that dump only at the code period end

A search reads ACQ_THRESHOLD and ACQ_POWER_SHIFT as it processes its cells, so they must be
written only while no search is running.

Both loop gain registers have the same fields. Each shift divides its term by a power of two,
and a cleared enable bit removes the term. With all three enable bits clear the loops are open.
The carrier rate then holds its set-up value, and at the first dump the code rate offset is set
to the carrier-aided value, the carrier rate divided by 1540. This is the case for both
registers after reset.

.. list-table:: LOOP_GAINS_SHORT and LOOP_GAINS_LONG
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Use
   * - [4:0]
     - pll_prop_shift
     - PLL proportional term
   * - [9:5]
     - pll_int_shift
     - PLL integrator term
   * - [14:10]
     - fll_shift
     - FLL integrator term
   * - [19:15]
     - dll_shift
     - code discriminator term
   * - [27:20]
     - zero
     -
   * - [28]
     - pll_enable
     - phase error used
   * - [29]
     - fll_enable
     - frequency error used
   * - [30]
     - dll_enable
     - code error used
   * - [31]
     - zero
     -

TB_DIVIDER is held by the time base in the ref domain. A core reset leaves the time base
running with its divider. A ref reset clears it to 0. In operation D must be 26000 (1 ms) or
more, so that the MEASUREMENT reports of 48 channels can be sent between two epochs. This is a
usage rule and not a limit of the hardware.

Reports
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 16 10 14 34

   * - Type
     - Name
     - Index
     - Length
     - Tag
     - Sent
   * - 0x8
     - SEARCH_RESULT
     - 0
     - 6
     - SEARCH tag
     - when a search completes
   * - 0x9
     - MEASUREMENT
     - channel
     - 3
     - 0
     - for every channel active in a measurement block
   * - 0xA
     - CHANNEL_STATUS
     - channel
     - 4
     - command tag
     - on READ_CHANNEL
   * - 0xB
     - ERROR
     - error code
     - 0
     - command tag
     - on a rejected command
   * - 0xC
     - STATUS
     - status code
     - 1
     - 0
     - on an event listed under `Status codes`_
   * - 0xD
     - COUNTERS
     - 0
     - 3
     - command tag
     - on READ_COUNTERS

.. list-table:: SEARCH_RESULT payload
   :header-rows: 1
   :widths: 10 12 24 54

   * - Word
     - Bits
     - Field
     - Meaning
   * - 1
     - [31:0]
     - snapshot sample
     - sample number of the first sample of the snapshot's first period
   * - 2
     - [31:16]
     - code phase
     - code position of the strongest cell at the snapshot's first sample, in quarter chips
   * - 2
     - [15:5]
     - zero
     -
   * - 2
     - [4:0]
     - bin
     - Doppler bin of the strongest cell, natural order 0 to 31
   * - 3
     - [15:0]
     - best power
     - accumulated power of the strongest cell, [31:16] zero
   * - 4
     - [15:0]
     - noise
     - mean power over the final lane set, [31:16] zero
   * - 5
     - [31:0]
     - cells over threshold
     - cells of the whole search with power greater than ACQ_THRESHOLD
   * - 6
     - [31:0]
     - pass cycles
     - core cycles from the start of the first pass to the end of the last pass

Bin m is an offset of m x 250 Hz from the centre for m below 16 and (m - 32) x 250 Hz from 16
up. On equal power the first cell wins, in the order lane set, lane, phase, bin. The noise
figure is the mean cell power of the final lane set, rounded down, with ``ACQ_LANES`` x 128
cells per lane set.

.. list-table:: MEASUREMENT payload
   :header-rows: 1
   :widths: 10 12 24 54

   * - Word
     - Bits
     - Field
     - Meaning
   * - 1
     - [31:18]
     - chip
     - prompt chip index at the block start
   * - 1
     - [17:0]
     - fraction
     - prompt chip fraction bits [31:14] at the block start
   * - 2
     - [31:24]
     - cycles
     - carrier cycle count at the block start, wraps
   * - 2
     - [23:0]
     - carrier phase
     - carrier phase bits [31:8] at the block start
   * - 3
     - [31:0]
     - block sample
     - sample number of the measurement block start

.. list-table:: CHANNEL_STATUS payload
   :header-rows: 1
   :widths: 10 12 24 54

   * - Word
     - Bits
     - Field
     - Meaning
   * - 1
     - [31:0]
     - carrier rate
     - 24-bit carrier rate, sign-extended
   * - 2
     - [31:0]
     - code rate offset
     - 18-bit code rate offset, sign-extended
   * - 3
     - [31:18]
     - chip
     - prompt chip index
   * - 3
     - [17:0]
     - fraction
     - prompt chip fraction bits [31:14]
   * - 4
     - [31]
     - active
     - 1 while the channel tracks
   * - 4
     - [30:4]
     - zero
     -
   * - 4
     - [3:0]
     - generation
     - set-up count of the channel, wraps

A CHANNEL_STATUS gives the position at the start of the first block that the channel has not
yet finished, and the rates last written by its set-up or by the loop filter. For an inactive
channel only the active bit has a meaning.

.. list-table:: COUNTERS payload
   :header-rows: 1
   :widths: 10 12 24 54

   * - Word
     - Bits
     - Field
     - Meaning
   * - 1
     - [31:0]
     - core cycles
     - core cycles since the previous READ_COUNTERS or the core reset
   * - 2
     - [31:0]
     - busy cycles
     - cycles in which the tracking engine processed a channel slot, same interval
   * - 3
     - [31:0]
     - measurement overrun
     - measurement records lost since the core reset

The two cycle counters restart when READ_COUNTERS is executed, and all three wrap at 2^32. The ratio of
word 2 to word 1 is the tracking load, 78.6% with 48 channels at the nominal sample rate.

Error codes
~~~~~~~~~~~

An ERROR report has no payload. Its index is the error code and its tag is that of the
rejected command. Every command is consumed whole by its length field, whatever the outcome,
and a rejected command has no other effect. The ERROR report can leave before the rest of the
rejected command has been taken. The checks are made in the order of the table and only the
first failing one is reported. Code 7 is checked after code 3 and ahead of code 4, so it stands
between them in the table.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Code
     - Name
     - Cause
   * - 1
     - bad type
     - type 0x0 or 0x9 to 0xF
   * - 2
     - bad index
     - register address above 0x05, macro above 3, channel above 47, or a nonzero index for
       SEARCH, ABORT_SEARCH or READ_COUNTERS
   * - 3
     - bad length
     - length other than the table under `Commands`_, or a LOAD_CODE word range outside the
       code area of its macro
   * - 7
     - bad value
     - SETUP or SEARCH with system 3, or with system 0 and an E1 slot above 23, or a WRITE_REG
       of 1 to TB_DIVIDER
   * - 4
     - code busy
     - LOAD_CODE into words that an active channel or the running search uses
   * - 5
     - set-up late
     - SETUP whose sample S has already reached the core when it is passed to the tracking
       engine, or whose S is more than 2^21 samples ahead
   * - 6
     - search busy
     - SEARCH while a search is running

Code 7 is new in release 1.1. Release 1.0 (commit 9954b39) takes these values without a check.
Every other value is handled as before, and a TB_DIVIDER of 0 still stops the epochs.

Words in use for code 4 are the 32 words of E1 slot s (macro s/8, words 32 x (s mod 8) to
+31) for every active channel or running search with system 0 and that slot, and words 0 to 159
of macro 3 for every active channel or running search with system 1 or 2. A search is running
from the moment its SEARCH is accepted until its result is complete or it is aborted. A result
completes only once the previous result has been taken by the report path, so a search can run
on after its last pass.

A set-up is late, error 5, if sample S has already reached the core when the set-up is passed
to the tracking engine, or S is more than 2^21 samples ahead. With n the number of the next
sample to reach the core at that moment, S is late when (S - n) mod 2^32 is 2^31 or more, or
more than 2^21. Note that this also rejects a set-up whose block S/64 is still being filled.

Status codes
~~~~~~~~~~~~

A STATUS report carries one detail word.

.. list-table::
   :header-rows: 1
   :widths: 8 22 30 40

   * - Code
     - Name
     - Sent
     - Detail
   * - 1
     - report abort
     - after a report cut by a core reset has been padded
     - number of zero words padded
   * - 2
     - sample gap
     - when a sample is lost, or the adc side was reset
     - sample number that the next sample gets
   * - 3
     - time base restart
     - after a ref reset reaches the core
     - 0
   * - 4
     - measurement overrun
     - when a measurement record is lost before it was sent
     - overrun count since the core reset
   * - 5
     - tracking overrun
     - when a block is dropped by the tracking engine
     - sample number of the dropped block

An event of a code that has no report waiting to be offered to the arbiter makes one, and
further events of that code are merged into it. The detail keeps the first of them, except for
code 4, which gives the latest count. A report already offered is sent as it is, so two reports
of one code can wait at once.

Report order
~~~~~~~~~~~~

Report sources hold their packet until the arbiter takes it whole. Packets never interleave.
When several sources are waiting the arbiter takes them in this priority order:

#. ERROR and STATUS (their order among themselves is free)
#. CHANNEL_STATUS
#. COUNTERS
#. SEARCH_RESULT
#. MEASUREMENT

No report is dropped, except a measurement record lost as described under `Requests that
meet`_, and reports lost to a reset as described below.

Time base
---------

The time base counts ``ref_clk`` cycles from 0 after the ref reset, in 32 bits with wrap. When
the ref side takes a nonzero divider D from TB_DIVIDER, it restarts its epoch count, and the
first ``time_epoch`` strobe comes D cycles later, then every D cycles. ``time_mark`` takes the
counter value in the cycle of the strobe and holds it until the next epoch. Tests check the
interval between strobes and the difference of consecutive ``time_mark`` values, which are
exactly D, because the crossing delay of the write is not specified.

The counter is held at 0 while the reset synchroniser releases. If the rising edge of
``ref_clk`` at which ``time_epoch`` rises is the k-th rising edge after ``ref_rst_n`` rose,
``time_mark`` is k - 2. With ``test_mode`` at 1 it is k.

Each epoch also crosses to the core, where it arrives within 6 ``core_clk`` cycles of the
strobe. The measurement block is the first 64-sample block that the tracking engine starts in or
after the cycle in which the epoch reaches the core. At the nominal sample rate its first sample lies no more than 128
samples before and 64 samples after the sample taken at the adc pins at the strobe. In its own
slot of that block every active channel records its code phase, carrier phase and carrier cycle
count at the block start, and a MEASUREMENT report is sent for each of them in channel order. A channel set up in its slot
of that block reports the set-up values. A channel stopped in that slot reports nothing.

Codes
-----

Code chip values are stored one bit per chip, 0 for +1 and 1 for -1. Bit i of a code area is
bit i mod 128 of word i/128.

.. list-table:: Code memory map
   :header-rows: 1
   :widths: 12 16 72

   * - Macro
     - Words
     - Contents
   * - 0 to 2
     - 0 to 255
     - Galileo E1 memory codes, 8 slots per macro. Slot s (0 to 23) is at macro s/8, words
       32 x (s mod 8) to +31. Chip n is bit n of the slot area, 4092 chips, the last word holding
       124 chips
   * - 3
     - 0 to 159
     - Legendre sequences. L1C (N = 10223) at bit indices 0 to 10222, B1C (N = 10243) at
       10223 to 20465
   * - 3
     - 160 to 207
     - loop filter record of channel ch at word 160 + ch, not loadable
   * - 3
     - 208 to 255
     - measurement record of channel ch at word 208 + ch, not loadable

The Legendre sequence is L(0) = 0 and L(t) = 1 when t is a nonzero quadratic residue mod N,
else 0. The block forms the Weil codes from it.

- L1C (IS-GPS-800, section 3.2.2.1.1). W(t) = L(t) xor L((t + w) mod 10223). The 10230-chip
  code inserts 0110100 at the 1-based point p: c(n) = W(n) for n < p - 1, c(p - 1 + i) is the
  i-th inserted bit for i = 0 to 6, and c(n) = W(n - 7) for n >= p + 6.
- B1C (BDS-SIS-ICD-B1C, section 5.2.2.1). W(k) = L(k) xor L((k + w) mod 10243), and the
  10230-chip primary code is c(n) = W((n + p - 1) mod 10243).

Code lengths are 4092 chips for E1 and 10230 chips for L1C and B1C. Code memory keeps its
contents through every reset and is undefined after power-up.

Requests that meet
------------------

- **Code load against a running search or channel.** A LOAD_CODE is rejected whole with error 4
  when any of its words is in use (see `Error codes`_). Otherwise it is written in the load
  cycles of the code memory schedule and never disturbs another client's reads. Because commands
  run in order, a SETUP and a LOAD_CODE never overlap.
- **Loop filter rate against the channel fetch.** The tracking engine writes a new rate in a
  fixed cycle that never addresses the channel being fetched. The rate takes effect in the first
  slot of that channel whose fetch starts after the write.
- **Set-up against a pending loop filter result.** A set-up increments the channel's generation.
  A loop filter result carrying an older generation is dropped, so the channel starts exactly at
  the commanded rates.
- **READ_CHANNEL against a rate update.** A channel stores its position after a block in the slot
  that follows its own slot, and the loop filter writes the new rates of a dump five slots later.
  A READ_CHANNEL served in the four slots in between gives the position after that block with
  the rates from before the update.
- **SEARCH against a waiting result.** A SEARCH is accepted while the previous result waits for
  the report path. The new search can run its passes but does not complete until the previous
  result has been taken.
- **Settings against a search.** A FE_THRESHOLD write or a new centre rate advances the setting
  generation. A search that already holds its snapshot keeps it. A search still waiting for
  fresh periods restarts its wait under the new generation.
- **Back-to-back searches.** A search takes the newest run of four consecutive complete periods
  that were written under its setting generation, none of them seeing a change, if the newest
  completed no more than 4 x 131072 samples ago. Otherwise it waits for new periods. Searches
  that follow each other quickly therefore reuse one snapshot, which shows in the snapshot sample
  of their reports.
- **Epoch against an unsent measurement.** Records of the previous epoch that have not been sent
  when the next measurement block overwrites them are lost and counted, and so is the unsent
  record of a channel that is stopped in that block. Every MEASUREMENT packet comes from a single
  record.
- **Reports against each other.** Priority as under `Report order`_.

Reset of one domain
-------------------

A reset pulse must last at least 16 cycles of the slowest clock of any crossing it touches.
Testbenches use 1 us for every reset.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Reset
     - Minimum pulse
     - Crossings touched
   * - core
     - 615 ns (16 ref)
     - sample FIFO, both fabric FIFOs, time base handshakes
   * - adc
     - 245 ns (16 adc)
     - sample FIFO
   * - fab
     - 32 ns (16 fab)
     - both fabric FIFOs
   * - ref
     - 615 ns (16 ref)
     - time base handshakes

Each side of a crossing closes its port while its own reset or the neighbour's reset is
asserted. It sees the neighbour's reset pin through a plain two-flop synchroniser, so the port
closes and reopens on its own clock edge, never asynchronously. The crossing's pointers,
toggles and held divider are reset only once both sides have closed, and the state behind the
crossing is reset only by its own domain. At the ports this means:

- a port closes by the 3rd rising edge of its own clock after either reset pin falls,
- no port accepts or presents a transfer while it is closed, and
- no port changes between clock edges.

For the fabric ports the edges are exact. Counting the rising edges of ``fab_clk`` after
``core_rst_n`` or ``fab_rst_n`` falls, a transfer at edges 1 to 3 can still be accepted and
none is accepted from the 4th edge on. When the later of the two pins has risen,
``fab_in_ready`` and ``fab_out_valid`` stay low up to and including the 2nd rising edge and can
rise at the 3rd, so the first transfer is at the 4th edge.

Core reset
  All core state is reset: channels become inactive, the running search is dropped, registers
  return to 0 and ``fe_rate``, ``fe_phase`` and the sample count restart at 0. Code memory keeps
  its contents. The time base keeps running with its divider and epochs go on at the ref pins.
  A TB_DIVIDER write that meets a core reset is either taken or lost, so the time base goes on
  with the new or the previous divider.
  On the fabric side, words of a command packet that was cut are dropped by count once
  ``fab_in_ready`` returns, so the first word after them is taken as a header. A report that was
  cut is padded with zero words to its length and followed by a STATUS report (report abort),
  before any report of the restarted core. The padding starts after the last word that the
  fabric accepted. A word that was presented but not taken when the port closed is withdrawn and
  sent as a zero word, so no word of the report is repeated. A report whose header was not taken
  is lost whole. Command words and whole reports held in the fabric FIFOs are lost. The first
  sample that enters the sample FIFO after it reopens is sample 0. No STATUS report (sample gap)
  is sent for the samples lost while the core is in reset.

adc reset
  The sample FIFO closes and samples are lost while it is closed. The core sends a STATUS report
  (sample gap) and sample numbering goes on from where it stopped, so the ring and the tracking
  channels see a jump in the signal. The first sample after the reset is taken at the 4th rising
  edge of ``adc_clk`` after ``adc_rst_n`` rises.

fab reset
  The fabric-side packet counters and FIFOs are reset. The core drops a partial command and the
  rest of a partial report. Reports in the report FIFO are lost, and reports still held by their
  sources are sent when the port reopens. Tracking, searches and the time base are not
  affected. The first word taken on ``fab_in_data`` after the reset is a header, and the first
  word presented on ``fab_out_data`` is the header of a whole report.

ref reset
  The time base counter, ``time_mark`` and the divider return to 0 and ``time_epoch`` stays low.
  A TB_DIVIDER write that meets the reset may be lost. The core sends a STATUS report (time base
  restart) and sees no epoch from the reset itself. The first epoch comes D cycles after the next
  TB_DIVIDER write, and the counter runs from 0 from the release.

Values the block does not check
-------------------------------

The following values must not be sent. The block does not reject them and its behaviour with
them is not specified or tested:

- a Weil index or point outside the range of the system's ICD, or a chip index at or above the
  code length,
- a carrier rate that does not fit in 24 bits or a code rate offset that does not fit in 18
  bits,
- a first code phase c0 at or above the code length,
- a ``dump_chips`` of 1, or one for which the code length modulo ``dump_chips`` is 1, because two
  epochs could then fall in one 64-sample block.
