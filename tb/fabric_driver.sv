module fabric_driver
    import gnss_baseband_tb_pkg::*;
(
    input  logic        fab_clk,
    input  logic        fab_rst_n,
    input  logic        core_rst_n,
    output logic        fab_in_valid,
    output logic [31:0] fab_in_data,
    input  logic        fab_in_ready,
    input  logic        fab_out_valid,
    input  logic [31:0] fab_out_data,
    output logic        fab_out_ready
);

    // SETTINGS
    int input_gap_pct = 0;        // chance of an idle cycle between command words
    int ready_low_pct = 0;        // chance of fab_out_ready low in a cycle
    bit hold_ready_low = 0;

    // COMMAND STREAM
    logic [31:0] transmit_queue [$];
    longint      words_sent = 0;

    // REPORT STREAM
    packet_t     received [$];
    event        packet_arrived;
    longint      words_received = 0;
    int          protocol_errors = 0;
    packet_t     current;
    int          remaining = 0;
    int          oversize = 0;
    int          take_limit = -1;     // report words still to take before holding ready low

    logic        out_valid_last = 0;
    logic        out_ready_last = 0;
    logic [31:0] out_data_last = 0;

    initial begin
        fab_in_valid = 0;
        fab_in_data = 0;
        fab_out_ready = 0;
    end

    // QUEUE ACCESS
    task automatic send(input logic [31:0] words [$]);
        foreach (words[i]) begin
            transmit_queue.push_back(words[i]);
        end
    endtask

    task automatic send_word(input logic [31:0] word);
        transmit_queue.push_back(word);
    endtask

    task automatic wait_sent();
        while (transmit_queue.size() != 0) begin
            @(posedge fab_clk);
        end
    endtask

    function automatic void drop_pending();
        transmit_queue.delete();
    endfunction

    // COMMAND DRIVER
    always @(posedge fab_clk) begin
        automatic bit accepted = fab_in_valid && fab_in_ready;

        if (accepted) begin
            words_sent <= words_sent + 1;
            if (transmit_queue.size() != 0) begin
                void'(transmit_queue.pop_front());
            end
        end

        if (!fab_rst_n) begin
            fab_in_valid <= 0;
        end else if (fab_in_valid && !accepted && transmit_queue.size() != 0) begin
            fab_in_valid <= 1;
            fab_in_data <= transmit_queue[0];
        end else if (transmit_queue.size() != 0 && ($urandom_range(99) >= input_gap_pct)) begin
            fab_in_valid <= 1;
            fab_in_data <= transmit_queue[0];
        end else begin
            fab_in_valid <= 0;
        end
    end

    // REPORT RECEIVER
    // The fabric side of the bench is reset with fab_rst_n, so a packet cut by it is forgotten.
    always @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            remaining = 0;
        end else if (fab_out_valid && fab_out_ready) begin
            words_received++;
            if (remaining == 0) begin
                current.word = '0;
                current.word[0] = fab_out_data;
                current.length = header_length(fab_out_data);
                current.arrival = $realtime;
                remaining = current.length;
                if (remaining > 8) begin
                    oversize++;
                end
            end else begin
                if (current.length - remaining < 8) begin
                    current.word[current.length - remaining + 1] = fab_out_data;
                end
                remaining--;
            end
            if (remaining == 0) begin
                received.push_back(current);
                -> packet_arrived;
            end
            if (take_limit > 0) begin
                take_limit--;
            end
        end

        if (hold_ready_low || take_limit == 0) begin
            fab_out_ready <= 0;
        end else begin
            fab_out_ready <= ($urandom_range(99) >= ready_low_pct);
        end
    end

    // OUTPUT HOLD CHECK
    // A presented report word must stay until it is taken, except when a reset closes the port
    always @(posedge fab_clk) begin
        if (core_rst_n && fab_rst_n && out_valid_last && !out_ready_last) begin
            if (!fab_out_valid || fab_out_data !== out_data_last) begin
                protocol_errors++;
                $display("fabric: report word %h withdrawn or changed before it was taken at %0t",
                         out_data_last, $time);
            end
        end
        out_valid_last <= fab_out_valid;
        out_ready_last <= fab_out_ready;
        out_data_last <= fab_out_data;
    end

endmodule
