// Five-period sample ring with period tags, snapshot selection and hold.
module ring_buffer (
    input  logic         clk,
    input  logic         acq_clk,           // gated acquisition clock, read side only
    input  logic         rst,
    input  logic         scan_en,

    input  logic         word_valid,
    input  logic [127:0] word_data,
    input  logic [22:0]  word_number,
    input  logic [7:0]   word_generation,
    input  logic         word_dirty,

    input  logic [7:0]   generation,
    input  logic [31:0]  sample_count,
    input  logic         snapshot_request,
    input  logic         snapshot_release,
    output logic         snapshot_held,
    output logic [31:0]  snapshot_first_sample,

    input  logic         read_enable,
    input  logic [1:0]   read_period,
    input  logic [7:0]   read_word,
    output logic [127:0] read_data,
    output logic         read_busy
);

    localparam int MACROS = 5;

    // TAGS
    logic [14:0] tag_period [MACROS];
    logic [7:0]  tag_generation [MACROS];
    logic [MACROS-1:0] tag_valid;
    logic [MACROS-1:0] tag_complete;
    logic [MACROS-1:0] tag_mixed;
    logic [2:0]  current_macro;
    logic        current_valid;          // copies of the current macro's tag
    logic [14:0] current_period;
    logic [7:0]  current_generation;
    logic [7:0]  expected_word;
    logic [2:0]  victim_macro;
    logic [2:0]  free_macro;
    logic [2:0]  snapshot_macro [4];

    // WRITE ALLOCATION
    logic [14:0] word_period;
    logic [7:0]  word_index;
    logic        same_period;
    logic [2:0]  target_macro;
    logic        write_pending;
    logic [2:0]  write_macro;
    logic [7:0]  write_address;
    logic [127:0] write_data;

    assign word_period = word_number[22:8];
    assign word_index = word_number[7:0];
    assign same_period = current_valid && (current_period == word_period);
    assign target_macro = same_period ? current_macro : (snapshot_held ? free_macro : victim_macro);

    always_ff @(posedge clk) begin
        if (rst) begin
            tag_valid <= '0;
            tag_complete <= '0;
            tag_mixed <= '0;
            current_macro <= '0;
            current_valid <= 1'b0;
            expected_word <= 8'd1;
            write_pending <= 1'b0;
        end else begin
            write_pending <= word_valid;
            if (word_valid) begin
                current_macro <= target_macro;
                current_valid <= 1'b1;
                current_period <= word_period;
                expected_word <= word_index + 8'd1;
                tag_period[target_macro] <= word_period;
                tag_valid[target_macro] <= 1'b1;
                if (same_period) begin
                    if (word_index == 8'd255) begin
                        tag_complete[current_macro] <= 1'b1;
                    end
                    if (word_dirty || (word_generation != current_generation) || (word_index != expected_word)) begin
                        tag_mixed[current_macro] <= 1'b1;
                    end
                end else begin
                    current_generation <= word_generation;
                    tag_generation[target_macro] <= word_generation;
                    tag_complete[target_macro] <= word_index == 8'd255;
                    tag_mixed[target_macro] <= word_dirty || (word_index != 8'd0);
                end
            end
        end
    end

    // The write register loads only with a new word, so it is clocked through a gate
    logic write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (word_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_macro <= target_macro;
        write_address <= word_index;
        write_data <= word_data;
    end

    // OLDEST PERIOD
    // The victim is found over three registered compare levels. Tags change at most once per 512
    // samples, so the few cycles of delay never matter.
    logic [15:0] age [MACROS];
    logic [15:0] pair_age [2];
    logic [2:0]  pair_macro [2];
    logic [15:0] four_age;
    logic [2:0]  four_macro;
    logic [15:0] last_age;

    always_ff @(posedge clk) begin
        for (int m = 0; m < MACROS; m++) begin
            age[m] <= tag_valid[m] ? {1'b0, 15'(sample_count[31:17] - tag_period[m])} : 16'hffff;
        end
        for (int pair = 0; pair < 2; pair++) begin
            if (age[2 * pair + 1] > age[2 * pair]) begin
                pair_age[pair] <= age[2 * pair + 1];
                pair_macro[pair] <= 3'(2 * pair + 1);
            end else begin
                pair_age[pair] <= age[2 * pair];
                pair_macro[pair] <= 3'(2 * pair);
            end
        end
        last_age <= age[4];
        if (pair_age[1] > pair_age[0]) begin
            four_age <= pair_age[1];
            four_macro <= pair_macro[1];
        end else begin
            four_age <= pair_age[0];
            four_macro <= pair_macro[0];
        end
        victim_macro <= (last_age > four_age) ? 3'd4 : four_macro;
    end

    // SNAPSHOT SEARCH
    // Each macro in turn is tried as the newest period of a run, and every other macro is
    // compared with it, one pair a cycle.
    typedef enum logic [2:0] {
        SCAN_IDLE,
        SCAN_PAIR,
        SCAN_CANDIDATE,
        SCAN_AGE,
        SCAN_COMMIT
    } scan_state_t;

    scan_state_t scan_state;
    logic [2:0]  scan_newest;
    logic [2:0]  scan_other;
    logic [3:1]  found;
    logic [2:0]  found_macro [4];
    logic        best_valid;
    logic [14:0] best_age;
    logic [14:0] best_period;
    logic [2:0]  best_macro [4];
    logic        tags_changed;
    logic [MACROS-1:0] good;
    logic [14:0] period_difference;
    logic [14:0] newest_period;
    logic [14:0] candidate_age;
    logic [14:0] age_offset;             // upper bits of -{best_period + 1, 17'd47}
    logic [31:0] elapsed;

    always_comb begin
        for (int m = 0; m < MACROS; m++) begin
            good[m] = tag_valid[m] && tag_complete[m] && !tag_mixed[m] && (tag_generation[m] == generation);
        end
    end

    assign period_difference = tag_period[scan_newest] - tag_period[scan_other];
    assign candidate_age = sample_count[31:17] - newest_period;

    always_ff @(posedge clk) begin
        if (rst) begin
            scan_state <= SCAN_IDLE;
            snapshot_held <= 1'b0;
            tags_changed <= 1'b0;
            best_valid <= 1'b0;
            found <= '0;
            scan_newest <= '0;
            scan_other <= '0;
        end else begin
            if (snapshot_release) begin
                snapshot_held <= 1'b0;
            end
            case (scan_state)
                SCAN_IDLE: begin
                    if (snapshot_request && !snapshot_held && !snapshot_release) begin
                        scan_state <= SCAN_PAIR;
                        scan_newest <= '0;
                        scan_other <= '0;
                        found <= '0;
                        best_valid <= 1'b0;
                        tags_changed <= 1'b0;
                    end
                end
                SCAN_PAIR: begin
                    // A tag written now also sets tags_changed, so a stale copy is never committed.
                    newest_period <= tag_period[scan_newest];
                    if (good[scan_other] && (period_difference >= 15'd1) && (period_difference <= 15'd3)) begin
                        found[period_difference[1:0]] <= 1'b1;
                        found_macro[period_difference[1:0]] <= scan_other;
                    end
                    if (scan_other == 3'(MACROS - 1)) begin
                        scan_state <= SCAN_CANDIDATE;
                    end
                    scan_other <= scan_other + 3'd1;
                end
                SCAN_CANDIDATE: begin
                    if (good[scan_newest] && (found == 3'b111) && (!best_valid || (candidate_age < best_age))) begin
                        best_valid <= 1'b1;
                        best_age <= candidate_age;
                        best_period <= newest_period;
                        age_offset <= 15'(~newest_period - 15'd1);
                        best_macro[3] <= scan_newest;
                        best_macro[2] <= found_macro[1];
                        best_macro[1] <= found_macro[2];
                        best_macro[0] <= found_macro[3];
                    end
                    found <= '0;
                    scan_other <= '0;
                    if (scan_newest == 3'(MACROS - 1)) begin
                        scan_state <= SCAN_AGE;
                    end else begin
                        scan_state <= SCAN_PAIR;
                    end
                    scan_newest <= scan_newest + 3'd1;
                end
                SCAN_AGE: begin
                    elapsed <= sample_count + {age_offset, 17'h1ffd1};
                    scan_state <= SCAN_COMMIT;
                end
                default: begin
                    // Commit only if no word was written during the scan, or the front end might
                    // already have picked one of the chosen macros.
                    if (best_valid && !tags_changed && !word_valid && !write_pending &&
                        snapshot_request && (elapsed <= 32'd524288)) begin
                        snapshot_held <= 1'b1;
                        for (int q = 0; q < 4; q++) begin
                            snapshot_macro[q] <= best_macro[q];
                        end
                        free_macro <= 3'(4'd10 - 4'(best_macro[0]) - 4'(best_macro[1]) -
                                         4'(best_macro[2]) - 4'(best_macro[3]));
                        snapshot_first_sample <= {15'(best_period - 15'd3), 17'd0};
                    end
                    scan_state <= SCAN_IDLE;
                end
            endcase
            if (word_valid || write_pending) begin
                tags_changed <= 1'b1;
            end
        end
    end

    // MACROS
    logic [MACROS-1:0] macro_enable;
    logic [MACROS-1:0] macro_write;
    logic [7:0]        macro_address [MACROS];
    logic [127:0]      macro_data [MACROS];
    logic [MACROS-1:0] read_pending;

    always_comb begin
        for (int m = 0; m < MACROS; m++) begin
            macro_write[m] = write_pending && (write_macro == 3'(m));
            macro_enable[m] = macro_write[m] ||
                              (read_enable && (snapshot_macro[read_period] == 3'(m)));
            macro_address[m] = macro_write[m] ? write_address : read_word;
        end
    end

    for (genvar m = 0; m < MACROS; m++) begin : g_macro
        sram_256x128 u_ring (
            .clk        (clk),
            .scan_en    (scan_en),
            .enable     (macro_enable[m]),
            .write      (macro_write[m]),
            .address    (macro_address[m]),
            .write_data (write_data),
            .read_data  (macro_data[m])
        );
    end

    // READ SELECT
    // The macro outputs are selected by AND-OR straight into one register. A 218 ps read plus
    // derate and a 5:1 select fit the 1 ns cycle, so no register per macro is needed.
    // Only these read registers take the acquisition's gated clock. The tags, the held set, the
    // snapshot period and the age compare stay on the free clock with the write side, so a held
    // snapshot still ages out while no search runs.
    logic [127:0] read_select;

    always_comb begin
        read_select = '0;
        for (int m = 0; m < MACROS; m++) begin
            read_select = read_select | (macro_data[m] & {128{read_pending[m]}});
        end
    end

    assign read_busy = read_pending != '0;

    always_ff @(posedge acq_clk) begin
        if (rst) begin
            read_pending <= '0;
        end else begin
            read_pending <= macro_enable & ~macro_write;
        end
        read_data <= read_select;
    end

endmodule
