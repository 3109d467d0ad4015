// Free-running slot cycle counter for the core schedule.
module slot_timer (
    input  logic       clk,
    input  logic       rst,
    output logic [3:0] slot_cycle
);

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_cycle <= 4'd0;
        end else begin
            slot_cycle <= slot_cycle + 4'd1;
        end
    end

endmodule
