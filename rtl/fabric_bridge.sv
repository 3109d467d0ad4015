// Fabric stream ports, packet framing and the two fabric FIFOs.
module fabric_bridge (
    input  logic        fab_clk,
    input  logic        fab_rst,
    input  logic        fab_rst_n,
    input  logic        core_clk,
    input  logic        core_rst,
    input  logic        core_rst_n,
    input  logic        fab_in_valid,
    input  logic [31:0] fab_in_data,
    output logic        fab_in_ready,
    output logic        fab_out_valid,
    output logic [31:0] fab_out_data,
    input  logic        fab_out_ready,
    output logic        command_valid,
    output logic [31:0] command_data,
    input  logic        command_ready,
    output logic        command_abort,    // core side closed, partial command is void
    input  logic        report_valid,
    input  logic [31:0] report_data,
    output logic        report_ready,
    output logic        report_closed     // core side closed, rest of the report is dropped
);

    localparam logic [3:0] STATUS_TYPE = 4'hC;
    localparam logic [7:0] STATUS_REPORT_ABORT = 8'd1;

    typedef enum logic [1:0] {
        OUT_FIFO,
        OUT_PAD,
        OUT_ABORT_DETAIL
    } out_state_t;

    logic        fab_core_running;
    logic        fab_close_next;
    logic        fab_close;
    logic        fab_pointer_reset;
    logic        core_fab_running;
    logic        core_close;
    logic        core_pointer_reset;
    logic        in_valid_reg;
    logic [31:0] in_data_reg;
    logic        command_header;
    logic [7:0]  command_remaining;
    logic [7:0]  command_remaining_next;
    logic        command_cut;
    logic        command_space;
    logic [31:0] command_read_data;
    logic        command_empty;
    logic        command_pop;
    logic        report_space;
    logic [31:0] report_read_data;
    logic        report_empty;
    logic        report_pop;
    logic        out_transfer;
    logic        out_advance;
    out_state_t  out_state;
    logic [7:0]  owed;               // words of the current report not yet accepted
    logic [7:0]  owed_next;
    logic [7:0]  pad_count;

    // CROSSING RESET
    sync2 u_fab_core_sync (
        .clk (fab_clk),
        .d   (core_rst_n),
        .q   (fab_core_running)
    );

    assign fab_close_next = fab_rst | !fab_core_running;

    crossing_reset u_fab_side (
        .clk             (fab_clk),
        .rst             (fab_rst),
        .neighbour_reset (!fab_core_running),
        .far_close       (core_close),
        .close           (fab_close),
        .pointer_reset   (fab_pointer_reset)
    );

    sync2 u_core_fab_sync (
        .clk (core_clk),
        .d   (fab_rst_n),
        .q   (core_fab_running)
    );

    crossing_reset u_core_side (
        .clk             (core_clk),
        .rst             (core_rst),
        .neighbour_reset (!core_fab_running),
        .far_close       (fab_close),
        .close           (core_close),
        .pointer_reset   (core_pointer_reset)
    );

    // COMMAND INPUT PORT
    // Ready asks for three free entries (the word in the input register, the one taken at this
    // edge and the next), because the port flops cannot see the FIFO write of the same edge.
    always_ff @(posedge fab_clk) begin
        if (fab_rst) begin
            in_valid_reg <= 1'b0;
            fab_in_ready <= 1'b0;
        end else begin
            in_valid_reg <= fab_in_valid & fab_in_ready;
            fab_in_ready <= !fab_close_next & command_space;
        end
    end

    always_ff @(posedge fab_clk) begin
        in_data_reg <= fab_in_data;
    end

    // COMMAND FRAMING
    // A command cut by a core reset is marked when the port closes in the middle of it, and its
    // remaining words are taken and dropped once the port opens again.
    assign command_header = command_remaining == 8'd0;

    always_comb begin
        command_remaining_next = command_remaining;
        if (in_valid_reg && command_header) begin
            command_remaining_next = in_data_reg[19:12];
        end else if (in_valid_reg) begin
            command_remaining_next = command_remaining - 8'd1;
        end
    end

    always_ff @(posedge fab_clk) begin
        if (fab_rst) begin
            command_remaining <= 8'd0;
            command_cut <= 1'b0;
        end else begin
            command_remaining <= command_remaining_next;
            command_cut <= (command_cut | fab_close) & (command_remaining_next != 8'd0);
        end
    end

    // COMMAND FIFO
    gray_fifo #(
        .WIDTH     (32),
        .ADDR_BITS (4),
        .SPACE     (3)
    ) u_command_fifo (
        .write_clk    (fab_clk),
        .write_reset  (fab_pointer_reset),
        .write_enable (in_valid_reg & !command_cut),
        .write_data   (in_data_reg),
        .write_space  (command_space),
        .read_clk     (core_clk),
        .read_reset   (core_pointer_reset),
        .read_enable  (command_pop),
        .read_data    (command_read_data),
        .read_empty   (command_empty)
    );

    // COMMAND OUTPUT TO CORE
    assign command_pop = !command_empty & !core_close & (!command_valid | command_ready);
    assign command_abort = core_close;

    always_ff @(posedge core_clk) begin
        if (core_close) begin
            command_valid <= 1'b0;
        end else if (command_pop) begin
            command_valid <= 1'b1;
        end else if (command_ready) begin
            command_valid <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (command_pop) begin
            command_data <= command_read_data;
        end
    end

    // REPORT INPUT FROM CORE
    assign report_ready = report_space & !core_close;
    assign report_closed = core_close;

    gray_fifo #(
        .WIDTH     (32),
        .ADDR_BITS (4)
    ) u_report_fifo (
        .write_clk    (core_clk),
        .write_reset  (core_pointer_reset),
        .write_enable (report_valid & report_ready),
        .write_data   (report_data),
        .write_space  (report_space),
        .read_clk     (fab_clk),
        .read_reset   (fab_pointer_reset),
        .read_enable  (report_pop),
        .read_data    (report_read_data),
        .read_empty   (report_empty)
    );

    // REPORT OUTPUT PORT
    // The port drops valid on the edge at which it closes, and a word presented but not taken
    // is withdrawn. The fabric-side framing counts accepted words, so a report cut by a core
    // reset is padded with zero words after the last accepted word and followed by a STATUS
    // report whose detail is the number of padded words.
    assign out_transfer = fab_out_valid & fab_out_ready;
    assign out_advance = !fab_out_valid | fab_out_ready;
    assign report_pop = out_advance & (out_state == OUT_FIFO) & !report_empty & !fab_close & !fab_close_next;

    always_comb begin
        owed_next = owed;
        if (out_transfer && owed == 8'd0) begin
            owed_next = fab_out_data[19:12];
        end else if (out_transfer) begin
            owed_next = owed - 8'd1;
        end
    end

    always_ff @(posedge fab_clk) begin
        if (fab_rst) begin
            out_state <= OUT_FIFO;
            fab_out_valid <= 1'b0;
            fab_out_data <= 32'd0;
            owed <= 8'd0;
            pad_count <= 8'd0;
        end else begin
            owed <= owed_next;
            if (fab_close_next) begin
                fab_out_valid <= 1'b0;
                if (owed_next != 8'd0 && out_state != OUT_PAD) begin
                    pad_count <= owed_next;
                end
                if (owed_next != 8'd0 || out_state != OUT_FIFO) begin
                    out_state <= OUT_PAD;
                end
            end else begin
                case (out_state)
                    OUT_FIFO: begin
                        if (report_pop) begin
                            fab_out_valid <= 1'b1;
                            fab_out_data <= report_read_data;
                        end else if (out_advance) begin
                            fab_out_valid <= 1'b0;
                        end
                    end

                    OUT_PAD: begin
                        if (out_advance && owed_next != 8'd0) begin
                            fab_out_valid <= 1'b1;
                            fab_out_data <= 32'd0;
                        end else if (out_advance) begin
                            fab_out_valid <= 1'b1;
                            fab_out_data <= {STATUS_TYPE, STATUS_REPORT_ABORT, 8'd1, 12'd0};
                            out_state <= OUT_ABORT_DETAIL;
                        end
                    end

                    OUT_ABORT_DETAIL: begin
                        if (out_advance) begin
                            fab_out_valid <= 1'b1;
                            fab_out_data <= {24'd0, pad_count};
                            out_state <= OUT_FIFO;
                        end
                    end

                    default: begin
                        out_state <= OUT_FIFO;
                    end
                endcase
            end
        end
    end

endmodule
