// One correlator component: four-sample sum, input shift and saturating accumulation.
module track_correlator (
    input  logic               clk,

    // sum stage
    input  logic [31:0]        values,      // four mixed samples, 8 bits each
    input  logic [3:0]         negate,
    input  logic [3:0]         opening,

    // shift stage
    input  logic [2:0]         shift,

    // accumulate stage
    input  logic               valid,
    input  logic               load,        // cycle before the first of the channel
    input  logic               last,
    input  logic               epoch,
    input  logic               end_epoch,
    input  logic signed [17:0] start,

    output logic signed [17:0] final_value,
    output logic signed [17:0] dump_value
);

    localparam logic signed [18:0] HIGH = 19'sd131071;
    localparam logic signed [18:0] LOW = -19'sd131072;

    // PAIR SUMS
    logic signed [8:0] term [4];
    logic signed [8:0] closing_term [4];
    logic signed [8:0] opening_term [4];

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            term[j] = negate[j] ? -9'(signed'(values[8 * j +: 8])) : 9'(signed'(values[8 * j +: 8]));
            closing_term[j] = opening[j] ? 9'sd0 : term[j];
            opening_term[j] = opening[j] ? term[j] : 9'sd0;
        end
    end

    logic signed [9:0] closing_low;
    logic signed [9:0] closing_high;
    logic signed [9:0] opening_low;
    logic signed [9:0] opening_high;

    always_ff @(posedge clk) begin
        closing_low <= 10'(closing_term[0]) + 10'(closing_term[1]);
        closing_high <= 10'(closing_term[2]) + 10'(closing_term[3]);
        opening_low <= 10'(opening_term[0]) + 10'(opening_term[1]);
        opening_high <= 10'(opening_term[2]) + 10'(opening_term[3]);
    end

    // GROUP SUMS AND SHIFT
    logic signed [10:0] closing_sum;
    logic signed [10:0] opening_sum;
    logic        [10:0] half_bit;
    logic        [10:0] below_half;
    logic signed [10:0] closing_shifted;
    logic signed [10:0] opening_shifted;
    logic               closing_round;
    logic               opening_round;

    assign closing_sum = 11'(closing_low) + 11'(closing_high);
    assign opening_sum = 11'(opening_low) + 11'(opening_high);
    assign half_bit = (11'd1 << shift) >> 1;
    assign below_half = half_bit - 11'd1;

    // Rounding half away from zero is the floor shift plus one when the dropped bits exceed
    // one half, or equal it on a non-negative sum. The one goes in as the accumulator carry
    // to keep the extra add out of this stage.
    always_ff @(posedge clk) begin
        closing_shifted <= closing_sum >>> shift;
        opening_shifted <= opening_sum >>> shift;
        closing_round <= |(closing_sum & half_bit) && (!closing_sum[10] || |(closing_sum & below_half));
        opening_round <= |(opening_sum & half_bit) && (!opening_sum[10] || |(opening_sum & below_half));
    end

    // ACCUMULATE
    logic signed [17:0] accumulator;
    logic signed [18:0] total_wide;
    logic signed [17:0] total;
    logic signed [17:0] restart;

    assign total_wide = 19'(accumulator) + 19'(closing_shifted) + {18'd0, closing_round};
    assign restart = 18'(opening_shifted) + {17'd0, opening_round};

    // The sum always fits in 19 bits, so the two top bits differ exactly when it is out of range.
    always_comb begin
        if (total_wide[18] == total_wide[17]) begin
            total = total_wide[17:0];
        end else if (total_wide[18]) begin
            total = LOW[17:0];
        end else begin
            total = HIGH[17:0];
        end
    end

    // The start value is loaded over the last sum of the previous channel, which is only
    // needed in the final and dump registers, to keep the start select off the add path.
    always_ff @(posedge clk) begin
        if (load) begin
            accumulator <= start;
        end else if (valid) begin
            accumulator <= epoch ? restart : total;
        end
        if (valid) begin
            if (epoch || (last && end_epoch)) begin
                dump_value <= total;
            end
            if (last) begin
                if (epoch) begin
                    final_value <= restart;
                end else if (end_epoch) begin
                    final_value <= 18'sd0;
                end else begin
                    final_value <= total;
                end
            end
        end
    end

endmodule
