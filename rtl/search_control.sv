// Search sequencing from the command to the report, with the front-end settings it owns.
module search_control #(
    parameter int ACQ_LANES = 8
) (
    input  logic                 clk,
    input  logic                 acq_clk,        // gated acquisition clock, lane alignment only
    input  logic                 rst,

    input  logic                 search_start,
    input  logic [1:0]           search_system,
    input  logic [4:0]           search_e1_slot,
    input  logic [13:0]          search_weil_w,
    input  logic [13:0]          search_point_p,
    input  logic [31:0]          search_rate,
    input  logic [13:0]          search_c0,
    input  logic [13:0]          search_lane_sets_m1,
    input  logic [11:0]          search_tag,
    input  logic                 search_abort,
    output logic                 search_ready,
    output logic                 search_active,
    output logic [1:0]           search_system_used,
    output logic [4:0]           search_e1_slot_used,

    input  logic [12:0]          fe_threshold,
    output logic [12:0]          front_threshold,
    output logic [31:0]          fe_rate,
    output logic [7:0]           generation,

    output logic                 snapshot_request,
    output logic                 snapshot_release,
    input  logic                 snapshot_held,

    output logic                 code_configure,
    output logic                 code_stop,
    output logic [13:0]          code_weil_w,
    output logic [13:0]          code_point_p,
    output logic [13:0]          code_c0,
    output logic [15:0]          passes,
    input  logic                 code_configured,
    input  logic                 code_quiet,
    input  logic                 code_primed,
    input  logic                 window_valid,
    input  logic [ACQ_LANES+6:0] window,
    output logic                 window_pop,
    output logic                 window_pass_end,

    output logic                 ring_read,
    output logic [1:0]           ring_period,
    output logic [7:0]           ring_word,

    output logic                 lane_valid,
    output logic [ACQ_LANES+6:0] lane_window,
    output logic [7:0]           lane_word,
    output logic                 lane_pass_first,
    output logic                 lane_pass_last,

    input  logic                 fft_idle,
    output logic                 fft_abort,

    output logic                 begin_search,
    output logic                 discard,
    input  logic                 result_finished,
    output logic [11:0]          report_tag,
    output logic [31:0]          pass_cycles
);

    typedef enum logic [2:0] {
        SEARCH_IDLE,
        SEARCH_CONFIGURE,
        SEARCH_SNAPSHOT,
        SEARCH_PASSES,
        SEARCH_RESULT,
        SEARCH_DRAIN,
        SEARCH_ABORT
    } search_state_t;

    search_state_t state;
    logic [15:0] pass_index;
    logic [7:0]  word_index;
    logic        counting;
    logic        issue;
    logic        pass_start_allowed;
    logic [4:0]  flush_count;
    logic        pass_open;          // pass_index != passes
    logic        started;            // a word was read in this search
    logic        word_zero;          // word_index == 0
    logic        word_last;          // word_index == 255
    logic        first_ready;
    logic [7:0]  generation_plus;    // generation + 1

    assign search_ready = state == SEARCH_IDLE;
    assign search_active = state != SEARCH_IDLE;
    assign snapshot_request = state == SEARCH_SNAPSHOT;
    assign discard = (state == SEARCH_DRAIN) || (state == SEARCH_ABORT);

    // FRONT-END SETTINGS
    always_ff @(posedge clk) begin
        if (rst) begin
            fe_rate <= '0;
            front_threshold <= '0;
            generation <= '0;
            generation_plus <= 8'd1;
        end else begin
            if (search_start && search_ready && (search_rate != fe_rate)) begin
                fe_rate <= search_rate;
                generation <= generation_plus;
                generation_plus <= generation_plus + 8'd1;
            end else if (fe_threshold != front_threshold) begin
                front_threshold <= fe_threshold;
                generation <= generation_plus;
                generation_plus <= generation_plus + 8'd1;
            end
        end
    end

    // SEQUENCE
    // An abort in the middle of a pass lets that pass run out without waiting for the code, so
    // the Doppler transform always sees whole passes.
    // The first pass of a search waits for an idle transform and a filled code window. Later
    // passes follow directly, so their segments keep the 16-cycle spacing across the boundary.
    // The idle and primed flags are registered here because the issue decision feeds the chip
    // FIFO count in the same cycle. Both stay high from the moment they rise until the first
    // read of a search, so the extra cycle can only delay that read.
    always_ff @(posedge clk) begin
        first_ready <= fft_idle && code_primed;
    end

    assign pass_start_allowed = started || first_ready;
    assign issue = (state == SEARCH_PASSES) && pass_open && window_valid && pass_start_allowed ||
                   (state == SEARCH_DRAIN) && !word_zero;

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= SEARCH_IDLE;
            code_configure <= 1'b0;
            code_stop <= 1'b0;
            begin_search <= 1'b0;
            snapshot_release <= 1'b0;
            counting <= 1'b0;
            pass_cycles <= '0;
            flush_count <= '0;
            fft_abort <= 1'b0;
        end else begin
            code_configure <= 1'b0;
            code_stop <= 1'b0;
            begin_search <= 1'b0;
            snapshot_release <= 1'b0;
            fft_abort <= 1'b0;
            case (state)
                SEARCH_IDLE: begin
                    if (search_start) begin
                        search_system_used <= search_system;
                        search_e1_slot_used <= search_e1_slot;
                        code_weil_w <= search_weil_w;
                        code_point_p <= search_point_p;
                        code_c0 <= search_c0;
                        passes <= {search_lane_sets_m1 + 14'd1, 2'b00};
                        report_tag <= search_tag;
                        code_configure <= 1'b1;
                        pass_index <= '0;
                        word_index <= '0;
                        pass_open <= search_lane_sets_m1 != 14'h3fff;
                        started <= 1'b0;
                        word_zero <= 1'b1;
                        word_last <= 1'b0;
                        counting <= 1'b0;
                        pass_cycles <= '0;
                        state <= SEARCH_CONFIGURE;
                    end
                end
                SEARCH_CONFIGURE: begin
                    if (code_configured) begin
                        begin_search <= 1'b1;
                        state <= SEARCH_SNAPSHOT;
                    end
                end
                SEARCH_SNAPSHOT: begin
                    if (snapshot_held) begin
                        state <= SEARCH_PASSES;
                    end
                end
                SEARCH_PASSES: begin
                    if (issue || counting) begin
                        counting <= 1'b1;
                        pass_cycles <= pass_cycles + 32'd1;
                    end
                    if (!pass_open) begin
                        counting <= 1'b0;
                        pass_cycles <= pass_cycles;
                        snapshot_release <= 1'b1;
                        state <= SEARCH_RESULT;
                    end
                end
                SEARCH_RESULT: begin
                    if (result_finished) begin
                        state <= SEARCH_IDLE;
                    end
                end
                SEARCH_DRAIN: begin
                    if (word_zero) begin
                        flush_count <= '0;
                        snapshot_release <= 1'b1;
                        code_stop <= 1'b1;
                        state <= SEARCH_ABORT;
                    end
                end
                // Segments still in the lanes reach the transform within 16 cycles of the last
                // read. The transform is then cleared, and the power pipeline empties before idle.
                default: begin
                    if (flush_count != 5'd31) begin
                        flush_count <= flush_count + 5'd1;
                    end
                    fft_abort <= flush_count == 5'd15;
                    if (code_quiet && (flush_count == 5'd31) && !code_stop) begin
                        state <= SEARCH_IDLE;
                    end
                end
            endcase
            if (issue) begin
                word_index <= word_index + 8'd1;
                started <= 1'b1;
                word_zero <= word_last;
                word_last <= word_index == 8'd254;
                if (word_last) begin
                    pass_index <= pass_index + 16'd1;
                    pass_open <= (pass_index + 16'd1) != passes;
                end
            end
            if (search_abort && (state != SEARCH_IDLE) && (state != SEARCH_DRAIN) && (state != SEARCH_ABORT)) begin
                flush_count <= '0;
                if ((state == SEARCH_PASSES) && !word_zero) begin
                    state <= SEARCH_DRAIN;
                end else begin
                    snapshot_release <= 1'b1;
                    code_stop <= 1'b1;
                    state <= SEARCH_ABORT;
                end
            end
        end
    end

    assign window_pop = issue && (state == SEARCH_PASSES);
    assign window_pass_end = word_last;
    assign ring_read = issue;
    assign ring_period = pass_index[1:0];
    assign ring_word = word_index;

    // LANE ALIGNMENT
    // Ring data comes back two cycles after the read, so the code window waits as long. These
    // registers feed only the lanes and take the acquisition's gated clock; the sequence and the
    // front-end settings above stay on the free clock.
    logic [1:0]           delay_valid;
    logic [ACQ_LANES+6:0] delay_window [2];
    logic [7:0]           delay_word [2];
    logic [1:0]           delay_first;
    logic [1:0]           delay_last;

    always_ff @(posedge acq_clk) begin
        if (rst) begin
            delay_valid <= '0;
        end else begin
            delay_valid <= {delay_valid[0], issue};
        end
        delay_window[0] <= window;
        delay_word[0] <= word_index;
        delay_first[0] <= pass_index[1:0] == 2'd0;
        delay_last[0] <= pass_index[1:0] == 2'd3;
        delay_window[1] <= delay_window[0];
        delay_word[1] <= delay_word[0];
        delay_first[1] <= delay_first[0];
        delay_last[1] <= delay_last[0];
    end

    assign lane_valid = delay_valid[1];
    assign lane_window = delay_window[1];
    assign lane_word = delay_word[1];
    assign lane_pass_first = delay_first[1];
    assign lane_pass_last = delay_last[1];

endmodule
