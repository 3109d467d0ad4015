// Sixteen-by-sixteen corner-turn store for one group of partial correlation sequences.
module fft_transpose #(
    parameter int WIDTH = 10
) (
    input  logic                    clk,
    input  logic                    acq_clk,        // gated acquisition clock, read port only
    input  logic                    clock_enable,   // enable of acq_clk, ANDed into the cell gates
    input  logic                    scan_en,
    input  logic                    load,
    input  logic [16*WIDTH-1:0]     in_re,
    input  logic [16*WIDTH-1:0]     in_im,
    input  logic                    shift,
    input  logic                    vertical,
    input  logic                    horizontal,
    input  logic                    read_vertical,
    input  logic [3:0]              read_index,
    output logic signed [WIDTH-1:0] read_re,
    output logic signed [WIDTH-1:0] read_im
);

    logic [2*WIDTH-1:0] store [16][16];     // [row][column], {re, im}
    logic [2*WIDTH-1:0] border [16];
    logic [15:0]        row_clock;
    logic [16*WIDTH-1:0] held_re;
    logic [16*WIDTH-1:0] held_im;

    // INPUT REGISTER
    // The cells shift one cycle after the load from this register, so no
    // signal sampled on a gated clock edge changes on that same edge.
    logic load_clk;

    clock_gate u_load_gate (
        .clk         (clk),
        .enable      (load & clock_enable),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
        held_re <= in_re;
        held_im <= in_im;
    end

    // CELL ARRAY
    // Rows shift up when vertical is set and columns shift left otherwise. The
    // direction alternates every pass, so a pass written as columns is read
    // back as rows and the store never needs a second copy.
    //
    // Cells with an odd row plus column hold the complement. Both neighbours of
    // a cell have the other polarity, so every shift inverts, and the kit's flop
    // with only an inverted output then drives the next cell with no inverter.
    // Vertical and horizontal are separate one-hot flops, so a cell input is a
    // plain and-or gate.
    for (genvar row = 0; row < 16; row++) begin : g_row
        clock_gate u_gate (
            .clk         (clk),
            .enable      (shift & clock_enable),
            .test_enable (scan_en),
            .gated_clk   (row_clock[row])
        );

        logic [2*WIDTH-1:0] cells [16];
        logic [2*WIDTH-1:0] next_cells [16];

        for (genvar column = 0; column < 16; column++) begin : g_column
            logic [2*WIDTH-1:0] from_below;
            logic [2*WIDTH-1:0] from_right;

            if (row == 15) begin : g_bottom
                assign from_below = {held_re[column*WIDTH +: WIDTH], held_im[column*WIDTH +: WIDTH]}
                                  ^ {2*WIDTH{(row + column) % 2 == 0}};
            end else begin : g_inner_row
                assign from_below = store[row+1][column];
            end

            if (column == 15) begin : g_right
                assign from_right = {held_re[row*WIDTH +: WIDTH], held_im[row*WIDTH +: WIDTH]}
                                  ^ {2*WIDTH{(row + column) % 2 == 0}};
            end else begin : g_inner_column
                assign from_right = store[row][column+1];
            end

            assign next_cells[column] = (~from_below & {2*WIDTH{vertical}}) | (~from_right & {2*WIDTH{horizontal}});
            assign store[row][column] = cells[column];
        end

        always_ff @(posedge row_clock[row]) begin
            cells <= next_cells;
        end
    end

    // READ PORT
    // Border cell i has the polarity of i
    for (genvar i = 0; i < 16; i++) begin : g_border
        assign border[i] = (read_vertical ? store[0][i] : store[i][0]) ^ {2*WIDTH{i % 2 == 1}};
    end

    always_ff @(posedge acq_clk) begin
        read_re <= border[read_index][2*WIDTH-1:WIDTH];
        read_im <= border[read_index][WIDTH-1:0];
    end

endmodule
