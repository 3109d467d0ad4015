// STATUS report source for sample gaps, time base restarts and overruns.
module status_source (
    input  logic         clk,
    input  logic         rst,
    input  logic         sample_gap,
    input  logic [31:0]  gap_detail,
    input  logic         time_restart,
    input  logic [31:0]  sample_count,
    input  logic         measurement_overrun,
    input  logic [31:0]  overrun_count,
    input  logic         track_overrun,
    output logic         status_report_valid,
    output logic [2:0]   status_report_len,
    output logic [223:0] status_report_words,
    input  logic         status_report_ready
);

    localparam logic [3:0] STATUS_TYPE = 4'hC;
    localparam logic [7:0] STATUS_SAMPLE_GAP = 8'd2;
    localparam logic [7:0] STATUS_TIME_RESTART = 8'd3;
    localparam logic [7:0] STATUS_MEASUREMENT_OVERRUN = 8'd4;
    localparam logic [7:0] STATUS_TRACK_OVERRUN = 8'd5;

    logic [3:0]  pending;
    logic [3:0]  pending_next;
    logic [31:0] gap_detail_held;
    logic [31:0] overrun_detail;
    logic [31:0] track_detail;
    logic [25:0] dropped_block;
    logic [3:0]  events;
    logic [3:0]  waiting;
    logic [3:0]  pick;
    logic [7:0]  pick_code;
    logic [31:0] pick_detail;

    // EVENT CAPTURE
    // A repeated event while its report waits is merged into it. The detail keeps the first
    // event, except for the overrun count, which keeps the latest.
    assign events = {track_overrun, measurement_overrun, time_restart, sample_gap};
    // The overrun pulse follows the last sample of the dropped block by one cycle, in which at
    // most one further sample can arrive.
    assign dropped_block = sample_count[31:6] - {25'd0, sample_count[5:0] == 6'd0};
    assign waiting = pending & ~(status_report_valid ? 4'd0 : pick);

    always_ff @(posedge clk) begin
        if (events[0] && !waiting[0]) begin
            gap_detail_held <= gap_detail;
        end
        if (events[2]) begin
            overrun_detail <= overrun_count;
        end
        if (events[3] && !waiting[3]) begin
            track_detail <= {dropped_block, 6'd0};
        end
    end

    // LOWEST CODE FIRST
    assign pick = pending & ~(pending - 4'd1);

    always_comb begin
        pick_code = STATUS_SAMPLE_GAP;
        pick_detail = gap_detail_held;
        if (pick[1]) begin
            pick_code = STATUS_TIME_RESTART;
            pick_detail = 32'd0;
        end
        if (pick[2]) begin
            pick_code = STATUS_MEASUREMENT_OVERRUN;
            pick_detail = overrun_detail;
        end
        if (pick[3]) begin
            pick_code = STATUS_TRACK_OVERRUN;
            pick_detail = track_detail;
        end
    end

    always_comb begin
        pending_next = waiting | events;
    end

    // REPORT
    assign status_report_len = 3'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            pending <= 4'd0;
            status_report_valid <= 1'b0;
        end else begin
            pending <= pending_next;
            if (!status_report_valid && pending != 4'd0) begin
                status_report_valid <= 1'b1;
            end else if (status_report_ready) begin
                status_report_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            status_report_words <= '0;
        end else if (!status_report_valid && pending != 4'd0) begin
            status_report_words <= {160'd0, pick_detail, STATUS_TYPE, pick_code, 8'd1, 12'd0};
        end
    end

endmodule
