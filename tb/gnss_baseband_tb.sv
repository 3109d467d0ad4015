module gnss_baseband_tb;
    import gnss_baseband_tb_pkg::*;

    // CLOCKS AND RESETS
    realtime core_period = 1.0;
    realtime adc_period = 15.273;
    realtime fab_period = 2.0;
    realtime ref_period = 38.461;

    localparam realtime ADC_FAST_PERIOD = 1.25;
    localparam realtime REF_FAST_PERIOD = 0.9615;  // forty times the TCXO, so that epochs come every 25 us
    localparam realtime RESET_PULSE = 1000.0;
    localparam logic [31:0] EPOCH_DIVIDER = 32'd26000;
    localparam logic [31:0] QUICK_DIVIDER = 32'd8000;   // 7.7 us at the fast reference, for runs that end at their epoch
    localparam logic [31:0] RESET_DIVIDER = 32'd13000;  // 12.5 us, for the reset runs that follow several epochs

    logic core_clk = 0;
    logic adc_clk = 0;
    logic fab_clk = 0;
    logic ref_clk = 0;
    logic core_rst_n = 0;
    logic adc_rst_n = 0;
    logic fab_rst_n = 0;
    logic ref_rst_n = 0;
    realtime fab_rise_time = 0;
    realtime ref_rise_time = 0;
    longint core_cycles = 0;

    // Each clock starts at its own offset so that no two domains share an edge. The core clock
    // loops in an always block, because Verilator 5.046 fails on a traced build with it in an
    // initial loop.
    always begin
        if ($realtime == 0) begin
            #0.5;
        end
        core_clk = 1;
        #(core_period / 2);
        core_clk = 0;
        #(core_period / 2);
    end

    initial begin
        #0.3;
        forever begin
            fab_rise_time = $realtime;
            fab_clk = 1;
            #(fab_period / 2);
            fab_clk = 0;
            #(fab_period / 2);
        end
    end

    initial begin
        #0.7;
        forever begin
            ref_rise_time = $realtime;
            ref_clk = 1;
            #(ref_period / 2);
            ref_clk = 0;
            #(ref_period - ref_period / 2);
        end
    end

    initial begin
        #0.9;
        forever begin
            adc_clk = 1;
            #(adc_period / 2);
            adc_clk = 0;
            #(adc_period - adc_period / 2);
        end
    end

    always @(posedge core_clk) begin
        core_cycles <= core_cycles + 1;
    end

    // DESIGN
    logic        fab_in_valid;
    logic [31:0] fab_in_data;
    logic        fab_in_ready;
    logic        fab_out_valid;
    logic [31:0] fab_out_data;
    logic        fab_out_ready;
    logic [7:0]  adc_data = 0;
    logic        time_epoch;
    logic [31:0] time_mark;
    logic [7:0]  scan_out;

    gnss_baseband dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .adc_clk       (adc_clk),
        .adc_rst_n     (adc_rst_n),
        .adc_data      (adc_data),
        .fab_clk       (fab_clk),
        .fab_rst_n     (fab_rst_n),
        .fab_in_valid  (fab_in_valid),
        .fab_in_data   (fab_in_data),
        .fab_in_ready  (fab_in_ready),
        .fab_out_valid (fab_out_valid),
        .fab_out_data  (fab_out_data),
        .fab_out_ready (fab_out_ready),
        .ref_clk       (ref_clk),
        .ref_rst_n     (ref_rst_n),
        .time_epoch    (time_epoch),
        .time_mark     (time_mark),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    fabric_driver fabric (
        .fab_clk       (fab_clk),
        .fab_rst_n     (fab_rst_n),
        .core_rst_n    (core_rst_n),
        .fab_in_valid  (fab_in_valid),
        .fab_in_data   (fab_in_data),
        .fab_in_ready  (fab_in_ready),
        .fab_out_valid (fab_out_valid),
        .fab_out_data  (fab_out_data),
        .fab_out_ready (fab_out_ready)
    );

    port_monitor monitor (
        .core_rst_n    (core_rst_n),
        .fab_clk       (fab_clk),
        .fab_rst_n     (fab_rst_n),
        .fab_in_ready  (fab_in_ready),
        .fab_out_valid (fab_out_valid),
        .fab_out_data  (fab_out_data),
        .ref_clk       (ref_clk),
        .ref_rst_n     (ref_rst_n),
        .time_epoch    (time_epoch),
        .time_mark     (time_mark),
        .fab_rise_time (fab_rise_time),
        .ref_rise_time (ref_rise_time),
        .pin_sample    (pin_sample)
    );

    // FAILURES
    int    errors = 0;
    string first_error = "";

    function automatic void fail(input string message);
        errors++;
        if (errors == 1) begin
            first_error = message;
        end
        if (errors <= 30) begin
            $display("%0t ERROR %s", $time, message);
        end
    endfunction

    task automatic finish_run();
        if (fabric.protocol_errors != 0 && first_error == "") begin
            first_error = "report word withdrawn before it was taken";
        end
        if (fabric.oversize != 0 && first_error == "") begin
            first_error = "report longer than any report type";
        end
        if (monitor.errors != 0 && first_error == "") begin
            first_error = "port monitor";
        end
        if (errors + fabric.protocol_errors + fabric.oversize + monitor.errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s (%0d bench, %0d monitor, %0d fabric errors)", first_error, errors,
                     monitor.errors, fabric.protocol_errors + fabric.oversize);
        end
        $finish;
    endtask

    // SAMPLE SOURCE
    // Sample n of the core count is driven before the rising edge that the core numbers n. After a
    // reset the bench moves sample_base to the number that the block reports or implies.
    localparam int SAMPLE_DEPTH = 1 << 21;
    localparam int SOURCE_NOISE = 0;
    localparam int SOURCE_FILE = 1;

    logic [7:0] sample_memory [0:SAMPLE_DEPTH-1];
    int         sample_source = SOURCE_NOISE;
    longint     adc_edges = 0;
    longint     sample_base = 0;
    longint     pin_sample = -1;

    function automatic logic [7:0] noise_sample(longint number);
        logic [63:0] mixed;
        mixed = 64'(number) * 64'h9E3779B97F4A7C15;
        mixed = mixed ^ (mixed >> 29);
        mixed = mixed * 64'hBF58476D1CE4E5B9;
        return mixed[47:40];
    endfunction

    function automatic logic [7:0] sample_value(longint number);
        if (number < 0) begin
            return 8'd0;
        end
        if (sample_source == SOURCE_FILE) begin
            return (number < SAMPLE_DEPTH) ? sample_memory[int'(number)] : 8'd0;
        end
        return noise_sample(number);
    endfunction

    always @(posedge adc_clk) begin
        if (!adc_rst_n) begin
            adc_edges = 0;
        end else begin
            adc_edges++;
            if (adc_edges >= 4) begin
                pin_sample = sample_base + adc_edges - 4;
            end
        end
    end

    always @(negedge adc_clk) begin
        adc_data <= sample_value(sample_base + adc_edges + 1 - 4);
    end

    task automatic wait_sample(input longint number);
        while (pin_sample < number) begin
            @(posedge adc_clk);
        end
    endtask

    function automatic longint next_block(longint ahead);
        return ((pin_sample + ahead + 63) / 64) * 64;
    endfunction

    // COMMANDS
    task automatic send_packet(input logic [3:0] kind, input logic [7:0] index, input logic [11:0] tag,
                               input logic [31:0] payload [$]);
        logic [31:0] words [$];
        words.push_back(header(kind, index, 8'(payload.size()), tag));
        foreach (payload[i]) begin
            words.push_back(payload[i]);
        end
        fabric.send(words);
    endtask

    task automatic write_reg(input logic [7:0] address, input logic [31:0] value, input logic [11:0] tag);
        logic [31:0] payload [$];
        payload.push_back(value);
        send_packet(CMD_WRITE_REG, address, tag, payload);
        if (address == REG_TB_DIVIDER) begin
            fabric.wait_sent();
            monitor.set_divider(value);
        end
    endtask

    // Pseudo-random code words, the same for every run
    logic [31:0] code_table [0:4095];

    initial begin
        for (int i = 0; i < 4096; i++) begin
            code_table[i] = {noise_sample(i + 7000000), noise_sample(i + 8000000),
                             noise_sample(i + 9000000), noise_sample(i + 9500000)};
        end
    end

    task automatic load_code(input int macro, input int start, input int count, input logic [11:0] tag);
        logic [31:0] payload [$];
        payload.push_back(32'(start));
        for (int i = 0; i < 4 * count; i++) begin
            payload.push_back(code_table[(1024 * macro + 4 * start + i) % 4096]);
        end
        send_packet(CMD_LOAD_CODE, 8'(macro), tag, payload);
    endtask

    // CHANNEL TABLE
    // The bench follows every channel whose rates it knows block by block: channels of its own
    // keep constant rates, because every loop is disabled and the code rate offset is set to its
    // carrier-aided value, and channels of a model case change rate after each dump the model lists.
    // A rate segment starts at a block and holds until the next one.
    localparam int SEGMENTS = 64;

    bit                 channel_known [CHANNELS];
    longint             channel_known_until [CHANNELS];
    longint             channel_start [CHANNELS];
    logic [1:0]         channel_system [CHANNELS];
    logic [13:0]        channel_chip [CHANNELS];
    logic [31:0]        channel_fraction [CHANNELS];
    logic [3:0]         channel_generation [CHANNELS];
    bit                 channel_active [CHANNELS];
    int                 segment_count [CHANNELS];
    longint             segment_start [CHANNELS][SEGMENTS];
    logic signed [23:0] segment_rate [CHANNELS][SEGMENTS];
    logic signed [17:0] segment_offset [CHANNELS][SEGMENTS];

    function automatic void clear_channels();
        foreach (channel_known[ch]) begin
            channel_known[ch] = 0;
            channel_generation[ch] = 0;
            channel_active[ch] = 0;
            segment_count[ch] = 0;
        end
    endfunction

    function automatic void add_segment(int ch, longint start, logic signed [23:0] rate,
                                        logic signed [17:0] offset);
        if (segment_count[ch] == SEGMENTS) begin
            fail($sformatf("channel %0d has more rate changes than the bench follows", ch));
            return;
        end
        segment_start[ch][segment_count[ch]] = start;
        segment_rate[ch][segment_count[ch]] = rate;
        segment_offset[ch][segment_count[ch]] = offset;
        segment_count[ch]++;
    endfunction

    task automatic send_setup(input int ch, input logic [1:0] system, input int slot, input int dump_chips,
                              input logic signed [23:0] rate, input logic signed [17:0] offset,
                              input logic [13:0] chip, input logic [31:0] fraction, input longint start,
                              input logic [11:0] tag);
        logic [31:0] payload [$];
        payload.push_back(setup_word1(system, 3'd2, 5'(slot), 12'(dump_chips)));
        payload.push_back(system == SYSTEM_L1C ? setup_word2(14'd5111, 14'd412)
                          : setup_word2(14'd3000, 14'd1));
        payload.push_back(32'(rate));
        payload.push_back(32'(offset));
        payload.push_back(code_word(chip, fraction));
        payload.push_back(32'(start));
        send_packet(CMD_SETUP, 8'(ch), tag, payload);
    endtask

    function automatic void track_setup(int ch, logic [31:0] word1, logic [31:0] word3, logic [31:0] word4,
                                        logic [31:0] word5, longint start, bit known);
        channel_known[ch] = known;
        channel_known_until[ch] = 64'h7FFF_FFFF_FFFF_FFFF;
        channel_start[ch] = start;
        channel_system[ch] = word1[31:30];
        channel_chip[ch] = word5[31:18];
        channel_fraction[ch] = {word5[17:0], 14'd0};
        channel_generation[ch] = channel_generation[ch] + 1;
        channel_active[ch] = 1;
        segment_count[ch] = 0;
        add_segment(ch, start, word3[23:0], word4[17:0]);
    endfunction

    task automatic setup_channel(input int ch, input logic [1:0] system, input int slot, input int dump_chips,
                                 input logic signed [23:0] rate, input logic [13:0] chip,
                                 input logic [31:0] fraction, input longint start, input bit known = 1,
                                 input logic signed [17:0] offset_change = 0);
        logic signed [17:0] offset;
        offset = carrier_aid(rate) + offset_change;
        track_setup(ch, {system, 30'd0}, 32'(rate), 32'(offset), code_word(chip, fraction), start, known);
        send_setup(ch, system, slot, dump_chips, rate, offset, chip, fraction, start, 12'(ch));
    endtask

    // Rates and phases of a followed channel at the start of a block
    function automatic int segment_at(int ch, longint block_sample);
        int index = 0;
        for (int k = 1; k < segment_count[ch]; k++) begin
            if (segment_start[ch][k] <= block_sample) begin
                index = k;
            end
        end
        return index;
    endfunction

    function automatic longint span(int ch, int k, longint block_sample);
        longint last;
        last = (k + 1 < segment_count[ch] && segment_start[ch][k + 1] < block_sample)
             ? segment_start[ch][k + 1] : block_sample;
        return (last > segment_start[ch][k]) ? last - segment_start[ch][k] : 0;
    endfunction

    function automatic logic [31:0] expected_code(int ch, longint block_sample);
        longint position;
        longint chips;
        position = (longint'(channel_chip[ch]) <<< 32) + longint'({32'd0, channel_fraction[ch]});
        for (int k = 0; k < segment_count[ch]; k++) begin
            position += ((longint'(1) <<< 26) + longint'(segment_offset[ch][k])) * span(ch, k, block_sample);
        end
        chips = (position >>> 32) % code_length(channel_system[ch]);
        return {chips[13:0], position[31:14]};
    endfunction

    function automatic logic [31:0] expected_carrier(int ch, longint block_sample);
        longint total = 0;
        for (int k = 0; k < segment_count[ch]; k++) begin
            total += longint'(segment_rate[ch][k]) * span(ch, k, block_sample);
        end
        return {total[39:32], total[31:8]};
    endfunction

    // REPORTS
    packet_t pending [$];
    packet_t measurements [$];
    int      measurement_count = 0;
    event    report_queued;
    bit      overrun_expected = 0;     // tracking overrun reports are dropped as they arrive
    int      overrun_reports = 0;

    function automatic int expected_length(logic [3:0] kind);
        case (kind)
            REP_SEARCH_RESULT:  return SEARCH_RESULT_WORDS;
            REP_MEASUREMENT:    return MEASUREMENT_WORDS;
            REP_CHANNEL_STATUS: return CHANNEL_STATUS_WORDS;
            REP_ERROR:          return 0;
            REP_STATUS:         return STATUS_WORDS;
            REP_COUNTERS:       return COUNTERS_WORDS;
            default:            return -1;
        endcase
    endfunction

    function automatic void check_measurement(packet_t packet);
        int     ch;
        longint block_sample;
        bit     off_course = 0;
        ch = int'(header_index(packet.word[0]));
        block_sample = longint'(packet.word[3]);
        if (ch >= CHANNELS) begin
            fail($sformatf("MEASUREMENT for channel %0d", ch));
            return;
        end
        if (block_sample % 64 != 0) begin
            fail($sformatf("MEASUREMENT block sample %0d is not a block start", block_sample));
        end
        if (!channel_known[ch] || block_sample > channel_known_until[ch]) begin
            return;
        end
        if (!channel_active[ch] || block_sample < channel_start[ch]) begin
            fail($sformatf("MEASUREMENT of channel %0d at sample %0d, outside its activity", ch,
                           block_sample));
            return;
        end
        if (packet.word[1] !== expected_code(ch, block_sample)) begin
            fail($sformatf("MEASUREMENT channel %0d sample %0d code %h, expected %h", ch, block_sample,
                           packet.word[1], expected_code(ch, block_sample)));
            off_course = 1;
        end
        if (packet.word[2] !== expected_carrier(ch, block_sample)) begin
            fail($sformatf("MEASUREMENT channel %0d sample %0d carrier %h, expected %h", ch,
                           block_sample, packet.word[2], expected_carrier(ch, block_sample)));
            off_course = 1;
        end

        // A channel off its course is reported once, so that its later epochs leave room in the log
        if (off_course) begin
            channel_known[ch] = 0;
        end
    endfunction

    function automatic bit is_overrun(packet_t packet);
        return header_type(packet.word[0]) == REP_STATUS && header_index(packet.word[0]) == STATUS_TRACK_OVERRUN;
    endfunction

    // Report sorting
    // While the ring fills at the fast sample rate the tracking engine sends a STATUS report for
    // nearly every block. They are counted and dropped here, because a pending list of thousands
    // would be scanned at every look-up.
    initial begin
        packet_t packet;
        forever begin
            @(fabric.packet_arrived);
            while (fabric.received.size() != 0) begin
                packet = fabric.received.pop_front();
                if (expected_length(header_type(packet.word[0])) != packet.length) begin
                    fail($sformatf("report %h has a wrong type or length", packet.word[0]));
                end else if (header_type(packet.word[0]) == REP_MEASUREMENT) begin
                    if (header_tag(packet.word[0]) != 0) begin
                        fail("MEASUREMENT with a nonzero tag");
                    end
                    measurement_count++;
                    check_measurement(packet);
                    measurements.push_back(packet);
                end else if (overrun_expected && is_overrun(packet)) begin
                    overrun_reports++;
                end else begin
                    pending.push_back(packet);
                end
            end
            -> report_queued;
        end
    end

    // Waits for the next report or the time limit, whichever comes first
    task automatic wait_queued(input realtime limit);
        if ($realtime >= limit) begin
            return;
        end
        fork
            @(report_queued);
            #(limit - $realtime);
        join_any
        disable fork;
    endtask

    function automatic bit take_report(logic [3:0] kind, logic [11:0] tag, output packet_t packet);
        foreach (pending[i]) begin
            if (header_type(pending[i].word[0]) == kind && header_tag(pending[i].word[0]) == tag) begin
                packet = pending[i];
                pending.delete(i);
                return 1;
            end
        end
        return 0;
    endfunction

    // Take the first waiting report of a type and tag
    task automatic wait_report(input logic [3:0] kind, input logic [11:0] tag, input realtime timeout,
                               output packet_t packet, output bit found);
        realtime limit;
        limit = $realtime + timeout;
        found = take_report(kind, tag, packet);
        while (!found && $realtime < limit) begin
            wait_queued(limit);
            found = take_report(kind, tag, packet);
        end
        if (!found) begin
            fail($sformatf("no report of type %h with tag %h", kind, tag));
        end
    endtask

    task automatic expect_error(input logic [7:0] code, input logic [11:0] tag);
        packet_t packet;
        bit      found;
        wait_report(REP_ERROR, tag, 100000.0, packet, found);
        if (found && header_index(packet.word[0]) != code) begin
            fail($sformatf("command %h rejected with error %0d, expected %0d", tag,
                           header_index(packet.word[0]), code));
        end
    endtask

    task automatic expect_status(input logic [7:0] code, input realtime timeout, output logic [31:0] detail);
        packet_t packet;
        bit      found;
        wait_report(REP_STATUS, 12'd0, timeout, packet, found);
        detail = packet.word[1];
        if (found && header_index(packet.word[0]) != code) begin
            fail($sformatf("STATUS %0d, expected %0d", header_index(packet.word[0]), code));
        end
    endtask

    // COUNTERS also mark that every earlier command has been executed
    task automatic read_counters(input logic [11:0] tag, output logic [31:0] cycles,
                                 output logic [31:0] busy, output logic [31:0] overrun);
        packet_t     packet;
        bit          found;
        logic [31:0] none [$];
        send_packet(CMD_READ_COUNTERS, 8'd0, tag, none);
        wait_report(REP_COUNTERS, tag, 100000.0, packet, found);
        cycles = packet.word[1];
        busy = packet.word[2];
        overrun = packet.word[3];
    endtask

    task automatic synchronise(input logic [11:0] tag);
        logic [31:0] cycles;
        logic [31:0] busy;
        logic [31:0] overrun;
        read_counters(tag, cycles, busy, overrun);
    endtask

    task automatic read_channel(input int ch, input logic [11:0] tag, output packet_t packet);
        bit          found;
        logic [31:0] none [$];
        send_packet(CMD_READ_CHANNEL, 8'(ch), tag, none);
        wait_report(REP_CHANNEL_STATUS, tag, 100000.0, packet, found);
        if (found && header_index(packet.word[0]) != 8'(ch)) begin
            fail($sformatf("CHANNEL_STATUS for channel %0d answers a read of %0d",
                           header_index(packet.word[0]), ch));
        end
    endtask

    // The status shows the channel at the start of the block that it processes when the read is
    // served, so any block between the command and the answer is accepted.
    task automatic check_channel(input int ch, input logic [11:0] tag);
        packet_t packet;
        longint  first;
        longint  last;
        bit      matched;
        first = pin_sample - 256;
        read_channel(ch, tag, packet);
        last = pin_sample + 64;
        if (packet.word[4][31] != channel_active[ch]) begin
            fail($sformatf("channel %0d active bit %0d, expected %0d", ch, packet.word[4][31],
                           channel_active[ch]));
        end
        if (!channel_active[ch]) begin
            return;
        end
        if (packet.word[4][3:0] != channel_generation[ch]) begin
            fail($sformatf("channel %0d generation %0d, expected %0d", ch, packet.word[4][3:0],
                           channel_generation[ch]));
        end
        if (packet.word[4][30:4] != 0) begin
            fail($sformatf("channel %0d status word 4 has %h in its zero field", ch, packet.word[4]));
        end
        if (!channel_known[ch]) begin
            return;
        end
        matched = 0;
        for (longint block = (first / 64) * 64; block <= last; block += 64) begin
            if (block >= channel_start[ch] && block <= channel_known_until[ch]
                && packet.word[1] === 32'(segment_rate[ch][segment_at(ch, block)])
                && packet.word[2] === 32'(segment_offset[ch][segment_at(ch, block)])
                && packet.word[3] === expected_code(ch, block)) begin
                matched = 1;
            end
        end
        if (!matched && last > channel_known_until[ch] && first < channel_known_until[ch]) begin
            return;
        end
        if (!matched) begin
            fail($sformatf("channel %0d status %h %h %h matches no block from %0d to %0d (%h %h %h at the first)",
                           ch, packet.word[1], packet.word[2], packet.word[3], first, last,
                           32'(segment_rate[ch][segment_at(ch, first)]),
                           32'(segment_offset[ch][segment_at(ch, first)]),
                           expected_code(ch, (first / 64) * 64 + 64)));
        end
    endtask

    // One measurement batch: every known active channel in channel order, one block sample
    task automatic expect_batch(input int count, input realtime timeout, output longint block_sample);
        realtime limit;
        packet_t packet;
        int      previous;
        int      ch;
        limit = $realtime + timeout;
        while (measurements.size() < count && $realtime < limit) begin
            wait_queued(limit);
        end
        block_sample = -1;
        if (measurements.size() < count) begin
            fail($sformatf("%0d of %0d MEASUREMENT reports arrived", measurements.size(), count));
            measurements.delete();
            return;
        end
        previous = -1;
        for (int i = 0; i < count; i++) begin
            packet = measurements.pop_front();
            ch = int'(header_index(packet.word[0]));
            if (i == 0) begin
                block_sample = longint'(packet.word[3]);
            end else if (longint'(packet.word[3]) != block_sample) begin
                fail("MEASUREMENT batch spans two blocks");
            end
            if (ch <= previous) begin
                fail("MEASUREMENT reports out of channel order");
            end
            if (!channel_active[ch]) begin
                fail($sformatf("MEASUREMENT from inactive channel %0d", ch));
            end
            previous = ch;
        end
    endtask

    // Batch of an epoch; its block must start near the sample at the pins when the strobe left
    task automatic epoch_batch_of(input int epoch, input int count);
        longint epoch_sample;
        longint block_sample;
        epoch_sample = monitor.epoch_samples[epoch];
        expect_batch(count, 20000.0, block_sample);
        if (block_sample >= 0 && (block_sample < epoch_sample - 192 || block_sample > epoch_sample + 128)) begin
            fail($sformatf("measurement block %0d for an epoch at sample %0d", block_sample, epoch_sample));
        end
    endtask

    task automatic wait_epoch();
        int epochs;
        epochs = monitor.epoch_count;
        while (monitor.epoch_count == epochs) begin
            @(posedge ref_clk);
        end
    endtask

    task automatic epoch_batch(input int count);
        wait_epoch();
        epoch_batch_of(monitor.epoch_count - 1, count);
    endtask

    task automatic expect_quiet(input string where);
        if (pending.size() != 0) begin
            fail($sformatf("%s: %0d unexpected reports, first %h %h", where, pending.size(),
                           pending[0].word[0], pending[0].word[1]));
            pending.delete();
        end
        if (measurements.size() != 0) begin
            fail($sformatf("%s: %0d unexpected MEASUREMENT reports", where, measurements.size()));
            measurements.delete();
        end
    endtask

    // START-UP
    // Core, fab and ref leave reset together. The adc side follows after the first commands have
    // been executed and at least 1 us after the core, so that sample 0 is known to the bench.
    task automatic start(input realtime first_adc_period, input realtime first_ref_period);
        adc_period = first_adc_period;
        ref_period = first_ref_period;
        fabric.input_gap_pct = 10;
        fabric.ready_low_pct = 25;
        clear_channels();
        #(RESET_PULSE);
        core_rst_n = 1;
        fab_rst_n = 1;
        ref_rst_n = 1;
    endtask

    task automatic release_adc();
        realtime earliest;
        earliest = 2 * RESET_PULSE + 100.0;
        if ($realtime < earliest) begin
            #(earliest - $realtime);
        end
        @(negedge adc_clk);
        adc_rst_n = 1;
    endtask

    // CASES FROM THE MODEL
    int          searches = 0;
    int          lane_sets = 0;
    longint      pass_cycles = 0;
    string       case_folder;
    logic [127:0] image [0:255];
    logic [31:0] case_registers [$];
    logic [31:0] case_setups [$];
    logic [31:0] case_searches [$];
    logic [31:0] case_rate_searches [$];
    logic [31:0] case_truth [$];
    longint      case_samples = 0;
    int          case_dump_blocks [$];
    int          case_dump_channels [$];

    function automatic bit file_exists(string name);
        int handle;
        handle = $fopen(name, "r");
        if (handle == 0) begin
            return 0;
        end
        $fclose(handle);
        return 1;
    endfunction

    function automatic int data_lines(string name);
        int    handle;
        int    count;
        string line;
        count = 0;
        handle = $fopen(name, "r");
        while (handle != 0 && $fgets(line, handle) > 0) begin
            if (line.len() > 1 && line.substr(0, 1) != "//") begin
                count++;
            end
        end
        if (handle != 0) begin
            $fclose(handle);
        end
        return count;
    endfunction

    // Samples, registers, set-ups and searches of a case; code images are loaded as found
    function automatic bit read_case(string name);
        int    handle;
        string line;
        string keyword;
        int    lanes;
        logic [31:0] field [0:10];
        case_folder = {"tests/cases/", name, "/"};
        if (!file_exists({case_folder, "adc.hex"}) || !file_exists({case_folder, "commands.txt"})) begin
            fail($sformatf("case %s is missing", name));
            return 0;
        end
        foreach (sample_memory[i]) begin
            sample_memory[i] = 0;
        end
        $readmemh({case_folder, "adc.hex"}, sample_memory);
        sample_source = SOURCE_FILE;

        case_registers.delete();
        case_setups.delete();
        case_truth.delete();
        case_samples = 0;
        handle = $fopen({case_folder, "commands.txt"}, "r");
        while ($fgets(line, handle) > 0) begin
            if ($sscanf(line, "reg %h %h", field[0], field[1]) == 2) begin
                case_registers.push_back(field[0]);
                case_registers.push_back(field[1]);
            end else if ($sscanf(line, "setup %d %h %h %h %h %h %h", field[0], field[1], field[2],
                                 field[3], field[4], field[5], field[6]) == 7) begin
                for (int i = 0; i < 7; i++) begin
                    case_setups.push_back(field[i]);
                end
            end else if ($sscanf(line, "truth %d %h %h %h %h", field[0], field[1], field[2], field[3],
                                 field[4]) == 5) begin
                for (int i = 0; i < 5; i++) begin
                    case_truth.push_back(field[i]);
                end
            end else if ($sscanf(line, "samples %d", field[0]) == 1) begin
                case_samples = longint'(field[0]);
            end
        end
        $fclose(handle);

        case_searches.delete();
        case_rate_searches.delete();
        if (file_exists({case_folder, "results.txt"})) begin
            handle = $fopen({case_folder, "results.txt"}, "r");
            while ($fgets(line, handle) > 0) begin
                if ($sscanf(line, "search %d %h %h %h %h %h %h %h %h %h", lanes, field[0], field[1],
                            field[2], field[3], field[4], field[5], field[6], field[7], field[8]) == 10
                    && lanes == ACQ_LANES) begin
                    for (int i = 0; i < 9; i++) begin
                        case_searches.push_back(field[i]);
                    end
                end else if ($sscanf(line, "rate_search %d %h %h %h %h %h %h %h %h %h %h %h", lanes, field[0],
                                     field[1], field[2], field[3], field[4], field[5], field[6], field[7],
                                     field[8], field[9], field[10]) == 12 && lanes == ACQ_LANES) begin
                    for (int i = 0; i < 11; i++) begin
                        case_rate_searches.push_back(field[i]);
                    end
                end
            end
            $fclose(handle);
        end
        return 1;
    endfunction

    task automatic load_case_codes();
        string       name;
        int          words;
        logic [31:0] payload [$];
        for (int macro = 0; macro < 4; macro++) begin
            for (int start = 0; start < 256; start += 32) begin
                name = $sformatf("%scode_m%0d_w%0d.hex", case_folder, macro, start);
                if (file_exists(name)) begin
                    words = data_lines(name);
                    $readmemh(name, image);
                    for (int first = 0; first < words; first += 32) begin
                        payload.delete();
                        payload.push_back(32'(start + first));
                        for (int i = first; i < words && i < first + 32; i++) begin
                            for (int part = 0; part < 4; part++) begin
                                payload.push_back(image[i][32 * part +: 32]);
                            end
                        end
                        send_packet(CMD_LOAD_CODE, 8'(macro), 12'h0C0, payload);
                    end
                end
            end
        end
    endtask

    task automatic write_case_registers();
        for (int i = 0; i < case_registers.size(); i += 2) begin
            write_reg(8'(case_registers[i]), case_registers[i + 1], 12'h0C1);
        end
    endtask

    // Set-ups of a tracking case, followed through the dumps that the model lists
    task automatic send_case_setups(input longint known_until);
        follow_case(known_until);
        for (int i = 0; i < case_setups.size() / 7; i++) begin
            send_case_setup(i);
        end
    endtask

    task automatic send_case_setup(input int index);
        logic [31:0] payload [$];
        for (int k = 1; k <= 6; k++) begin
            payload.push_back(case_setups[7 * index + k]);
        end
        send_packet(CMD_SETUP, 8'(case_setups[7 * index]), 12'(case_setups[7 * index]), payload);
    endtask

    task automatic follow_case(input longint known_until);
        int          handle;
        string       line;
        int          block;
        int          ch;
        int          generation;
        int          short_dump;
        int          correlator [0:9];
        int          carrier;
        int          code;
        int          new_carrier;
        int          new_code;
        for (int i = 0; i < case_setups.size(); i += 7) begin
            ch = int'(case_setups[i]);
            track_setup(ch, case_setups[i + 1], case_setups[i + 3], case_setups[i + 4], case_setups[i + 5],
                        longint'(case_setups[i + 6]), 1);
            channel_known_until[ch] = known_until;
        end

        case_dump_blocks.delete();
        case_dump_channels.delete();
        handle = $fopen({case_folder, "dumps.txt"}, "r");
        while (handle != 0 && $fgets(line, handle) > 0) begin
            if ($sscanf(line, "dump %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", block, ch,
                        generation, short_dump, correlator[0], correlator[1], correlator[2], correlator[3],
                        correlator[4], correlator[5], correlator[6], correlator[7], correlator[8],
                        correlator[9], carrier, code, new_carrier, new_code) == 18) begin
                add_segment(ch, 64 * longint'(block + 1), 24'(new_carrier), 18'(new_code));
                case_dump_blocks.push_back(block);
                case_dump_channels.push_back(ch);
            end
        end
        if (handle == 0) begin
            fail("tracking case without dumps");
        end else begin
            $fclose(handle);
        end
    endtask

    // Searches of an acquisition case for one snapshot; the reported snapshot picks the model line
    task automatic run_case_searches(input logic [31:0] snapshot, input logic [11:0] first_tag);
        packet_t     packet;
        bit          found;
        logic [11:0] tag;
        logic [31:0] payload [$];
        tag = first_tag;
        for (int i = 0; i < case_searches.size(); i += 9) begin
            if (case_searches[i + 4] != snapshot) begin
                continue;
            end
            payload = '{case_searches[i], case_searches[i + 1], case_searches[i + 2], case_searches[i + 3]};
            send_packet(CMD_SEARCH, 8'd0, tag, payload);
            wait_report(REP_SEARCH_RESULT, tag, 200000.0, packet, found);
            tag++;
            if (!found) begin
                continue;
            end
            pass_cycles += longint'(packet.word[6]);
            lane_sets += int'(case_searches[i + 3][13:0]) + 1;
            check_case_result(i, packet);
        end
    endtask

    // A result of case search i against the model's result for the snapshot that it reports
    function automatic void check_case_result(int i, packet_t packet);
        bit matched;
        check_search(packet, int'(case_searches[i + 3][31:18]), int'(case_searches[i + 3][13:0]) + 1,
                     code_length(case_searches[i][31:30]));
        matched = 0;
        for (int j = 0; j < case_searches.size(); j += 9) begin
            if (case_searches[j] == case_searches[i] && case_searches[j + 1] == case_searches[i + 1]
                && case_searches[j + 3] == case_searches[i + 3] && case_searches[j + 4] == packet.word[1]) begin
                matched = 1;
                for (int w = 1; w <= 5; w++) begin
                    if (packet.word[w] !== case_searches[j + 3 + w]) begin
                        fail($sformatf("search %h word %0d is %h, model %h", case_searches[i + 3], w,
                                       packet.word[w], case_searches[j + 3 + w]));
                    end
                end
            end
        end
        if (!matched) begin
            fail($sformatf("search %h reports snapshot sample %h, which the model does not list",
                           case_searches[i + 3], packet.word[1]));
        end
    endfunction

    // RUNS
    `include "gnss_baseband_runs.svh"

    string test_name;

    // WATCHDOG
    initial begin
        string name;
        realtime limit;
        void'($value$plusargs("test=%s", name));
        limit = (name == "workload" || name == "power_search") ? 3000000.0 : 1000000.0;
        #(limit);
        fail("watchdog");
        finish_run();
    end

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if ($value$plusargs("period_ns=%f", core_period)) begin
            $display("core period %0.3f ns", core_period);
        end

        case (test_name)
            "workload":         run_workload();
            "track_dumps":      run_track_dumps();
            "epoch_aligned":    run_epoch_aligned();
            "reset_core":       run_reset_core();
            "reset_fab":        run_reset_fab();
            "reset_adc":        run_reset_adc();
            "reset_ref":        run_reset_ref();
            "channel_reassign": run_channel_reassign();
            "errors":           run_errors();
            "bad_values":       run_bad_values();
            "track_pull_in":    run_track_pull_in();
            "power":            run_power();
            "power_search":     run_power_search();
            default:            fail({"unknown run ", test_name});
        endcase
        finish_run();
    end

endmodule
