// Asynchronous FIFO with Gray-coded pointers.
module gray_fifo #(
    parameter int WIDTH = 32,
    parameter int ADDR_BITS = 4,
    parameter int SPACE = 1
) (
    input  logic                 write_clk,
    input  logic                 write_reset,
    input  logic                 write_enable,
    input  logic [WIDTH-1:0]     write_data,
    output logic                 write_space,  // at least SPACE entries free
    input  logic                 read_clk,
    input  logic                 read_reset,
    input  logic                 read_enable,
    output logic [WIDTH-1:0]     read_data,
    output logic                 read_empty
);

    localparam int DEPTH = 1 << ADDR_BITS;

    initial begin
        assert (ADDR_BITS >= 2);
        assert (SPACE >= 1 && SPACE <= DEPTH);
    end

    logic [WIDTH-1:0] storage [DEPTH];

    logic [ADDR_BITS:0] write_binary;
    logic [ADDR_BITS:0] write_binary_next;
    logic [ADDR_BITS:0] write_gray;
    logic [ADDR_BITS:0] write_gray_next;
    logic [ADDR_BITS:0] write_gray_synced;
    logic [ADDR_BITS:0] read_binary;
    logic [ADDR_BITS:0] read_binary_next;
    logic [ADDR_BITS:0] read_gray;
    logic [ADDR_BITS:0] read_gray_next;
    logic [ADDR_BITS:0] read_gray_synced;
    logic [ADDR_BITS:0] read_binary_synced;
    logic [ADDR_BITS:0] used_next;
    logic               write_full;
    logic               push;
    logic               pop;

    // POINTER SYNCHRONISERS
    for (genvar i = 0; i <= ADDR_BITS; i++) begin : g_sync
        sync2 u_read_pointer_sync (
            .clk (write_clk),
            .d   (read_gray[i]),
            .q   (read_gray_synced[i])
        );

        sync2 u_write_pointer_sync (
            .clk (read_clk),
            .d   (write_gray[i]),
            .q   (write_gray_synced[i])
        );

        assign read_binary_synced[i] = ^read_gray_synced[ADDR_BITS:i];
    end

    // WRITE SIDE
    assign push = write_enable & !write_full;
    assign write_binary_next = write_binary + {{ADDR_BITS{1'b0}}, push};
    assign write_gray_next = (write_binary_next >> 1) ^ write_binary_next;
    assign used_next = write_binary_next - read_binary_synced;

    always_ff @(posedge write_clk) begin
        if (write_reset) begin
            write_binary <= '0;
            write_gray <= '0;
            write_full <= 1'b0;
            write_space <= 1'b1;
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_gray_next;
            write_full <= used_next == (ADDR_BITS + 1)'(DEPTH);
            write_space <= used_next <= (ADDR_BITS + 1)'(DEPTH - SPACE);
        end
    end

    always_ff @(posedge write_clk) begin
        if (push && !write_reset) begin
            storage[write_binary[ADDR_BITS-1:0]] <= write_data;
        end
    end

    // READ SIDE
    assign pop = read_enable & !read_empty;
    assign read_binary_next = read_binary + {{ADDR_BITS{1'b0}}, pop};
    assign read_gray_next = (read_binary_next >> 1) ^ read_binary_next;
    assign read_data = storage[read_binary[ADDR_BITS-1:0]];

    always_ff @(posedge read_clk) begin
        if (read_reset) begin
            read_binary <= '0;
            read_gray <= '0;
            read_empty <= 1'b1;
        end else begin
            read_binary <= read_binary_next;
            read_gray <= read_gray_next;
            read_empty <= read_gray_next == write_gray_synced;
        end
    end

endmodule
