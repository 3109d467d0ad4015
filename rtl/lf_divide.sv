// Code discriminator quotient, 2^13 per unit, on a denominator cut to 24 bits.
module lf_divide (
    input  logic               clk,
    input  logic               start,
    input  logic signed [37:0] numerator,
    input  logic        [37:0] denominator,
    output logic signed [14:0] quotient
);

    // MAGNITUDE AND DENOMINATOR LENGTH
    logic [37:0] magnitude;
    logic [37:0] denominator_held;
    logic        negative;
    logic [3:0]  cut;
    logic [3:0]  cut_next;

    always_comb begin
        cut_next = 4'd0;
        for (int i = 24; i < 38; i++) begin
            if (denominator[i]) begin
                cut_next = 4'(i - 23);
            end
        end
    end

    always_ff @(posedge clk) begin
        magnitude        <= numerator[37] ? 38'(-numerator) : 38'(numerator);
        denominator_held <= denominator;
        negative         <= numerator[37];
        cut              <= cut_next;
    end

    // CUT TO 24 BITS
    logic [37:0] magnitude_cut;
    logic [23:0] divisor_cut;
    logic        negative_cut;

    always_ff @(posedge clk) begin
        magnitude_cut <= magnitude >> cut;
        divisor_cut   <= 24'(denominator_held >> cut);
        negative_cut  <= negative;
    end

    // LONG DIVISION
    // Fourteen compare-and-subtract steps follow the start, one a cycle. The
    // magnitude is below twice the divisor unless the result saturates, so
    // the partial remainder never needs more than 25 bits.
    logic [24:0] remainder;
    logic [23:0] divisor;
    logic [13:0] bits;
    logic        saturated;
    logic        negative_result;
    logic        empty;
    logic [24:0] trial;

    assign trial = remainder - {1'b0, divisor};

    always_ff @(posedge clk) begin
        if (start) begin
            remainder       <= magnitude_cut[24:0];
            divisor         <= divisor_cut;
            bits            <= 14'd0;
            saturated       <= magnitude_cut >= {13'd0, divisor_cut, 1'b0};
            negative_result <= negative_cut;
            empty           <= divisor_cut == 24'd0;
        end else begin
            if (trial[24]) begin
                remainder <= {remainder[23:0], 1'b0};
            end else begin
                remainder <= {trial[23:0], 1'b0};
            end
            bits <= {bits[12:0], ~trial[24]};
        end
    end

    // RESULT
    logic [13:0] size;

    assign size     = saturated ? 14'h3FFF : bits;
    assign quotient = empty ? 15'sd0 : (negative_result ? -15'(size) : 15'(size));

endmodule
