// Complex product with a Q12 twiddle, rounded half up, in two pipeline stages.
module fft_twiddle_multiply #(
    parameter int WIDTH_IN  = 12,
    parameter int WIDTH_OUT = 12
) (
    input  logic                        clk,
    input  logic signed [WIDTH_IN-1:0]  in_re,
    input  logic signed [WIDTH_IN-1:0]  in_im,
    input  logic signed [13:0]          cosine,     // one cycle ahead of in_re and in_im
    input  logic signed [13:0]          sine,
    output logic signed [WIDTH_OUT-1:0] out_re,
    output logic signed [WIDTH_OUT-1:0] out_im
);

    localparam int HIGH = WIDTH_IN + 7;
    localparam int LOW  = WIDTH_IN + 8;
    localparam int SUM  = WIDTH_IN + 16;

    // Twiddle copies
    // The real and imaginary products each register their own copy of the
    // twiddle to halve its fanout. The keep attribute stops synthesis from
    // merging the copies.
    logic signed [13:0] real_cosine;
    logic signed [13:0] real_sine;
    logic signed [13:0] imaginary_cosine;
    logic signed [13:0] imaginary_sine;

    (* keep *)
    always_ff @(posedge clk) begin
        real_cosine      <= cosine;
        real_sine        <= sine;
        imaginary_cosine <= cosine;
        imaginary_sine   <= sine;
    end

    // Twiddle halves
    // The twiddle is split at bit 7 so that each product in the first stage
    // has only four Booth rows.
    logic signed [6:0] real_cosine_high;
    logic signed [6:0] real_sine_high;
    logic signed [6:0] imaginary_cosine_high;
    logic signed [6:0] imaginary_sine_high;
    logic signed [7:0] real_cosine_low;
    logic signed [7:0] real_sine_low;
    logic signed [7:0] imaginary_cosine_low;
    logic signed [7:0] imaginary_sine_low;

    assign real_cosine_high      = real_cosine[13:7];
    assign real_sine_high        = real_sine[13:7];
    assign imaginary_cosine_high = imaginary_cosine[13:7];
    assign imaginary_sine_high   = imaginary_sine[13:7];
    assign real_cosine_low       = {1'b0, real_cosine[6:0]};
    assign real_sine_low         = {1'b0, real_sine[6:0]};
    assign imaginary_cosine_low  = {1'b0, imaginary_cosine[6:0]};
    assign imaginary_sine_low    = {1'b0, imaginary_sine[6:0]};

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
        re_cosine_high <= in_re * real_cosine_high;
        im_sine_high   <= in_im * real_sine_high;
        re_sine_high   <= in_re * imaginary_sine_high;
        im_cosine_high <= in_im * imaginary_cosine_high;
        re_cosine_low  <= in_re * real_cosine_low;
        im_sine_low    <= in_im * real_sine_low;
        re_sine_low    <= in_re * imaginary_sine_low;
        im_cosine_low  <= in_im * imaginary_cosine_low;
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
