// SHARED STEPS
localparam logic [31:0] GAINS_SHORT = 32'h70030965;
localparam logic [31:0] GAINS_LONG = 32'h70031546;

task automatic send_search(input logic [1:0] system, input int slot, input logic [31:0] centre,
                           input int c0, input int lane_sets, input logic [11:0] tag);
    logic [31:0] payload [$];
    payload.push_back(setup_word1(system, 3'd0, 5'(slot), 12'd0));
    payload.push_back(system == SYSTEM_L1C ? setup_word2(14'd5111, 14'd412) : setup_word2(14'd3000, 14'd1));
    payload.push_back(centre);
    payload.push_back({14'(c0), 4'd0, 14'(lane_sets - 1)});
    send_packet(CMD_SEARCH, 8'd0, tag, payload);
endtask

task automatic send_bare(input logic [3:0] kind, input logic [7:0] index, input logic [11:0] tag);
    logic [31:0] none [$];
    send_packet(kind, index, tag, none);
endtask

// Fields of a search result that hold for any input. The quarter-chip phases of the first lane
// may lie up to three quarters below c0, so the range starts there.
function automatic void check_search(packet_t packet, int c0, int lane_sets, int length);
    int phase;
    phase = int'(packet.word[2][31:16]);
    if ((phase - 4 * c0 + 3 + 4 * length) % (4 * length) >= 4 * ACQ_LANES * lane_sets + 3) begin
        fail($sformatf("search code phase %0d quarter chips lies outside the searched range", phase));
    end
    if (packet.word[2][15:5] != 0 || packet.word[3][31:16] != 0 || packet.word[4][31:16] != 0) begin
        fail("search result has bits set in its zero fields");
    end
    if (packet.word[4][15:0] > packet.word[3][15:0]) begin
        fail("search noise above the best power");
    end
    if (packet.word[5] > 32'(lane_sets * ACQ_LANES * 128)) begin
        fail("more cells over the threshold than cells searched");
    end
    if (packet.word[6] < 32'(4 * lane_sets * 250)) begin
        fail($sformatf("search took %0d pass cycles for %0d lane sets", packet.word[6], lane_sets));
    end
endfunction

function automatic void end_overrun();
    if (overrun_expected && overrun_reports == 0) begin
        fail("no tracking overrun while samples came at the fast rate");
    end
    overrun_expected = 0;
    for (int i = pending.size() - 1; i >= 0; i--) begin
        if (is_overrun(pending[i])) begin
            pending.delete(i);
        end
    end
endfunction

// Core cycles between two COUNTERS reports, as seen by the bench
task automatic check_cycle_count(input logic [31:0] reported, input longint measured, input string where);
    if (longint'(reported) < measured - 200 || longint'(reported) > measured + 200) begin
        fail($sformatf("%s: COUNTERS gives %0d core cycles, bench counted %0d", where, reported, measured));
    end
endtask

task automatic wait_taken(input longint words);
    while (fabric.words_received < words || !fab_out_valid) begin
        @(posedge fab_clk);
    end
endtask

task automatic wait_sent_words(input longint words);
    while (fabric.words_sent < words) begin
        @(posedge fab_clk);
    end
endtask

task automatic load_all_slots(input int macro);
    for (int slot = 0; slot < 8; slot++) begin
        load_code(macro, 32 * slot, 32, 12'h010);
    end
endtask

// Block of the sample at which the prompt has made a number of chip transitions
function automatic longint transition_block(int ch, int transitions);
    longint position;
    longint rate;
    longint target;
    position = longint'(channel_fraction[ch]);
    rate = (longint'(1) <<< 26) + longint'(segment_offset[ch][0]);
    target = longint'(transitions) <<< 32;
    return ((channel_start[ch] + (target - position + rate - 1) / rate) / 64) * 64;
endfunction

// WORKLOAD
// The ring fills at the fast sample rate and the six searches of the case share the snapshot of
// periods 0 to 3. A search at a new centre rate then waits for periods 5 to 8, still at the fast
// rate, and channel 0 is set up from its result. At the nominal rate 47 more channels join, the
// tracking load is measured and the report stream is held across a measurement epoch, while
// channel 0 is followed through three dumps of the model. Searches behind aborts follow on the
// snapshot of the search at the new rate.
localparam int LOAD_BLOCKS = 16;
localparam int BIN_RATE = 16400;         // 250 Hz in carrier rate units
localparam int FOLLOW_DUMPS = 3;
localparam int QUARTER_BIN_RATE = 4100;

logic [31:0] rate_words [4];
packet_t     rate_result;
longint      follow_start = -1;
bit          follow_done = 0;

// The follower has a process of its own, because every timed wait of the main sequence ends
// with disable fork, which would end the follower too.
initial begin
    wait (follow_start >= 0);
    follow_channel(follow_start);
end

task automatic run_workload();
    packet_t     packet;
    bit          found;
    longint      start_sample;
    longint      first_block;
    longint      first_cycle;
    realtime     next_epoch;
    logic [31:0] cycles;
    logic [31:0] busy;
    logic [31:0] overrun;
    logic [31:0] payload [$];
    real         load;

    if (!read_case("acquisition")) begin
        return;
    end
    if (case_rate_searches.size() == 0 || case_setups.size() != 7 || case_truth.size() != 5) begin
        fail("acquisition case without a search at a new centre rate");
        return;
    end
    start(ADC_FAST_PERIOD, ref_period);
    overrun_expected = 1;
    write_case_registers();
    synchronise(12'hF01);
    release_adc();

    // Code loads while the ring fills
    load_case_codes();
    for (int slot = 4; slot < 8; slot++) begin
        load_code(0, 32 * slot, 32, 12'h010);
    end
    load_all_slots(1);
    load_all_slots(2);
    wait_sample(4 * PERIOD_SAMPLES);
    run_case_searches(32'd0, 12'h100);
    code_end_searches();
    searches = case_searches.size() / 18;
    if (searches == 0) begin
        fail("no search completed");
    end else begin
        $display("FIGURE acq_cycles_per_period %0d", pass_cycles / (4 * lane_sets));
        if (pass_cycles / (4 * lane_sets) > 256) begin
            fail("acquisition slower than 256 cycles a period");
        end
    end

    search_new_rate();
    if (errors != 0) begin
        return;
    end
    for (int k = 1; k <= 6; k++) begin
        payload.push_back(case_setups[k]);
    end
    follow_case(case_samples);
    send_packet(CMD_SETUP, 8'(case_setups[0]), 12'(case_setups[0]), payload);
    start_sample = longint'(case_setups[6]);
    follow_start = start_sample;

    // Blocks are dropped until the backlog of the fast rate has gone
    wait_sample(start_sample - 1024);
    @(negedge adc_clk);
    adc_period = 15.273;

    // The other channels, one set-up every other block
    for (int ch = 1; ch < CHANNELS; ch++) begin
        setup_channel(ch, ch < 24 ? SYSTEM_E1 : (ch < 36 ? SYSTEM_L1C : SYSTEM_B1C), ch % 24,
                      (ch % 3 == 0) ? 0 : 40 + ch, 24'(ch * 9000 - 200000), 14'(ch * 83), 32'(ch) << 26,
                      start_sample + 128 * ch, 0);
    end
    wait_sample(start_sample + 256);
    synchronise(12'hF02);
    end_overrun();
    wait_sample(start_sample + 128 * CHANNELS);

    // Tracking load over whole blocks, both reads sent at the start of a block
    wait_sample(next_block(0));
    first_block = pin_sample;
    read_counters(12'hF10, cycles, busy, overrun);
    first_cycle = core_cycles;
    wait_sample(first_block + 64 * LOAD_BLOCKS);
    read_counters(12'hF11, cycles, busy, overrun);
    check_cycle_count(cycles, core_cycles - first_cycle, "workload");
    load = 100.0 * real'(busy) / real'(cycles);
    $display("FIGURE track_load_pct %0.2f", load);
    if (load > 79.0 || load < 77.5) begin
        fail($sformatf("tracking load %0.2f%%, expected 768 busy cycles a block", load));
    end

    // The report stream is held from 5 us before the first epoch to 8 us after it, with a repeat
    // of the search at the new rate finishing inside the stall. The fast reference clock brings
    // the epoch 25 us after the write.
    @(negedge ref_clk);
    ref_period = REF_FAST_PERIOD;
    write_reg(REG_TB_DIVIDER, EPOCH_DIVIDER, 12'h006);
    next_epoch = $realtime + real'(EPOCH_DIVIDER) * ref_period;
    #(next_epoch - 5000.0 - $realtime);
    payload = '{rate_words[0], rate_words[1], rate_words[2], rate_words[3]};
    send_packet(CMD_SEARCH, 8'd0, 12'h400, payload);
    fabric.wait_sent();
    fabric.hold_ready_low = 1;
    #(next_epoch + 8000.0 - $realtime);
    if (monitor.epoch_count != 1) begin
        fail("the stall did not cover the epoch");
    end
    fabric.hold_ready_low = 0;

    // Channel 0 comes first in the batch and is measured against the satellite
    while (measurements.size() == 0 && $realtime < next_epoch + 28000.0) begin
        wait_queued(next_epoch + 28000.0);
    end
    if (measurements.size() != 0) begin
        check_truth(measurements[0]);
    end
    epoch_batch_of(0, CHANNELS);
    wait_report(REP_SEARCH_RESULT, 12'h400, 20000.0, packet, found);
    if (found) begin
        for (int w = 1; w <= 5; w++) begin
            if (packet.word[w] !== rate_result.word[w]) begin
                fail($sformatf("repeated search word %0d is %h, the first gave %h", w, packet.word[w],
                               rate_result.word[w]));
            end
        end
    end
    read_counters(12'hF12, cycles, busy, overrun);
    if (overrun != 0) begin
        fail($sformatf("%0d measurement records lost across the stall", overrun));
    end

    // Epochs stop well before the next one would come
    write_reg(REG_TB_DIVIDER, 32'd0, 12'h007);
    @(negedge ref_clk);
    ref_period = 38.461;
    searches_after_abort();
    search_after_search();
    wait (follow_done);
    synchronise(12'hF16);
    expect_quiet("workload");
endtask

// SEARCHES NEAR A CODE END
// L1C and B1C searches on the snapshot of the case whose first or third pass starts one to 21
// chips before a code end, two of them next to the L1C insertion. The code window must keep up
// with the lanes, so each result comes after exactly 1,024 pass cycles a lane set.
localparam int CODE_END_SEARCHES = 3;
localparam int CODE_END_SETS = 1;
localparam int CODE_END_SEARCH [CODE_END_SEARCHES][4] = '{
    '{2, 2317, 4245, 8178},
    '{1, 2572, 10217, 6133},
    '{1, 2385, 2, 10209}
};

task automatic code_end_searches();
    packet_t     packet;
    bit          found;
    logic [11:0] tag;
    logic [31:0] payload [$];
    for (int i = 0; i < CODE_END_SEARCHES; i++) begin
        tag = 12'(12'h180 + i);
        payload = '{setup_word1(2'(CODE_END_SEARCH[i][0]), 3'd0, 5'd0, 12'd0),
                    setup_word2(14'(CODE_END_SEARCH[i][1]), 14'(CODE_END_SEARCH[i][2])), 32'd0,
                    {14'(CODE_END_SEARCH[i][3]), 4'd0, 14'(CODE_END_SETS - 1)}};
        send_packet(CMD_SEARCH, 8'd0, tag, payload);
        wait_report(REP_SEARCH_RESULT, tag, 20000.0, packet, found);
        if (!found) begin
            send_bare(CMD_ABORT_SEARCH, 8'd0, 12'(12'h188 + i));
            continue;
        end
        check_search(packet, CODE_END_SEARCH[i][3], CODE_END_SETS, code_length(2'(CODE_END_SEARCH[i][0])));
        if (packet.word[6] != 32'(1024 * CODE_END_SETS)) begin
            fail($sformatf("search with w %0d, p %0d, c0 %0d took %0d pass cycles for %0d lane sets",
                           CODE_END_SEARCH[i][1], CODE_END_SEARCH[i][2], CODE_END_SEARCH[i][3], packet.word[6],
                           CODE_END_SETS));
        end
    end
endtask

// SEARCHES RIGHT BEHIND AN ABORT
// Searches at the new centre rate, on the snapshot of the search at that rate but with c0 moved
// by ABORT_C0_SHIFT chips, are aborted, and the search at the new rate (three lane sets) follows
// each abort at once. The aborted search must send no report, and the search behind it must give
// the result that matched the model.
// - A search of three lane sets is aborted at points ABORT_STEP core cycles apart, from its command
//   to 128 cycles before the time that its report took when it ran out, so the aborts fall in
//   every pass, after the last pass and in the final sweep.
// - A search of four lane sets is aborted at points ABORT_FINE_STEP apart where its twelfth pass
//   leaves the transform, so its pass count can reach twelve after the abort.
localparam int ABORT_STEP = 97;
localparam int ABORT_FINE_STEP = 7;
localparam int ABORT_FINE_FROM = 480;    // cycles before the report of three lane sets
localparam int ABORT_FINE_TO = 300;
localparam int ABORT_C0_SHIFT = 5000;

task automatic searches_after_abort();
    packet_t     packet;
    bit          found;
    int          cycles;
    int          offsets [$];
    int          sets [$];
    int          length;
    logic [31:0] aborted [$];
    logic [31:0] behind [$];
    logic [11:0] tag;
    realtime     sent;

    length = code_length(rate_words[0][31:30]);
    behind = '{rate_words[0], rate_words[1], rate_words[2], rate_words[3]};
    aborted = behind;
    aborted[3][31:18] = 14'((int'(rate_words[3][31:18]) + ABORT_C0_SHIFT) % length);

    // The search of three lane sets, run out once for the length of the sweep
    send_packet(CMD_SEARCH, 8'd0, 12'h600, aborted);
    fabric.wait_sent();
    sent = $realtime;
    wait_report(REP_SEARCH_RESULT, 12'h600, 20000.0, packet, found);
    if (!found) begin
        return;
    end
    if (packet.word[1] !== rate_result.word[1]) begin
        fail($sformatf("search to be aborted took snapshot %h, the search at the new rate %h", packet.word[1],
                       rate_result.word[1]));
    end
    check_search(packet, int'(aborted[3][31:18]), 3, length);
    cycles = int'((packet.arrival - sent) / core_period);
    for (int at = ABORT_STEP; at < cycles - 128; at += ABORT_STEP) begin
        offsets.push_back(at);
        sets.push_back(3);
    end
    for (int at = cycles - ABORT_FINE_FROM; at <= cycles - ABORT_FINE_TO; at += ABORT_FINE_STEP) begin
        offsets.push_back(at);
        sets.push_back(4);
    end
    if (offsets.size() > 127) begin
        fail($sformatf("search to be aborted took %0d cycles, too long for the tags", cycles));
        return;
    end

    foreach (offsets[k]) begin
        tag = 12'(12'h601 + k);
        aborted[3][13:0] = 14'(sets[k] - 1);
        send_packet(CMD_SEARCH, 8'd0, tag, aborted);
        fabric.wait_sent();
        #(real'(offsets[k]) * core_period);
        send_bare(CMD_ABORT_SEARCH, 8'd0, 12'(12'h701 + k));
        send_packet(CMD_SEARCH, 8'd0, 12'(12'h681 + k), behind);
        wait_report(REP_SEARCH_RESULT, 12'(12'h681 + k), 20000.0, packet, found);
        if (!found) begin
            return;
        end
        for (int w = 1; w <= 5; w++) begin
            if (packet.word[w] !== rate_result.word[w]) begin
                fail($sformatf("search behind an abort %0d cycles into %0d lane sets: word %0d is %h, model %h",
                               offsets[k], sets[k], w, packet.word[w], rate_result.word[w]));
            end
        end
        if (take_report(REP_SEARCH_RESULT, tag, packet)) begin
            fail($sformatf("search aborted %0d cycles into %0d lane sets sent a report", offsets[k], sets[k]));
        end
    end
    $display("searches after abort: %0d aborts, three lane sets took %0d cycles", offsets.size(), cycles);
endtask

// POWER
// Every clock at its signed-off period from reset on: 48 channels of the three systems are set up
// one a block apart and then tracked over LOAD_BLOCKS whole blocks on noise samples, while the ring
// buffer is written. The window between the figures power_from_ns and power_to_ns gives sign-off's
// power its activity. No search runs in it: a snapshot needs four ring periods, 8 ms at the signed-off
// sample period, which is beyond a gate-level run.
task automatic run_power();
    longint      start_sample;
    longint      first_block;
    longint      first_cycle;
    logic [31:0] cycles;
    logic [31:0] busy;
    logic [31:0] overrun;
    real         load;

    start(15.273, ref_period);
    synchronise(12'hF01);
    release_adc();
    load_all_slots(0);
    load_all_slots(1);
    load_all_slots(2);
    synchronise(12'hF02);
    start_sample = next_block(1024);
    for (int ch = 0; ch < CHANNELS; ch++) begin
        setup_channel(ch, ch < 24 ? SYSTEM_E1 : (ch < 36 ? SYSTEM_L1C : SYSTEM_B1C), ch % 24,
                      (ch % 3 == 0) ? 0 : 40 + ch, 24'(ch * 9000 - 200000), 14'(ch * 83), 32'(ch) << 26,
                      start_sample + 128 * ch, 0);
    end
    // Each set-up waits in the command queue for its apply sample, so the queue drains only here.
    wait_sample(start_sample + 128 * CHANNELS);
    synchronise(12'hF03);

    wait_sample(next_block(0));
    first_block = pin_sample;
    read_counters(12'hF10, cycles, busy, overrun);
    first_cycle = core_cycles;
    $display("FIGURE power_from_ns %0d", longint'($realtime));
    wait_sample(first_block + 64 * LOAD_BLOCKS);
    $display("FIGURE power_to_ns %0d", longint'($realtime));
    read_counters(12'hF11, cycles, busy, overrun);
    check_cycle_count(cycles, core_cycles - first_cycle, "power");
    load = 100.0 * real'(busy) / real'(cycles);
    $display("FIGURE power_track_load_pct %0.2f", load);
    if (load > 79.0 || load < 77.5) begin
        fail($sformatf("power: tracking load %0.2f%%, expected 768 busy cycles a block", load));
    end
    if (overrun != 0) begin
        fail($sformatf("power: %0d tracking overruns at the signed-off sample period", overrun));
    end
    synchronise(12'hF12);
    expect_quiet("power");
endtask

// POWER WITH A SEARCH
// The ring fills at the fast sample rate, with core_clk, fab_clk and ref_clk at their signed-off
// periods from reset on. From then on adc_clk is at its signed-off period too, the 48 channels of
// the power run are set up, and a search of SEARCH_LANE_SETS lane sets runs on the stored periods.
// The window between the figures power_search_from_ns and power_search_to_ns lies inside its
// passes, which the run proves from the pass cycles that the result reports.
localparam int SEARCH_LANE_SETS = 32;

task automatic run_power_search();
    packet_t     packet;
    bit          found;
    longint      start_sample;
    longint      first_block;
    longint      first_cycle;
    realtime     command_time;
    realtime     from_time;
    realtime     to_time;
    realtime     pass_time;
    logic [31:0] cycles;
    logic [31:0] busy;
    logic [31:0] overrun;
    real         load;

    start(ADC_FAST_PERIOD, ref_period);
    overrun_expected = 1;
    write_reg(REG_FE_THRESHOLD, 32'h8C, 12'h001);
    write_reg(REG_ACQ_THRESHOLD, 32'd3000, 12'h002);
    write_reg(REG_ACQ_POWER_SHIFT, 32'd7, 12'h003);
    synchronise(12'hF01);
    release_adc();
    load_all_slots(0);
    load_all_slots(1);
    load_all_slots(2);
    wait_sample(4 * PERIOD_SAMPLES + 64);

    // Blocks of the fast rate drain before the first set-up
    @(negedge adc_clk);
    adc_period = 15.273;
    wait_sample(pin_sample + 2048);
    synchronise(12'hF02);
    end_overrun();

    start_sample = next_block(1024);
    for (int ch = 0; ch < CHANNELS; ch++) begin
        setup_channel(ch, ch < 24 ? SYSTEM_E1 : (ch < 36 ? SYSTEM_L1C : SYSTEM_B1C), ch % 24,
                      (ch % 3 == 0) ? 0 : 40 + ch, 24'(ch * 9000 - 200000), 14'(ch * 83), 32'(ch) << 26,
                      start_sample + 128 * ch, 0);
    end
    wait_sample(start_sample + 128 * CHANNELS);
    synchronise(12'hF03);

    send_search(SYSTEM_E1, 0, 32'd0, 0, SEARCH_LANE_SETS, 12'h500);
    fabric.wait_sent();
    command_time = $realtime;
    wait_sample(next_block(64));
    first_block = pin_sample;
    read_counters(12'hF10, cycles, busy, overrun);
    first_cycle = core_cycles;
    from_time = $realtime;
    $display("FIGURE power_search_from_ns %0d", longint'(from_time));
    wait_sample(first_block + 64 * LOAD_BLOCKS);
    to_time = $realtime;
    $display("FIGURE power_search_to_ns %0d", longint'(to_time));
    read_counters(12'hF11, cycles, busy, overrun);
    check_cycle_count(cycles, core_cycles - first_cycle, "power_search");
    load = 100.0 * real'(busy) / real'(cycles);
    $display("FIGURE power_search_track_load_pct %0.2f", load);
    if (load > 79.0 || load < 77.5) begin
        fail($sformatf("power_search: tracking load %0.2f%%, expected 768 busy cycles a block", load));
    end
    if (overrun != 0) begin
        fail($sformatf("power_search: %0d tracking overruns at the signed-off sample period", overrun));
    end

    // The passes start after the command and end before the result arrives, so they cover the
    // window if both bounds that the pass count gives lie outside it.
    wait_report(REP_SEARCH_RESULT, 12'h500, 200000.0, packet, found);
    if (found) begin
        check_search(packet, 0, SEARCH_LANE_SETS, code_length(SYSTEM_E1));
        pass_time = real'(packet.word[6]) * core_period;
        $display("FIGURE power_search_pass_cycles %0d", packet.word[6]);
        if (packet.arrival - pass_time > from_time) begin
            fail($sformatf("power_search: passes may start after the window, result at %0.0f ns after %0d pass cycles",
                           packet.arrival, packet.word[6]));
        end
        if (command_time + pass_time < to_time) begin
            fail($sformatf("power_search: passes may end inside the window, command at %0.0f ns, %0d pass cycles",
                           command_time, packet.word[6]));
        end
    end
    synchronise(12'hF12);
    expect_quiet("power_search");
endtask

// SEARCH RIGHT AFTER A SEARCH
// A one-lane-set search at the centre of the search at the new rate reuses its snapshot. A search
// at another centre, sent as soon as the first has reported and before the next ring word, must
// still wait for fresh periods. It is aborted after 10 us.
task automatic search_after_search();
    packet_t     packet;
    bit          found;
    logic [31:0] words [$];

    // Ring words complete at sample 47 of every 512
    while (pin_sample % 512 != 64) begin
        @(posedge adc_clk);
    end
    words = '{rate_words[0], rate_words[1], rate_words[2], {rate_words[3][31:14], 14'd0}};
    send_packet(CMD_SEARCH, 8'd0, 12'h430, words);
    wait_report(REP_SEARCH_RESULT, 12'h430, 20000.0, packet, found);
    if (found && packet.word[1] !== rate_result.word[1]) begin
        fail($sformatf("search at an unchanged centre took snapshot %h, the one before was %h", packet.word[1],
                       rate_result.word[1]));
    end
    words[2] = rate_words[2] + 32'(BIN_RATE);
    send_packet(CMD_SEARCH, 8'd0, 12'h431, words);
    #10000.0;
    if (take_report(REP_SEARCH_RESULT, 12'h431, packet)) begin
        fail($sformatf("search at a new centre right after another search reports snapshot %h", packet.word[1]));
    end
    send_bare(CMD_ABORT_SEARCH, 8'd0, 12'h432);
    synchronise(12'hF17);
endtask

// Channel 0 against the model after each dump, then its carrier against the search's Doppler
task automatic follow_channel(input longint start_sample);
    packet_t packet;
    int      carrier;
    wait_sample(start_sample + 256);
    check_channel(0, 12'h412);
    for (int i = 0; i < FOLLOW_DUMPS && i < case_dump_blocks.size(); i++) begin
        wait_sample(64 * longint'(case_dump_blocks[i] + 1) + 320);
        check_channel(0, 12'(12'h413 + i));
    end
    carrier = int'(case_setups[3]);
    read_channel(0, 12'h420, packet);
    if (int'(packet.word[1]) < carrier - QUARTER_BIN_RATE || int'(packet.word[1]) > carrier + QUARTER_BIN_RATE) begin
        fail($sformatf("carrier rate %0d after %0d dumps, search Doppler %0d", int'(packet.word[1]),
                       FOLLOW_DUMPS, carrier));
    end
    follow_done = 1;
endtask

// SEARCH AT A NEW CENTRE RATE
// The ring holds periods 0 to 4 written at rate 0. A search at another centre rate must wait for
// periods 5 to 8 and match the model for a rate change between its command and the answer to the
// next one. The set-up of the case must follow from its result.
task automatic search_new_rate();
    packet_t            packet;
    bit                 found;
    bit                 matched;
    longint             change_first;
    longint             change_last;
    longint             window_last;
    longint             snapshot;
    longint             start_sample;
    longint             position;
    int                 offset;
    logic signed [23:0] carrier;
    logic signed [17:0] code;
    logic [31:0]        words [$];
    logic [31:0]        derived [1:6];

    // Rate change inside the window that the case lists
    window_last = longint'(case_rate_searches[case_rate_searches.size() - 10]);
    if (pin_sample > longint'(case_rate_searches[0]) + 16) begin
        fail($sformatf("sample %0d is past the rate change window of the case", pin_sample));
        return;
    end
    wait_sample(longint'(case_rate_searches[0]) + 32);
    rate_words = '{case_rate_searches[2], case_rate_searches[3], case_rate_searches[4], case_rate_searches[5]};
    words = '{rate_words[0], rate_words[1], rate_words[2], rate_words[3]};
    send_packet(CMD_SEARCH, 8'd0, 12'h410, words);
    fabric.wait_sent();
    change_first = pin_sample - 16;
    synchronise(12'hF14);
    change_last = pin_sample + 2;
    if (change_first < longint'(case_rate_searches[0]) || change_last > window_last) begin
        fail($sformatf("rate change between samples %0d and %0d, outside the case", change_first, change_last));
    end

    wait_report(REP_SEARCH_RESULT, 12'h410, 1000000.0, packet, found);
    if (!found) begin
        return;
    end
    rate_result = packet;
    check_search(packet, int'(words[3][31:18]), int'(words[3][13:0]) + 1, code_length(words[0][31:30]));
    snapshot = longint'(packet.word[1]);
    if (snapshot <= change_last) begin
        fail($sformatf("search at the new rate took snapshot %0d, before the change at %0d", snapshot,
                       change_last));
    end
    matched = 0;
    for (int i = 0; i < case_rate_searches.size(); i += 11) begin
        if (longint'(case_rate_searches[i]) <= change_last && longint'(case_rate_searches[i + 1]) >= change_first
            && packet.word[1] === case_rate_searches[i + 6] && packet.word[2] === case_rate_searches[i + 7]
            && packet.word[3] === case_rate_searches[i + 8] && packet.word[4] === case_rate_searches[i + 9]
            && packet.word[5] === case_rate_searches[i + 10]) begin
            matched = 1;
        end
    end
    if (!matched) begin
        fail($sformatf("search at the new rate reports %h %h %h %h %h, which the model gives for no change sample",
                       packet.word[1], packet.word[2], packet.word[3], packet.word[4], packet.word[5]));
    end

    // Set-up from the result at the apply sample of the case
    start_sample = longint'(case_setups[6]);
    offset = int'(packet.word[2][4:0]);
    offset = (offset < 16) ? offset : offset - 32;
    carrier = 24'(int'(words[2]) + offset * BIN_RATE);
    code = carrier_aid(carrier);
    position = (longint'(packet.word[2][31:16]) <<< 30) + (start_sample - snapshot) * ((longint'(1) <<< 26) + longint'(code));
    position = position % (longint'(code_length(words[0][31:30])) <<< 32);
    derived[1] = {words[0][31:30], 3'd0, words[0][26:22], 10'd0, case_setups[1][11:0]};
    derived[2] = words[1];
    derived[3] = 32'(carrier);
    derived[4] = 32'(code);
    derived[5] = code_word(position[45:32], position[31:0]);
    derived[6] = 32'(start_sample);
    for (int k = 1; k <= 6; k++) begin
        if (derived[k] !== case_setups[k]) begin
            fail($sformatf("set-up word %0d from the search is %h, the case has %h", k, derived[k], case_setups[k]));
        end
    end
endtask

// Code phase of a MEASUREMENT within a quarter chip of the satellite's own
function automatic void check_truth(packet_t packet);
    int     ch;
    longint block_sample;
    longint truth;
    longint measured;
    longint period;
    longint error;
    ch = int'(header_index(packet.word[0]));
    block_sample = longint'(packet.word[3]);
    if (ch != int'(case_truth[0])) begin
        fail($sformatf("first MEASUREMENT of the epoch is channel %0d", ch));
        return;
    end
    period = longint'(code_length(channel_system[ch])) <<< 32;
    truth = (longint'(case_truth[2]) <<< 32) + longint'(case_truth[3])
          + (block_sample - longint'(case_truth[1])) * longint'(case_truth[4]);
    measured = (longint'(packet.word[1][31:18]) <<< 32) + (longint'(packet.word[1][17:0]) <<< 14);
    error = ((measured - truth) % period + period + period / 2) % period - period / 2;
    if (error > (longint'(1) <<< 30) || error < -(longint'(1) <<< 30)) begin
        fail($sformatf("channel %0d measures its code %0d/2^32 chips from the satellite", ch, error));
    end
endfunction

// TRACKING DUMPS
// The case holds 48 blocks of samples, so the epoch is programmed before the first sample and the
// channels are followed up to the end of the samples. The second channel of the case is the last
// of the round.
task automatic run_track_dumps();
    localparam longint CASE_END = 64 * 48;
    int last;

    if (!read_case("track_dumps")) begin
        return;
    end
    if (case_setups.size() != 14) begin
        fail("tracking dumps case without two set-ups");
        return;
    end
    last = int'(case_setups[7]);
    start(15.273, REF_FAST_PERIOD);
    write_case_registers();
    load_case_codes();
    write_reg(REG_TB_DIVIDER, EPOCH_DIVIDER, 12'h001);
    synchronise(12'hF01);
    release_adc();
    send_case_setups(CASE_END);
    wait_sample(channel_start[0] + 64);
    while (pin_sample < CASE_END - 64) begin
        check_channel(0, 12'h010);
        if (pin_sample > channel_start[last] + 64) begin
            check_channel(last, 12'h011);
        end
        wait_sample(pin_sample + 64);
    end
    if (monitor.epoch_count == 0) begin
        fail("no epoch within the samples of the case");
    end else begin
        epoch_batch_of(0, 2);
    end
    synchronise(12'hF02);
    expect_quiet("track_dumps");
endtask

// EPOCHS ACROSS A BLOCK START
// Epochs 1955 ns apart move by less than 0.2 ns in their block from one to the next, and come
// three cycles later in the 16-cycle slot. Placed just after the last sample of a block, one of
// any 16 in a row reaches the core in the cycle in which the engine takes that block. Every epoch
// must still give exactly one measurement block. Two epochs this far apart never share a block,
// because the engine starts a block at least every 992 cycles.
localparam realtime     SWEEP_REF_PERIOD = 3.910;
localparam logic [31:0] SWEEP_DIVIDER = 32'd500;
localparam int          SWEEP_EPOCHS = 18;
localparam realtime     SWEEP_LAG = 26.0;     // strobe after the adc edge of a block's last sample

realtime adc_edge_time = 0;

always @(posedge adc_clk) begin
    adc_edge_time = $realtime;
end

// Time from the adc edge of the last sample of a block to the strobe of the next epoch
task automatic epoch_lag(output realtime lag);
    realtime sample_edge;
    longint  number;
    do begin
        @(negedge ref_clk);
    end while (!time_epoch);
    sample_edge = adc_edge_time;
    number = pin_sample;
    if (sample_edge > ref_rise_time) begin
        sample_edge -= adc_period;
        number--;
    end
    lag = ref_rise_time - sample_edge + adc_period * real'((number + 1) % 64);
endtask

task automatic epoch_sweep(input int count);
    realtime lag;
    realtime block_time;
    realtime stretch;
    int      first;
    longint  block_sample;
    longint  blocks [$];
    string   list;

    ref_period = SWEEP_REF_PERIOD;
    first = monitor.epoch_count;
    write_reg(REG_TB_DIVIDER, SWEEP_DIVIDER, 12'h002);
    epoch_lag(lag);

    // One longer low phase of the ref clock moves the next epoch to its place
    block_time = 64 * adc_period;
    stretch = SWEEP_LAG - lag - (real'(SWEEP_DIVIDER) * SWEEP_REF_PERIOD - 2 * block_time);
    while (stretch < 0) begin
        stretch += block_time;
    end
    @(posedge ref_clk);
    #0.1;
    ref_period = SWEEP_REF_PERIOD + 2 * stretch;
    @(negedge ref_clk);
    #0.1;
    ref_period = SWEEP_REF_PERIOD;

    for (int i = 1; i < SWEEP_EPOCHS; i++) begin
        epoch_lag(lag);
    end
    write_reg(REG_TB_DIVIDER, 32'd0, 12'h003);
    ref_period = REF_FAST_PERIOD;

    // The last batch is sent within about two blocks of its epoch
    wait_sample(pin_sample + 64 * 4);
    while (measurements.size() >= count) begin
        expect_batch(count, 0.0, block_sample);
        blocks.push_back(block_sample);
    end
    if (measurements.size() != 0) begin
        fail($sformatf("%0d MEASUREMENT reports left over from the epoch sweep", measurements.size()));
        measurements.delete();
    end
    if (blocks.size() != SWEEP_EPOCHS) begin
        foreach (blocks[i]) begin
            list = {list, $sformatf(" %0d", blocks[i] / 64)};
        end
        fail($sformatf("%0d epochs gave %0d measurement blocks:%s", SWEEP_EPOCHS, blocks.size(), list));
        return;
    end
    foreach (blocks[i]) begin
        if (blocks[i] < monitor.epoch_samples[first + i] - 192
            || blocks[i] > monitor.epoch_samples[first + i] + 128) begin
            fail($sformatf("measurement block %0d for an epoch at sample %0d", blocks[i],
                           monitor.epoch_samples[first + i]));
        end
    end
endtask

// ALIGNED EPOCHS
// Every channel reaches its code period end in the same block. With the loops disabled the dump
// only moves the code rate offset from 0 to its carrier-aided value, from the next block on.
task automatic run_epoch_aligned();
    longint first_sample;
    longint end_block;
    longint start_sample;
    int     rate;

    start(15.273, REF_FAST_PERIOD);
    synchronise(12'hF01);
    release_adc();

    // Channels 0 and 47 through the epoch sweep
    start_sample = next_block(256);
    setup_channel(0, SYSTEM_E1, 0, 0, 24'sd50000, 14'd100, 32'h8000_0000, start_sample);
    setup_channel(47, SYSTEM_E1, 23, 0, -24'sd80000, 14'd4000, 32'h4000_0000, start_sample + 128);
    synchronise(12'hF03);
    epoch_sweep(2);
    expect_quiet("epoch_aligned sweep");

    // All channels reach their period end together
    first_sample = next_block(256);
    end_block = first_sample / 64 + 2 * CHANNELS + 4;
    for (int ch = 0; ch < CHANNELS; ch++) begin
        start_sample = first_sample + 128 * ch;
        rate = 100000 + 2500 * ch - 60000 * (ch % 2);
        setup_channel(ch, SYSTEM_E1, ch % 24, 0, 24'(rate), 14'(4092 - (end_block - start_sample / 64)),
                      32'h8000_0000, start_sample, 1, -carrier_aid(24'(rate)));
        add_segment(ch, 64 * end_block, 24'(rate), carrier_aid(24'(rate)));
    end
    wait_sample(64 * end_block + 256);
    for (int ch = 0; ch < CHANNELS; ch++) begin
        check_channel(ch, 12'(12'h100 + ch));
    end
    write_reg(REG_TB_DIVIDER, QUICK_DIVIDER, 12'h001);
    epoch_batch(CHANNELS);
    synchronise(12'hF02);
    expect_quiet("epoch_aligned");
endtask

// CORE RESET
task automatic run_reset_core();
    packet_t     packet;
    packet_t     abort;
    packet_t     counters;
    bit          found;
    longint      start_sample;
    longint      words;
    longint      release_cycle;
    logic [31:0] detail;
    int          epochs;

    start(15.273, REF_FAST_PERIOD);
    write_reg(REG_TB_DIVIDER, RESET_DIVIDER, 12'h001);
    synchronise(12'hF01);
    release_adc();
    start_sample = next_block(256);
    setup_channel(0, SYSTEM_E1, 0, 0, 24'sd120000, 14'd5, 32'h1234_0000, start_sample);
    setup_channel(7, SYSTEM_E1, 1, 0, -24'sd310000, 14'd4000, 32'hC000_0000, start_sample + 128);
    setup_channel(47, SYSTEM_E1, 2, 0, 24'sd7, 14'd2047, 32'h0000_4000, start_sample + 256);
    synchronise(12'hF02);
    epoch_batch(3);

    // A status report cut after two words and a code load cut after 40 words
    words = fabric.words_received;
    fabric.take_limit = 2;
    send_bare(CMD_READ_CHANNEL, 8'd7, 12'h301);
    wait_taken(words + 2);
    words = fabric.words_sent;
    load_code(2, 0, 32, 12'h302);
    wait_sent_words(words + 40);
    #0.4;
    core_rst_n = 0;
    clear_channels();
    #(RESET_PULSE);

    // The rest of the load follows at once and the counters read must be executed after it
    send_bare(CMD_READ_COUNTERS, 8'd0, 12'h303);
    core_rst_n = 1;
    release_cycle = core_cycles;
    sample_base = -(adc_edges + 3 - 4);
    fabric.take_limit = -1;

    wait_report(REP_CHANNEL_STATUS, 12'h301, 20000.0, packet, found);
    wait_report(REP_STATUS, 12'h000, 20000.0, abort, found);
    if (found) begin
        if (header_index(abort.word[0]) != STATUS_ABORT) begin
            fail("STATUS after the cut report is not a report abort");
        end
        if (abort.word[1] != 3 && abort.word[1] != 2) begin
            fail($sformatf("report abort pads %0d words of a 4-word payload cut after 1", abort.word[1]));
        end
        if (packet.word[1] !== 32'(-24'sd310000)) begin
            fail("cut report lost its first payload word");
        end
        if (packet.word[4] != 0 || packet.word[3] != 0 || (abort.word[1] == 3 && packet.word[2] != 0)) begin
            fail("cut report not padded with zero words");
        end
    end
    wait_report(REP_COUNTERS, 12'h303, 20000.0, counters, found);
    if (found) begin
        if (counters.arrival < abort.arrival) begin
            fail("report of the restarted core ahead of the report abort");
        end
        check_cycle_count(counters.word[1], core_cycles - release_cycle, "reset_core");
        if (counters.word[3] != 0) begin
            fail("measurement overrun count survived the core reset");
        end
    end

    // The time base runs on and the idle core reports no measurement at its next epoch
    epochs = monitor.epoch_count;
    while (monitor.epoch_count == epochs) begin
        @(posedge ref_clk);
    end
    #5000.0;
    if (measurements.size() != 0) begin
        fail("MEASUREMENT after a core reset without channels");
    end

    // Channel 5 starts well before the next epoch, whose batch is taken even if it came during
    // the status read
    epochs = monitor.epoch_count;
    start_sample = next_block(256);
    setup_channel(5, SYSTEM_E1, 3, 0, -24'sd45000, 14'd1000, 32'h8000_0000, start_sample);
    wait_sample(start_sample + 256);
    check_channel(5, 12'h304);
    if (monitor.epoch_count == epochs) begin
        wait_epoch();
    end
    epoch_batch_of(epochs, 1);
    synchronise(12'hF03);
    expect_quiet("reset_core");
    reset_after_divider_write();
endtask

// CORE RESET AFTER A DIVIDER WRITE
// At the nominal reference a TB_DIVIDER write needs up to three ref cycles to reach the ref side.
// A core reset that falls in that time, or just before or after it, must leave the epochs running
// with the new or the previous divider. The same divider is written again, so that the monitor
// can follow either. Each write is sent right after an epoch, so no epoch of the old phase falls
// between the write and the reset.
localparam logic [31:0] REWRITE_DIVIDER = 32'd64;

task automatic reset_after_divider_write();
    logic [31:0] payload [$];
    longint      words;
    int          epochs;

    send_bare(CMD_STOP, 8'd5, 12'h310);
    channel_active[5] = 0;
    synchronise(12'hF04);
    @(negedge ref_clk);
    ref_period = 38.461;
    write_reg(REG_TB_DIVIDER, REWRITE_DIVIDER, 12'h311);
    wait_epoch();
    wait_epoch();

    // The reset falls 20 to 110 ns after the last word of the write is taken
    payload = '{REWRITE_DIVIDER};
    for (int delay = 20; delay <= 110; delay += 30) begin
        words = fabric.words_sent;
        send_packet(CMD_WRITE_REG, REG_TB_DIVIDER, 12'h312, payload);
        wait_sent_words(words + 2);
        monitor.set_divider_or_keep(REWRITE_DIVIDER);
        // Off the clock edges, so that the monitor and the core see the reset in one order
        #(real'(delay) + 0.25);
        core_rst_n = 0;
        clear_channels();
        #(RESET_PULSE);
        core_rst_n = 1;
        epochs = monitor.epoch_count;
        for (int cycle = 0; cycle < 3 * REWRITE_DIVIDER && monitor.epoch_count < epochs + 2; cycle++) begin
            @(posedge ref_clk);
        end
        if (monitor.epoch_count < epochs + 2) begin
            fail($sformatf("%0d epochs in %0d ref cycles after a core reset %0d ns after a TB_DIVIDER write",
                           monitor.epoch_count - epochs, 3 * REWRITE_DIVIDER, delay));
        end
    end
    synchronise(12'hF05);
    expect_quiet("reset_core after divider writes");
endtask

// FAB RESET
task automatic run_reset_fab();
    packet_t     packet;
    bit          found;
    longint      start_sample;
    longint      words;
    longint      first_cycle;
    logic [31:0] cycles;
    logic [31:0] busy;
    logic [31:0] overrun;

    start(15.273, ref_period);
    synchronise(12'hF01);
    release_adc();
    start_sample = next_block(256);
    setup_channel(0, SYSTEM_E1, 0, 0, 24'sd120000, 14'd5, 32'h1234_0000, start_sample);
    setup_channel(47, SYSTEM_E1, 1, 0, -24'sd90000, 14'd4000, 32'hC000_0000, start_sample + 128);
    read_counters(12'hF02, cycles, busy, overrun);
    first_cycle = core_cycles;
    check_channel(0, 12'h201);

    // Command cut after 40 words; the fabric side of the bench drops the rest with its own reset
    words = fabric.words_sent;
    load_code(1, 64, 32, 12'h202);
    wait_sent_words(words + 40);
    @(negedge fab_clk);
    fab_rst_n = 0;
    fabric.drop_pending();
    #(RESET_PULSE);
    send_bare(CMD_READ_COUNTERS, 8'd0, 12'h203);
    @(negedge fab_clk);
    fab_rst_n = 1;
    read_counters_answer(12'h203, first_cycle);
    check_channel(0, 12'h204);
    check_channel(47, 12'h205);

    // Report cut after its header and first payload word
    words = fabric.words_received;
    fabric.take_limit = 2;
    send_bare(CMD_READ_CHANNEL, 8'd0, 12'h206);
    wait_taken(words + 2);
    #0.6;
    fab_rst_n = 0;
    #(RESET_PULSE);
    fabric.take_limit = -1;
    send_bare(CMD_READ_COUNTERS, 8'd0, 12'h207);
    @(negedge fab_clk);
    fab_rst_n = 1;
    wait_report(REP_COUNTERS, 12'h207, 20000.0, packet, found);
    check_channel(47, 12'h208);
    synchronise(12'hF03);
    expect_quiet("reset_fab");
endtask

task automatic read_counters_answer(input logic [11:0] tag, input longint first_cycle);
    packet_t packet;
    bit      found;
    wait_report(REP_COUNTERS, tag, 20000.0, packet, found);
    if (found) begin
        check_cycle_count(packet.word[1], core_cycles - first_cycle, "first command after the reset");
    end
endtask

// ADC RESET
task automatic run_reset_adc();
    longint      start_sample;
    longint      last_sample;
    logic [31:0] detail;

    start(15.273, REF_FAST_PERIOD);
    synchronise(12'hF01);
    release_adc();
    start_sample = next_block(256);
    setup_channel(1, SYSTEM_E1, 0, 0, 24'sd250000, 14'd17, 32'h2000_0000, start_sample);
    setup_channel(20, SYSTEM_E1, 4, 0, -24'sd1, 14'd4091, 32'hF000_0000, start_sample + 128);
    wait_sample(start_sample + 64 * 20);
    check_channel(20, 12'h501);

    // Reset with a command in flight, which the fabric side must serve as usual
    @(negedge adc_clk);
    last_sample = pin_sample;
    adc_rst_n = 0;
    sample_base = last_sample + 1;
    synchronise(12'hF02);
    #(RESET_PULSE);
    adc_rst_n = 1;
    expect_status(STATUS_SAMPLE_GAP, 20000.0, detail);
    // Samples still in the input register or the FIFO when it closed are lost without a number
    if (longint'(detail) < last_sample - 8 || longint'(detail) > last_sample + 4) begin
        fail($sformatf("sample gap gives %0d as the next sample, the last before the reset was %0d",
                       detail, last_sample));
    end
    sample_base = longint'(detail);

    wait_sample(sample_base + 640);
    check_channel(1, 12'h502);
    check_channel(20, 12'h503);
    write_reg(REG_TB_DIVIDER, QUICK_DIVIDER, 12'h504);
    epoch_batch(2);
    synchronise(12'hF03);
    expect_quiet("reset_adc");
endtask

// REF RESET
task automatic run_reset_ref();
    longint      start_sample;
    logic [31:0] detail;
    int          epochs;

    start(15.273, REF_FAST_PERIOD);
    write_reg(REG_TB_DIVIDER, RESET_DIVIDER, 12'h001);
    synchronise(12'hF01);
    release_adc();
    start_sample = next_block(256);
    setup_channel(2, SYSTEM_E1, 0, 0, 24'sd65000, 14'd300, 32'h0000_0000, start_sample);
    setup_channel(30, SYSTEM_E1, 1, 0, -24'sd65000, 14'd301, 32'h7FFF_C000, start_sample + 128);
    epoch_batch(2);

    // After one epoch, so that the epoch toggle is high
    #4000.0;
    ref_rst_n = 0;
    expect_status(STATUS_TIME_RESTART, 5000.0, detail);
    if (detail != 0) begin
        fail($sformatf("time base restart with detail %h", detail));
    end
    #(RESET_PULSE);
    @(negedge ref_clk);
    ref_rst_n = 1;
    write_reg(REG_TB_DIVIDER, RESET_DIVIDER, 12'h601);

    epochs = monitor.epoch_count;
    while (monitor.epoch_count == epochs) begin
        @(posedge ref_clk);
        if (measurements.size() != 0) begin
            fail("MEASUREMENT without an epoch after the ref reset");
            measurements.delete();
        end
    end
    expect_batch(2, 20000.0, start_sample);
    check_channel(30, 12'h602);
    epoch_batch(2);
    synchronise(12'hF02);
    expect_quiet("reset_ref");
endtask

// CHANNEL RE-ASSIGNMENT
// The SETUP holds the READ_CHANNEL and READ_COUNTERS sent behind it, so the channel is read a few
// cycles after the set-up applies and must show the set-up's rates and code position.
task automatic setup_read_back(input int ch, input int slot, input logic signed [23:0] rate,
                               input logic [13:0] chip, input logic [31:0] fraction, input longint start,
                               input logic [11:0] tag);
    packet_t     packet;
    bit          found;
    logic [31:0] expected [1:4];
    setup_channel(ch, SYSTEM_E1, slot, 0, rate, chip, fraction, start);
    send_bare(CMD_READ_CHANNEL, 8'(ch), tag);
    send_bare(CMD_READ_COUNTERS, 8'd0, tag + 1);
    wait_report(REP_CHANNEL_STATUS, tag, 100000.0, packet, found);
    expected[1] = 32'(rate);
    expected[2] = 32'(carrier_aid(rate));
    expected[3] = code_word(chip, fraction);
    expected[4] = {1'b1, 27'd0, channel_generation[ch]};
    for (int w = 1; w <= 4 && found; w++) begin
        if (packet.word[w] !== expected[w]) begin
            fail($sformatf("channel %0d read right behind its set-up: status word %0d is %h, the set-up gives %h",
                           ch, w, packet.word[w], expected[w]));
        end
    end
    wait_report(REP_COUNTERS, tag + 1, 100000.0, packet, found);
endtask

task automatic run_channel_reassign();
    longint dump_block;
    longint stop_block;
    longint start_sample;

    start(15.273, REF_FAST_PERIOD);
    synchronise(12'hF01);
    release_adc();
    start_sample = next_block(256);
    setup_channel(5, SYSTEM_E1, 2, 16, 24'sd150000, 14'd10, 32'h8000_0000, start_sample);
    setup_channel(9, SYSTEM_E1, 3, 16, -24'sd70000, 14'd20, 32'h8000_0000, start_sample + 128);
    synchronise(12'hF02);

    // Channel 5 starts again in its slot of the block after its first dump, while the loop filter
    // still holds the dump of the old generation
    dump_block = transition_block(5, 16);
    setup_channel(5, SYSTEM_E1, 4, 0, -24'sd200000, 14'd3000, 32'h4000_0000, dump_block + 64);
    synchronise(12'hF03);
    wait_sample(dump_block + 64 * 3);
    check_channel(5, 12'h701);
    wait_sample(dump_block + 64 * 8);
    check_channel(5, 12'h702);

    // Channel 9 is stopped after its dump and set up again
    stop_block = transition_block(9, 16);
    wait_sample(stop_block + 16);
    send_bare(CMD_STOP, 8'd9, 12'h703);
    channel_active[9] = 0;
    wait_sample(stop_block + 64 * 3);
    check_channel(9, 12'h704);
    setup_channel(9, SYSTEM_E1, 3, 0, 24'sd33333, 14'd77, 32'hA000_0000, next_block(256));
    synchronise(12'hF04);
    wait_sample(pin_sample + 128);
    check_channel(9, 12'h705);
    wait_sample(pin_sample + 64 * 8);
    check_channel(9, 12'h706);

    // Idle channel 31 starts 20 blocks ahead, then channel 9 starts over from its running state
    setup_read_back(31, 6, 24'sd1032, 14'd2500, 32'h3000_0000, next_block(64 * 20), 12'h710);
    setup_read_back(9, 3, -24'sd45000, 14'd4000, 32'hC000_0000, next_block(256), 12'h712);
    wait_sample(pin_sample + 128);
    check_channel(31, 12'h714);
    check_channel(9, 12'h715);

    loop_restart_after_wrap();

    write_reg(REG_TB_DIVIDER, QUICK_DIVIDER, 12'h707);
    epoch_batch(3);
    synchronise(12'hF05);
    expect_quiet("channel_reassign");
endtask

// SEVENTEENTH SET-UP
// Channel 33 tracks on short dumps with the PLL and FLL on and is then set up 16 more times, each
// set-up replaced by the next before its first epoch. The 17th has the generation of the first,
// and its first dump must still restart the loop from its own rate. From a restart one dump moves
// the rate by no more than the two PLL terms of a quarter-cycle phase error.
localparam logic [31:0] RESTART_GAINS = 32'h3000_0882;   // PLL and FLL on, shifts 2, 4 and 2
localparam int          RESTART_RATE = 300000;

task automatic loop_restart_after_wrap();
    packet_t packet;
    longint  start_sample;
    longint  dump_block;
    int      rate;
    int      bound;

    write_reg(REG_LOOP_GAINS_SHORT, RESTART_GAINS, 12'h720);
    setup_channel(33, SYSTEM_E1, 6, 4, 24'(RESTART_RATE), 14'd1000, 32'h8000_0000, next_block(256), 0);
    start_sample = transition_block(33, 8) + 128;
    for (int k = 2; k < 17; k++) begin
        setup_channel(33, SYSTEM_E1, 6, 40, 24'(RESTART_RATE), 14'd1000, 32'h8000_0000, start_sample, 0);
        start_sample += 128;
    end
    setup_channel(33, SYSTEM_E1, 6, 4, -24'(RESTART_RATE), 14'd1000, 32'h8000_0000, start_sample, 0);
    synchronise(12'hF06);

    dump_block = transition_block(33, 4);
    wait_sample(dump_block + 128);
    read_channel(33, 12'h721, packet);
    rate = int'(packet.word[1]);
    bound = (16384 >>> RESTART_GAINS[9:5]) + (16384 >>> RESTART_GAINS[4:0]) + 1;
    if (packet.word[4][3:0] != channel_generation[33]) begin
        fail($sformatf("channel 33 generation %0d after 17 set-ups", packet.word[4][3:0]));
    end
    if (rate < -RESTART_RATE - bound || rate > -RESTART_RATE + bound) begin
        fail($sformatf("17th set-up of channel 33 at rate %0d has rate %0d after its first dump", -RESTART_RATE,
                       rate));
    end

    send_bare(CMD_STOP, 8'd33, 12'h722);
    channel_active[33] = 0;
    write_reg(REG_LOOP_GAINS_SHORT, 32'd0, 12'h723);
    synchronise(12'hF07);
endtask

// ERRORS
task automatic run_errors();
    logic [31:0] payload [$];
    longint      start_sample;

    start(15.273, ref_period);
    synchronise(12'hF01);
    release_adc();
    wait_sample(256);

    // Bad type; the payload looks like commands and must be skipped
    payload = '{header(CMD_READ_CHANNEL, 8'd0, 8'd0, 12'h1FF), header(CMD_READ_COUNTERS, 8'd0, 8'd0, 12'h1FE)};
    send_packet(4'h0, 8'd0, 12'h101, payload);
    expect_error(ERR_BAD_TYPE, 12'h101);
    send_bare(4'hF, 8'h33, 12'h102);
    expect_error(ERR_BAD_TYPE, 12'h102);
    send_bare(4'h9, 8'h00, 12'h10E);
    expect_error(ERR_BAD_TYPE, 12'h10E);

    // Bad index, checked ahead of the length
    send_bare(CMD_READ_CHANNEL, 8'd48, 12'h103);
    expect_error(ERR_BAD_INDEX, 12'h103);
    write_reg(8'h06, 32'd1, 12'h104);
    expect_error(ERR_BAD_INDEX, 12'h104);
    payload = '{32'd0, 32'd1, 32'd2, 32'd3, 32'd4};
    send_packet(CMD_LOAD_CODE, 8'd4, 12'h105, payload);
    expect_error(ERR_BAD_INDEX, 12'h105);
    payload = '{32'd0, 32'd0, 32'd0, 32'd0};
    send_packet(CMD_SEARCH, 8'd1, 12'h106, payload);
    expect_error(ERR_BAD_INDEX, 12'h106);
    payload = '{32'd0};
    send_packet(CMD_READ_CHANNEL, 8'd50, 12'h107, payload);
    expect_error(ERR_BAD_INDEX, 12'h107);
    send_bare(CMD_READ_COUNTERS, 8'd1, 12'h10F);
    expect_error(ERR_BAD_INDEX, 12'h10F);

    // Bad length
    payload = '{header(CMD_READ_COUNTERS, 8'd0, 8'd0, 12'h1FD), 32'd0, 32'd0, 32'd0, 32'd0};
    send_packet(CMD_SETUP, 8'd0, 12'h108, payload);
    expect_error(ERR_BAD_LENGTH, 12'h108);
    payload = '{header(CMD_READ_COUNTERS, 8'd0, 8'd0, 12'h1FC)};
    send_packet(CMD_READ_CHANNEL, 8'd0, 12'h109, payload);
    expect_error(ERR_BAD_LENGTH, 12'h109);
    payload = '{32'd5, 32'd6};
    send_packet(CMD_WRITE_REG, REG_FE_THRESHOLD, 12'h10A, payload);
    expect_error(ERR_BAD_LENGTH, 12'h10A);
    load_code(3, 159, 2, 12'h10B);
    expect_error(ERR_BAD_LENGTH, 12'h10B);
    payload = '{32'd0, 32'd1, 32'd2, 32'd3, 32'd4, 32'd5};
    send_packet(CMD_LOAD_CODE, 8'd0, 12'h10C, payload);
    expect_error(ERR_BAD_LENGTH, 12'h10C);
    load_code(1, 0, 33, 12'h10D);
    expect_error(ERR_BAD_LENGTH, 12'h10D);
    check_channel(0, 12'h110);

    // Code in use by a channel
    load_code(0, 160, 32, 12'h111);
    start_sample = next_block(256);
    setup_channel(3, SYSTEM_E1, 5, 0, 24'sd40000, 14'd100, 32'h8000_0000, start_sample);
    load_code(0, 170, 1, 12'h112);
    expect_error(ERR_CODE_BUSY, 12'h112);
    load_code(0, 128, 1, 12'h113);
    load_code(3, 0, 1, 12'h114);

    // Late set-ups, behind and too far ahead
    send_setup(4, SYSTEM_E1, 4, 0, 24'sd0, 18'sd0, 14'd0, 32'd0, next_block(0) - 6400, 12'h120);
    expect_error(ERR_SETUP_LATE, 12'h120);
    send_setup(4, SYSTEM_E1, 4, 0, 24'sd0, 18'sd0, 14'd0, 32'd0, next_block(0) + (1 << 21) + 8192, 12'h121);
    expect_error(ERR_SETUP_LATE, 12'h121);
    check_channel(3, 12'h122);
    check_channel(4, 12'h123);

    // Search busy; the ring is far from full, so the first search keeps waiting
    send_search(SYSTEM_E1, 6, 32'd0, 0, 1, 12'h130);
    send_search(SYSTEM_E1, 7, 32'd0, 0, 1, 12'h131);
    expect_error(ERR_SEARCH_BUSY, 12'h131);
    load_code(0, 200, 1, 12'h132);
    expect_error(ERR_CODE_BUSY, 12'h132);
    send_bare(CMD_ABORT_SEARCH, 8'd0, 12'h133);
    send_search(SYSTEM_L1C, 0, 32'd0, 0, 1, 12'h134);
    load_code(3, 10, 1, 12'h135);
    expect_error(ERR_CODE_BUSY, 12'h135);
    send_bare(CMD_ABORT_SEARCH, 8'd0, 12'h136);
    load_code(0, 200, 1, 12'h137);
    send_bare(CMD_ABORT_SEARCH, 8'd0, 12'h138);
    synchronise(12'hF02);
    #5000.0;
    expect_quiet("errors before the stop");

    // Stop frees the code
    send_bare(CMD_STOP, 8'd3, 12'h140);
    channel_active[3] = 0;
    wait_sample(pin_sample + 3 * 64);
    load_code(0, 170, 1, 12'h141);
    check_channel(3, 12'h142);
    synchronise(12'hF03);
    expect_quiet("errors");
endtask

// BAD VALUES
// Channels 3 and 10 track E1 slots 5 and 22 through measurement epochs while set-ups and searches
// with system 3 or an E1 slot above 23, and a TB_DIVIDER of 1, are sent among their accepted
// neighbours. The divider goes to 2 only at the end, because the monitor cannot follow the epochs
// of a divider of 2 that are still on their way when a new divider is written.
localparam logic [1:0]  BAD_SYSTEM = 2'd3;
localparam logic [31:0] TRAFFIC_DIVIDER = 32'd2000;   // two blocks at the fast reference
localparam logic [31:0] SHORTEST_DIVIDER = 32'd2;

function automatic void drop_measurements();
    int ch;
    while (measurements.size() != 0) begin
        ch = int'(header_index(measurements[0].word[0]));
        if (ch < CHANNELS && !channel_active[ch]) begin
            fail($sformatf("MEASUREMENT from inactive channel %0d", ch));
        end
        void'(measurements.pop_front());
    end
endfunction

task automatic quiet_point(input logic [11:0] tag, input string where);
    synchronise(tag);
    drop_measurements();
    expect_quiet(where);
endtask

task automatic run_bad_values();
    logic [31:0] payload [$];
    longint      start_sample;
    int          epochs;
    int          batch;

    start(15.273, REF_FAST_PERIOD);
    write_reg(REG_TB_DIVIDER, TRAFFIC_DIVIDER, 12'h001);
    synchronise(12'hF01);
    release_adc();
    start_sample = next_block(256);
    setup_channel(3, SYSTEM_E1, 5, 0, 24'sd40000, 14'd100, 32'h8000_0000, start_sample);
    setup_channel(10, SYSTEM_E1, 22, 0, -24'sd90000, 14'd2000, 32'h4000_0000, start_sample + 128);
    synchronise(12'hF02);
    wait_sample(start_sample + 64 * 4);

    // Index and length are checked ahead of the value
    send_setup(48, BAD_SYSTEM, 0, 0, 24'sd0, 18'sd0, 14'd0, 32'd0, next_block(256), 12'h101);
    expect_error(ERR_BAD_INDEX, 12'h101);
    payload = '{setup_word1(BAD_SYSTEM, 3'd0, 5'd0, 12'd0), 32'd0, 32'd0, 32'd0, 32'(next_block(256))};
    send_packet(CMD_SETUP, 8'd3, 12'h102, payload);
    expect_error(ERR_BAD_LENGTH, 12'h102);
    payload = '{setup_word1(SYSTEM_E1, 3'd0, 5'd24, 12'd0), 32'd0, 32'd0, 32'd0};
    send_packet(CMD_SEARCH, 8'd1, 12'h103, payload);
    expect_error(ERR_BAD_INDEX, 12'h103);

    // Set-ups of tracking channel 3, each read back at once
    send_setup(3, BAD_SYSTEM, 0, 0, 24'sd77777, 18'sd50, 14'd1234, 32'd0, next_block(256), 12'h111);
    check_channel(3, 12'h112);
    expect_error(ERR_BAD_VALUE, 12'h111);
    send_setup(3, SYSTEM_E1, 24, 0, 24'sd77777, 18'sd50, 14'd1234, 32'd0, next_block(256), 12'h113);
    check_channel(3, 12'h114);
    expect_error(ERR_BAD_VALUE, 12'h113);
    send_setup(3, SYSTEM_E1, 31, 0, 24'sd77777, 18'sd50, 14'd1234, 32'd0, next_block(256), 12'h115);
    check_channel(3, 12'h116);
    expect_error(ERR_BAD_VALUE, 12'h115);

    // Late and far set-ups with a bad value report the value
    send_setup(4, BAD_SYSTEM, 0, 0, 24'sd0, 18'sd0, 14'd0, 32'd0, next_block(0) - 6400, 12'h117);
    expect_error(ERR_BAD_VALUE, 12'h117);
    send_setup(4, SYSTEM_E1, 24, 0, 24'sd0, 18'sd0, 14'd0, 32'd0, next_block(0) + (1 << 21) + 8192, 12'h118);
    expect_error(ERR_BAD_VALUE, 12'h118);

    // Idle channel 20; payload words shaped as headers go with the rejected command
    payload = '{setup_word1(BAD_SYSTEM, 3'd2, 5'd0, 12'd0), setup_word2(14'd3000, 14'd1),
                header(CMD_READ_COUNTERS, 8'd0, 8'd0, 12'h1F0), header(CMD_READ_COUNTERS, 8'd0, 8'd0, 12'h1F1),
                header(CMD_READ_COUNTERS, 8'd0, 8'd0, 12'h1F2), header(CMD_READ_COUNTERS, 8'd0, 8'd0, 12'h1F3)};
    send_packet(CMD_SETUP, 8'd20, 12'h119, payload);
    check_channel(20, 12'h11A);
    expect_error(ERR_BAD_VALUE, 12'h119);
    check_channel(4, 12'h11B);

    // Slot 5 is still in use by channel 3; slot 6 and the Legendre words are free
    load_code(0, 170, 1, 12'h121);
    expect_error(ERR_CODE_BUSY, 12'h121);
    load_code(0, 200, 1, 12'h122);
    load_code(3, 0, 1, 12'h123);
    quiet_point(12'hF03, "bad_values set-ups of a tracking channel");

    // Rejected searches start nothing, so the one behind them is taken
    send_search(SYSTEM_E1, 31, 32'd0, 0, 1, 12'h201);
    send_search(SYSTEM_E1, 24, 32'd0, 0, 1, 12'h202);
    send_search(BAD_SYSTEM, 0, 32'd0, 0, 1, 12'h203);
    send_search(SYSTEM_E1, 23, 32'd0, 0, 1, 12'h204);
    expect_error(ERR_BAD_VALUE, 12'h201);
    expect_error(ERR_BAD_VALUE, 12'h202);
    expect_error(ERR_BAD_VALUE, 12'h203);
    load_code(2, 230, 1, 12'h205);
    expect_error(ERR_CODE_BUSY, 12'h205);
    load_code(3, 0, 1, 12'h206);

    // The value comes ahead of search busy, and ahead of the wait for an aborted search
    send_search(BAD_SYSTEM, 0, 32'd0, 0, 1, 12'h207);
    expect_error(ERR_BAD_VALUE, 12'h207);
    send_search(SYSTEM_E1, 1, 32'd0, 0, 1, 12'h208);
    expect_error(ERR_SEARCH_BUSY, 12'h208);
    send_bare(CMD_ABORT_SEARCH, 8'd0, 12'h209);
    send_search(SYSTEM_E1, 24, 32'd0, 0, 1, 12'h20A);
    send_search(SYSTEM_B1C, 31, 32'd0, 0, 1, 12'h20B);
    expect_error(ERR_BAD_VALUE, 12'h20A);
    load_code(3, 0, 1, 12'h20C);
    expect_error(ERR_CODE_BUSY, 12'h20C);
    load_code(2, 230, 1, 12'h20D);
    send_bare(CMD_ABORT_SEARCH, 8'd0, 12'h20E);
    quiet_point(12'hF04, "bad_values searches");

    // Idle channels 21 and 22 take their accepted set-ups right behind the rejected ones
    start_sample = next_block(256);
    send_setup(21, SYSTEM_E1, 31, 0, 24'sd77777, 18'sd50, 14'd1234, 32'd0, start_sample, 12'h301);
    send_setup(21, SYSTEM_E1, 24, 0, 24'sd77777, 18'sd50, 14'd1234, 32'd0, start_sample, 12'h302);
    setup_channel(21, SYSTEM_E1, 23, 0, 24'sd123456, 14'd3000, 32'h2000_0000, start_sample);
    send_setup(22, BAD_SYSTEM, 0, 0, 24'sd77777, 18'sd50, 14'd1234, 32'd0, start_sample + 128, 12'h303);
    setup_channel(22, SYSTEM_B1C, 0, 0, -24'sd55555, 14'd9000, 32'h6000_0000, start_sample + 128);
    expect_error(ERR_BAD_VALUE, 12'h301);
    expect_error(ERR_BAD_VALUE, 12'h302);
    expect_error(ERR_BAD_VALUE, 12'h303);
    load_code(2, 230, 1, 12'h304);
    expect_error(ERR_CODE_BUSY, 12'h304);
    load_code(3, 100, 1, 12'h305);
    expect_error(ERR_CODE_BUSY, 12'h305);
    load_code(0, 170, 1, 12'h306);
    expect_error(ERR_CODE_BUSY, 12'h306);
    load_code(0, 200, 1, 12'h307);
    wait_sample(start_sample + 64 * 6);
    check_channel(3, 12'h310);
    check_channel(10, 12'h311);
    check_channel(20, 12'h312);
    check_channel(21, 12'h313);
    check_channel(22, 12'h314);
    quiet_point(12'hF05, "bad_values accepted set-ups");

    if (monitor.epoch_count < 8) begin
        fail($sformatf("only %0d epochs while the set-ups and searches were sent", monitor.epoch_count));
    end

    // A divider of 1 leaves the epochs at their interval, and 1 is a plain value elsewhere
    wait_epoch();
    payload = '{32'd1};
    send_packet(CMD_WRITE_REG, REG_TB_DIVIDER, 12'h401, payload);
    write_reg(REG_ACQ_THRESHOLD, 32'd1, 12'h402);
    expect_error(ERR_BAD_VALUE, 12'h401);
    join_stall_channels();
    epochs = monitor.epoch_count;
    repeat (3 * TRAFFIC_DIVIDER) @(posedge ref_clk);
    if (monitor.epoch_count - epochs != 3) begin
        fail($sformatf("%0d epochs in three intervals after a rejected divider", monitor.epoch_count - epochs));
    end

    // A divider of 2 brings a measurement batch in every block
    synchronise(12'h406);
    write_reg(REG_TB_DIVIDER, SHORTEST_DIVIDER, 12'h403);
    drop_measurements();
    epochs = monitor.epoch_count;
    repeat (1000) @(posedge ref_clk);
    if (monitor.epoch_count - epochs < 400) begin
        fail($sformatf("%0d epochs in 1000 ref cycles at a divider of 2", monitor.epoch_count - epochs));
    end
    wait_sample(pin_sample + 64 * 6);
    batch = measurements.size();
    if (batch < 4 * 4) begin
        fail($sformatf("%0d MEASUREMENT reports in six blocks at a divider of 2", batch));
    end
    check_channel(3, 12'h404);
    check_channel(21, 12'h405);
    measurement_stalls();
    quiet_point(12'hF06, "bad_values");
endtask

// MEASUREMENTS ACROSS STALLS
// Six more channels join, and with every block a measurement block the report stream is held
// for one to five blocks at a time. Every record must come at most once, in block and channel
// order, and the records that never came must be the ones counted as lost.
localparam int STALLS = 3;
localparam int STALL_BLOCKS [STALLS] = '{1, 3, 5};
localparam int FREE_BLOCKS [STALLS] = '{1, 2, 3};
localparam int JOINING = 6;
localparam int JOINING_CHANNELS [JOINING] = '{0, 15, 33, 40, 45, 47};

// Set-ups two blocks apart, so that each is taken before the next is due
task automatic join_stall_channels();
    longint start_sample;
    start_sample = next_block(256);
    for (int i = 0; i < JOINING; i++) begin
        setup_channel(JOINING_CHANNELS[i], SYSTEM_E1, 8 + i, 0, 24'(60000 - 23000 * i), 14'(97 + 701 * i),
                      32'h2000_0000 * i, start_sample + 128 * i);
    end
endtask

task automatic measurement_stalls();
    packet_t     packet;
    longint      first_block;
    longint      block;
    longint      newest;
    longint      previous_block;
    int          previous_ch;
    int          ch;
    int          sent [longint];
    bit          seen [longint];
    int          faults;
    int          expected;
    longint      lost;
    int          status_reports;
    logic [31:0] detail;
    logic [31:0] cycles;
    logic [31:0] busy;
    logic [31:0] overrun_before;
    logic [31:0] overrun_after;

    read_counters(12'h407, cycles, busy, overrun_before);
    drop_measurements();
    first_block = next_block(128);

    // Each stall ends at another point of its block
    wait_sample(first_block + 64 * 2);
    for (int i = 0; i < STALLS; i++) begin
        fabric.hold_ready_low = 1;
        wait_sample(pin_sample + 64 * STALL_BLOCKS[i] + 13 * i);
        fabric.hold_ready_low = 0;
        wait_sample(pin_sample + 64 * FREE_BLOCKS[i]);
    end
    read_counters(12'h408, cycles, busy, overrun_after);

    // Order and repeats
    faults = 0;
    newest = -1;
    previous_block = -1;
    previous_ch = -1;
    while (measurements.size() != 0) begin
        packet = measurements.pop_front();
        ch = int'(header_index(packet.word[0]));
        block = longint'(packet.word[3]);
        if (block < previous_block || (block == previous_block && ch <= previous_ch)) begin
            faults++;
            if (faults <= 4) begin
                fail($sformatf("MEASUREMENT of channel %0d block %0d after channel %0d block %0d", ch,
                               block, previous_ch, previous_block));
            end
        end
        if (seen.exists(64 * block + ch)) begin
            faults++;
            if (faults <= 4) begin
                fail($sformatf("record of channel %0d block %0d sent twice", ch, block));
            end
        end
        seen[64 * block + ch] = 1;
        if (block >= first_block) begin
            sent[block] = sent.exists(block) ? sent[block] + 1 : 1;
        end
        newest = (block > newest) ? block : newest;
        previous_block = block;
        previous_ch = ch;
    end
    if (faults > 4) begin
        fail($sformatf("%0d MEASUREMENT reports out of order or repeated across the stalls", faults));
    end

    // Losses; the newest block may still be in the drain
    lost = 0;
    for (block = first_block; block < newest; block += 64) begin
        expected = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            if (channel_active[c] && channel_start[c] <= block) begin
                expected++;
            end
        end
        lost += expected - (sent.exists(block) ? sent[block] : 0);
    end
    if (lost == 0) begin
        fail("no measurement record lost across the stalls");
    end
    if (longint'(overrun_after - overrun_before) != lost) begin
        fail($sformatf("COUNTERS word 3 rose by %0d across the stalls, %0d records were not sent",
                       overrun_after - overrun_before, lost));
    end

    // The latest overrun status gives the count
    status_reports = 0;
    for (int i = pending.size() - 1; i >= 0; i--) begin
        if (header_type(pending[i].word[0]) == REP_STATUS && header_index(pending[i].word[0]) == STATUS_OVERRUN) begin
            if (status_reports == 0) begin
                detail = pending[i].word[1];
            end
            status_reports++;
            pending.delete(i);
        end
    end
    if (status_reports == 0) begin
        fail("no measurement overrun status across the stalls");
    end else if (longint'(detail) != longint'(overrun_before) + lost) begin
        fail($sformatf("measurement overrun status detail %0d, %0d records lost in all", detail,
                       longint'(overrun_before) + lost));
    end
endtask

// PULL-IN ON SHORT DUMPS
// Channel 0 starts off in frequency on 64-chip dumps. Channel 1 is set up at input shift 0 once
// the samples turn full scale, so its correlators saturate in every dump. Each channel is read
// after each of its dumps and must follow the rates of the model exactly.
localparam realtime REF_TENFOLD_PERIOD = 3.8461;
localparam logic [31:0] SHORT_DIVIDER = 32'd50000;

task automatic run_track_pull_in();
    longint late_start;
    int     count;

    if (!read_case("track_pull_in")) begin
        return;
    end
    start(15.273, REF_TENFOLD_PERIOD);
    write_case_registers();
    load_case_codes();
    write_reg(REG_TB_DIVIDER, SHORT_DIVIDER, 12'h001);
    synchronise(12'hF01);
    release_adc();
    follow_case(case_samples);
    send_case_setup(0);

    // The second set-up holds the command stream until it applies, so it is sent just before
    late_start = channel_start[int'(case_setups[7])];
    for (int i = 0; i < case_dump_blocks.size(); i++) begin
        if (late_start > 0 && 64 * longint'(case_dump_blocks[i]) > late_start) begin
            wait_sample(late_start - 512);
            send_case_setup(1);
            late_start = 0;
        end
        wait_sample(64 * longint'(case_dump_blocks[i] + 1) + 320);
        check_channel(case_dump_channels[i], 12'(12'h100 + i));
    end

    for (int epoch = 0; epoch < monitor.epoch_count; epoch++) begin
        count = (monitor.epoch_samples[epoch] > channel_start[int'(case_setups[7])]) ? 2 : 1;
        epoch_batch_of(epoch, count);
    end
    if (monitor.epoch_count < 2) begin
        fail("fewer than two epochs within the samples of the case");
    end
    synchronise(12'hF02);
    expect_quiet("track_pull_in");
endtask
