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
    logic [31:0] detail [4];
    logic [3:0]  events;
    logic [3:0]  pick;
    logic [7:0]  pick_code;
    logic [31:0] pick_detail;

    // EVENT CAPTURE
    // A repeated event while its report waits keeps one report with the newest detail.
    assign events = {track_overrun, measurement_overrun, time_restart, sample_gap};

    always_ff @(posedge clk) begin
        if (events[0]) begin
            detail[0] <= gap_detail;
        end
        if (events[1]) begin
            detail[1] <= sample_count;
        end
        if (events[2]) begin
            detail[2] <= overrun_count;
        end
        if (events[3]) begin
            detail[3] <= sample_count;
        end
    end

    // LOWEST CODE FIRST
    assign pick = pending & ~(pending - 4'd1);

    always_comb begin
        pick_code = STATUS_SAMPLE_GAP;
        pick_detail = detail[0];
        if (pick[1]) begin
            pick_code = STATUS_TIME_RESTART;
            pick_detail = detail[1];
        end
        if (pick[2]) begin
            pick_code = STATUS_MEASUREMENT_OVERRUN;
            pick_detail = detail[2];
        end
        if (pick[3]) begin
            pick_code = STATUS_TRACK_OVERRUN;
            pick_detail = detail[3];
        end
    end

    always_comb begin
        pending_next = pending;
        if (!status_report_valid) begin
            pending_next = pending & ~pick;
        end
        pending_next = pending_next | events;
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
