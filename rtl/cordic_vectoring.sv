// Iterative vectoring CORDIC giving the angle of a normalised vector in 2^-16 cycle.
module cordic_vectoring (
    input  logic               clk,
    input  logic               load,
    input  logic signed [18:0] x_in,
    input  logic signed [18:0] y_in,
    input  logic               zero_in,
    output logic signed [15:0] angle
);

    function automatic logic [15:0] arctangent(input logic [3:0] i);
        case (i)
            4'd0:    arctangent = 16'd8192;
            4'd1:    arctangent = 16'd4836;
            4'd2:    arctangent = 16'd2555;
            4'd3:    arctangent = 16'd1297;
            4'd4:    arctangent = 16'd651;
            4'd5:    arctangent = 16'd326;
            4'd6:    arctangent = 16'd163;
            4'd7:    arctangent = 16'd81;
            4'd8:    arctangent = 16'd41;
            4'd9:    arctangent = 16'd20;
            4'd10:   arctangent = 16'd10;
            4'd11:   arctangent = 16'd5;
            4'd12:   arctangent = 16'd3;
            default: arctangent = 16'd1;
        endcase
    endfunction

    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [15:0] sum;
    logic        [3:0]  index;
    logic               zero;
    logic               running;
    logic signed [19:0] x_shifted;
    logic signed [19:0] y_shifted;

    assign x_shifted = x >>> index;
    assign y_shifted = y >>> index;

    // ITERATIONS
    // The load cycle only copies the vector, and the 14 iterations follow.
    always_ff @(posedge clk) begin
        if (load) begin
            x       <= 20'(x_in);
            y       <= 20'(y_in);
            sum     <= 16'sd0;
            index   <= 4'd0;
            zero    <= zero_in;
            running <= 1'b1;
        end else if (running) begin
            if (y >= 0) begin
                x   <= x + y_shifted;
                y   <= y - x_shifted;
                sum <= sum + arctangent(index);
            end else begin
                x   <= x - y_shifted;
                y   <= y + x_shifted;
                sum <= sum - arctangent(index);
            end
            index   <= index + 4'd1;
            running <= index != 4'd13;
        end
    end

    assign angle = zero ? 16'sd0 : sum;

endmodule
