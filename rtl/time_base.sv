// Receiver time base on the reference clock, with its crossings to the core.
module time_base (
    input  logic        core_clk,
    input  logic        core_rst,
    input  logic        core_rst_n,
    input  logic        ref_clk,
    input  logic        ref_rst,
    input  logic        ref_rst_n,
    input  logic        config_valid,    // core, taken only when config_ready
    input  logic [31:0] config_divider,
    output logic        config_ready,
    output logic        meas_epoch,
    output logic        restart,
    output logic        time_epoch,
    output logic [31:0] time_mark
);

    logic        core_ref_running;
    logic        core_ref_reset;
    logic        core_close;
    logic        core_pointer_reset;
    logic        ref_core_running;
    logic        ref_close;
    logic        ref_pointer_reset;
    logic        config_busy;
    logic [31:0] config_hold;
    logic        config_request;
    logic        config_arrived;
    logic        config_taken;
    logic        config_acknowledged;
    logic        epoch_arrived;
    logic        ref_reset_seen;
    logic        ref_running;
    logic [31:0] cycle_count;
    logic [31:0] cycle_count_next;
    logic [31:0] interval_last;
    logic [31:0] phase;
    logic        epochs_on;
    logic        epoch_hit;

    // CROSSING RESET
    sync2 u_core_ref_sync (
        .clk (core_clk),
        .d   (ref_rst_n),
        .q   (core_ref_running)
    );

    assign core_ref_reset = !core_ref_running;

    crossing_reset u_core_side (
        .clk             (core_clk),
        .rst             (core_rst),
        .neighbour_reset (core_ref_reset),
        .far_close       (ref_close),
        .close           (core_close),
        .pointer_reset   (core_pointer_reset)
    );

    sync2 u_ref_core_sync (
        .clk (ref_clk),
        .d   (core_rst_n),
        .q   (ref_core_running)
    );

    crossing_reset u_ref_side (
        .clk             (ref_clk),
        .rst             (ref_rst),
        .neighbour_reset (!ref_core_running),
        .far_close       (core_close),
        .close           (ref_close),
        .pointer_reset   (ref_pointer_reset)
    );

    // CONFIGURATION REQUEST
    // The divider value is held in the core until the acknowledge returns, so the ref side
    // can sample it once the request toggle has passed its synchroniser. A core reset may fall
    // while the toggle crosses, so the held value is cleared only with the pointers, once both
    // sides have closed.
    assign config_ready = !config_busy & !core_close;
    assign config_request = config_valid & config_ready;

    always_ff @(posedge core_clk) begin
        if (core_pointer_reset) begin
            config_busy <= 1'b0;
        end else if (config_request) begin
            config_busy <= 1'b1;
        end else if (config_acknowledged) begin
            config_busy <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_pointer_reset) begin
            config_hold <= 32'd0;
        end else if (config_request) begin
            config_hold <= config_divider;
        end
    end

    toggle_sync u_config_sync (
        .source_clk        (core_clk),
        .source_reset      (core_pointer_reset),
        .source_pulse      (config_request),
        .destination_clk   (ref_clk),
        .destination_reset (ref_pointer_reset),
        .destination_pulse (config_arrived)
    );

    assign config_taken = config_arrived & !ref_close;

    toggle_sync u_acknowledge_sync (
        .source_clk        (ref_clk),
        .source_reset      (ref_pointer_reset),
        .source_pulse      (config_taken),
        .destination_clk   (core_clk),
        .destination_reset (core_pointer_reset),
        .destination_pulse (config_acknowledged)
    );

    // CYCLE COUNTER AND EPOCH DIVIDER
    assign cycle_count_next = cycle_count + 32'd1;
    assign epoch_hit = epochs_on & (phase == interval_last);

    always_ff @(posedge ref_clk) begin
        if (ref_rst) begin
            cycle_count <= 32'd0;
        end else begin
            cycle_count <= cycle_count_next;
        end
    end

    always_ff @(posedge ref_clk) begin
        if (ref_rst) begin
            epochs_on <= 1'b0;
            interval_last <= 32'd0;
            phase <= 32'd0;
        end else if (config_taken) begin
            epochs_on <= config_hold != 32'd0;
            interval_last <= config_hold - 32'd1;
            phase <= 32'd0;
        end else if (epoch_hit) begin
            phase <= 32'd0;
        end else if (epochs_on) begin
            phase <= phase + 32'd1;
        end
    end

    // TIME PORTS
    // time_mark is loaded with the next count, so it equals the counter in the strobe cycle.
    always_ff @(posedge ref_clk) begin
        if (ref_rst) begin
            time_epoch <= 1'b0;
            time_mark <= 32'd0;
        end else begin
            time_epoch <= epoch_hit;
            if (epoch_hit) begin
                time_mark <= cycle_count_next;
            end
        end
    end

    // EPOCH TO CORE
    toggle_sync u_epoch_sync (
        .source_clk        (ref_clk),
        .source_reset      (ref_pointer_reset),
        .source_pulse      (epoch_hit & !ref_close),
        .destination_clk   (core_clk),
        .destination_reset (core_pointer_reset),
        .destination_pulse (epoch_arrived)
    );

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            meas_epoch <= 1'b0;
        end else begin
            meas_epoch <= epoch_arrived & !core_close;
        end
    end

    // RESTART INDICATION
    // A ref reset is reported only if the time base had been running while the core was up,
    // so the start-up release order makes no report.
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            ref_reset_seen <= 1'b1;
            ref_running <= 1'b0;
            restart <= 1'b0;
        end else begin
            ref_reset_seen <= core_ref_reset;
            if (!core_ref_reset) begin
                ref_running <= 1'b1;
            end
            restart <= core_ref_reset & !ref_reset_seen & ref_running;
        end
    end

endmodule
