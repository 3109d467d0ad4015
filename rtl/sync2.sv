// Two-flop synchroniser for a single-bit level.
module sync2 (
    input  logic clk,
    input  logic d,
    output logic q
);

    // No reset, so that nothing but the foreign signal reaches the first stage.
    logic meta_sync_reg;
    logic out_sync_reg;

    always_ff @(posedge clk) begin
        meta_sync_reg <= d;
        out_sync_reg <= meta_sync_reg;
    end

    assign q = out_sync_reg;

endmodule
