// Complex product with a Q12 twiddle, rounded half up, in two pipeline stages.
module fft_twiddle_multiply #(
    parameter int WIDTH_IN  = 12,
    parameter int WIDTH_OUT = 12
) (
    input  logic                        clk,
    input  logic signed [WIDTH_IN-1:0]  in_re,
    input  logic signed [WIDTH_IN-1:0]  in_im,
    input  logic signed [13:0]          cosine,
    input  logic signed [13:0]          sine,
    output logic signed [WIDTH_OUT-1:0] out_re,
    output logic signed [WIDTH_OUT-1:0] out_im
);

    localparam int HIGH = WIDTH_IN + 7;
    localparam int LOW  = WIDTH_IN + 8;
    localparam int SUM  = WIDTH_IN + 16;

    // Twiddle halves
    // The twiddle is split at bit 7 so that each product in the first stage
    // has only four Booth rows.
    logic signed [6:0] cosine_high;
    logic signed [6:0] sine_high;
    logic signed [7:0] cosine_low;
    logic signed [7:0] sine_low;

    assign cosine_high = cosine[13:7];
    assign sine_high   = sine[13:7];
    assign cosine_low  = {1'b0, cosine[6:0]};
    assign sine_low    = {1'b0, sine[6:0]};

    // PARTIAL PRODUCTS
    logic signed [HIGH-1:0] re_cosine_high;
    logic signed [HIGH-1:0] im_sine_high;
    logic signed [HIGH-1:0] re_sine_high;
    logic signed [HIGH-1:0] im_cosine_high;
    logic signed [LOW-1:0]  re_cosine_low;
    logic signed [LOW-1:0]  im_sine_low;
    logic signed [LOW-1:0]  re_sine_low;
    logic signed [LOW-1:0]  im_cosine_low;

    always_ff @(posedge clk) begin
        re_cosine_high <= in_re * cosine_high;
        im_sine_high   <= in_im * sine_high;
        re_sine_high   <= in_re * sine_high;
        im_cosine_high <= in_im * cosine_high;
        re_cosine_low  <= in_re * cosine_low;
        im_sine_low    <= in_im * sine_low;
        re_sine_low    <= in_re * sine_low;
        im_cosine_low  <= in_im * cosine_low;
    end

    // SUM AND ROUND
    logic signed [WIDTH_OUT-1:0] real_rounded;
    logic signed [WIDTH_OUT-1:0] imaginary_rounded;

    assign real_rounded = WIDTH_OUT'((((SUM'(re_cosine_high) - SUM'(im_sine_high)) <<< 7)
                                      + SUM'(re_cosine_low) - SUM'(im_sine_low) + SUM'(2048)) >>> 12);
    assign imaginary_rounded = WIDTH_OUT'((((SUM'(re_sine_high) + SUM'(im_cosine_high)) <<< 7)
                                           + SUM'(re_sine_low) + SUM'(im_cosine_low) + SUM'(2048)) >>> 12);

    always_ff @(posedge clk) begin
        out_re <= real_rounded;
        out_im <= imaginary_rounded;
    end

endmodule
