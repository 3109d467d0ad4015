// Signed 18 x 18 multiplier with registered operands and three product stages.
module lf_multiply (
    input  logic               clk,
    input  logic signed [17:0] a,
    input  logic signed [17:0] b,
    output logic signed [35:0] product
);

    logic signed [17:0] a_held;
    logic signed [17:0] b_held;

    always_ff @(posedge clk) begin
        a_held <= a;
        b_held <= b;
    end

    // SLICE PRODUCTS
    // Slices of four and five bits keep each product shallow, because the
    // flow maps multipliers without Booth recoding.
    logic signed [3:0]  b_3;
    logic signed [4:0]  b_2;
    logic signed [5:0]  b_1;
    logic signed [5:0]  b_0;
    logic signed [21:0] part_3;
    logic signed [22:0] part_2;
    logic signed [23:0] part_1;
    logic signed [23:0] part_0;

    assign b_3 = b_held[17:14];
    assign b_2 = {1'b0, b_held[13:10]};
    assign b_1 = {1'b0, b_held[9:5]};
    assign b_0 = {1'b0, b_held[4:0]};

    always_ff @(posedge clk) begin
        part_3 <= a_held * b_3;
        part_2 <= a_held * b_2;
        part_1 <= a_held * b_1;
        part_0 <= a_held * b_0;
    end

    // PAIR SUMS
    logic signed [26:0] upper;
    logic signed [28:0] lower;

    always_ff @(posedge clk) begin
        upper <= (27'(part_3) <<< 4) + 27'(part_2);
        lower <= (29'(part_1) <<< 5) + 29'(part_0);
    end

    // FINAL SUM
    always_ff @(posedge clk) begin
        product <= (36'(upper) <<< 10) + 36'(lower);
    end

endmodule
