// Per-channel tracking configuration held in flops.
module track_config (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // set-up and stop of the lead channel, a cycle before they are applied
    input  logic        setup_soon,
    input  logic        stop_soon,
    input  logic [1:0]  setup_system,
    input  logic [4:0]  setup_e1_slot,
    input  logic [13:0] setup_weil_w,
    input  logic [13:0] setup_point_p,
    input  logic [11:0] setup_dump_chips,
    input  logic [2:0]  setup_shift,

    // lead channel read, two cycles behind lead_ch
    input  logic [5:0]  lead_ch,
    output logic        lead_active,
    output logic [3:0]  lead_generation,
    output logic [1:0]  lead_system,
    output logic [4:0]  lead_e1_slot,
    output logic [13:0] lead_weil_w,
    output logic [13:0] lead_point_p,
    output logic [11:0] lead_dump_chips,
    output logic [2:0]  lead_shift,

    input  logic [5:0]  rate_ch,
    output logic        rate_active,
    output logic [3:0]  rate_generation,

    input  logic [5:0]  status_ch,
    output logic        status_active,
    output logic [3:0]  status_generation,

    output logic [23:0] trk_e1_slots_used,
    output logic        trk_weil_used
);

    localparam int CHANNELS = 48;

    logic [CHANNELS-1:0] active;
    logic [3:0]          generation [CHANNELS];
    logic [1:0]          system [CHANNELS];
    logic [4:0]          e1_slot [CHANNELS];
    logic [13:0]         weil_w [CHANNELS];
    logic [13:0]         point_p [CHANNELS];
    logic [11:0]         dump_chips [CHANNELS];
    logic [2:0]          shift [CHANNELS];

    // WRITE ENABLES
    logic [CHANNELS-1:0] setup_write;
    logic [CHANNELS-1:0] stop_write;

    always_ff @(posedge clk) begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
            setup_write[ch] <= setup_soon && (lead_ch == 6'(ch));
            stop_write[ch] <= stop_soon && (lead_ch == 6'(ch));
        end
    end

    // UPDATE
    // The set-up fields of a channel are clocked only by its own gate, so they need no hold select.
    for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
        logic        channel_clk;
        logic [49:0] fields;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (setup_write[ch]),
            .test_enable (scan_en),
            .gated_clk   (channel_clk)
        );

        always_ff @(posedge clk) begin
            if (rst) begin
                active[ch] <= 1'b0;
                generation[ch] <= 4'd0;
            end else if (setup_write[ch]) begin
                active[ch] <= 1'b1;
                generation[ch] <= generation[ch] + 4'd1;
            end else if (stop_write[ch]) begin
                active[ch] <= 1'b0;
            end
        end

        always_ff @(posedge channel_clk) begin
            fields <= {setup_system, setup_e1_slot, setup_weil_w, setup_point_p, setup_dump_chips, setup_shift};
        end

        assign {system[ch], e1_slot[ch], weil_w[ch], point_p[ch], dump_chips[ch], shift[ch]} = fields;
    end

    // LEAD READ
    // The select is split over two registered stages, a 16:1 on the low channel bits and a 3:1
    // on the high ones. A channel is written only in its own lead slot, after the read.
    localparam int WORD = 55;

    logic [WORD-1:0] word [CHANNELS];
    logic [WORD-1:0] part [3];
    logic [1:0]      part_select;
    logic [WORD-1:0] lead_word;

    for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_word
        assign word[ch] = {active[ch], generation[ch], system[ch], e1_slot[ch], weil_w[ch], point_p[ch],
                           dump_chips[ch], shift[ch]};
    end

    always_ff @(posedge clk) begin
        for (int high = 0; high < 3; high++) begin
            part[high] <= word[16 * high + int'(lead_ch[3:0])];
        end
        part_select <= lead_ch[5:4];
        lead_word <= part_select[1] ? part[2] : (part_select[0] ? part[1] : part[0]);
    end

    assign {lead_active, lead_generation, lead_system, lead_e1_slot, lead_weil_w, lead_point_p,
            lead_dump_chips, lead_shift} = lead_word;

    // RATE AND STATUS READS
    assign rate_active = active[rate_ch];
    assign rate_generation = generation[rate_ch];
    assign status_active = active[status_ch];
    assign status_generation = generation[status_ch];

    // CODES IN USE
    logic [23:0] slots_used;
    logic        weil_used;

    always_comb begin
        slots_used = 24'd0;
        weil_used = 1'b0;
        for (int ch = 0; ch < CHANNELS; ch++) begin
            if (active[ch] && system[ch] == 2'd0) begin
                slots_used[e1_slot[ch]] = 1'b1;
            end
            if (active[ch] && system[ch] != 2'd0) begin
                weil_used = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            trk_e1_slots_used <= 24'd0;
            trk_weil_used <= 1'b0;
        end else begin
            trk_e1_slots_used <= slots_used;
            trk_weil_used <= weil_used;
        end
    end

endmodule
