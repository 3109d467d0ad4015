// Sixteen-point decimation-in-frequency pipeline for one half of the Doppler bins.
module fft_half_transform (
    input  logic               clk,
    input  logic               half_span8,
    input  logic [2:0]         rotation_span8,   // twiddle W16^k, k = rotation_span8
    input  logic               half_span4,
    input  logic [1:0]         quarter_span4,
    input  logic               half_span2,
    input  logic               rotate_span2,
    input  logic               half_span1,
    input  logic signed [10:0] in_re,
    input  logic signed [10:0] in_im,
    output logic signed [14:0] out_re,
    output logic signed [14:0] out_im
);

    // SPAN 8
    logic signed [11:0] span8_re;
    logic signed [11:0] span8_im;
    logic signed [11:0] turned8_re;
    logic signed [11:0] turned8_im;

    fft_sdf_stage #(
        .SPAN      (8),
        .WIDTH_IN  (11),
        .WIDTH_OUT (12)
    ) u_span8 (
        .clk         (clk),
        .second_half (half_span8),
        .rotate      (1'b0),
        .in_re       (in_re),
        .in_im       (in_im),
        .out_re      (span8_re),
        .out_im      (span8_im)
    );

    // SPAN 8 TWIDDLE
    // The span-eight twiddles have magnitudes 4096, 3784, 2896, 1567 and 0 only. The first
    // stage forms these multiples of the butterfly output without any twiddle bit, and the
    // second stage selects, negates and adds them, which gives exactly the integer of the
    // full complex product. Only bits 12 to 23 of the sum are kept, so 24 bits suffice.
    localparam int PRODUCT = 24;

    logic signed [PRODUCT-1:0] real8;
    logic signed [PRODUCT-1:0] imaginary8;
    logic signed [PRODUCT-1:0] real_multiple [4];        // 4096, 3784, 2896 and 1567 times span8_re
    logic signed [PRODUCT-1:0] imaginary_multiple [4];
    logic [3:0]                cosine_select;            // one-hot over the multiples, zero for 0
    logic [3:0]                sine_select;
    logic                      cosine_negative;

    assign real8      = PRODUCT'(span8_re);
    assign imaginary8 = PRODUCT'(span8_im);

    always_ff @(posedge clk) begin
        real_multiple[0]      <= real8 <<< 12;
        real_multiple[1]      <= (real8 <<< 12) - (real8 <<< 8) - (real8 <<< 6) + (real8 <<< 3);
        real_multiple[2]      <= (real8 <<< 11) + (real8 <<< 9) + (real8 <<< 8) + (real8 <<< 6) + (real8 <<< 4);
        real_multiple[3]      <= (real8 <<< 11) - (real8 <<< 9) + (real8 <<< 5) - real8;
        imaginary_multiple[0] <= imaginary8 <<< 12;
        imaginary_multiple[1] <= (imaginary8 <<< 12) - (imaginary8 <<< 8) - (imaginary8 <<< 6) + (imaginary8 <<< 3);
        imaginary_multiple[2] <= (imaginary8 <<< 11) + (imaginary8 <<< 9) + (imaginary8 <<< 8) + (imaginary8 <<< 6) + (imaginary8 <<< 4);
        imaginary_multiple[3] <= (imaginary8 <<< 11) - (imaginary8 <<< 9) + (imaginary8 <<< 5) - imaginary8;
    end

    // Twiddle decode
    // The sine is never positive, so re = c*x_re + |s|*x_im and im = c*x_im - |s|*x_re.
    // Every half transform keeps its own decode (keep attribute) to hold the select fanout down.
    (* keep *)
    always_ff @(posedge clk) begin
        case (rotation_span8)
            3'd0:    {cosine_select, sine_select, cosine_negative} <= {4'b0001, 4'b0000, 1'b0};
            3'd1:    {cosine_select, sine_select, cosine_negative} <= {4'b0010, 4'b1000, 1'b0};
            3'd2:    {cosine_select, sine_select, cosine_negative} <= {4'b0100, 4'b0100, 1'b0};
            3'd3:    {cosine_select, sine_select, cosine_negative} <= {4'b1000, 4'b0010, 1'b0};
            3'd4:    {cosine_select, sine_select, cosine_negative} <= {4'b0000, 4'b0001, 1'b0};
            3'd5:    {cosine_select, sine_select, cosine_negative} <= {4'b1000, 4'b0010, 1'b1};
            3'd6:    {cosine_select, sine_select, cosine_negative} <= {4'b0100, 4'b0100, 1'b1};
            default: {cosine_select, sine_select, cosine_negative} <= {4'b0010, 4'b1000, 1'b1};
        endcase
    end

    function automatic logic signed [PRODUCT-1:0] pick(input logic [3:0] select,
                                                       input logic signed [PRODUCT-1:0] multiple [4]);
        pick = '0;
        for (int i = 0; i < 4; i++) begin
            if (select[i]) begin
                pick = pick | multiple[i];
            end
        end
    endfunction

    // Select, negate and round
    // A negation is an inversion here, and its +1 rides on the rounding constant.
    logic signed [PRODUCT-1:0] cosine_real;
    logic signed [PRODUCT-1:0] sine_imaginary;
    logic signed [PRODUCT-1:0] sine_real;
    logic signed [PRODUCT-1:0] cosine_imaginary;
    logic signed [PRODUCT-1:0] real_bias;
    logic signed [PRODUCT-1:0] imaginary_bias;
    logic signed [11:0]        real_rounded;
    logic signed [11:0]        imaginary_rounded;

    assign cosine_real       = pick(cosine_select, real_multiple) ^ {PRODUCT{cosine_negative}};
    assign sine_imaginary    = pick(sine_select, imaginary_multiple);
    assign sine_real         = ~pick(sine_select, real_multiple);
    assign cosine_imaginary  = pick(cosine_select, imaginary_multiple) ^ {PRODUCT{cosine_negative}};
    assign real_bias         = PRODUCT'(2048) + PRODUCT'(cosine_negative);
    assign imaginary_bias    = PRODUCT'(2049) + PRODUCT'(cosine_negative);
    assign real_rounded      = 12'((cosine_real + sine_imaginary + real_bias) >>> 12);
    assign imaginary_rounded = 12'((cosine_imaginary + sine_real + imaginary_bias) >>> 12);

    always_ff @(posedge clk) begin
        turned8_re <= real_rounded;
        turned8_im <= imaginary_rounded;
    end

    // SPAN 4
    logic signed [12:0] span4_re;
    logic signed [12:0] span4_im;
    logic signed [12:0] turned4_re;
    logic signed [12:0] turned4_im;

    fft_sdf_stage #(
        .SPAN      (4),
        .WIDTH_IN  (12),
        .WIDTH_OUT (13)
    ) u_span4 (
        .clk         (clk),
        .second_half (half_span4),
        .rotate      (1'b0),
        .in_re       (turned8_re),
        .in_im       (turned8_im),
        .out_re      (span4_re),
        .out_im      (span4_im)
    );

    fft_eighth_rotation #(
        .WIDTH (13)
    ) u_twiddle4 (
        .clk     (clk),
        .quarter (quarter_span4),
        .in_re   (span4_re),
        .in_im   (span4_im),
        .out_re  (turned4_re),
        .out_im  (turned4_im)
    );

    // SPAN 2 AND SPAN 1
    logic signed [13:0] span2_re;
    logic signed [13:0] span2_im;

    fft_sdf_stage #(
        .SPAN      (2),
        .WIDTH_IN  (13),
        .WIDTH_OUT (14)
    ) u_span2 (
        .clk         (clk),
        .second_half (half_span2),
        .rotate      (rotate_span2),
        .in_re       (turned4_re),
        .in_im       (turned4_im),
        .out_re      (span2_re),
        .out_im      (span2_im)
    );

    fft_sdf_stage #(
        .SPAN      (1),
        .WIDTH_IN  (14),
        .WIDTH_OUT (15)
    ) u_span1 (
        .clk         (clk),
        .second_half (half_span1),
        .rotate      (1'b0),
        .in_re       (span2_re),
        .in_im       (span2_im),
        .out_re      (out_re),
        .out_im      (out_im)
    );

endmodule
