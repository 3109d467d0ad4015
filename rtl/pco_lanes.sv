// Partial correlation lanes over 128-chip segments at four quarter-chip phases.
module pco_lanes #(
    parameter int ACQ_LANES = 8
) (
    input  logic                       clk,
    input  logic                       acq_clk,            // gated acquisition clock
    input  logic                       clock_enable,       // enable of acq_clk, for the stage gates
    input  logic                       rst,
    input  logic                       scan_en,

    input  logic                       word_valid,
    input  logic [127:0]               word_data,
    input  logic [ACQ_LANES+6:0]       window,
    input  logic [7:0]                 word_index,
    input  logic                       pass_first,
    input  logic                       pass_last,

    output logic                       segment_valid,
    output logic [3:0]                 segment,
    output logic                       segment_pass_first,
    output logic                       segment_pass_last,
    output logic [ACQ_LANES*40-1:0]    segment_re,
    output logic [ACQ_LANES*40-1:0]    segment_im,
    output logic                       busy
);

    localparam int SEQUENCES = ACQ_LANES * 4;

    // CHIP PRODUCT COUNTS
    // Each product is (+-1)(1 or 3), so a word sum is 8 + 2M - 2N - 4NM, where M counts
    // magnitude bits, N counts negative products and NM counts negative large products.
    logic       a_valid;
    logic [7:0] a_index;
    logic       a_pass_first;
    logic       a_pass_last;
    logic [3:0] a_large [4][2];
    logic [3:0] a_negative [SEQUENCES][2];
    logic [3:0] a_negative_large [SEQUENCES][2];

    // Each stage is clocked through a gate enabled by the valid flag of its input, so the
    // data registers need no hold select. The acquisition enable is ANDed in rather than put
    // ahead of these gates, since no gate may drive another.
    logic count_clk;
    logic sum_clk;

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (word_valid & clock_enable),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge acq_clk) begin
        if (rst) begin
            a_valid <= 1'b0;
        end else begin
            a_valid <= word_valid;
        end
    end

    always_ff @(posedge count_clk) begin
        a_index <= word_index;
        a_pass_first <= pass_first;
        a_pass_last <= pass_last;
        for (int k = 0; k < 4; k++) begin
            for (int part = 0; part < 2; part++) begin
                a_large[k][part] <= large_count(word_data, k, part);
            end
        end
        for (int l = 0; l < ACQ_LANES; l++) begin
            for (int k = 0; k < 4; k++) begin
                for (int part = 0; part < 2; part++) begin
                    a_negative[4 * l + k][part] <= negative_count(word_data, window[l +: 8], k, part, 1'b0);
                    a_negative_large[4 * l + k][part] <= negative_count(word_data, window[l +: 8], k, part, 1'b1);
                end
            end
        end
    end

    function automatic logic [3:0] large_count(input logic [127:0] data, input int k, input int part);
        logic [3:0] count;
        count = '0;
        for (int j = 0; j < 8; j++) begin
            count = count + 4'(data[16 * j + 4 * k + 2 - 2 * part]);
        end
        return count;
    endfunction

    // Bit 3 - 2*part is the sign and bit 2 - 2*part the magnitude of I (part 0) or Q (part 1).
    function automatic logic [3:0] negative_count(input logic [127:0] data, input logic [7:0] code,
                                                  input int k, input int part, input logic large_only);
        logic [3:0] count;
        logic       negative;
        count = '0;
        for (int j = 0; j < 8; j++) begin
            negative = code[j] ^ data[16 * j + 4 * k + 3 - 2 * part];
            if (large_only) begin
                negative = negative & data[16 * j + 4 * k + 2 - 2 * part];
            end
            count = count + 4'(negative);
        end
        return count;
    endfunction

    // WORD SUMS
    logic              b_valid;
    logic [7:0]        b_index;
    logic              b_pass_first;
    logic              b_pass_last;
    logic signed [5:0] b_sum [SEQUENCES][2];

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (a_valid & clock_enable),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge acq_clk) begin
        if (rst) begin
            b_valid <= 1'b0;
        end else begin
            b_valid <= a_valid;
        end
    end

    always_ff @(posedge sum_clk) begin
        b_index <= a_index;
        b_pass_first <= a_pass_first;
        b_pass_last <= a_pass_last;
        for (int s = 0; s < SEQUENCES; s++) begin
            for (int part = 0; part < 2; part++) begin
                b_sum[s][part] <= 6'sd8 + 6'({a_large[s % 4][part], 1'b0}) -
                                  6'({a_negative[s][part], 1'b0}) - 6'({a_negative_large[s][part], 2'b00});
            end
        end
    end

    // SEGMENT ACCUMULATORS
    logic gated_clk;

    clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (b_valid & clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    logic signed [9:0] accumulator [SEQUENCES][2];

    always_ff @(posedge gated_clk) begin
        for (int s = 0; s < SEQUENCES; s++) begin
            for (int part = 0; part < 2; part++) begin
                if (b_index[3:0] == 4'd0) begin
                    accumulator[s][part] <= 10'(b_sum[s][part]);
                end else begin
                    accumulator[s][part] <= accumulator[s][part] + 10'(b_sum[s][part]);
                end
            end
        end
    end

    always_ff @(posedge acq_clk) begin
        if (rst) begin
            segment_valid <= 1'b0;
        end else begin
            segment_valid <= b_valid && (b_index[3:0] == 4'd15);
        end
    end

    always_ff @(posedge gated_clk) begin
        segment <= b_index[7:4];
        segment_pass_first <= b_pass_first;
        segment_pass_last <= b_pass_last;
    end

    assign busy = a_valid || b_valid || segment_valid;

    always_comb begin
        for (int s = 0; s < SEQUENCES; s++) begin
            segment_re[10 * s +: 10] = accumulator[s][0];
            segment_im[10 * s +: 10] = accumulator[s][1];
        end
    end

endmodule
