// Twiddles of the span-four stage, which are multiples of an eighth of a cycle.
module fft_eighth_rotation #(
    parameter int WIDTH = 13
) (
    input  logic                    clk,
    input  logic [1:0]              quarter,
    input  logic signed [WIDTH-1:0] in_re,
    input  logic signed [WIDTH-1:0] in_im,
    output logic signed [WIDTH-1:0] out_re,
    output logic signed [WIDTH-1:0] out_im
);

    localparam int SUM = WIDTH + 14;

    // Cosine and sine of an eighth cycle in Q12 both round to 2896
    localparam logic signed [SUM-1:0] ROOT_HALF = SUM'(2896);

    logic signed [WIDTH:0] wide_re;
    logic signed [WIDTH:0] wide_im;
    logic signed [WIDTH:0] first;
    logic signed [WIDTH:0] second;
    logic                  scale;

    assign wide_re = (WIDTH+1)'(in_re);
    assign wide_im = (WIDTH+1)'(in_im);

    // OPERANDS
    // Each odd twiddle is applied as 2896 times a sum or difference, which is
    // the same integer as the full complex product and saves two multipliers.
    always_ff @(posedge clk) begin
        case (quarter)
            2'd0: begin
                first  <= wide_re;
                second <= wide_im;
            end
            2'd1: begin
                first  <= wide_re + wide_im;
                second <= wide_im - wide_re;
            end
            2'd2: begin
                first  <= wide_im;
                second <= -wide_re;
            end
            default: begin
                first  <= wide_im - wide_re;
                second <= -wide_re - wide_im;
            end
        endcase
        scale <= quarter[0];
    end

    // SCALE AND ROUND
    logic signed [WIDTH-1:0] first_rounded;
    logic signed [WIDTH-1:0] second_rounded;

    assign first_rounded  = WIDTH'((SUM'(first) * ROOT_HALF + SUM'(2048)) >>> 12);
    assign second_rounded = WIDTH'((SUM'(second) * ROOT_HALF + SUM'(2048)) >>> 12);

    always_ff @(posedge clk) begin
        if (scale) begin
            out_re <= first_rounded;
            out_im <= second_rounded;
        end else begin
            out_re <= first[WIDTH-1:0];
            out_im <= second[WIDTH-1:0];
        end
    end

endmodule
