// Event crossing by a level toggle and a two-flop synchroniser.
module toggle_sync (
    input  logic source_clk,
    input  logic source_reset,
    input  logic source_pulse,
    input  logic destination_clk,
    input  logic destination_reset,
    output logic destination_pulse
);

    logic source_toggle;
    logic toggle_synced;
    logic toggle_seen;

    // SOURCE
    always_ff @(posedge source_clk) begin
        if (source_reset) begin
            source_toggle <= 1'b0;
        end else if (source_pulse) begin
            source_toggle <= !source_toggle;
        end
    end

    // DESTINATION
    sync2 u_toggle_sync (
        .clk (destination_clk),
        .d   (source_toggle),
        .q   (toggle_synced)
    );

    always_ff @(posedge destination_clk) begin
        if (destination_reset) begin
            toggle_seen <= 1'b0;
            destination_pulse <= 1'b0;
        end else begin
            toggle_seen <= toggle_synced;
            destination_pulse <= toggle_synced ^ toggle_seen;
        end
    end

endmodule
