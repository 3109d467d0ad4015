// Per-channel tracking configuration held in flops.
module track_config (
    input  logic        clk,
    input  logic        rst,

    // set-up and stop, applied in the lead slot of the channel
    input  logic        setup_apply,
    input  logic        stop_apply,
    input  logic [5:0]  update_ch,
    input  logic [1:0]  setup_system,
    input  logic [4:0]  setup_e1_slot,
    input  logic [13:0] setup_weil_w,
    input  logic [13:0] setup_point_p,
    input  logic [11:0] setup_dump_chips,
    input  logic [2:0]  setup_shift,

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

    // UPDATE
    for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
        always_ff @(posedge clk) begin
            if (rst) begin
                active[ch] <= 1'b0;
                generation[ch] <= 4'd0;
            end else if (setup_apply && update_ch == ch) begin
                active[ch] <= 1'b1;
                generation[ch] <= generation[ch] + 4'd1;
            end else if (stop_apply && update_ch == ch) begin
                active[ch] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (setup_apply && update_ch == ch) begin
                system[ch] <= setup_system;
                e1_slot[ch] <= setup_e1_slot;
                weil_w[ch] <= setup_weil_w;
                point_p[ch] <= setup_point_p;
                dump_chips[ch] <= setup_dump_chips;
                shift[ch] <= setup_shift;
            end
        end
    end

    // READ PORTS
    assign lead_active = active[lead_ch];
    assign lead_generation = generation[lead_ch];
    assign lead_system = system[lead_ch];
    assign lead_e1_slot = e1_slot[lead_ch];
    assign lead_weil_w = weil_w[lead_ch];
    assign lead_point_p = point_p[lead_ch];
    assign lead_dump_chips = dump_chips[lead_ch];
    assign lead_shift = shift[lead_ch];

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
