// Reads the measurement records of one epoch and presents them as MEASUREMENT reports.
module measurement_drain (
    input  logic         clk,
    input  logic         rst,
    input  logic [3:0]   slot_cycle,
    input  logic         meas_block_done,
    input  logic [47:0]  meas_active_mask,
    input  logic         mwr_req,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]   mwr_addr,        // macro select and the constant top bits of the word
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         mrd_req,
    output logic [9:0]   mrd_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0] mrd_rdata,       // low phase bits and generation are not reported
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         mrd_rvalid,
    output logic         measurement_report_valid,
    output logic [2:0]   measurement_report_len,
    output logic [223:0] measurement_report_words,
    input  logic         measurement_report_ready,
    output logic         overrun,
    output logic [31:0]  overrun_count
);

    localparam logic [3:0] MEASUREMENT_TYPE = 4'h9;
    localparam logic [3:0] READ_SLOT_CYCLE = 4'd10;
    localparam logic [3:0] WRITE_SLOT_CYCLE = 4'd11;
    localparam logic [7:0] RECORD_BASE = 8'd208;

    typedef enum logic [2:0] {
        DRAIN_IDLE,
        DRAIN_FIND,
        DRAIN_WAIT,
        DRAIN_READ,
        DRAIN_PRESENT
    } drain_state_t;

    drain_state_t state;
    logic [47:0]  pending;
    logic [5:0]   group_pending;
    logic [2:0]   lowest_group;
    logic [7:0]   group_bits;
    logic [2:0]   lowest_bit;
    logic [5:0]   channel;
    logic         written;
    logic [5:0]   written_channel;
    logic         overwritten;
    logic [3:0]   left_count [6];
    logic [5:0]   lost;

    // NEXT CHANNEL
    // The lowest pending channel is found in two registered steps, group of eight first, to
    // keep a 48-bit carry chain out of the cycle.
    for (genvar g = 0; g < 6; g++) begin : g_group
        assign group_pending[g] = pending[8*g +: 8] != 8'd0;
    end

    always_comb begin
        lowest_group = 3'd0;
        for (int g = 5; g >= 0; g--) begin
            if (group_pending[g]) begin
                lowest_group = 3'(g);
            end
        end
    end

    assign group_bits = pending[8*channel[5:3] +: 8];

    always_comb begin
        lowest_bit = 3'd0;
        for (int i = 7; i >= 0; i--) begin
            if (group_bits[i]) begin
                lowest_bit = 3'(i);
            end
        end
    end

    // RECORD WRITES
    // Records are at words 208 to 255, so the channel is the word less 208.
    always_ff @(posedge clk) begin
        if (rst) begin
            written <= 1'b0;
        end else begin
            written <= mwr_req && slot_cycle == WRITE_SLOT_CYCLE;
        end
        written_channel <= {mwr_addr[5:4] - 2'd1, mwr_addr[3:0]};
    end

    // DRAIN SEQUENCE
    // A channel's pending bit is cleared when its record is read in slot cycle 10, or when the
    // next measurement block writes the record in slot cycle 11 before that. The write comes
    // after the read of the same slot, so a record being read is always the older one.
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= DRAIN_IDLE;
            pending <= 48'd0;
            channel <= 6'd0;
            mrd_req <= 1'b0;
            mrd_addr <= 10'd0;
            measurement_report_valid <= 1'b0;
        end else begin
            mrd_req <= 1'b0;

            case (state)
                DRAIN_IDLE: begin
                    if (group_pending != 6'd0) begin
                        channel <= {lowest_group, 3'd0};
                        state <= DRAIN_FIND;
                    end
                end

                DRAIN_FIND: begin
                    channel[2:0] <= lowest_bit;
                    if (group_bits != 8'd0) begin
                        state <= DRAIN_WAIT;
                    end else begin
                        state <= DRAIN_IDLE;
                    end
                end

                DRAIN_WAIT: begin
                    if (slot_cycle == READ_SLOT_CYCLE - 4'd1) begin
                        if (pending[channel]) begin
                            mrd_req <= 1'b1;
                            mrd_addr <= {2'd3, RECORD_BASE + {2'd0, channel}};
                            pending[channel] <= 1'b0;
                            state <= DRAIN_READ;
                        end else begin
                            state <= DRAIN_IDLE;
                        end
                    end
                end

                DRAIN_READ: begin
                    if (mrd_rvalid) begin
                        measurement_report_valid <= 1'b1;
                        state <= DRAIN_PRESENT;
                    end
                end

                DRAIN_PRESENT: begin
                    if (measurement_report_ready) begin
                        measurement_report_valid <= 1'b0;
                        state <= DRAIN_IDLE;
                    end
                end

                default: begin
                    state <= DRAIN_IDLE;
                end
            endcase

            if (written) begin
                pending[written_channel] <= 1'b0;
            end

            // The search starts again from the lowest channel of the new set. The block ends in
            // slot cycle 0, so it never meets the read request of cycle 9.
            if (meas_block_done) begin
                pending <= meas_active_mask;
                if (state != DRAIN_READ && state != DRAIN_PRESENT) begin
                    state <= DRAIN_IDLE;
                end
            end
        end
    end

    // LOST RECORDS
    // A pending record that tracking writes again is lost. Records that the new block did not
    // write, of channels stopped in it, are dropped with the old set when the block ends, and
    // their count is summed in two registered steps.
    function automatic logic [3:0] ones(input logic [7:0] bits);
        ones = 4'd0;
        for (int i = 0; i < 8; i++) begin
            ones = ones + {3'd0, bits[i]};
        end
    endfunction

    always_ff @(posedge clk) begin
        if (rst) begin
            overwritten <= 1'b0;
            for (int g = 0; g < 6; g++) begin
                left_count[g] <= 4'd0;
            end
            lost <= 6'd0;
            overrun <= 1'b0;
            overrun_count <= 32'd0;
        end else begin
            overwritten <= written && pending[written_channel];
            for (int g = 0; g < 6; g++) begin
                left_count[g] <= meas_block_done ? ones(pending[8*g +: 8]) : 4'd0;
            end
            lost <= {5'd0, overwritten} + {2'd0, left_count[0]} + {2'd0, left_count[1]}
                  + {2'd0, left_count[2]} + {2'd0, left_count[3]} + {2'd0, left_count[4]}
                  + {2'd0, left_count[5]};
            overrun <= lost != 6'd0;
            overrun_count <= overrun_count + {26'd0, lost};
        end
    end

    // PACKET
    assign measurement_report_len = 3'd3;

    always_ff @(posedge clk) begin
        if (rst) begin
            measurement_report_words <= '0;
        end else if (state == DRAIN_READ && mrd_rvalid) begin
            measurement_report_words <= {96'd0,
                                         mrd_rdata[117:86],
                                         mrd_rdata[85:78], mrd_rdata[77:54],
                                         mrd_rdata[13:0], mrd_rdata[45:28],
                                         MEASUREMENT_TYPE, 2'd0, channel, 8'd3, 12'd0};
        end
    end

endmodule
