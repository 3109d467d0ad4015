// Signed 18 x 18 multiplier with registered operands and three product stages.
module lf_multiply (
    input  logic               clk,
    input  logic signed [17:0] a,
    input  logic signed [17:0] b,
    output logic signed [35:0] product
);

    // OPERANDS
    // Every slice product has its own copy of the operands, because one register
    // driving all four slices needs a buffer tree that costs most of a cycle after
    // placement. The keep attribute stops synthesis from merging the copies, which
    // are identical for a square.
    logic signed [17:0] a_3;
    logic signed [17:0] a_2;
    logic signed [17:0] a_1;
    logic signed [17:0] a_0;
    logic signed [3:0]  b_3;
    logic signed [4:0]  b_2;
    logic signed [5:0]  b_1;
    logic signed [5:0]  b_0;

    (* keep *)
    always_ff @(posedge clk) begin
        a_3 <= a;
        a_2 <= a;
        a_1 <= a;
        a_0 <= a;
        b_3 <= b[17:14];
        b_2 <= {1'b0, b[13:10]};
        b_1 <= {1'b0, b[9:5]};
        b_0 <= {1'b0, b[4:0]};
    end

    // SLICE PRODUCTS
    logic signed [21:0] part_3;
    logic signed [22:0] part_2;
    logic signed [23:0] part_1;
    logic signed [23:0] part_0;

    always_ff @(posedge clk) begin
        part_3 <= a_3 * b_3;
        part_2 <= a_2 * b_2;
        part_1 <= a_1 * b_1;
        part_0 <= a_0 * b_0;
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
