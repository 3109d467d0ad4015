// Reset synchroniser with asynchronous assertion and synchronous release.
module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst
);

    logic meta_sync_reg;
    logic out_sync_reg;

    // These two flops are the only ones in the design with an asynchronous reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta_sync_reg <= 1'b1;
            out_sync_reg <= 1'b1;
        end else begin
            meta_sync_reg <= 1'b0;
            out_sync_reg <= meta_sync_reg;
        end
    end

    // Scan bypass
    assign rst = test_mode ? !rst_n : out_sync_reg;

endmodule
