// Tracking engine with 48 channels time-shared in 16-cycle slots over 64-sample blocks.
module tracking (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [3:0]   slot_cycle,

    input  logic         sample_valid,
    input  logic [7:0]   sample_data,
    input  logic [31:0]  sample_count,

    input  logic         setup_valid,
    input  logic [5:0]   setup_ch,
    input  logic [1:0]   setup_system,
    input  logic [4:0]   setup_e1_slot,
    input  logic [13:0]  setup_weil_w,
    input  logic [13:0]  setup_point_p,
    input  logic [11:0]  setup_dump_chips,
    input  logic [2:0]   setup_shift,
    input  logic [23:0]  setup_carrier_rate,
    input  logic [17:0]  setup_code_rate,
    input  logic [13:0]  setup_chip,
    input  logic [31:0]  setup_fraction,
    input  logic [31:0]  setup_sample,
    output logic         setup_done,
    output logic         setup_late,

    input  logic         stop_valid,
    input  logic [5:0]   stop_ch,
    output logic         stop_done,

    input  logic         status_valid,
    input  logic [5:0]   status_ch,
    output logic         status_done,
    output logic [23:0]  status_carrier_rate,
    output logic [17:0]  status_code_rate,
    output logic [13:0]  status_chip,
    output logic [31:0]  status_fraction,
    output logic         status_active,
    output logic [3:0]   status_generation,

    output logic         trk_code_req,
    output logic [9:0]   trk_code_addr,
    input  logic [127:0] trk_code_rdata,
    input  logic         trk_code_rvalid,

    output logic         mwr_req,
    output logic [9:0]   mwr_addr,
    output logic [127:0] mwr_wdata,

    input  logic         meas_epoch,
    output logic         meas_block_done,
    output logic [47:0]  meas_active_mask,

    output logic         dump_valid,
    output logic [5:0]   dump_ch,
    output logic [3:0]   dump_generation,
    output logic         dump_short,
    output logic [1:0]   dump_system,
    output logic [179:0] dump_corr,
    output logic [23:0]  dump_carrier_rate,
    output logic [17:0]  dump_code_rate,

    input  logic         rate_valid,
    input  logic [5:0]   rate_ch,
    input  logic [3:0]   rate_generation,
    input  logic [23:0]  rate_carrier,
    input  logic [17:0]  rate_code,

    output logic [23:0]  trk_e1_slots_used,
    output logic         trk_weil_used,
    output logic         track_busy,
    output logic         track_overrun
);

    // Channel state words, two per channel in each register file:
    //   file A: W0 at {0, ch}, W2 at {1, ch}, W4 of channels 0..31 at {ch[4], 11, ch[3:0]}
    //   file B: W1 at {0, ch}, W3 at {1, ch}, W4 of channels 32..47 at {0, 11, ch[3:0]}
    // Channel numbers stop at 47, so addresses with 11 in bits 5:4 are free for W4.
    //
    // Slot cycles, for the lead (W1 read), fetch, process and write-back slots of four channels:
    //   cycle 1: A reads W0 (fetch), B reads W3 (process)
    //   cycle 2: A reads W2 (process)
    //   cycle 3: W4 read (fetch)
    //   cycle 4: rate writes to W0 and W1
    //   cycle 5: status reads W0 and W1
    //   cycle 6: B reads W1 (lead), write-back of W0 and W1
    //   cycle 7: write-back of W2 and W3
    //   cycle 8: write-back of W4
    //   cycle 9: set-up values to W0 and W1 (lead)
    // No channel is between its W1 read and its W0 read in cycle 4, so a rate write never
    // splits the words of a channel being fetched.

    localparam logic [5:0]  LAST_CHANNEL = 6'd47;
    localparam logic [13:0] E1_LENGTH = 14'd4092;
    localparam logic [13:0] WEIL_LENGTH = 14'd10230;

    // SLOT DECODE
    // Local copies of slot_cycle, so the global counter drives only these flops and the wide
    // enables below start from a flop of their own. Both are reset like the slot timer.
    logic [3:0]  cycle;         // equal to slot_cycle
    // Some cycles have no use here, and synthesis removes their flops.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] at_cycle;      // one-hot slot_cycle
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0]  cycle_next;
    logic        slot_last;

    assign cycle_next = slot_cycle + 4'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            cycle <= 4'd0;
            at_cycle <= 16'd1;
        end else begin
            cycle <= cycle_next;
            for (int k = 0; k < 16; k++) begin
                at_cycle[k] <= (cycle_next == 4'(k));
            end
        end
    end

    assign slot_last = at_cycle[15];

    // CLOCK GATES
    // Registers that load in a single slot cycle are clocked through a gate enabled by a
    // registered strobe, so they need no hold select.
    localparam int GATES = 12;

    logic             lead_load;    // lead slot valid, in cycle 6
    logic [GATES-1:0] gate_enable;
    logic [GATES-1:0] gate_clk;
    logic             slot_clk;
    logic             lead_clk;
    logic             rate_clk;
    logic             cycle0_clk;
    logic             cycle1_clk;
    logic             cycle2_clk;
    logic             cycle3_clk;
    logic             cycle4_clk;
    logic             cycle5_clk;
    logic             cycle6_clk;
    logic             cycle7_clk;
    logic             cycle10_clk;

    assign gate_enable = {at_cycle[10], at_cycle[7], at_cycle[6], at_cycle[5], at_cycle[4], at_cycle[3],
                          at_cycle[2], at_cycle[1], at_cycle[0], rate_valid, lead_load, slot_last};

    for (genvar g = 0; g < GATES; g++) begin : g_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (gate_enable[g]),
            .test_enable (scan_en),
            .gated_clk   (gate_clk[g])
        );
    end

    assign {cycle10_clk, cycle7_clk, cycle6_clk, cycle5_clk, cycle4_clk, cycle3_clk, cycle2_clk, cycle1_clk,
            cycle0_clk, rate_clk, lead_clk, slot_clk} = gate_clk;

    // SAMPLE BUFFER
    logic        buffer_ready;
    logic        buffer_ready_index;
    logic [25:0] buffer_ready_block;
    logic        round_take;
    logic        round_release;
    logic [31:0] buffer_samples;

    logic        lead_valid;
    logic [5:0]  lead_ch;
    logic        lead_buffer;
    logic [25:0] lead_block;
    logic        lead_measure;
    logic        fetch_valid;
    logic [5:0]  fetch_ch;
    logic        fetch_buffer;
    logic [25:0] fetch_block;
    logic        fetch_measure;
    logic        proc_valid;
    logic [5:0]  proc_ch;
    logic        proc_buffer;
    logic [25:0] proc_block;
    logic        proc_measure;
    logic        wb_valid;
    logic [5:0]  wb_ch;

    assign round_take = slot_last && buffer_ready && (!lead_valid || lead_ch == LAST_CHANNEL);
    assign round_release = slot_last && proc_valid && (proc_ch == LAST_CHANNEL);

    track_sample_buffer u_buffer (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .sample_valid   (sample_valid),
        .sample_data    (sample_data),
        .sample_count   (sample_count),
        .take           (round_take),
        .ready          (buffer_ready),
        .ready_buffer   (buffer_ready_index),
        .ready_block    (buffer_ready_block),
        .release_valid  (round_release),
        .release_buffer (proc_buffer),
        .read_buffer    (proc_buffer),
        .read_group     (cycle),
        .read_data      (buffer_samples),
        .overrun        (track_overrun)
    );

    // SLOT SEQUENCE
    logic measure_pending;

    always_ff @(posedge clk) begin
        if (rst) begin
            lead_valid <= 1'b0;
            fetch_valid <= 1'b0;
            proc_valid <= 1'b0;
            wb_valid <= 1'b0;
            measure_pending <= 1'b0;
        end else begin
            // An epoch in the cycle of the take goes with the block taken, so the clear wins.
            if (round_take) begin
                measure_pending <= 1'b0;
            end else if (meas_epoch) begin
                measure_pending <= 1'b1;
            end
            if (slot_last) begin
                wb_valid <= proc_valid;
                proc_valid <= fetch_valid;
                fetch_valid <= lead_valid;
                if (round_take) begin
                    lead_valid <= 1'b1;
                end else if (lead_ch == LAST_CHANNEL) begin
                    lead_valid <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge slot_clk) begin
        wb_ch <= proc_ch;
        proc_ch <= fetch_ch;
        proc_buffer <= fetch_buffer;
        proc_block <= fetch_block;
        proc_measure <= fetch_measure;
        fetch_ch <= lead_ch;
        fetch_buffer <= lead_buffer;
        fetch_block <= lead_block;
        fetch_measure <= lead_measure;
        if (round_take) begin
            lead_ch <= 6'd0;
            lead_buffer <= buffer_ready_index;
            lead_block <= buffer_ready_block;
            lead_measure <= measure_pending || meas_epoch;
        end else begin
            lead_ch <= lead_ch + 6'd1;
        end
    end

    assign track_busy = proc_valid;

    // SET-UP AND STOP REQUESTS
    logic [31:0] last_sample;
    logic        setup_accepted;
    logic [25:0] setup_block;
    logic        setup_guard;
    logic [31:0] setup_ahead;
    logic        setup_hit;
    logic        stop_seen;
    logic        stop_armed;
    logic        stop_guard;
    logic        stop_hit;
    logic        setup_block_reached;
    logic        setup_match;
    logic        stop_match;
    logic        setup_soon;
    logic        stop_soon;
    logic        setup_now;
    logic        stop_now;

    // S + ~last equals S - (last + 1), the distance from the next sample, without an incrementer.
    always_ff @(posedge clk) begin
        if (rst) begin
            last_sample <= 32'hFFFF_FFFF;
        end else if (sample_valid) begin
            last_sample <= sample_count;
        end
    end

    assign setup_ahead = setup_sample + ~last_sample;
    assign setup_block_reached = ($signed(lead_block - setup_block) >= 26'sd0);

    // Set-up and stop are decided from the state of cycle 4 and applied in cycle 6. Nothing they
    // depend on changes in between, because a set-up accepted in a round is never due in it.
    always_ff @(posedge clk) begin
        if (rst) begin
            setup_match <= 1'b0;
            stop_match <= 1'b0;
            setup_now <= 1'b0;
            stop_now <= 1'b0;
        end else begin
            setup_match <= lead_valid && setup_accepted && (setup_ch == lead_ch) && setup_block_reached;
            stop_match <= lead_valid && stop_armed && (stop_ch == lead_ch);
            setup_now <= setup_soon;
            stop_now <= stop_soon;
        end
    end

    assign setup_soon = at_cycle[5] && setup_match;
    assign stop_soon = at_cycle[5] && stop_match;
    assign setup_hit = setup_now;
    assign stop_hit = stop_now && !setup_now;

    // The lead slot is valid for a whole slot, so its apply strobe is registered in cycle 5
    always_ff @(posedge clk) begin
        if (rst) begin
            lead_load <= 1'b0;
        end else begin
            lead_load <= lead_valid && at_cycle[5];
        end
    end

    // A set-up is late once sample S has arrived, because its block may then be running.
    always_ff @(posedge clk) begin
        setup_done <= 1'b0;
        setup_late <= 1'b0;
        setup_guard <= 1'b0;
        if (rst) begin
            setup_accepted <= 1'b0;
        end else if (setup_hit) begin
            setup_accepted <= 1'b0;
            setup_done <= 1'b1;
            setup_guard <= 1'b1;
        end else if (setup_valid && !setup_accepted && !setup_guard && !setup_done && !setup_late) begin
            if (setup_ahead[31] || setup_ahead > 32'h0020_0000) begin
                setup_late <= 1'b1;
                setup_guard <= 1'b1;
            end else begin
                setup_accepted <= 1'b1;
            end
        end
    end

    // The block is read only while a set-up is accepted, so it follows the request until then.
    always_ff @(posedge clk) begin
        if (!setup_accepted) begin
            setup_block <= setup_sample[31:6];
        end
    end

    always_ff @(posedge clk) begin
        stop_done <= 1'b0;
        stop_guard <= 1'b0;
        if (rst) begin
            stop_seen <= 1'b0;
            stop_armed <= 1'b0;
        end else if (stop_hit) begin
            stop_armed <= 1'b0;
            stop_done <= 1'b1;
            stop_guard <= 1'b1;
        end else begin
            if (stop_valid && !stop_seen && !stop_armed && !stop_guard && !stop_done) begin
                stop_seen <= 1'b1;
            end
            if (round_take && stop_seen) begin
                stop_seen <= 1'b0;
                stop_armed <= 1'b1;
            end
        end
    end

    // CONFIGURATION
    logic        config_active;
    logic [3:0]  config_generation;
    logic [1:0]  config_system;
    logic [4:0]  config_e1_slot;
    logic [13:0] config_weil_w;
    logic [13:0] config_point_p;
    logic [11:0] config_dump_chips;
    logic [2:0]  config_shift;
    logic        rate_active;
    logic [3:0]  rate_channel_generation;
    logic        status_config_active;
    logic [3:0]  status_config_generation;
    logic [5:0]  rate_pending_ch;

    track_config u_config (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .setup_soon        (setup_soon),
        .stop_soon         (stop_soon),
        .setup_system      (setup_system),
        .setup_e1_slot     (setup_e1_slot),
        .setup_weil_w      (setup_weil_w),
        .setup_point_p     (setup_point_p),
        .setup_dump_chips  (setup_dump_chips),
        .setup_shift       (setup_shift),
        .lead_ch           (lead_ch),
        .lead_active       (config_active),
        .lead_generation   (config_generation),
        .lead_system       (config_system),
        .lead_e1_slot      (config_e1_slot),
        .lead_weil_w       (config_weil_w),
        .lead_point_p      (config_point_p),
        .lead_dump_chips   (config_dump_chips),
        .lead_shift        (config_shift),
        .rate_ch           (rate_pending_ch),
        .rate_active       (rate_active),
        .rate_generation   (rate_channel_generation),
        .status_ch         (status_ch),
        .status_active     (status_config_active),
        .status_generation (status_config_generation),
        .trk_e1_slots_used (trk_e1_slots_used),
        .trk_weil_used     (trk_weil_used)
    );

    // LEAD SLOT
    logic        lead_active;
    logic [3:0]  lead_generation;
    logic [1:0]  lead_system;
    logic [4:0]  lead_e1_slot;
    logic [13:0] lead_weil_w;
    logic [13:0] lead_point_p;
    logic [11:0] lead_dump_chips;
    logic [2:0]  lead_shift;
    logic        lead_setup;
    logic [23:0] lead_setup_carrier_rate;
    logic [17:0] lead_setup_code_rate;
    logic [13:0] lead_setup_chip;
    logic [31:0] lead_setup_fraction;
    logic [63:0] lead_w1;

    always_ff @(posedge lead_clk) begin
        lead_setup <= setup_hit;
        lead_setup_carrier_rate <= setup_carrier_rate;
        lead_setup_code_rate <= setup_code_rate;
        lead_setup_chip <= setup_chip;
        lead_setup_fraction <= setup_fraction;
        if (setup_hit) begin
            lead_active <= 1'b1;
            lead_generation <= config_generation + 4'd1;
            lead_system <= setup_system;
            lead_e1_slot <= setup_e1_slot;
            lead_weil_w <= setup_weil_w;
            lead_point_p <= setup_point_p;
            lead_dump_chips <= setup_dump_chips;
            lead_shift <= setup_shift;
        end else begin
            lead_active <= config_active && !stop_hit;
            lead_generation <= config_generation;
            lead_system <= config_system;
            lead_e1_slot <= config_e1_slot;
            lead_weil_w <= config_weil_w;
            lead_point_p <= config_point_p;
            lead_dump_chips <= config_dump_chips;
            lead_shift <= config_shift;
        end
    end

    // Set-up values replace the stored position from here on.
    logic [31:0] lead_fraction;
    logic [13:0] lead_chip;
    logic [17:0] lead_code_rate;

    assign lead_fraction = lead_setup ? lead_setup_fraction : lead_w1[31:0];
    assign lead_chip = lead_setup ? lead_setup_chip : lead_w1[45:32];
    assign lead_code_rate = lead_setup ? lead_setup_code_rate : lead_w1[63:46];

    // CODE WINDOW
    logic [2:0] code_window;

    track_code_window u_code_window (
        .clk             (clk),
        .rst             (rst),
        .slot_cycle      (cycle),
        .lead_fetch      (lead_valid && lead_active),
        .lead_chip       (lead_chip),
        .lead_half       (lead_fraction[31]),
        .lead_system     (lead_system),
        .lead_e1_slot    (lead_e1_slot),
        .lead_weil_w     (lead_weil_w),
        .lead_point_p    (lead_point_p),
        .trk_code_req    (trk_code_req),
        .trk_code_addr   (trk_code_addr),
        .trk_code_rdata  (trk_code_rdata),
        .trk_code_rvalid (trk_code_rvalid),
        .window          (code_window)
    );

    // FETCH SLOT
    logic        fetch_active;
    logic [3:0]  fetch_generation;
    logic [1:0]  fetch_system;
    logic [11:0] fetch_dump_chips;
    logic [2:0]  fetch_shift;
    logic        fetch_setup;
    logic [23:0] fetch_setup_carrier_rate;
    logic [31:0] fetch_fraction;
    logic [13:0] fetch_chip;
    logic [17:0] fetch_code_rate;
    logic [63:0] fetch_w0;
    logic [63:0] fetch_w4_a;
    logic [63:0] fetch_w4_b;
    logic [63:0] fetch_w4;

    always_ff @(posedge slot_clk) begin
        fetch_active <= lead_active;
        fetch_generation <= lead_generation;
        fetch_system <= lead_system;
        fetch_dump_chips <= lead_dump_chips;
        fetch_shift <= lead_shift;
        fetch_setup <= lead_setup;
        fetch_setup_carrier_rate <= lead_setup_carrier_rate;
        fetch_fraction <= lead_fraction;
        fetch_chip <= lead_chip;
        fetch_code_rate <= lead_code_rate;
    end

    // Oscillator steps for one, three and four samples
    logic [31:0] fetch_phase;
    logic [7:0]  fetch_cycles;
    logic [23:0] fetch_carrier_rate;
    logic [31:0] fetch_rate_1;
    logic [31:0] fetch_rate_3;
    logic [31:0] fetch_code_rate_1;
    logic [31:0] fetch_code_rate_3;
    logic [11:0] fetch_counter;
    logic [51:0] fetch_high_correlators;
    logic [1:0]  fetch_epoch_step;
    logic [13:0] fetch_length;
    logic        fetch_epoch_next;
    logic        fetch_epoch_after;

    assign fetch_rate_1 = {{8{fetch_carrier_rate[23]}}, fetch_carrier_rate};
    assign fetch_w4 = fetch_ch[5] ? fetch_w4_b : fetch_w4_a;
    assign fetch_length = (fetch_system == 2'd0) ? E1_LENGTH : WEIL_LENGTH;

    always_ff @(posedge cycle0_clk) begin
        fetch_code_rate_1 <= 32'h0400_0000 + {{14{fetch_code_rate[17]}}, fetch_code_rate};
    end

    always_ff @(posedge cycle1_clk) begin
        fetch_code_rate_3 <= fetch_code_rate_1 + {fetch_code_rate_1[30:0], 1'b0};
    end

    always_ff @(posedge cycle3_clk) begin
        fetch_phase <= fetch_setup ? 32'd0 : fetch_w0[31:0];
        fetch_cycles <= fetch_setup ? 8'd0 : fetch_w0[63:56];
        fetch_carrier_rate <= fetch_setup ? fetch_setup_carrier_rate : fetch_w0[55:32];
    end

    always_ff @(posedge cycle4_clk) begin
        fetch_rate_3 <= fetch_rate_1 + {fetch_rate_1[30:0], 1'b0};
    end

    always_ff @(posedge cycle5_clk) begin
        fetch_counter <= fetch_setup ? 12'd0 : fetch_w4[63:52];
        fetch_high_correlators <= fetch_setup ? 52'd0 : fetch_w4[51:0];
    end

    always_ff @(posedge cycle6_clk) begin
        fetch_epoch_next <= ((fetch_dump_chips != 12'd0) && ({1'b0, fetch_counter} + 13'd1 == {1'b0, fetch_dump_chips}))
                         || (fetch_chip == fetch_length - 14'd1);
        fetch_epoch_after <= ((fetch_dump_chips != 12'd0) && ({1'b0, fetch_counter} + 13'd2 == {1'b0, fetch_dump_chips}))
                          || (fetch_chip == fetch_length - 14'd2);
    end

    assign fetch_epoch_step = fetch_epoch_next ? 2'd1 : (fetch_epoch_after ? 2'd2 : 2'd3);

    // PROCESS SLOT
    logic        proc_active;
    logic [3:0]  proc_generation;
    logic [1:0]  proc_system;
    logic [11:0] proc_dump_chips;
    logic [2:0]  proc_shift;
    logic        proc_setup;
    logic [31:0] proc_phase;
    logic [7:0]  proc_cycles;
    logic [23:0] proc_carrier_rate;
    logic [31:0] proc_fraction;
    logic [13:0] proc_chip;
    logic [17:0] proc_code_rate;
    logic [31:0] proc_rate_1;
    logic [31:0] proc_rate_3;
    logic [31:0] proc_code_rate_1;
    logic [31:0] proc_code_rate_3;
    logic [11:0] proc_counter;
    logic [51:0] proc_high_correlators;
    logic [1:0]  proc_epoch_step;
    logic [2:0]  proc_window;
    logic [63:0] proc_w2;
    logic [63:0] proc_w3;

    always_ff @(posedge slot_clk) begin
        proc_active <= fetch_active;
        proc_generation <= fetch_generation;
        proc_system <= fetch_system;
        proc_dump_chips <= fetch_dump_chips;
        proc_shift <= fetch_shift;
        proc_setup <= fetch_setup;
        proc_phase <= fetch_phase;
        proc_cycles <= fetch_cycles;
        proc_carrier_rate <= fetch_carrier_rate;
        proc_fraction <= fetch_fraction;
        proc_chip <= fetch_chip;
        proc_code_rate <= fetch_code_rate;
        proc_rate_1 <= fetch_rate_1;
        proc_rate_3 <= fetch_rate_3;
        proc_code_rate_1 <= fetch_code_rate_1;
        proc_code_rate_3 <= fetch_code_rate_3;
        proc_counter <= fetch_counter;
        proc_high_correlators <= fetch_high_correlators;
        proc_epoch_step <= fetch_epoch_step;
        proc_window <= code_window;
    end

    // DATAPATH
    logic [31:0]  end_phase;
    logic [31:0]  end_fraction;
    logic [1:0]   end_step;
    logic [179:0] final_correlators;
    logic [179:0] dump_correlators;

    track_datapath u_datapath (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .slot_cycle        (cycle),
        .load_enable       (fetch_valid),
        .start_phase       (fetch_phase),
        .start_fraction    (fetch_fraction),
        .processing        (proc_valid),
        .rate_1            (proc_rate_1),
        .rate_3            (proc_rate_3),
        .code_rate_1       (proc_code_rate_1),
        .code_rate_3       (proc_code_rate_3),
        .window            (proc_window),
        .window_late       (proc_fraction[31]),
        .epoch_step        (proc_epoch_step),
        .shift             (proc_shift),
        .start_correlators ({proc_high_correlators, proc_w3, proc_w2}),
        .samples           (buffer_samples),
        .end_phase         (end_phase),
        .end_fraction      (end_fraction),
        .end_step          (end_step),
        .final_correlators (final_correlators),
        .dump_correlators  (dump_correlators)
    );

    // WRITE-BACK SLOT
    logic        wb_active;
    logic [3:0]  wb_generation;
    logic [1:0]  wb_system;
    logic        wb_short;
    logic        wb_setup;
    logic [31:0] wb_phase;
    logic [7:0]  wb_cycles;
    logic [23:0] wb_carrier_rate;
    logic [13:0] wb_chip;
    logic [17:0] wb_code_rate;
    logic [11:0] wb_counter;
    logic [1:0]  wb_epoch_step;
    logic        wb_epoch;
    logic [13:0] wb_length;
    logic [14:0] wb_chip_sum;
    logic [13:0] wb_end_chip;
    logic [7:0]  wb_end_cycles;
    logic [11:0] wb_end_counter;

    always_ff @(posedge slot_clk) begin
        wb_active <= proc_active;
        wb_generation <= proc_generation;
        wb_system <= proc_system;
        wb_short <= (proc_dump_chips != 12'd0);
        wb_setup <= proc_setup;
        wb_phase <= proc_phase;
        wb_cycles <= proc_cycles;
        wb_carrier_rate <= proc_carrier_rate;
        wb_chip <= proc_chip;
        wb_code_rate <= proc_code_rate;
        wb_counter <= proc_counter;
        wb_epoch_step <= proc_epoch_step;
    end

    assign wb_epoch = (end_step >= wb_epoch_step);
    assign wb_length = (wb_system == 2'd0) ? E1_LENGTH : WEIL_LENGTH;

    // The carrier phase moves less than a quarter cycle per block, so one compare gives the wrap.
    always_ff @(posedge cycle0_clk) begin
        wb_chip_sum <= {1'b0, wb_chip} + {13'd0, end_step};
        if (wb_carrier_rate[23]) begin
            wb_end_cycles <= wb_cycles - {7'd0, (end_phase > wb_phase)};
        end else begin
            wb_end_cycles <= wb_cycles + {7'd0, (end_phase < wb_phase)};
        end
        if (wb_epoch) begin
            wb_end_counter <= {10'd0, end_step - wb_epoch_step};
        end else begin
            wb_end_counter <= wb_counter + {10'd0, end_step};
        end
    end

    always_ff @(posedge cycle1_clk) begin
        wb_end_chip <= (wb_chip_sum >= {1'b0, wb_length}) ? 14'(wb_chip_sum - {1'b0, wb_length}) : wb_chip_sum[13:0];
    end

    // DUMP
    always_ff @(posedge clk) begin
        if (rst) begin
            dump_valid <= 1'b0;
        end else begin
            dump_valid <= at_cycle[4] && wb_valid && wb_active && wb_epoch;
        end
    end

    assign dump_ch = wb_ch;
    assign dump_generation = wb_generation;
    assign dump_short = wb_short;
    assign dump_system = wb_system;
    assign dump_corr = dump_correlators;
    assign dump_carrier_rate = wb_carrier_rate;
    assign dump_code_rate = wb_code_rate;

    // RATE UPDATES
    logic        rate_pending;
    logic [3:0]  rate_pending_generation;
    logic [23:0] rate_pending_carrier;
    logic [17:0] rate_pending_code;
    logic        rate_write;

    assign rate_write = rate_pending && at_cycle[3] && rate_active
                     && (rate_channel_generation == rate_pending_generation);

    always_ff @(posedge clk) begin
        if (rst) begin
            rate_pending <= 1'b0;
        end else if (rate_valid) begin
            rate_pending <= 1'b1;
        end else if (at_cycle[3]) begin
            rate_pending <= 1'b0;
        end
    end

    always_ff @(posedge rate_clk) begin
        rate_pending_ch <= rate_ch;
        rate_pending_generation <= rate_generation;
        rate_pending_carrier <= rate_carrier;
        rate_pending_code <= rate_code;
    end

    // STATE REGISTER FILES
    logic        file_a_read;
    logic [6:0]  file_a_read_address;
    logic [63:0] file_a_read_data;
    logic        file_a_write;
    logic [6:0]  file_a_write_address;
    logic [63:0] file_a_write_data;
    logic [63:0] file_a_write_mask;
    logic        file_b_read;
    logic [6:0]  file_b_read_address;
    logic [63:0] file_b_read_data;
    logic        file_b_write;
    logic [6:0]  file_b_write_address;
    logic [63:0] file_b_write_data;
    logic [63:0] file_b_write_mask;

    regfile_128x64 u_state_a (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (file_a_read),
        .read_address  (file_a_read_address),
        .read_data     (file_a_read_data),
        .write_enable  (file_a_write),
        .write_address (file_a_write_address),
        .write_data    (file_a_write_data),
        .write_mask    (file_a_write_mask)
    );

    regfile_128x64 u_state_b (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (file_b_read),
        .read_address  (file_b_read_address),
        .read_data     (file_b_read_data),
        .write_enable  (file_b_write),
        .write_address (file_b_write_address),
        .write_data    (file_b_write_data),
        .write_mask    (file_b_write_mask)
    );

    // Read requests, issued from flops in the cycle after they are set
    logic status_issue;
    logic status_start;
    logic wb_store;

    assign wb_store = wb_valid && wb_active;
    assign status_start = at_cycle[4] && status_valid && !status_issue && !status_done;

    always_ff @(posedge clk) begin
        file_a_read <= 1'b0;
        file_b_read <= 1'b0;
        if (at_cycle[0]) begin
            file_a_read <= fetch_valid;
            file_a_read_address <= {1'b0, fetch_ch};
            file_b_read <= proc_valid;
            file_b_read_address <= {1'b1, proc_ch};
        end else if (at_cycle[1]) begin
            file_a_read <= proc_valid;
            file_a_read_address <= {1'b1, proc_ch};
        end else if (at_cycle[2]) begin
            file_a_read <= fetch_valid && !fetch_ch[5];
            file_a_read_address <= {fetch_ch[4], 2'b11, fetch_ch[3:0]};
            file_b_read <= fetch_valid && fetch_ch[5];
            file_b_read_address <= {1'b0, 2'b11, fetch_ch[3:0]};
        end else if (at_cycle[4]) begin
            file_a_read <= status_start;
            file_a_read_address <= {1'b0, status_ch};
            file_b_read <= status_start;
            file_b_read_address <= {1'b0, status_ch};
        end else if (at_cycle[5]) begin
            file_b_read <= lead_valid;
            file_b_read_address <= {1'b0, lead_ch};
        end
    end

    // Read data, registered before use
    always_ff @(posedge cycle2_clk) begin
        fetch_w0 <= file_a_read_data;
        proc_w3 <= proc_setup ? 64'd0 : file_b_read_data;
    end

    always_ff @(posedge cycle3_clk) begin
        proc_w2 <= proc_setup ? 64'd0 : file_a_read_data;
    end

    always_ff @(posedge cycle4_clk) begin
        fetch_w4_a <= file_a_read_data;
        fetch_w4_b <= file_b_read_data;
    end

    always_ff @(posedge cycle7_clk) begin
        lead_w1 <= file_b_read_data;
    end

    // Write requests. Outside a set-up the write-back leaves the rate fields to the loop filter.
    // A set-up also writes its W0 and W1 in the lead slot, so that a READ_CHANNEL behind it never
    // sees the old state before the write-back three slots later. lead_setup holds through idle
    // slots, so lead_valid qualifies it.
    logic setup_store;

    assign setup_store = lead_valid && lead_setup;

    always_ff @(posedge clk) begin
        file_a_write <= 1'b0;
        file_b_write <= 1'b0;
        if (at_cycle[3]) begin
            file_a_write <= rate_write;
            file_a_write_address <= {1'b0, rate_pending_ch};
            file_a_write_data <= {8'd0, rate_pending_carrier, 32'd0};
            file_a_write_mask <= {8'h00, 24'hFF_FFFF, 32'h0000_0000};
            file_b_write <= rate_write;
            file_b_write_address <= {1'b0, rate_pending_ch};
            file_b_write_data <= {rate_pending_code, 46'd0};
            file_b_write_mask <= {18'h3_FFFF, 46'd0};
        end else if (at_cycle[5]) begin
            file_a_write <= wb_store;
            file_a_write_address <= {1'b0, wb_ch};
            file_a_write_data <= {wb_end_cycles, wb_carrier_rate, end_phase};
            file_a_write_mask <= {8'hFF, {24{wb_setup}}, 32'hFFFF_FFFF};
            file_b_write <= wb_store;
            file_b_write_address <= {1'b0, wb_ch};
            file_b_write_data <= {wb_code_rate, wb_end_chip, end_fraction};
            file_b_write_mask <= {{18{wb_setup}}, 46'h3FFF_FFFF_FFFF};
        end else if (at_cycle[6]) begin
            file_a_write <= wb_store;
            file_a_write_address <= {1'b1, wb_ch};
            file_a_write_data <= final_correlators[63:0];
            file_a_write_mask <= {64{1'b1}};
            file_b_write <= wb_store;
            file_b_write_address <= {1'b1, wb_ch};
            file_b_write_data <= final_correlators[127:64];
            file_b_write_mask <= {64{1'b1}};
        end else if (at_cycle[7]) begin
            file_a_write <= wb_store && !wb_ch[5];
            file_a_write_address <= {wb_ch[4], 2'b11, wb_ch[3:0]};
            file_a_write_data <= {wb_end_counter, final_correlators[179:128]};
            file_a_write_mask <= {64{1'b1}};
            file_b_write <= wb_store && wb_ch[5];
            file_b_write_address <= {1'b0, 2'b11, wb_ch[3:0]};
            file_b_write_data <= {wb_end_counter, final_correlators[179:128]};
            file_b_write_mask <= {64{1'b1}};
        end else if (at_cycle[8]) begin
            file_a_write <= setup_store;
            file_a_write_address <= {1'b0, lead_ch};
            file_a_write_data <= {8'd0, lead_setup_carrier_rate, 32'd0};
            file_a_write_mask <= {64{1'b1}};
            file_b_write <= setup_store;
            file_b_write_address <= {1'b0, lead_ch};
            file_b_write_data <= {lead_setup_code_rate, lead_setup_chip, lead_setup_fraction};
            file_b_write_mask <= {64{1'b1}};
        end
    end

    // CHANNEL STATUS
    always_ff @(posedge clk) begin
        status_done <= 1'b0;
        if (rst) begin
            status_issue <= 1'b0;
        end else if (status_start) begin
            status_issue <= 1'b1;
        end else if (at_cycle[6] && status_issue) begin
            status_issue <= 1'b0;
            status_done <= 1'b1;
        end
    end

    always_ff @(posedge cycle6_clk) begin
        status_carrier_rate <= file_a_read_data[55:32];
        status_code_rate <= file_b_read_data[63:46];
        status_chip <= file_b_read_data[45:32];
        status_fraction <= file_b_read_data[31:0];
        status_active <= status_config_active;
        status_generation <= status_config_generation;
    end

    // MEASUREMENT
    logic [47:0] measure_mask;

    always_ff @(posedge clk) begin
        mwr_req <= 1'b0;
        meas_block_done <= 1'b0;
        if (rst) begin
            measure_mask <= 48'd0;
        end else begin
            if (at_cycle[10] && proc_valid && proc_measure) begin
                mwr_req <= proc_active;
                if (proc_ch == 6'd0) begin
                    measure_mask <= {47'd0, proc_active};
                end else begin
                    measure_mask[proc_ch] <= proc_active;
                end
            end
            if (round_release && proc_measure) begin
                meas_block_done <= 1'b1;
            end
        end
    end

    // The macro select of the record address is a constant, so only the word is stored.
    logic [7:0] measurement_word;

    always_ff @(posedge cycle10_clk) begin
        measurement_word <= 8'd208 + {2'd0, proc_ch};
        mwr_wdata <= {6'd0, proc_generation, proc_block, 6'd0, proc_cycles, proc_phase, proc_fraction, proc_chip};
    end

    assign mwr_addr = {2'd3, measurement_word};
    assign meas_active_mask = measure_mask;

endmodule
