// Sample port register and sample FIFO from the adc domain to the core.
module sample_input (
    input  logic        adc_clk,
    input  logic        adc_rst,
    input  logic        adc_rst_n,
    input  logic [7:0]  adc_data,
    input  logic        core_clk,
    input  logic        core_rst,
    input  logic        core_rst_n,
    output logic        sample_valid,
    output logic [7:0]  sample_data,
    output logic [31:0] sample_count,
    output logic        sample_gap,
    output logic [31:0] gap_detail    // samples delivered before the gap
);

    logic       adc_core_running;
    logic       adc_close;
    logic       adc_pointer_reset;
    logic       core_adc_running;
    logic       core_adc_reset;
    logic       core_close;
    logic       core_pointer_reset;
    logic [7:0] adc_data_reg;
    logic       capture_valid;
    logic       gap_pending;
    logic       fifo_space;
    logic [8:0] fifo_read_data;
    logic       fifo_empty;
    logic       pop;
    logic [31:0] delivered;
    logic       adc_reset_seen;
    logic       adc_reset_gap;
    logic       stream_started;

    // CROSSING RESET
    sync2 u_adc_core_sync (
        .clk (adc_clk),
        .d   (core_rst_n),
        .q   (adc_core_running)
    );

    crossing_reset u_adc_side (
        .clk             (adc_clk),
        .rst             (adc_rst),
        .neighbour_reset (!adc_core_running),
        .far_close       (core_close),
        .close           (adc_close),
        .pointer_reset   (adc_pointer_reset)
    );

    sync2 u_core_adc_sync (
        .clk (core_clk),
        .d   (adc_rst_n),
        .q   (core_adc_running)
    );

    assign core_adc_reset = !core_adc_running;

    crossing_reset u_core_side (
        .clk             (core_clk),
        .rst             (core_rst),
        .neighbour_reset (core_adc_reset),
        .far_close       (adc_close),
        .close           (core_close),
        .pointer_reset   (core_pointer_reset)
    );

    // ADC PORT
    // After adc_rst_n rises, the synchroniser releases at edge 2, the port opens at edge 3 and
    // capture_valid first rises at edge 4, so sample 0 is the pin value at the 4th rising edge.
    always_ff @(posedge adc_clk) begin
        adc_data_reg <= adc_data;
    end

    always_ff @(posedge adc_clk) begin
        if (adc_pointer_reset) begin
            capture_valid <= 1'b0;
            gap_pending <= 1'b0;
        end else begin
            capture_valid <= !adc_close;
            if (capture_valid && !fifo_space) begin
                gap_pending <= 1'b1;
            end else if (capture_valid) begin
                gap_pending <= 1'b0;
            end
        end
    end

    // SAMPLE FIFO
    // Bit 8 marks the first sample after samples were dropped on a full FIFO.
    gray_fifo #(
        .WIDTH     (9),
        .ADDR_BITS (3)
    ) u_fifo (
        .write_clk    (adc_clk),
        .write_reset  (adc_pointer_reset),
        .write_enable (capture_valid),
        .write_data   ({gap_pending, adc_data_reg}),
        .write_space  (fifo_space),
        .read_clk     (core_clk),
        .read_reset   (core_pointer_reset),
        .read_enable  (pop),
        .read_data    (fifo_read_data),
        .read_empty   (fifo_empty)
    );

    // CORE DELIVERY
    assign pop = !fifo_empty & !core_close;

    // Numbering runs on through an adc reset and restarts only with the core.
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            sample_valid <= 1'b0;
            delivered <= 32'd0;
        end else begin
            sample_valid <= pop;
            if (pop) begin
                delivered <= delivered + 32'd1;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            sample_data <= 8'd0;
            sample_count <= 32'd0;
        end else if (pop) begin
            sample_data <= fifo_read_data[7:0];
            sample_count <= delivered;
        end
    end

    // SAMPLE GAP
    // An adc reset counts as a gap only once samples have flowed since the core reset. It is
    // flagged one cycle late, because one more sample can be taken in the cycle in which the
    // reset is seen, and the detail must be the number of the sample after the gap.
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            adc_reset_seen <= 1'b0;
            adc_reset_gap <= 1'b0;
            stream_started <= 1'b0;
            sample_gap <= 1'b0;
            gap_detail <= 32'd0;
        end else begin
            adc_reset_seen <= core_adc_reset;
            adc_reset_gap <= core_adc_reset & !adc_reset_seen & stream_started;
            if (pop) begin
                stream_started <= 1'b1;
            end else if (core_adc_reset && !adc_reset_seen) begin
                stream_started <= 1'b0;
            end
            sample_gap <= (pop & fifo_read_data[8]) | adc_reset_gap;
            gap_detail <= delivered;
        end
    end

endmodule
