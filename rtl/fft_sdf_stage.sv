// Radix-2 butterfly with a single delay-feedback path of one span.
module fft_sdf_stage #(
    parameter int SPAN      = 8,
    parameter int WIDTH_IN  = 11,
    parameter int WIDTH_OUT = 12
) (
    input  logic                        clk,
    input  logic                        second_half,
    input  logic                        rotate,
    input  logic signed [WIDTH_IN-1:0]  in_re,
    input  logic signed [WIDTH_IN-1:0]  in_im,
    output logic signed [WIDTH_OUT-1:0] out_re,
    output logic signed [WIDTH_OUT-1:0] out_im
);

    logic signed [WIDTH_OUT-1:0] delay_re [SPAN];
    logic signed [WIDTH_OUT-1:0] delay_im [SPAN];
    logic signed [WIDTH_OUT-1:0] tail_re;
    logic signed [WIDTH_OUT-1:0] tail_im;
    logic signed [WIDTH_OUT-1:0] wide_re;
    logic signed [WIDTH_OUT-1:0] wide_im;
    logic signed [WIDTH_OUT-1:0] feed_re;
    logic signed [WIDTH_OUT-1:0] feed_im;

    // Odd delay taps hold the complement, so every tap inverts and the kit's flop with only
    // an inverted output drives the next tap with no inverter.
    assign tail_re = (SPAN % 2 == 0) ? ~delay_re[SPAN-1] : delay_re[SPAN-1];
    assign tail_im = (SPAN % 2 == 0) ? ~delay_im[SPAN-1] : delay_im[SPAN-1];
    assign wide_re = WIDTH_OUT'(in_re);
    assign wide_im = WIDTH_OUT'(in_im);

    // BUTTERFLY
    // A rotation by -j is folded into the difference, so the last two stages
    // need no twiddle multiplier.
    always_comb begin
        if (!second_half) begin
            feed_re = wide_re;
            feed_im = wide_im;
        end else if (rotate) begin
            feed_re = tail_im - wide_im;
            feed_im = wide_re - tail_re;
        end else begin
            feed_re = tail_re - wide_re;
            feed_im = tail_im - wide_im;
        end
    end

    // DELAY LINE
    always_ff @(posedge clk) begin
        delay_re[0] <= feed_re;
        delay_im[0] <= feed_im;
        for (int i = 1; i < SPAN; i++) begin
            delay_re[i] <= ~delay_re[i-1];
            delay_im[i] <= ~delay_im[i-1];
        end
    end

    // OUTPUT
    always_ff @(posedge clk) begin
        if (second_half) begin
            out_re <= tail_re + wide_re;
            out_im <= tail_im + wide_im;
        end else begin
            out_re <= tail_re;
            out_im <= tail_im;
        end
    end

endmodule
