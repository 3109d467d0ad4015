// Two-port 128 x 64 register file wrapper, read and write clocks gated by their own enables.
module regfile_128x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask
);

    logic read_clk;
    logic write_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    fakeregfile_128x64 u_macro (
        .rclk      (read_clk),
        .wclk      (write_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

`ifdef FUNCTIONAL
    // GATE CHECK
    // As in sram_256x128, for each clock pin against its own enable pin.
    int unsigned cycles = 0;
    int unsigned read_edges = 0;
    int unsigned write_edges = 0;
    int unsigned read_at_rise = 0;
    int unsigned write_at_rise = 0;
    logic        read_access = 1'b0;
    logic        write_access = 1'b0;

    always @(posedge read_clk) read_edges <= read_edges + 1;
    always @(posedge write_clk) write_edges <= write_edges + 1;

    always @(posedge clk) begin
        cycles <= cycles + 1;
        read_access <= (u_macro.ren_in === 1'b1) || (scan_en === 1'b1);
        write_access <= (u_macro.wen_in === 1'b1) || (scan_en === 1'b1);
        read_at_rise <= read_edges;
        write_at_rise <= write_edges;
    end

    // The gate's latch holds no known value before the first low phase of the clock.
    always @(negedge clk) if (cycles > 2) begin
        if (read_access && read_edges != read_at_rise + 1)
            $fatal(1, "%m: read without a read clock edge");
        if (!read_access && read_edges != read_at_rise)
            $fatal(1, "%m: read clock edge on a cycle without a read");
        if (write_access && write_edges != write_at_rise + 1)
            $fatal(1, "%m: write without a write clock edge");
        if (!write_access && write_edges != write_at_rise)
            $fatal(1, "%m: write clock edge on a cycle without a write");
    end
`endif

endmodule
