// Double-buffered 64-sample block store between the sample stream and the tracking engine.
module track_sample_buffer (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        sample_valid,
    input  logic [7:0]  sample_data,
    input  logic [31:0] sample_count,

    input  logic        take,
    output logic        ready,
    output logic        ready_buffer,
    output logic [25:0] ready_block,

    input  logic        release_valid,
    input  logic        release_buffer,

    input  logic        read_buffer,
    input  logic [3:0]  read_group,
    output logic [31:0] read_data,

    output logic        overrun
);

    localparam logic [1:0] FREE = 2'd0;
    localparam logic [1:0] FILL = 2'd1;
    localparam logic [1:0] FULL = 2'd2;
    localparam logic [1:0] BUSY = 2'd3;

    logic [1:0]  buffer_state [2];
    logic [25:0] buffer_block [2];
    logic        filling;
    logic        fill_buffer;
    logic        dropping;

    // WRITE SIDE
    logic [5:0] sample_index;
    logic       block_first;
    logic       block_last;
    logic       free_found;
    logic       free_buffer;
    logic [1:0] first_enable;
    logic [1:0] fill_enable;

    assign sample_index = sample_count[5:0];
    assign block_first = sample_valid && (sample_index == 6'd0);
    assign block_last = sample_valid && (sample_index == 6'd63);

    // The fill flag stays set after the last sample, because a gate enable that falls at the
    // write edge loses the write in Verilator with the latch model of the gate. The next
    // sample always starts a block, so the flag is never used on a full buffer.

    // A buffer left in FILL by a cut block counts as free
    always_comb begin
        free_found = 1'b1;
        free_buffer = 1'b0;
        if (buffer_state[0] == FREE || buffer_state[0] == FILL) begin
            free_buffer = 1'b0;
        end else if (buffer_state[1] == FREE || buffer_state[1] == FILL) begin
            free_buffer = 1'b1;
        end else begin
            free_found = 1'b0;
        end
    end

    // Only row 0 can take the first sample of a block, so the other rows skip the
    // first-sample decode on the way to their clock gate enable.
    for (genvar b = 0; b < 2; b++) begin : g_enable
        assign first_enable[b] = free_found && (free_buffer == b[0]);
        assign fill_enable[b] = sample_valid && filling && (fill_buffer == b[0]);
    end

    always_ff @(posedge clk) begin
        overrun <= 1'b0;
        if (rst) begin
            filling <= 1'b0;
            fill_buffer <= 1'b0;
            dropping <= 1'b0;
        end else if (block_first) begin
            filling <= free_found;
            fill_buffer <= free_buffer;
            dropping <= !free_found;
        end else if (block_last) begin
            dropping <= 1'b0;
            overrun <= dropping;
        end
    end

    // BUFFER STATES
    for (genvar b = 0; b < 2; b++) begin : g_state
        always_ff @(posedge clk) begin
            if (rst) begin
                buffer_state[b] <= FREE;
            end else if (block_first && free_found && free_buffer == b[0]) begin
                buffer_state[b] <= FILL;
            end else if (block_last && filling && fill_buffer == b[0]) begin
                buffer_state[b] <= FULL;
            end else if (take && ready_buffer == b[0]) begin
                buffer_state[b] <= BUSY;
            end else if (release_valid && release_buffer == b[0]) begin
                buffer_state[b] <= FREE;
            end
        end

        always_ff @(posedge clk) begin
            if (block_last && filling && fill_buffer == b[0]) begin
                buffer_block[b] <= sample_count[31:6];
            end
        end
    end

    // OLDEST FULL BUFFER
    logic both_full;
    logic second_older;

    assign both_full = (buffer_state[0] == FULL) && (buffer_state[1] == FULL);
    assign second_older = $signed(buffer_block[1] - buffer_block[0]) < 0;
    assign ready = (buffer_state[0] == FULL) || (buffer_state[1] == FULL);
    assign ready_buffer = both_full ? second_older : (buffer_state[1] == FULL);
    assign ready_block = buffer_block[ready_buffer];

    // SAMPLE ROWS
    // One gate per row of four samples, so a write clocks only 32 flops. A sample shifts in
    // at the top byte, and the four samples of a full row arrive in order, so sample k of the
    // row ends in byte k. Bytes 1 and 3 hold the complement, so every shift inverts and the
    // kit's flop with only an inverted output drives the next byte with no inverter.
    logic [31:0] rows [2][16];

    for (genvar b = 0; b < 2; b++) begin : g_buffer
        for (genvar g = 0; g < 16; g++) begin : g_row
            logic        row_enable;
            logic        row_clk;
            logic [31:0] row;

            if (g == 0) begin : g_first_row
                assign row_enable = (sample_index[5:2] == 4'd0)
                                 && ((sample_index[1:0] == 2'd0) ? (sample_valid && first_enable[b]) : fill_enable[b]);
            end else begin : g_later_row
                assign row_enable = (sample_index[5:2] == g[3:0]) && fill_enable[b];
            end

            clock_gate u_gate (
                .clk         (clk),
                .enable      (row_enable),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always_ff @(posedge row_clk) begin
                row <= ~{sample_data, row[31:8]};
            end

            assign rows[b][g] = row ^ 32'hFF00_FF00;
        end
    end

    // READ PORT
    always_ff @(posedge clk) begin
        read_data <= rows[read_buffer][read_group];
    end

endmodule
