// Fixed-priority report arbiter that copies whole packets into the report FIFO.
module report_arbiter (
    input  logic         clk,
    input  logic         rst,
    input  logic         error_report_valid,
    input  logic [2:0]   error_report_len,
    input  logic [223:0] error_report_words,
    output logic         error_report_ready,
    input  logic         status_report_valid,
    input  logic [2:0]   status_report_len,
    input  logic [223:0] status_report_words,
    output logic         status_report_ready,
    input  logic         channel_report_valid,
    input  logic [2:0]   channel_report_len,
    input  logic [223:0] channel_report_words,
    output logic         channel_report_ready,
    input  logic         counters_report_valid,
    input  logic [2:0]   counters_report_len,
    input  logic [223:0] counters_report_words,
    output logic         counters_report_ready,
    input  logic         search_report_valid,
    input  logic [2:0]   search_report_len,
    input  logic [223:0] search_report_words,
    output logic         search_report_ready,
    input  logic         measurement_report_valid,
    input  logic [2:0]   measurement_report_len,
    input  logic [223:0] measurement_report_words,
    output logic         measurement_report_ready,
    output logic         report_valid,
    output logic [31:0]  report_data,
    input  logic         report_ready,
    input  logic         report_closed
);

    logic [5:0]   requests;
    logic [5:0]   grant;
    logic [2:0]   selected_len;
    logic [223:0] selected_words;
    logic [223:0] packet;
    logic [2:0]   remaining;

    // PRIORITY SELECT
    assign requests = {measurement_report_valid, search_report_valid, counters_report_valid,
                       channel_report_valid, status_report_valid, error_report_valid};
    assign grant = requests & ~(requests - 6'd1);

    always_comb begin
        selected_len = 3'd0;
        selected_words = '0;
        if (grant[0]) begin
            selected_len = error_report_len;
            selected_words = error_report_words;
        end
        if (grant[1]) begin
            selected_len = status_report_len;
            selected_words = status_report_words;
        end
        if (grant[2]) begin
            selected_len = channel_report_len;
            selected_words = channel_report_words;
        end
        if (grant[3]) begin
            selected_len = counters_report_len;
            selected_words = counters_report_words;
        end
        if (grant[4]) begin
            selected_len = search_report_len;
            selected_words = search_report_words;
        end
        if (grant[5]) begin
            selected_len = measurement_report_len;
            selected_words = measurement_report_words;
        end
    end

    // PACKET COPY AND SERIALISATION
    // When the fabric side closes in mid-packet the rest of the packet is dropped, and no new
    // packet is taken until the port opens again.
    always_ff @(posedge clk) begin
        if (rst) begin
            report_valid <= 1'b0;
            remaining <= 3'd0;
            {measurement_report_ready, search_report_ready, counters_report_ready,
             channel_report_ready, status_report_ready, error_report_ready} <= 6'd0;
        end else begin
            {measurement_report_ready, search_report_ready, counters_report_ready,
             channel_report_ready, status_report_ready, error_report_ready} <= 6'd0;
            if (!report_valid) begin
                if (!report_closed && requests != 6'd0) begin
                    report_valid <= 1'b1;
                    remaining <= selected_len;
                    {measurement_report_ready, search_report_ready, counters_report_ready,
                     channel_report_ready, status_report_ready, error_report_ready} <= grant;
                end
            end else if (report_closed) begin
                report_valid <= 1'b0;
            end else if (report_ready) begin
                remaining <= remaining - 3'd1;
                if (remaining == 3'd0) begin
                    report_valid <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!report_valid && requests != 6'd0) begin
            packet <= selected_words;
        end else if (report_ready) begin
            packet <= {32'd0, packet[223:32]};
        end
    end

    assign report_data = packet[31:0];

endmodule
