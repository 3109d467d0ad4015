// Sixteen-point decimation-in-frequency pipeline for one half of the Doppler bins.
module fft_half_transform (
    input  logic               clk,
    input  logic               half_span8,
    input  logic signed [13:0] cosine_span8,
    input  logic signed [13:0] sine_span8,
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

    fft_twiddle_multiply #(
        .WIDTH_IN  (12),
        .WIDTH_OUT (12)
    ) u_twiddle8 (
        .clk    (clk),
        .in_re  (span8_re),
        .in_im  (span8_im),
        .cosine (cosine_span8),
        .sine   (sine_span8),
        .out_re (turned8_re),
        .out_im (turned8_im)
    );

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
