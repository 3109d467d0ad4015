// Tracking datapath: carrier and code oscillators, carrier wipe-off, replicas and ten correlators.
module track_datapath (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [3:0]   slot_cycle,

    // next channel, taken in the last cycle of the slot before its own
    input  logic         load_enable,
    input  logic [31:0]  start_phase,
    input  logic [31:0]  start_fraction,

    // channel of the current slot
    input  logic         processing,
    input  logic [31:0]  rate_1,
    input  logic [31:0]  rate_3,
    input  logic [31:0]  code_rate_1,
    input  logic [31:0]  code_rate_3,
    input  logic [2:0]   window,
    input  logic         window_late,    // window starts at the chip of sample 0
    input  logic [1:0]   epoch_step,     // prompt chip step that ends the dump, 3 for none
    input  logic [2:0]   shift,
    input  logic [179:0] start_correlators,
    input  logic [31:0]  samples,

    output logic [31:0]  end_phase,
    output logic [31:0]  end_fraction,
    output logic [1:0]   end_step,
    output logic [179:0] final_correlators,
    output logic [179:0] dump_correlators
);

    // CONTROL PIPELINE
    logic e_valid;
    logic e_first;
    logic e_last;
    logic m_valid;
    logic m_first;
    logic m_last;
    logic t_valid;
    logic t_first;
    logic t_last;
    logic u_valid;
    logic u_first;
    logic u_last;
    logic a_valid;
    logic a_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            e_valid <= 1'b0;
            m_valid <= 1'b0;
            t_valid <= 1'b0;
            u_valid <= 1'b0;
            a_valid <= 1'b0;
        end else begin
            e_valid <= processing;
            m_valid <= e_valid;
            t_valid <= m_valid;
            u_valid <= t_valid;
            a_valid <= u_valid;
        end
        e_first <= (slot_cycle == 4'd0);
        e_last <= (slot_cycle == 4'd15);
        m_first <= e_first;
        m_last <= e_last;
        t_first <= m_first;
        t_last <= m_last;
        u_first <= t_first;
        u_last <= t_last;
        a_last <= u_last;
    end

    // DATAPATH CLOCK
    logic loading;
    logic datapath_enable;
    logic datapath_clk;

    assign loading = load_enable && (slot_cycle == 4'd15);
    assign datapath_enable = loading || processing || e_valid || m_valid || t_valid || u_valid || a_valid;

    clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (datapath_enable),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    // OSCILLATORS
    // Both loops are a single add and select, and every other use of the phase is a stage later.
    logic [31:0] phase;
    logic [33:0] position;
    logic [31:0] phase_next;
    logic [33:0] position_next;

    assign phase_next = phase + {rate_1[29:0], 2'b00};
    assign position_next = position + {2'b00, code_rate_1[29:0], 2'b00};

    always_ff @(posedge datapath_clk) begin
        if (loading) begin
            phase <= start_phase;
            position <= {2'b00, start_fraction};
        end else begin
            phase <= phase_next;
            position <= position_next;
        end
        if (processing && slot_cycle == 4'd15) begin
            end_phase <= phase_next;
            end_fraction <= position_next[31:0];
            end_step <= position_next[33:32];
        end
    end

    // SAMPLE PHASES
    logic [31:0] sample_phase [4];
    logic [32:0] sample_fraction [4];

    assign sample_phase[0] = phase;
    assign sample_phase[1] = phase + rate_1;
    assign sample_phase[2] = phase + {rate_1[30:0], 1'b0};
    assign sample_phase[3] = phase + rate_3;
    assign sample_fraction[0] = {1'b0, position[31:0]};
    assign sample_fraction[1] = {1'b0, position[31:0]} + {1'b0, code_rate_1};
    assign sample_fraction[2] = {1'b0, position[31:0]} + {1'b0, code_rate_1[30:0], 1'b0};
    assign sample_fraction[3] = {1'b0, position[31:0]} + {1'b0, code_rate_3};

    logic [3:0] e_index [4];
    logic [3:0] e_quarter [4];          // prompt position in quarter chips from the block start chip
    logic [2:0] e_window;
    logic       e_window_late;
    logic [1:0] e_epoch_step;
    logic [2:0] e_shift;

    always_ff @(posedge datapath_clk) begin
        for (int j = 0; j < 4; j++) begin
            e_index[j] <= sample_phase[j][31:28];
            e_quarter[j] <= {position[33:32] + {1'b0, sample_fraction[j][32]}, sample_fraction[j][31:30]};
        end
        e_window <= window;
        e_window_late <= window_late;
        e_epoch_step <= epoch_step;
        e_shift <= shift;
    end

    // CARRIER TABLE PRODUCTS
    function automatic logic signed [3:0] cosine(input logic [3:0] index);
        case (index)
            4'd0, 4'd15: cosine = 4'sd7;
            4'd1, 4'd14: cosine = 4'sd6;
            4'd2, 4'd13: cosine = 4'sd4;
            4'd3, 4'd12: cosine = 4'sd1;
            4'd4, 4'd11: cosine = -4'sd1;
            4'd5, 4'd10: cosine = -4'sd4;
            4'd6, 4'd9:  cosine = -4'sd6;
            default:     cosine = -4'sd7;
        endcase
    endfunction

    function automatic logic signed [3:0] sine(input logic [3:0] index);
        case (index)
            4'd0, 4'd7:  sine = 4'sd1;
            4'd1, 4'd6:  sine = 4'sd4;
            4'd2, 4'd5:  sine = 4'sd6;
            4'd3, 4'd4:  sine = 4'sd7;
            4'd8, 4'd15: sine = -4'sd1;
            4'd9, 4'd14: sine = -4'sd4;
            4'd10, 4'd13: sine = -4'sd6;
            default:     sine = -4'sd7;
        endcase
    endfunction

    logic signed [7:0] m_i_cos [4];
    logic signed [7:0] m_q_sin [4];
    logic signed [7:0] m_q_cos [4];
    logic signed [7:0] m_i_sin [4];

    always_ff @(posedge datapath_clk) begin
        for (int j = 0; j < 4; j++) begin
            m_i_cos[j] <= signed'(samples[8 * j + 4 +: 4]) * cosine(e_index[j]);
            m_q_sin[j] <= signed'(samples[8 * j +: 4]) * sine(e_index[j]);
            m_q_cos[j] <= signed'(samples[8 * j +: 4]) * cosine(e_index[j]);
            m_i_sin[j] <= signed'(samples[8 * j + 4 +: 4]) * sine(e_index[j]);
        end
    end

    // REPLICAS AND EPOCH SPLIT
    logic [4:0]  replica_position [5][4];
    logic [3:0]  e_opening_mask;
    logic        e_epoch;
    logic        previous_mask;

    always_comb begin
        for (int r = 0; r < 5; r++) begin
            for (int j = 0; j < 4; j++) begin
                replica_position[r][j] = {1'b0, e_quarter[j]} + 5'(r) + (e_window_late ? 5'd30 : 5'd2);
            end
        end
        for (int j = 0; j < 4; j++) begin
            e_opening_mask[j] = (e_quarter[j][3:2] >= e_epoch_step);
        end
        e_epoch = e_opening_mask[3] && (e_first || !previous_mask);
    end

    logic [3:0] m_negate [5];
    logic [3:0] m_opening;
    logic       m_epoch;
    logic       m_closed;
    logic [1:0] m_epoch_step;
    logic [2:0] m_shift;

    always_ff @(posedge datapath_clk) begin
        if (e_valid) begin
            previous_mask <= e_opening_mask[3];
        end
        for (int r = 0; r < 5; r++) begin
            for (int j = 0; j < 4; j++) begin
                m_negate[r][j] <= e_window[replica_position[r][j][3:2]] ^ replica_position[r][j][1];
            end
        end
        m_opening <= e_epoch ? e_opening_mask : 4'b0000;
        m_epoch <= e_epoch;
        m_closed <= e_opening_mask[3];
        m_epoch_step <= e_epoch_step;
        m_shift <= e_shift;
    end

    // CARRIER WIPE-OFF
    logic [31:0] t_mixed_i;
    logic [31:0] t_mixed_q;
    logic [3:0]  t_negate [5];
    logic [3:0]  t_opening;
    logic        t_epoch;
    logic        t_closed;
    logic [1:0]  t_epoch_step;
    logic [2:0]  t_shift;

    always_ff @(posedge datapath_clk) begin
        for (int j = 0; j < 4; j++) begin
            t_mixed_i[8 * j +: 8] <= m_i_cos[j] + m_q_sin[j];
            t_mixed_q[8 * j +: 8] <= m_q_cos[j] - m_i_sin[j];
        end
        t_negate <= m_negate;
        t_opening <= m_opening;
        t_epoch <= m_epoch;
        t_closed <= m_closed;
        t_epoch_step <= m_epoch_step;
        t_shift <= m_shift;
    end

    // CORRELATOR CONTROL
    logic       u_epoch;
    logic       u_closed;
    logic [1:0] u_epoch_step;
    logic [2:0] u_shift;
    logic       a_epoch;
    logic       a_end_epoch;

    always_ff @(posedge datapath_clk) begin
        u_epoch <= t_epoch;
        u_closed <= t_closed;
        u_epoch_step <= t_epoch_step;
        u_shift <= t_shift;
        a_epoch <= u_epoch;
        a_end_epoch <= u_last && !u_closed && (end_step >= u_epoch_step);
    end

    // CORRELATORS
    // Lane 2r + c is replica r (VE, E, P, L, VL) on component c (I, Q).
    for (genvar lane = 0; lane < 10; lane++) begin : g_lane
        track_correlator u_correlator (
            .clk         (datapath_clk),
            .values      ((lane % 2 == 0) ? t_mixed_i : t_mixed_q),
            .negate      (t_negate[lane / 2]),
            .opening     (t_opening),
            .shift       (u_shift),
            .valid       (a_valid),
            .load        (u_first),
            .last        (a_last),
            .epoch       (a_epoch),
            .end_epoch   (a_end_epoch),
            .start       (start_correlators[18 * lane +: 18]),
            .final_value (final_correlators[18 * lane +: 18]),
            .dump_value  (dump_correlators[18 * lane +: 18])
        );
    end

endmodule
