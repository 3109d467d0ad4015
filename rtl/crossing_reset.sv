// One side of the reset of a clock domain crossing.
module crossing_reset (
    input  logic clk,
    input  logic rst,              // own domain, synchronised
    input  logic neighbour_reset,  // other domain's pin through sync2 in this domain
    input  logic far_close,        // close flop of the other side
    output logic close,
    output logic pointer_reset
);

    logic far_closed;

    // PORT CLOSE
    always_ff @(posedge clk) begin
        close <= rst | neighbour_reset;
    end

    // POINTER RESET
    // Pointers wait until both sides have closed their ports.
    sync2 u_far_close_sync (
        .clk (clk),
        .d   (far_close),
        .q   (far_closed)
    );

    assign pointer_reset = close & far_closed;

endmodule
