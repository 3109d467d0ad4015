// Iterative vectoring CORDIC giving the angle of a normalised vector in 2^-16 cycle.
module cordic_vectoring (
    input  logic               clk,
    input  logic               load,
    input  logic signed [18:0] x_in,
    input  logic signed [18:0] y_in,
    input  logic               zero_in,
    output logic signed [15:0] angle
);

    // Arctangent of 2^-i in 2^-16 cycle, held at 1 past the last iteration
    localparam logic [15:0] ARCTANGENT [16] = '{
        16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
        16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd1
    };

    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [15:0] sum;
    logic        [3:0]  index;
    logic               zero;
    logic               running;
    logic        [15:0] step;            // arctangent(index)
    logic signed [19:0] x_next;
    logic signed [19:0] y_next;

    // SHIFT AND DIRECTION COPIES
    // The shift amount and the rotation direction each drive a whole datapath,
    // so every datapath has its own copy. The keep attribute stops synthesis
    // from merging the copies back into one high-fanout register.
    logic        [3:0]  x_shift;         // shift applied to x, feeds y
    logic        [3:0]  y_shift;         // shift applied to y, feeds x
    logic               x_up;            // y >= 0, for the x update
    logic               y_up;            // y >= 0, for the y update
    logic               sum_up;          // y >= 0, for the angle update

    (* keep *)
    always_ff @(posedge clk) begin
        if (load) begin
            x_shift <= 4'd0;
            x_up    <= ~y_in[18];
        end else if (running) begin
            x_shift <= x_shift + 4'd1;
            x_up    <= ~y_next[19];
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (load) begin
            y_shift <= 4'd0;
            y_up    <= ~y_in[18];
        end else if (running) begin
            y_shift <= y_shift + 4'd1;
            y_up    <= ~y_next[19];
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (load) begin
            sum_up <= ~y_in[18];
        end else if (running) begin
            sum_up <= ~y_next[19];
        end
    end

    // ANGLE STEP
    always_ff @(posedge clk) begin
        if (load) begin
            step <= ARCTANGENT[0];
        end else if (running) begin
            step <= ARCTANGENT[index + 4'd1];
        end
    end

    // ITERATIONS
    // The load cycle only copies the vector, and the 14 iterations follow.
    logic signed [19:0] x_shifted;
    logic signed [19:0] y_shifted;

    assign x_shifted = x >>> x_shift;
    assign y_shifted = y >>> y_shift;
    assign x_next    = x_up ? x + y_shifted : x - y_shifted;
    assign y_next    = y_up ? y - x_shifted : y + x_shifted;

    always_ff @(posedge clk) begin
        if (load) begin
            x       <= 20'(x_in);
            y       <= 20'(y_in);
            sum     <= 16'sd0;
            index   <= 4'd0;
            zero    <= zero_in;
            running <= 1'b1;
        end else if (running) begin
            x       <= x_next;
            y       <= y_next;
            sum     <= sum_up ? sum + step : sum - step;
            index   <= index + 4'd1;
            running <= index != 4'd13;
        end
    end

    assign angle = zero ? 16'sd0 : sum;

endmodule
