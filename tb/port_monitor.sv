module port_monitor (
    input  logic        core_rst_n,
    input  logic        fab_clk,
    input  logic        fab_rst_n,
    input  logic        fab_in_ready,
    input  logic        fab_out_valid,
    input  logic [31:0] fab_out_data,
    input  logic        ref_clk,
    input  logic        ref_rst_n,
    input  logic        time_epoch,
    input  logic [31:0] time_mark,
    input  realtime     fab_rise_time,
    input  realtime     ref_rise_time,
    input  longint      pin_sample
);

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("%0t monitor: %s", $time, message);
        end
    endtask

    // FABRIC PORT CLOSURE
    // A port closes by the 3rd fab edge after a reset pin falls, so the 4th edge is the first at
    // which no transfer may be seen. It reopens at the 2nd edge after both pins rise at the earliest.
    int  core_fall_edges = 0;
    int  core_rise_edges = 99;
    int  fab_fall_edges = 0;
    int  fab_rise_edges = 99;
    bit  closed;

    always @(negedge core_rst_n) begin
        core_fall_edges = 0;
    end

    always @(posedge core_rst_n) begin
        core_rise_edges = 0;
    end

    always @(negedge fab_rst_n) begin
        fab_fall_edges = 0;
    end

    always @(posedge fab_rst_n) begin
        fab_rise_edges = 0;
    end

    always @(posedge fab_clk) begin
        if (!core_rst_n) begin
            core_fall_edges++;
        end else if (core_rise_edges < 99) begin
            core_rise_edges++;
        end
        if (!fab_rst_n) begin
            fab_fall_edges++;
        end else if (fab_rise_edges < 99) begin
            fab_rise_edges++;
        end

        closed = (!core_rst_n && core_fall_edges >= 4) || (!fab_rst_n && fab_fall_edges >= 4)
               || (core_rst_n && fab_rst_n && (core_rise_edges <= 2 || fab_rise_edges <= 2));
        if (closed && fab_in_ready) begin
            fail("fab_in_ready high while the command port is closed");
        end
        if (closed && fab_out_valid) begin
            fail("fab_out_valid high while the report port is closed");
        end
    end

    // OUTPUTS CHANGE ONLY AT THEIR OWN EDGE
    always @(fab_in_ready or fab_out_valid or fab_out_data) begin
        if ($realtime != fab_rise_time) begin
            fail("fabric output changed away from a fab_clk rising edge");
        end
    end

    always @(time_epoch or time_mark) begin
        if ($realtime != ref_rise_time) begin
            fail("time base output changed away from a ref_clk rising edge");
        end
    end

    // TIME BASE
    // The first epoch after a divider write has no reference interval, because the crossing delay
    // of the write is not fixed, so it is only held within 1024 cycles of D. Later epochs must
    // follow exactly D cycles apart.
    longint ref_count = 0;
    longint last_epoch_count = 0;
    longint mark_offset = 0;
    bit     offset_known = 0;
    int     ref_fall_edges = 0;
    logic [31:0] divider = 0;
    longint divider_write_count = 0;
    int     epochs_since_write = 0;
    int     epoch_count = 0;
    logic [31:0] last_mark = 0;
    bit     epoch_last = 0;
    longint epoch_samples [$];

    // A write that a core reset may cut off. Its first epoch may instead follow the last one at
    // the previous divider, which then stays in force.
    logic [31:0] kept_divider = 0;
    bit     may_keep = 0;

    function automatic void set_divider(logic [31:0] value);
        divider = value;
        divider_write_count = ref_count;
        epochs_since_write = 0;
        may_keep = 0;
    endfunction

    function automatic void set_divider_or_keep(logic [31:0] value);
        kept_divider = divider;
        set_divider(value);
        may_keep = 1;
    endfunction

    always @(negedge ref_rst_n) begin
        ref_fall_edges = 0;
        offset_known = 0;
        divider = 0;
        epochs_since_write = 0;
        may_keep = 0;
    end

    always @(posedge ref_clk) begin
        if (!ref_rst_n) begin
            ref_count = 0;
            ref_fall_edges++;
        end else begin
            ref_count++;
        end
    end

    always @(negedge ref_clk) begin
        if (!ref_rst_n && ref_fall_edges >= 3) begin
            if (time_epoch) begin
                fail("time_epoch strobe during the ref reset");
            end
            if (time_mark != 0) begin
                fail("time_mark not cleared by the ref reset");
            end
        end

        if (time_epoch && epoch_last) begin
            fail("time_epoch high for more than one ref cycle");
        end
        if (ref_rst_n && !time_epoch && time_mark != last_mark) begin
            fail("time_mark changed without an epoch");
        end

        if (ref_rst_n && time_epoch) begin
            epoch_count++;
            epoch_samples.push_back(pin_sample);
            if (may_keep && epochs_since_write == 0 && epoch_count > 1
                && ref_count - last_epoch_count == longint'(kept_divider)) begin
                divider = kept_divider;
                epochs_since_write = 1;
            end
            may_keep = 0;
            if (divider == 0) begin
                fail("epoch without a divider");
            end else if (epochs_since_write == 0) begin
                if (ref_count - divider_write_count < longint'(divider)
                    || ref_count - divider_write_count > longint'(divider) + 1024) begin
                    fail($sformatf("first epoch %0d ref cycles after the divider write, divider %0d",
                                   ref_count - divider_write_count, divider));
                end
            end else begin
                if (ref_count - last_epoch_count != longint'(divider)) begin
                    fail($sformatf("epoch interval %0d ref cycles, divider %0d",
                                   ref_count - last_epoch_count, divider));
                end
                if (time_mark - last_mark != divider) begin
                    fail($sformatf("time_mark step %0d, divider %0d", time_mark - last_mark, divider));
                end
            end

            // The mark and the count of ref cycles since the release differ by the synchroniser delay
            if (!offset_known) begin
                mark_offset = ref_count - longint'(time_mark);
                offset_known = 1;
                if (mark_offset < 0 || mark_offset > 4) begin
                    fail($sformatf("time_mark %0d against %0d ref cycles since the reset", time_mark,
                                   ref_count));
                end
            end else if (ref_count - longint'(time_mark) != mark_offset) begin
                fail("time_mark does not follow the ref cycle count");
            end

            epochs_since_write++;
            last_epoch_count = ref_count;
        end

        epoch_last = time_epoch;
        last_mark = time_mark;
    end

endmodule
