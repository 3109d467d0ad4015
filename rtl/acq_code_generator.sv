// Local code for the PCO lanes, formed from the code memory as a sliding window of chips.
module acq_code_generator #(
    parameter int ACQ_LANES = 8
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic [3:0]           slot_cycle,

    input  logic                 configure,
    input  logic [1:0]           system,
    input  logic [4:0]           e1_slot,
    input  logic [13:0]          weil_w,
    input  logic [13:0]          point_p,
    input  logic [13:0]          first_phase,
    input  logic [15:0]          passes,
    input  logic                 stop,
    output logic                 configured,
    output logic                 quiet,
    output logic                 busy,
    output logic                 primed,
    output logic [13:0]          code_length,
    output logic [13:0]          first_base,

    output logic                 acq_code_req,
    output logic [9:0]           acq_code_addr,
    input  logic [127:0]         acq_code_rdata,
    input  logic                 acq_code_rvalid,

    output logic                 window_valid,
    output logic [ACQ_LANES+6:0] window,
    input  logic                 window_pop,
    input  logic                 window_pass_end
);

    localparam int PASS_CHIPS = 2047 + ACQ_LANES;
    localparam int WINDOW = ACQ_LANES + 7;
    localparam int FIFO_CHIPS = 192;                       // 24 words, for the short segments at a pass boundary
    localparam logic [6:0] INSERTED_CHIPS = 7'b0010110;   // 0110100, first chip in bit 0

    // CONFIGURATION
    typedef enum logic [2:0] {
        CONFIG_IDLE,
        CONFIG_REDUCE,
        CONFIG_WEIL,
        CONFIG_PAIR,
        CONFIG_CLEAR,
        CONFIG_DONE
    } config_state_t;

    config_state_t config_state;
    logic        weil;
    logic [1:0]  code_macro;
    logic [14:0] stream_base;
    logic [13:0] sequence_length;
    logic [13:0] code_steps;
    logic        long_code;              // set for L1C and B1C (10,230 chips), clear for E1 (4,092)
    logic        insertion;
    logic [13:0] insertion_point;
    logic [13:0] first_offset;
    logic [13:0] second_offset;
    logic [13:0] weil_reduced;
    logic [14:0] pair_sum;
    logic [13:0] length_complement;
    logic [14:0] base_excess;            // first_base - code_length, borrow inverted in bit 14
    logic [14:0] weil_excess;
    logic [15:0] stream_passes [2];
    logic        clear;

    assign configured = config_state == CONFIG_DONE;
    assign clear = config_state == CONFIG_CLEAR;

    // Only the kind of code is stored, because a register for each length bit would hold a
    // constant in most bits. Subtractions by the code length add its complement, with the
    // carry as the compare.
    assign code_length = long_code ? 14'd10230 : 14'd4092;
    assign length_complement = ~code_length;
    assign code_steps = insertion ? 14'd10223 : code_length;
    assign base_excess = {1'b0, first_base} + {1'b0, length_complement} + 15'd1;
    assign weil_excess = {1'b0, weil_reduced} - {1'b0, sequence_length};

    always_ff @(posedge clk) begin
        if (rst || stop) begin
            config_state <= CONFIG_IDLE;
            stream_passes[0] <= '0;
            stream_passes[1] <= '0;
        end else begin
            if (configure) begin
                weil <= system != 2'd0;
                insertion <= system == 2'd1;
                insertion_point <= point_p - 14'd1;
                first_base <= first_phase;
                weil_reduced <= weil_w;
                stream_passes[0] <= passes;
                stream_passes[1] <= (system != 2'd0) ? passes : 16'd0;
                case (system)
                    2'd1: begin
                        code_macro <= 2'd3;
                        stream_base <= 15'd0;
                        sequence_length <= 14'd10223;
                        long_code <= 1'b1;
                        first_offset <= 14'd0;
                    end
                    2'd2: begin
                        code_macro <= 2'd3;
                        stream_base <= 15'd10223;
                        sequence_length <= 14'd10243;
                        long_code <= 1'b1;
                        first_offset <= point_p - 14'd1;
                    end
                    default: begin
                        code_macro <= e1_slot[4:3];
                        stream_base <= {e1_slot[2:0], 12'd0};
                        sequence_length <= 14'd4092;
                        long_code <= 1'b0;
                        first_offset <= 14'd0;
                    end
                endcase
                config_state <= CONFIG_REDUCE;
            end else begin
                case (config_state)
                    CONFIG_REDUCE: begin
                        if (base_excess[14]) begin
                            first_base <= base_excess[13:0];
                        end else if (!weil_excess[14]) begin
                            weil_reduced <= weil_excess[13:0];
                        end else begin
                            config_state <= CONFIG_WEIL;
                        end
                    end
                    CONFIG_WEIL: begin
                        pair_sum <= 15'(first_offset) + 15'(weil_reduced);
                        config_state <= CONFIG_PAIR;
                    end
                    CONFIG_PAIR: begin
                        second_offset <= 14'((pair_sum >= 15'(sequence_length)) ? pair_sum - 15'(sequence_length) : pair_sum);
                        config_state <= CONFIG_CLEAR;
                    end
                    CONFIG_CLEAR: begin
                        config_state <= CONFIG_DONE;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // PASS STARTS
    // Pass k of the search starts at chip (c0 + ACQ_LANES*j + 2048*q) mod length, with
    // k = 4j + q. Two starts are kept, so the streams can fetch one pass ahead.
    typedef enum logic [2:0] {
        START_WAIT,
        START_ADD,
        START_MOD,
        START_MAP,
        START_STORE,
        START_LANES,
        START_LANES_MOD
    } start_state_t;

    start_state_t start_state;
    logic [15:0] start_count;
    logic [15:0] engine_started;
    logic [13:0] start_step [2];
    logic [2:0]  start_inserted [2];
    logic [13:0] set_base;
    logic [13:0] start_chip;
    logic [1:0]  start_period;
    logic        before_insertion;
    logic        within_insertion;
    logic [13:0] insertion_end;
    logic [14:0] chip_excess;            // start_chip - code_length, borrow inverted in bit 14
    logic [14:0] set_excess;

    assign insertion_end = insertion_point + 14'd7;
    assign chip_excess = {1'b0, start_chip} + {1'b0, length_complement} + 15'd1;
    assign set_excess = {1'b0, set_base} + {1'b0, length_complement} + 15'd1;

    always_ff @(posedge clk) begin
        if (rst || clear || stop) begin
            start_state <= START_WAIT;
            start_count <= '0;
            start_period <= '0;
            set_base <= first_base;
        end else if (configured) begin
            case (start_state)
                START_WAIT: begin
                    if ((start_count < stream_passes[0]) && (start_count <= engine_started + 16'd1)) begin
                        start_state <= START_ADD;
                    end
                end
                START_ADD: begin
                    start_chip <= (start_period == 2'd0) ? set_base : start_chip + 14'd2048;
                    start_state <= START_MOD;
                end
                START_MOD: begin
                    if (chip_excess[14]) begin
                        start_chip <= chip_excess[13:0];
                    end
                    start_state <= START_MAP;
                end
                START_MAP: begin
                    before_insertion <= !insertion || (start_chip < insertion_point);
                    within_insertion <= insertion && (start_chip >= insertion_point) && (start_chip < insertion_end);
                    start_state <= START_STORE;
                end
                START_STORE: begin
                    if (before_insertion) begin
                        start_step[start_count[0]] <= start_chip;
                        start_inserted[start_count[0]] <= 3'd0;
                    end else if (within_insertion) begin
                        // With p = 10224 the insertion closes the code, so the step count restarts.
                        start_step[start_count[0]] <= (insertion_point == code_steps) ? 14'd0 : insertion_point;
                        start_inserted[start_count[0]] <= 3'(insertion_end - start_chip);
                    end else begin
                        start_step[start_count[0]] <= start_chip - 14'd7;
                        start_inserted[start_count[0]] <= 3'd0;
                    end
                    start_count <= start_count + 16'd1;
                    start_period <= start_period + 2'd1;
                    start_state <= (start_period == 2'd3) ? START_LANES : START_WAIT;
                end
                START_LANES: begin
                    set_base <= set_base + 14'(ACQ_LANES);
                    start_state <= START_LANES_MOD;
                end
                default: begin
                    if (set_excess[14]) begin
                        set_base <= set_excess[13:0];
                    end
                    start_state <= START_WAIT;
                end
            endcase
        end
    end

    // STREAMS
    logic [1:0]   request_ready;
    logic [7:0]   request_word [2];
    logic [1:0]   request_issue;
    logic [1:0]   fill_valid;
    logic [4:0]   available [2];
    logic [4:0]   ends_at [2];
    logic [1:0]   head_insertion;
    logic [15:0]  stream_chips [2];
    logic [1:0]   stream_busy;
    logic [1:0]   stream_full;
    logic         take;
    logic         take_from_streams;
    logic [4:0]   take_size;
    logic         take_pass_end;

    for (genvar s = 0; s < 2; s++) begin : g_stream
        acq_code_stream #(
            .PASS_CHIPS (PASS_CHIPS)
        ) u_stream (
            .clk             (clk),
            .rst             (rst || stop),
            .clear           (clear),
            .base            (stream_base),
            .offset          ((s == 0) ? first_offset : second_offset),
            .wrap            (sequence_length),
            .code_end        (code_steps),
            .insertion       (insertion),
            .insertion_point (insertion_point),
            .passes          (stream_passes[s]),
            .start_count     (start_count),
            .start_step      (start_step),
            .start_inserted  (start_inserted),
            .request_ready   (request_ready[s]),
            .request_word    (request_word[s]),
            .request_issue   (request_issue[s]),
            .fill_valid      (fill_valid[s]),
            .fill_data       (acq_code_rdata),
            .available       (available[s]),
            .ends_at         (ends_at[s]),
            .head_insertion  (head_insertion[s]),
            .chips           (stream_chips[s]),
            .busy            (stream_busy[s]),
            .full            (stream_full[s]),
            .take            (take_from_streams),
            .take_size       (take_size),
            .take_pass_end   (take_pass_end)
        );
    end

    // CODE MEMORY READS
    // Requests are decided one cycle ahead so that req and addr come from flops in slot
    // cycles 4 to 7. Data returns in request order, so the stream number is simply delayed.
    logic       read_window;
    logic       priority_second;
    logic [1:0] read_delay;              // acq_code_req is its first stage
    logic [2:0] stream_delay;
    logic [2:0] reads_outstanding;

    assign read_window = (slot_cycle >= 4'd3) && (slot_cycle <= 4'd6);

    always_comb begin
        request_issue = '0;
        if (read_window && configured) begin
            if (request_ready[1] && (priority_second || !request_ready[0])) begin
                request_issue[1] = 1'b1;
            end else if (request_ready[0]) begin
                request_issue[0] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            acq_code_req <= 1'b0;
            priority_second <= 1'b0;
            read_delay <= '0;
            reads_outstanding <= '0;
        end else begin
            acq_code_req <= request_issue != 2'b00;
            if (request_issue != 2'b00) begin
                priority_second <= request_issue[0];
            end
            read_delay <= {read_delay[0], acq_code_req};
            reads_outstanding <= reads_outstanding + 3'(request_issue != 2'b00) - 3'(acq_code_rvalid);
        end
        acq_code_addr <= {code_macro, request_issue[1] ? request_word[1] : request_word[0]};
        stream_delay <= {stream_delay[1:0], request_issue[1]};
    end

    assign fill_valid[0] = acq_code_rvalid && !stream_delay[2];
    assign fill_valid[1] = acq_code_rvalid && stream_delay[2];
    assign quiet = (reads_outstanding == 3'd0) && !acq_code_req && (read_delay == 2'd0);

    // CHUNK ENGINE
    logic        pass_active;
    logic [11:0] pass_left;
    logic [2:0]  insertion_left;
    logic [2:0]  insertion_position;
    logic [7:0]  fifo_free;
    logic [4:0]  size_allowed;
    logic [4:0]  chunk_chips;
    logic [15:0] chunk_bits;
    logic [15:0] taken_bits;
    logic        chunk_valid;
    logic [4:0]  chunk_count;
    logic [15:0] chunk_data;
    logic [7:0]  fifo_count;
    logic [7:0]  fifo_count_next;
    logic [FIFO_CHIPS-1:0] fifo;
    logic [4:0]  take_mask;
    logic [4:0]  pass_left_is;           // bit i: pass_left == 2**i

    // Every size limit holds for all smaller sizes too, so size_allowed is a thermometer code
    // and the largest size is found without a priority chain.
    always_comb begin
        for (int i = 0; i < 5; i++) begin
            size_allowed[i] = (pass_left >= 12'(1 << i)) && (fifo_free >= 8'(1 << i));
            if (insertion_left != 3'd0) begin
                size_allowed[i] = size_allowed[i] && (i < 3) && (insertion_left >= 3'(1 << i));
            end else begin
                size_allowed[i] = size_allowed[i] && available[0][i] && (available[1][i] || !weil);
            end
        end
        take_size = size_allowed & ~{1'b0, size_allowed[4:1]};
        take = pass_active && (stream_busy == 2'b00) && size_allowed[0];
        take_from_streams = take && (insertion_left == 3'd0);
        take_mask = take ? take_size : 5'd0;
        chunk_chips = take_size;
        for (int i = 0; i < 5; i++) begin
            pass_left_is[i] = pass_left == 12'(1 << i);
        end
        take_pass_end = (take_mask & pass_left_is) != 5'd0;
        if (insertion_left != 3'd0) begin
            chunk_bits = 16'(INSERTED_CHIPS >> insertion_position);
        end else begin
            chunk_bits = stream_chips[0] ^ (weil ? stream_chips[1] : 16'd0);
        end
        taken_bits = chunk_bits & ((16'd1 << chunk_chips) - 16'd1);
        if (chunk_chips[4]) begin
            taken_bits = chunk_bits;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || clear || stop) begin
            pass_active <= 1'b0;
            pass_left <= '0;
            insertion_left <= '0;
            insertion_position <= '0;
            engine_started <= '0;
            chunk_valid <= 1'b0;
        end else begin
            chunk_valid <= take;
            if (!pass_active) begin
                if ((engine_started < start_count) && configured) begin
                    pass_active <= 1'b1;
                    pass_left <= 12'(PASS_CHIPS);
                    insertion_left <= start_inserted[engine_started[0]];
                    insertion_position <= 3'd7 - start_inserted[engine_started[0]];
                    engine_started <= engine_started + 16'd1;
                end
            end else if (take) begin
                pass_left <= pass_left - 12'(chunk_chips);
                if (take_pass_end) begin
                    pass_active <= 1'b0;
                    insertion_left <= '0;
                end else if (insertion_left != 3'd0) begin
                    insertion_left <= insertion_left - 3'(chunk_chips);
                    insertion_position <= insertion_position + 3'(chunk_chips);
                end else if (head_insertion[0] && (head_insertion[1] || !weil) && ((ends_at[0] & take_size) != 5'd0)) begin
                    insertion_left <= 3'd7;
                    insertion_position <= 3'd0;
                end
            end
        end
        chunk_count <= chunk_chips;
        chunk_data <= taken_bits;
    end

    // CHIP FIFO
    // fifo_free counts the chips in flight as used. The pop arrives late, so every count is
    // worked out for the three pop sizes from registers and the pop only selects. The chunk
    // lands below bit FIFO_CHIPS because fifo_free never lets the FIFO overfill.
    localparam logic [7:0] POP_CHIPS [3] = '{8'd0, 8'd8, 8'(WINDOW)};

    logic [7:0]  count_merged;
    logic [7:0]  count_options [3];
    logic [7:0]  free_options [3];
    logic [FIFO_CHIPS-1:0] fifo_merged;
    logic [FIFO_CHIPS-1:0] fifo_options [3];
    logic [1:0]  pop_select;

    assign count_merged = fifo_count + (chunk_valid ? 8'(chunk_count) : 8'd0);
    assign fifo_merged = chunk_valid ? fifo | (FIFO_CHIPS'(chunk_data) << fifo_count) : fifo;

    always_comb begin
        for (int j = 0; j < 3; j++) begin
            count_options[j] = count_merged - POP_CHIPS[j];
            fifo_options[j] = fifo_merged >> POP_CHIPS[j];
            free_options[j] = (fifo_free + POP_CHIPS[j]) & {8{!take}};
            for (int i = 0; i < 5; i++) begin
                free_options[j] = free_options[j] | ((fifo_free + POP_CHIPS[j] - 8'(1 << i)) & {8{take_mask[i]}});
            end
        end
    end

    assign pop_select = window_pop ? (window_pass_end ? 2'd2 : 2'd1) : 2'd0;
    assign fifo_count_next = count_options[pop_select];

    always_ff @(posedge clk) begin
        if (rst || clear || stop) begin
            fifo_count <= '0;
            fifo_free <= 8'(FIFO_CHIPS);
            fifo <= '0;
        end else begin
            fifo_count <= fifo_count_next;
            fifo_free <= free_options[pop_select];
            fifo <= fifo_options[pop_select];
        end
    end

    // The first read of a search waits for a full FIFO and full word queues, so a code end or a
    // wrap early in the first pass finds the same reserve as one later on. Nothing is taken from
    // the streams while the FIFO is full, so primed stays high until that read.
    assign window_valid = fifo_count >= 8'(WINDOW);
    assign primed = (fifo_free == 8'd0) && stream_full[0] && (stream_full[1] || !weil);
    assign window = fifo[WINDOW-1:0];

    // A read waiting for its slot counts too, since the read window follows slot_cycle and not
    // the search.
    assign busy = !quiet || (configured && (request_ready != 2'b00)) || pass_active || chunk_valid;

endmodule
