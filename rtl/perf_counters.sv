// Core cycle and tracking load counters with their COUNTERS report.
module perf_counters (
    input  logic         clk,
    input  logic         rst,
    input  logic         track_busy,
    input  logic [31:0]  overrun_count,
    input  logic         read_request,     // taken only when read_ready
    input  logic [11:0]  read_tag,
    output logic         read_ready,
    output logic         counters_report_valid,
    output logic [2:0]   counters_report_len,
    output logic [223:0] counters_report_words,
    input  logic         counters_report_ready
);

    localparam logic [3:0] COUNTERS_TYPE = 4'hD;

    logic [31:0] core_cycles;
    logic [31:0] busy_cycles;
    logic        take;

    assign read_ready = !counters_report_valid;
    assign take = read_request & read_ready;
    assign counters_report_len = 3'd3;

    // COUNTERS
    // The read cycle itself counts in the next interval.
    always_ff @(posedge clk) begin
        if (rst) begin
            core_cycles <= 32'd0;
            busy_cycles <= 32'd0;
        end else if (take) begin
            core_cycles <= 32'd1;
            busy_cycles <= {31'd0, track_busy};
        end else begin
            core_cycles <= core_cycles + 32'd1;
            busy_cycles <= busy_cycles + {31'd0, track_busy};
        end
    end

    // REPORT
    always_ff @(posedge clk) begin
        if (rst) begin
            counters_report_valid <= 1'b0;
            counters_report_words <= '0;
        end else if (take) begin
            counters_report_valid <= 1'b1;
            counters_report_words <= {96'd0, overrun_count, busy_cycles, core_cycles,
                                      COUNTERS_TYPE, 8'd0, 8'd3, read_tag};
        end else if (counters_report_ready) begin
            counters_report_valid <= 1'b0;
        end
    end

endmodule
