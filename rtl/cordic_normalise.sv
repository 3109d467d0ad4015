// Scales a vector to 17 significant bits and turns it into the right half-plane.
module cordic_normalise #(
    parameter int WIDTH = 36
) (
    input  logic                    clk,
    input  logic signed [WIDTH-1:0] x,
    input  logic signed [WIDTH-1:0] y,
    output logic signed [18:0]      x_out,
    output logic signed [18:0]      y_out,
    output logic                    zero
);

    localparam int LENGTH_BITS = $clog2(WIDTH + 1);
    localparam int WIDE        = WIDTH + 17;

    // MAGNITUDES
    logic signed [WIDTH-1:0] x_held;
    logic signed [WIDTH-1:0] y_held;
    logic        [WIDTH-1:0] magnitude_or;

    always_ff @(posedge clk) begin
        x_held       <= x;
        y_held       <= y;
        magnitude_or <= (x[WIDTH-1] ? WIDTH'(-x) : x) | (y[WIDTH-1] ? WIDTH'(-y) : y);
    end

    // LEADING ONE
    logic signed [WIDTH-1:0]   x_length;
    logic signed [WIDTH-1:0]   y_length;
    logic [LENGTH_BITS-1:0]    length;
    logic [LENGTH_BITS-1:0]    length_next;

    always_comb begin
        length_next = '0;
        for (int i = 0; i < WIDTH; i++) begin
            if (magnitude_or[i]) begin
                length_next = LENGTH_BITS'(i + 1);
            end
        end
    end

    always_ff @(posedge clk) begin
        x_length <= x_held;
        y_length <= y_held;
        length   <= length_next;
    end

    // SCALE
    // A shift right by the bit length of a value placed 17 bits up gives
    // exactly 17 significant bits whether the vector was short or long.
    logic signed [17:0] x_scaled;
    logic signed [17:0] y_scaled;
    logic               zero_scaled;
    logic signed [WIDE-1:0] x_wide;
    logic signed [WIDE-1:0] y_wide;

    assign x_wide = WIDE'(x_length) <<< 17;
    assign y_wide = WIDE'(y_length) <<< 17;

    always_ff @(posedge clk) begin
        x_scaled    <= 18'(x_wide >>> length);
        y_scaled    <= 18'(y_wide >>> length);
        zero_scaled <= (length == '0);
    end

    // FOLD
    always_ff @(posedge clk) begin
        if (x_scaled < 0) begin
            x_out <= -19'(x_scaled);
            y_out <= -19'(y_scaled);
        end else begin
            x_out <= 19'(x_scaled);
            y_out <= 19'(y_scaled);
        end
        zero <= zero_scaled;
    end

endmodule
