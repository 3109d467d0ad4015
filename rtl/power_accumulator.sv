// Doppler bin power, accumulated over the four passes of a lane set in the power macros.
module power_accumulator #(
    parameter int ACQ_LANES = 8
) (
    input  logic                       clk,             // free clock, power macros only
    input  logic                       acq_clk,         // gated acquisition clock
    input  logic                       rst,
    input  logic                       scan_en,

    input  logic                       begin_search,
    input  logic                       discard,
    input  logic [15:0]                passes,
    input  logic [13:0]                first_base,
    input  logic [13:0]                code_length,
    input  logic [3:0]                 power_shift,
    output logic                       sweep_done,

    input  logic                       bin_valid,
    input  logic [3:0]                 bin_sequence,
    input  logic [4:0]                 bin_pair,
    input  logic [ACQ_LANES*15/2-1:0]  bin_re,
    input  logic [ACQ_LANES*15/2-1:0]  bin_im,
    input  logic                       bin_pass_first,
    input  logic                       bin_pass_end,

    output logic                       cells_valid,
    output logic [ACQ_LANES*8-1:0]     cells,
    output logic [3:0]                 cells_sequence,
    output logic [4:0]                 cells_pair,
    output logic [13:0]                cells_base,
    output logic [13:0]                cells_set,
    output logic                       cells_final,
    output logic                       busy
);

    logic [15:0] passes_out;

    localparam int GROUPS = ACQ_LANES / 4;
    localparam int BINS = ACQ_LANES / 2;

    // PASS TRACKING
    // Passes come out in issue order, so the lane set and period of every bin follow from a
    // count. One extra sweep after the last pass reads the final totals.
    // Discard ends the sweep and empties the pipeline. Nothing is counted, fed or swept again
    // until the next begin_search, so no cell of an aborted search reaches a later one.
    logic [1:0]  period;
    logic        later_set;
    logic [13:0] set_base;
    logic [13:0] detect_base;
    logic [13:0] set_count;
    logic [13:0] detect_set;
    logic        base_wrap;
    logic        owned;                  // begun and not discarded
    logic        accept;                 // owned, and discard is low
    logic        sweeping;
    logic        sweep_ready;            // the last pass is out and no sweep has run
    logic [7:0]  sweep_cycle;
    logic        feed_valid;
    logic        feed_first;
    logic        feed_detect;
    logic [3:0]  feed_sequence;
    logic [4:0]  feed_pair;

    assign accept = owned && !discard;
    assign sweep_ready = owned && !sweeping && !sweep_done && (passes_out == passes) && (passes != 16'd0);
    assign feed_valid = (bin_valid || sweeping) && accept;
    assign feed_first = sweeping || bin_pass_first;
    assign feed_detect = sweeping || (bin_pass_first && later_set);
    assign feed_sequence = sweeping ? sweep_cycle[7:4] : bin_sequence;
    assign feed_pair = sweeping ? {sweep_cycle[3:0], 1'b0} : bin_pair;

    always_ff @(posedge acq_clk) begin
        if (rst || begin_search) begin
            owned <= !rst;
            period <= '0;
            later_set <= 1'b0;
            passes_out <= '0;
            sweeping <= 1'b0;
            sweep_done <= 1'b0;
            sweep_cycle <= '0;
            set_base <= first_base;
            detect_base <= first_base;
            set_count <= '0;
            detect_set <= '0;
            base_wrap <= 1'b0;
        end else if (discard) begin
            owned <= 1'b0;
            sweeping <= 1'b0;
            sweep_done <= 1'b0;
        end else begin
            if (bin_valid && bin_pass_end && owned) begin
                passes_out <= passes_out + 16'd1;
                period <= period + 2'd1;
                if (period == 2'd3) begin
                    later_set <= 1'b1;
                    detect_base <= set_base;
                    detect_set <= set_count;
                    set_count <= set_count + 14'd1;
                    set_base <= set_base + 14'(ACQ_LANES);
                    base_wrap <= 1'b1;
                end
            end
            if (base_wrap) begin
                base_wrap <= 1'b0;
                if (set_base >= code_length) begin
                    set_base <= set_base - code_length;
                end
            end
            if (sweep_ready) begin
                sweeping <= 1'b1;
            end
            if (sweeping) begin
                sweep_cycle <= sweep_cycle + 8'd1;
                if (sweep_cycle == 8'd255) begin
                    sweeping <= 1'b0;
                    sweep_done <= 1'b1;
                end
            end
        end
    end

    // BIN MAGNITUDES
    logic        p1_valid;
    logic [8:0]  p1_slot;                // {sequence, pair}
    logic        p1_first;
    logic        p1_detect;
    logic        p1_final;
    logic [14:0] p1_magnitude [BINS][2];

    function automatic logic [14:0] magnitude(input logic [14:0] value);
        return value[14] ? 15'(-value) : value;
    endfunction

    always_ff @(posedge acq_clk) begin
        if (rst || discard) begin
            p1_valid <= 1'b0;
        end else begin
            p1_valid <= feed_valid;
        end
        p1_slot <= {feed_sequence, feed_pair};
        p1_first <= feed_first;
        p1_detect <= feed_detect;
        p1_final <= sweeping;
        for (int b = 0; b < BINS; b++) begin
            p1_magnitude[b][0] <= sweeping ? 15'd0 : magnitude(bin_re[15 * b +: 15]);
            p1_magnitude[b][1] <= sweeping ? 15'd0 : magnitude(bin_im[15 * b +: 15]);
        end
    end

    // SQUARES
    // A 15-bit square is split into 8-bit products here and summed in the next stage.
    logic        p2_valid;
    logic [8:0]  p2_slot;
    logic        p2_first;
    logic        p2_detect;
    logic        p2_final;
    logic [13:0] p2_high [BINS][2];
    logic [14:0] p2_cross [BINS][2];
    logic [15:0] p2_low [BINS][2];

    always_ff @(posedge acq_clk) begin
        if (rst || discard) begin
            p2_valid <= 1'b0;
        end else begin
            p2_valid <= p1_valid;
        end
        p2_slot <= p1_slot;
        p2_first <= p1_first;
        p2_detect <= p1_detect;
        p2_final <= p1_final;
        for (int b = 0; b < BINS; b++) begin
            for (int part = 0; part < 2; part++) begin
                p2_high[b][part] <= 14'(p1_magnitude[b][part][14:8] * p1_magnitude[b][part][14:8]);
                p2_cross[b][part] <= p1_magnitude[b][part][14:8] * p1_magnitude[b][part][7:0];
                p2_low[b][part] <= p1_magnitude[b][part][7:0] * p1_magnitude[b][part][7:0];
            end
        end
    end

    logic        p3_valid;
    logic [8:0]  p3_slot;
    logic        p3_first;
    logic        p3_detect;
    logic        p3_final;
    logic [29:0] p3_square [BINS][2];

    always_ff @(posedge acq_clk) begin
        if (rst || discard) begin
            p3_valid <= 1'b0;
        end else begin
            p3_valid <= p2_valid;
        end
        p3_slot <= p2_slot;
        p3_first <= p2_first;
        p3_detect <= p2_detect;
        p3_final <= p2_final;
        for (int b = 0; b < BINS; b++) begin
            for (int part = 0; part < 2; part++) begin
                p3_square[b][part] <= {p2_high[b][part], 16'd0} + {6'd0, p2_cross[b][part], 9'd0} +
                                      {14'd0, p2_low[b][part]};
            end
        end
    end

    logic        p4_valid;
    logic [8:0]  p4_slot;
    logic        p4_first;
    logic        p4_detect;
    logic        p4_final;
    logic [30:0] p4_total [BINS];

    always_ff @(posedge acq_clk) begin
        if (rst || discard) begin
            p4_valid <= 1'b0;
        end else begin
            p4_valid <= p3_valid;
        end
        p4_slot <= p3_slot;
        p4_first <= p3_first;
        p4_detect <= p3_detect;
        p4_final <= p3_final;
        for (int b = 0; b < BINS; b++) begin
            p4_total[b] <= 31'(p3_square[b][0]) + 31'(p3_square[b][1]);
        end
    end

    // SHIFT AND CLIP
    logic        p5_valid;
    logic [8:0]  p5_slot;
    logic        p5_detect;
    logic        p5_final;
    logic [15:0] p5_power [BINS];
    logic [30:0] shifted [BINS];

    always_comb begin
        for (int b = 0; b < BINS; b++) begin
            shifted[b] = p4_total[b] >> power_shift;
        end
    end

    always_ff @(posedge acq_clk) begin
        if (rst || discard) begin
            p5_valid <= 1'b0;
        end else begin
            p5_valid <= p4_valid;
        end
        p5_slot <= p4_slot;
        p5_detect <= p4_detect;
        p5_final <= p4_final;
        for (int b = 0; b < BINS; b++) begin
            p5_power[b] <= (shifted[b][30:16] != 15'd0) ? 16'hffff : shifted[b][15:0];
        end
    end

    // POWER MACROS
    // Group g of four lanes lives in macro g at word {sequence, bin/4}. A cycle brings two bins
    // of one half word, so each write is masked to its own half and the other half of the old
    // word is never used.
    logic        read_enable;
    logic [6:0]  read_address;
    logic [63:0] macro_read [GROUPS];
    logic [63:0] macro_read_hold [GROUPS];
    logic [31:0] old_half [GROUPS];
    logic [31:0] old_addend [GROUPS];
    logic        add_upper;              // upper half of a later pass
    logic        add_lower;              // lower half of a later pass
    logic [15:0] sum_power [BINS];
    logic [16:0] wide_sum [BINS];
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_word [GROUPS];
    logic [63:0] write_mask;

    assign read_enable = p3_valid;
    assign read_address = {p3_slot[8:5], p3_slot[4:2]};

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            old_half[g] = p5_slot[1] ? macro_read_hold[g][63:32] : macro_read_hold[g][31:0];
            old_addend[g] = (macro_read_hold[g][63:32] & {32{add_upper}}) |
                            (macro_read_hold[g][31:0] & {32{add_lower}});
        end
        for (int b = 0; b < BINS; b++) begin
            wide_sum[b] = 17'(old_addend[b / 2][16 * (b % 2) +: 16]) + 17'(p5_power[b]);
            sum_power[b] = wide_sum[b][16] ? 16'hffff : wide_sum[b][15:0];
        end
    end


    always_ff @(posedge acq_clk) begin
        for (int g = 0; g < GROUPS; g++) begin
            macro_read_hold[g] <= macro_read[g];
        end

        // The half select and the first-pass zero are decoded a stage early, so only an AND-OR
        // sits ahead of the adders.
        add_upper <= p4_slot[1] && !p4_first;
        add_lower <= !p4_slot[1] && !p4_first;
        if (rst || discard) begin
            write_enable <= 1'b0;
            cells_valid <= 1'b0;
        end else begin
            write_enable <= p5_valid && !p5_final;
            cells_valid <= p5_valid && p5_detect;
        end
        write_address <= {p5_slot[8:5], p5_slot[4:2]};
        write_mask <= p5_slot[1] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
        for (int g = 0; g < GROUPS; g++) begin
            write_word[g] <= {2{sum_power[2 * g + 1], sum_power[2 * g]}};
            cells[32 * g +: 32] <= old_half[g];
        end
        cells_sequence <= p5_slot[8:5];
        cells_pair <= p5_slot[4:0];
        cells_base <= detect_base;
        cells_set <= detect_set;
        cells_final <= p5_final;
    end

    // Busy while a sweep is due or running, or any stage holds a cell.
    assign busy = sweeping || sweep_ready || base_wrap || p1_valid || p2_valid || p3_valid || p4_valid ||
                  p5_valid || write_enable || cells_valid;

    for (genvar g = 0; g < GROUPS; g++) begin : g_macro
        regfile_128x64 u_power (
            .clk           (clk),
            .scan_en       (scan_en),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .read_data     (macro_read[g]),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    (write_word[g]),
            .write_mask    (write_mask)
        );
    end

endmodule
