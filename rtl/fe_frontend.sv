// Search front end that wipes off the carrier and packs quantised chips into ring words.
module fe_frontend (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         sample_valid,
    input  logic [7:0]   sample_data,
    input  logic [31:0]  sample_count,
    input  logic [31:0]  fe_rate,
    input  logic [12:0]  fe_threshold,
    input  logic [7:0]   generation,
    output logic         word_valid,
    output logic [127:0] word_data,
    output logic [22:0]  word_number,       // ring word count since sample 0
    output logic [7:0]   word_generation,
    output logic         word_dirty
);

    function automatic logic signed [3:0] cos_table(input logic [3:0] index);
        case (index)
            4'd0, 4'd15:  cos_table = 4'sd7;
            4'd1, 4'd14:  cos_table = 4'sd6;
            4'd2, 4'd13:  cos_table = 4'sd4;
            4'd3, 4'd12:  cos_table = 4'sd1;
            4'd4, 4'd11:  cos_table = -4'sd1;
            4'd5, 4'd10:  cos_table = -4'sd4;
            4'd6, 4'd9:   cos_table = -4'sd6;
            default:      cos_table = -4'sd7;
        endcase
    endfunction

    function automatic logic signed [3:0] sin_table(input logic [3:0] index);
        case (index)
            4'd0, 4'd7:   sin_table = 4'sd1;
            4'd1, 4'd6:   sin_table = 4'sd4;
            4'd2, 4'd5:   sin_table = 4'sd6;
            4'd3, 4'd4:   sin_table = 4'sd7;
            4'd8, 4'd15:  sin_table = -4'sd1;
            4'd9, 4'd14:  sin_table = -4'sd4;
            4'd10, 4'd13: sin_table = -4'sd6;
            default:      sin_table = -4'sd7;
        endcase
    endfunction

    // SEARCH NCO
    logic [31:0] fe_phase;

    always_ff @(posedge clk) begin
        if (rst) begin
            fe_phase <= '0;
        end else if (sample_valid) begin
            fe_phase <= fe_phase + fe_rate;
        end
    end

    // STAGE GATES
    // The data registers of every stage load only with the valid flag of their input, so they
    // are clocked through a gate enabled by that flag and need no hold select.
    logic       s1_valid;
    logic       s2_valid;
    logic       s3_valid;
    logic       s4_valid;
    logic       s5_valid;
    logic       word_end;
    logic [6:0] stage_enable;
    logic [6:0] stage_clk;

    assign stage_enable = {word_end, s5_valid, s4_valid, s3_valid, s2_valid, s1_valid, sample_valid};

    for (genvar g = 0; g < 7; g++) begin : g_stage_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_enable[g]),
            .test_enable (scan_en),
            .gated_clk   (stage_clk[g])
        );
    end

    // INPUT REGISTER
    logic signed [3:0] s1_i;
    logic signed [3:0] s1_q;
    logic [3:0]        s1_index;
    logic [31:0]       s1_count;
    logic [7:0]        s1_generation;
    logic [12:0]       s1_threshold;

    always_ff @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= sample_valid;
        end
    end

    always_ff @(posedge stage_clk[0]) begin
        s1_i <= sample_data[7:4];
        s1_q <= sample_data[3:0];
        s1_index <= fe_phase[31:28];
        s1_count <= sample_count;
        s1_generation <= generation;
        s1_threshold <= fe_threshold;
    end

    // PRODUCTS
    logic signed [7:0] s2_i_cos;
    logic signed [7:0] s2_q_sin;
    logic signed [7:0] s2_q_cos;
    logic signed [7:0] s2_i_sin;
    logic [31:0]       s2_count;
    logic [7:0]        s2_generation;
    logic [12:0]       s2_threshold;
    logic              s2_change;
    logic [7:0]        last_generation;
    logic signed [3:0] cos_value;
    logic signed [3:0] sin_value;

    assign cos_value = cos_table(s1_index);
    assign sin_value = sin_table(s1_index);

    always_ff @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
            last_generation <= '0;
        end else begin
            s2_valid <= s1_valid;
            if (s1_valid) begin
                last_generation <= s1_generation;
            end
        end
    end

    always_ff @(posedge stage_clk[1]) begin
        s2_i_cos <= 8'(s1_i * cos_value);
        s2_q_sin <= 8'(s1_q * sin_value);
        s2_q_cos <= 8'(s1_q * cos_value);
        s2_i_sin <= 8'(s1_i * sin_value);
        s2_count <= s1_count;
        s2_generation <= s1_generation;
        s2_threshold <= s1_threshold;
        s2_change <= s1_generation != last_generation;
    end

    // MIXED SAMPLE AND WINDOW FLAGS
    logic signed [7:0] s3_mixed_i;
    logic signed [7:0] s3_mixed_q;
    logic [3:0]        s3_start;
    logic [3:0]        s3_negative;
    logic [3:0]        s3_finish;
    logic [25:0]       s3_chip;
    logic              s3_word_start;
    logic [7:0]        s3_generation;
    logic [12:0]       s3_threshold;
    logic              s3_change;

    always_ff @(posedge clk) begin
        if (rst) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

    always_ff @(posedge stage_clk[2]) begin
        s3_mixed_i <= s2_i_cos + s2_q_sin;
        s3_mixed_q <= s2_q_cos - s2_i_sin;
        for (int k = 0; k < 4; k++) begin
            s3_start[k] <= 6'(s2_count[5:0] - 6'(16 * k)) == 6'd0;
            s3_negative[k] <= 6'(s2_count[5:0] - 6'(16 * k)) >= 6'd32;
            s3_finish[k] <= 6'(s2_count[5:0] - 6'(16 * k)) == 6'd63;
        end
        s3_chip <= s2_count[31:6];
        s3_word_start <= s2_count[8:0] == 9'd0;
        s3_generation <= s2_generation;
        s3_threshold <= s2_threshold;
        s3_change <= s2_change;
    end

    // PHASE ACCUMULATORS
    logic signed [13:0] accumulator_i [4];
    logic signed [13:0] accumulator_q [4];
    logic signed [13:0] next_i [4];
    logic signed [13:0] next_q [4];
    logic [1:0]         dirty;              // per word parity
    logic signed [13:0] s4_final_i;
    logic signed [13:0] s4_final_q;
    logic [1:0]         s4_phase;
    logic [25:0]        s4_chip;
    logic [7:0]         s4_generation;
    logic [12:0]        s4_threshold;
    logic               s4_dirty;
    logic [1:0]         finish_phase;
    logic [25:0]        finish_chip;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            if (s3_negative[k]) begin
                next_i[k] = (s3_start[k] ? 14'sd0 : accumulator_i[k]) - 14'(s3_mixed_i);
                next_q[k] = (s3_start[k] ? 14'sd0 : accumulator_q[k]) - 14'(s3_mixed_q);
            end else begin
                next_i[k] = (s3_start[k] ? 14'sd0 : accumulator_i[k]) + 14'(s3_mixed_i);
                next_q[k] = (s3_start[k] ? 14'sd0 : accumulator_q[k]) + 14'(s3_mixed_q);
            end
        end
        finish_phase = 2'd0;
        for (int k = 1; k < 4; k++) begin
            if (s3_finish[k]) begin
                finish_phase = 2'(k);
            end
        end
        finish_chip = (finish_phase == 2'd0) ? s3_chip : s3_chip - 26'd1;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            s4_valid <= 1'b0;
            dirty <= 2'b11;
        end else begin
            s4_valid <= s3_valid && (s3_finish != 4'd0);
            if (s3_valid) begin
                for (int k = 0; k < 4; k++) begin
                    accumulator_i[k] <= next_i[k];
                    accumulator_q[k] <= next_q[k];
                end
                // A word is clean when no setting change falls between its first and last sample.
                if (s3_word_start) begin
                    dirty[s3_chip[3]] <= 1'b0;
                    dirty[!s3_chip[3]] <= dirty[!s3_chip[3]] | s3_change;
                end else if (s3_change) begin
                    dirty <= 2'b11;
                end
            end
        end
    end

    always_ff @(posedge stage_clk[3]) begin
        s4_final_i <= next_i[finish_phase];
        s4_final_q <= next_q[finish_phase];
        s4_phase <= finish_phase;
        s4_chip <= finish_chip;
        s4_generation <= s3_generation;
        s4_threshold <= s3_threshold;
        s4_dirty <= dirty[finish_chip[3]] | s3_change;
    end

    // QUANTISER
    logic [3:0]        s5_nibble;
    logic [1:0]        s5_phase;
    logic [25:0]       s5_chip;
    logic [7:0]        s5_generation;
    logic              s5_dirty;
    logic signed [14:0] wide_i;
    logic signed [14:0] wide_q;
    logic signed [14:0] wide_threshold;

    assign wide_i = 15'(s4_final_i);
    assign wide_q = 15'(s4_final_q);
    assign wide_threshold = {2'b00, s4_threshold};

    // The word end is decoded with the quantiser, so its gate enable comes from a flop
    always_ff @(posedge clk) begin
        if (rst) begin
            s5_valid <= 1'b0;
            word_end <= 1'b0;
        end else begin
            s5_valid <= s4_valid;
            word_end <= s4_valid && (s4_phase == 2'd3) && (s4_chip[2:0] == 3'd7);
        end
    end

    always_ff @(posedge stage_clk[4]) begin
        s5_nibble[3] <= s4_final_i[13];
        s5_nibble[2] <= s4_final_i[13] ? (wide_i < -wide_threshold) : (wide_i > wide_threshold);
        s5_nibble[1] <= s4_final_q[13];
        s5_nibble[0] <= s4_final_q[13] ? (wide_q < -wide_threshold) : (wide_q > wide_threshold);
        s5_phase <= s4_phase;
        s5_chip <= s4_chip;
        s5_generation <= s4_generation;
        s5_dirty <= s4_dirty;
    end

    // WORD PACKING
    logic [127:0] assembly;
    logic [127:0] assembly_next;

    // The nibble store is decoded. Yosys writes a store through a variable part-select
    // as a select at a negative offset, which Verilator evaluates wrongly.
    always_comb begin
        for (int n = 0; n < 32; n++) begin
            if ({s5_chip[2:0], s5_phase} == 5'(n)) begin
                assembly_next[4*n +: 4] = s5_nibble;
            end else begin
                assembly_next[4*n +: 4] = assembly[4*n +: 4];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= word_end;
        end
    end

    always_ff @(posedge stage_clk[5]) begin
        assembly <= assembly_next;
    end

    always_ff @(posedge stage_clk[6]) begin
        word_data <= assembly_next;
        word_number <= s5_chip[25:3];
        word_generation <= s5_generation;
        word_dirty <= s5_dirty;
    end

endmodule
