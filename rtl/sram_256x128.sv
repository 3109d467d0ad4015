// Single-port 256 x 128 SRAM wrapper with the macro clock gated on cycles without an access.
module sram_256x128 (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         enable,
    input  logic         write,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    logic macro_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    fakeram_256x128 u_macro (
        .clk     (macro_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

`ifdef FUNCTIONAL
    // GATE CHECK
    // Edges at the macro pin are counted, and at each falling core edge the count must have
    // moved by one exactly when the macro's chip enable or scan enable was high at the rising one.
    int unsigned cycles = 0;
    int unsigned macro_edges = 0;
    int unsigned edges_at_rise = 0;
    logic        access = 1'b0;

    always @(posedge macro_clk) macro_edges <= macro_edges + 1;

    always @(posedge clk) begin
        cycles <= cycles + 1;
        access <= (u_macro.ce_in === 1'b1) || (scan_en === 1'b1);
        edges_at_rise <= macro_edges;
    end

    // The gate's latch holds no known value before the first low phase of the clock.
    always @(negedge clk) if (cycles > 2) begin
        if (access && macro_edges != edges_at_rise + 1)
            $fatal(1, "%m: access without a macro clock edge");
        if (!access && macro_edges != edges_at_rise)
            $fatal(1, "%m: macro clock edge on a cycle without access");
    end
`endif

endmodule
