// Carrier and code loop filter, one channel dump accepted every tracking slot.
module loop_filter (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [3:0]   slot_cycle,

    // Set-up applied by tracking
    input  logic         setup_done,
    input  logic [5:0]   setup_ch,

    // Dumps from tracking
    input  logic         dump_valid,
    input  logic [5:0]   dump_ch,
    input  logic [3:0]   dump_generation,
    input  logic         dump_short,
    input  logic [179:0] dump_corr,
    input  logic [23:0]  dump_carrier_rate,
    // The system and code rate travel with the dump but the loop does not use them
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]   dump_system,
    input  logic [17:0]  dump_code_rate,

    // Gain registers, bits 31 and 27:20 are zero
    input  logic [31:0]  loop_gains_short,
    input  logic [31:0]  loop_gains_long,

    // Record read at slot cycle 8, bits 127:81 are zero
    output logic         lfr_req,
    output logic [9:0]   lfr_addr,
    input  logic [127:0] lfr_rdata,
    input  logic         lfr_rvalid,
    /* verilator lint_on UNUSEDSIGNAL */

    // Record write at slot cycle 9
    output logic         lfw_req,
    output logic [9:0]   lfw_addr,
    output logic [127:0] lfw_wdata,

    // New rates to tracking
    output logic         rate_valid,
    output logic [5:0]   rate_ch,
    output logic [3:0]   rate_generation,
    output logic [23:0]  rate_carrier,
    output logic [17:0]  rate_code
);

    localparam logic [7:0] RECORD_BASE = 8'd160;

    // Carrier aid is 87154 / 2^21 after a shift of 6, close to 1 / 1540
    localparam logic signed [17:0] AID_MULTIPLIER = 18'sd87154;

    // Slot cycle decoded a cycle early, at[k] is high in slot cycle k
    logic [15:0] at;
    logic        stage_end;

    always_ff @(posedge clk) begin
        at        <= 16'd1 << (slot_cycle + 4'd1);
        stage_end <= slot_cycle == 4'd14;
    end

    // CLOCK GATES
    // Registers that load in a single cycle are clocked through a gate enabled by a
    // registered strobe, so they need no hold select.
    localparam int GATES = 10;

    logic [GATES-1:0] gate_enable;
    logic [GATES-1:0] gate_clk;
    logic             capture_clk;
    logic             record_clk;
    logic             stage_clk;
    logic             cycle0_clk;
    logic             cycle1_clk;
    logic             cycle2_clk;
    logic             cycle3_clk;
    logic             cycle8_clk;
    logic             cycle14_clk;
    logic             cycle15_clk;

    assign gate_enable = {at[15], at[14], at[8], at[3], at[2], at[1], at[0], stage_end, lfr_rvalid, dump_valid};

    for (genvar g = 0; g < GATES; g++) begin : g_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (gate_enable[g]),
            .test_enable (scan_en),
            .gated_clk   (gate_clk[g])
        );
    end

    assign {cycle15_clk, cycle14_clk, cycle8_clk, cycle3_clk, cycle2_clk, cycle1_clk, cycle0_clk,
            stage_clk, record_clk, capture_clk} = gate_clk;

    // DUMP CAPTURE
    // A dump may arrive in any slot cycle and waits here for the next slot.
    logic         capture_pending;
    logic [5:0]   capture_ch;
    logic [3:0]   capture_generation;
    logic         capture_short;
    logic [179:0] capture_corr;
    logic [23:0]  capture_carrier_rate;

    always_ff @(posedge clk) begin
        if (rst) begin
            capture_pending <= 1'b0;
        end else if (dump_valid) begin
            capture_pending <= 1'b1;
        end else if (stage_end) begin
            capture_pending <= 1'b0;
        end
    end

    always_ff @(posedge capture_clk) begin
        capture_ch           <= dump_ch;
        capture_generation   <= dump_generation;
        capture_short        <= dump_short;
        capture_corr         <= dump_corr;
        capture_carrier_rate <= dump_carrier_rate;
    end

    // STAGE 1: POWERS AND RECORD READ
    logic         s1_valid;
    logic [5:0]   s1_ch;
    logic [3:0]   s1_generation;
    logic [22:0]  s1_gains;                // {enables, shifts}
    logic [179:0] s1_corr;
    logic [23:0]  s1_carrier_rate;
    logic [80:0]  s1_record;

    always_ff @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
        end else if (stage_end) begin
            s1_valid <= capture_pending;
        end
    end

    always_ff @(posedge stage_clk) begin
        s1_ch           <= capture_ch;
        s1_generation   <= capture_generation;
        if (capture_short) begin
            s1_gains <= {loop_gains_short[30:28], loop_gains_short[19:0]};
        end else begin
            s1_gains <= {loop_gains_long[30:28], loop_gains_long[19:0]};
        end
        s1_corr         <= capture_corr;
        s1_carrier_rate <= capture_carrier_rate;
    end

    always_ff @(posedge record_clk) begin
        s1_record <= lfr_rdata[80:0];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            lfr_req <= 1'b0;
        end else begin
            lfr_req <= s1_valid && at[7];
        end
    end

    always_ff @(posedge clk) begin
        lfr_addr <= {2'd3, RECORD_BASE + {2'd0, s1_ch}};
    end

    // SHARED MULTIPLIER
    // One multiplier serves three stages, issued in fixed slot cycles:
    //   0 to 9:   squares of the ten correlators of stage 1
    //   10:       carrier aid of stage 4
    //   11 to 14: dot and cross of the previous and current prompt of stage 1
    // The record read returns in cycle 10, so the dot and cross operands are ready in cycle 11.
    logic signed [17:0] previous_i;
    logic signed [17:0] previous_q;
    logic signed [17:0] prompt_i;
    logic signed [17:0] prompt_q;
    logic signed [23:0] s4_carrier;
    logic signed [17:0] multiply_a;
    logic signed [17:0] multiply_b;
    logic signed [35:0] product;

    assign previous_i = s1_record[57:40];
    assign previous_q = s1_record[75:58];
    assign prompt_i   = s1_corr[89:72];
    assign prompt_q   = s1_corr[107:90];

    // The slot decode is one-hot, so the operand select is a plain and-or
    always_comb begin
        multiply_a = 18'sd0;
        multiply_b = 18'sd0;
        for (int k = 0; k < 10; k++) begin
            multiply_a = multiply_a | (s1_corr[18*k +: 18] & {18{at[k]}});
            multiply_b = multiply_b | (s1_corr[18*k +: 18] & {18{at[k]}});
        end
        multiply_a = multiply_a | (s4_carrier[23:6] & {18{at[10]}});
        multiply_b = multiply_b | (AID_MULTIPLIER & {18{at[10]}});
        multiply_a = multiply_a | (previous_i & {18{at[11] | at[13]}}) | (previous_q & {18{at[12]}})
                   | (prompt_i & {18{at[14]}});
        multiply_b = multiply_b | (prompt_i & {18{at[11]}}) | (prompt_q & {18{at[12] | at[13]}})
                   | (previous_q & {18{at[14]}});
    end

    lf_multiply u_multiply (
        .clk     (clk),
        .a       (multiply_a),
        .b       (multiply_b),
        .product (product)
    );

    // Discriminator sums, one square a cycle from cycle 4
    //   numerator   = 2 (E - L) + (VE - VL)
    //   denominator = 2 (E + P + L)
    logic        [2:0]  square_pair;
    logic signed [37:0] square_wide;
    logic signed [37:0] numerator_term;
    logic        [37:0] denominator_term;
    logic signed [37:0] numerator;
    logic        [37:0] denominator;

    assign square_wide = 38'(product);

    always_ff @(posedge clk) begin
        square_pair <= 3'((slot_cycle - 4'd3) >> 1);
    end

    always_ff @(posedge clk) begin
        case (square_pair)
            3'd0:    numerator_term <= square_wide;
            3'd1:    numerator_term <= square_wide <<< 1;
            3'd3:    numerator_term <= -(square_wide <<< 1);
            3'd4:    numerator_term <= -square_wide;
            default: numerator_term <= 38'sd0;
        endcase
        if (square_pair >= 3'd1 && square_pair <= 3'd3) begin
            denominator_term <= 38'(square_wide <<< 1);
        end else begin
            denominator_term <= 38'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (at[4]) begin
            numerator   <= 38'sd0;
            denominator <= 38'd0;
        end else begin
            numerator   <= numerator + numerator_term;
            denominator <= denominator + denominator_term;
        end
    end

    // Prompt vector scaled for the phase CORDIC, ready by cycle 4
    logic signed [18:0] phase_x;
    logic signed [18:0] phase_y;
    logic               phase_zero;

    cordic_normalise #(
        .WIDTH (18)
    ) u_phase_normalise (
        .clk   (clk),
        .x     (s1_corr[89:72]),
        .y     (s1_corr[107:90]),
        .x_out (phase_x),
        .y_out (phase_y),
        .zero  (phase_zero)
    );

    // STAGE 2: PHASE, CODE DISCRIMINATOR, CROSS AND DOT
    logic               s2_valid;
    logic [5:0]         s2_ch;
    logic [3:0]         s2_generation;
    logic [22:0]        s2_gains;
    logic signed [17:0] s2_prompt_i;
    logic signed [17:0] s2_prompt_q;
    logic               s2_fresh;
    logic signed [39:0] s2_integrator;
    logic [47:0]        record_present;

    always_ff @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
        end else if (stage_end) begin
            s2_valid <= s1_valid;
        end
    end

    // A record of another generation, or none since the channel's last set-up, restarts the loop.
    // The generation alone cannot tell, because it wraps after 16 set-ups without a dump.
    logic s1_fresh;

    assign s1_fresh = ~record_present[s1_ch] | ~s1_record[80] | (s1_record[79:76] != s1_generation);

    always_ff @(posedge stage_clk) begin
        s2_ch         <= s1_ch;
        s2_generation <= s1_generation;
        s2_gains      <= s1_gains;
        s2_prompt_i   <= prompt_i;
        s2_prompt_q   <= prompt_q;
        s2_fresh      <= s1_fresh;
        if (s1_fresh) begin
            s2_integrator <= {s1_carrier_rate, 16'd0};
        end else begin
            s2_integrator <= s1_record[39:0];
        end
    end

    logic signed [15:0] phase_angle;

    cordic_vectoring u_phase_cordic (
        .clk     (clk),
        .load    (at[0]),
        .x_in    (phase_x),
        .y_in    (phase_y),
        .zero_in (phase_zero),
        .angle   (phase_angle)
    );

    logic signed [14:0] code_quotient;

    lf_divide u_divide (
        .clk         (clk),
        .start       (at[2]),
        .numerator   (numerator),
        .denominator (denominator),
        .quotient    (code_quotient)
    );

    // Dot and cross products arrive in cycles 15 to 2 and are held a cycle before
    // the sums, which are complete in cycle 4 of stage 2.
    logic signed [35:0] product_held;
    logic signed [36:0] dot_product;
    logic signed [36:0] cross_product;

    always_ff @(posedge clk) begin
        product_held <= product;
    end

    always_ff @(posedge clk) begin
        if (at[0]) begin
            dot_product <= 37'(product_held);
        end
        if (at[1]) begin
            dot_product <= dot_product + 37'(product_held);
        end
        if (at[2]) begin
            cross_product <= 37'(product_held);
        end
        if (at[3]) begin
            cross_product <= cross_product - 37'(product_held);
        end
    end

    // Cross and dot scaled for the frequency CORDIC, ready by cycle 8 and held until
    // the next stage starts
    logic signed [18:0] frequency_x;
    logic signed [18:0] frequency_y;
    logic               frequency_zero;

    cordic_normalise #(
        .WIDTH (37)
    ) u_frequency_normalise (
        .clk   (clk),
        .x     (dot_product),
        .y     (cross_product),
        .x_out (frequency_x),
        .y_out (frequency_y),
        .zero  (frequency_zero)
    );

    // STAGE 3: FREQUENCY AND INTEGRATOR
    logic               s3_valid;
    logic [5:0]         s3_ch;
    logic [3:0]         s3_generation;
    logic [22:0]        s3_gains;
    logic signed [17:0] s3_prompt_i;
    logic signed [17:0] s3_prompt_q;
    logic               s3_fresh;
    logic signed [39:0] s3_integrator;
    logic signed [15:0] s3_phase_error;
    logic signed [14:0] s3_code_error;

    always_ff @(posedge clk) begin
        if (rst) begin
            s3_valid <= 1'b0;
        end else if (stage_end) begin
            s3_valid <= s2_valid;
        end
    end

    always_ff @(posedge stage_clk) begin
        s3_ch          <= s2_ch;
        s3_generation  <= s2_generation;
        s3_gains       <= s2_gains;
        s3_prompt_i    <= s2_prompt_i;
        s3_prompt_q    <= s2_prompt_q;
        s3_fresh       <= s2_fresh;
        s3_integrator  <= s2_integrator;
        s3_phase_error <= phase_angle;
    end

    always_ff @(posedge cycle1_clk) begin
        s3_code_error <= code_quotient;
    end

    logic signed [15:0] frequency_angle;

    cordic_vectoring u_frequency_cordic (
        .clk     (clk),
        .load    (at[0]),
        .x_in    (frequency_x),
        .y_in    (frequency_y),
        .zero_in (frequency_zero),
        .angle   (frequency_angle)
    );

    // Gain fields
    logic [4:0]  proportional_shift;
    logic [4:0]  integral_shift;
    logic [4:0]  frequency_shift;
    logic [4:0]  code_shift;
    logic        pll_enable;
    logic        fll_enable;
    logic        dll_enable;

    assign proportional_shift = s3_gains[4:0];
    assign integral_shift     = s3_gains[9:5];
    assign frequency_shift    = s3_gains[14:10];
    assign code_shift         = s3_gains[19:15];
    assign pll_enable         = s3_gains[20];
    assign fll_enable         = s3_gains[21];
    assign dll_enable         = s3_gains[22];

    logic signed [31:0] phase_term;
    logic signed [31:0] frequency_term;
    logic signed [31:0] integral_step;
    logic signed [31:0] proportional_step;
    logic signed [14:0] code_step;
    logic signed [40:0] partial_integrator;
    logic        [24:0] partial_low;       // carry and low 24 bits
    logic signed [15:0] integrator_high;
    logic signed [7:0]  step_high;

    assign integrator_high = s3_integrator[39:24];
    assign step_high       = integral_step[31:24];

    assign phase_term     = pll_enable ? {s3_phase_error, 16'd0} : 32'sd0;
    assign frequency_term = (fll_enable && !s3_fresh) ? {frequency_angle, 16'd0} : 32'sd0;

    always_ff @(posedge cycle0_clk) begin
        integral_step     <= phase_term >>> integral_shift;
        proportional_step <= phase_term >>> proportional_shift;
    end

    // Integrator sum split at bit 24 over two cycles
    always_ff @(posedge cycle1_clk) begin
        partial_low <= 25'(s3_integrator[23:0]) + 25'(integral_step[23:0]);
    end

    always_ff @(posedge cycle2_clk) begin
        partial_integrator <= {17'(integrator_high) + 17'(step_high) + 17'(partial_low[24]), partial_low[23:0]};
        code_step          <= dll_enable ? (s3_code_error >>> code_shift) : 15'sd0;
    end

    // STAGE 4: RATES AND RECORD WRITE
    logic               s4_valid;
    logic [5:0]         s4_ch;
    logic [3:0]         s4_generation;
    logic signed [17:0] s4_prompt_i;
    logic signed [17:0] s4_prompt_q;
    logic signed [40:0] s4_partial;
    logic signed [31:0] s4_frequency_step;
    logic signed [41:0] s4_sum;
    logic signed [31:0] s4_proportional;
    logic signed [14:0] s4_code_step;
    logic signed [39:0] s4_integrator;
    logic signed [40:0] s4_total;
    logic signed [14:0] s4_aid;

    always_ff @(posedge clk) begin
        if (rst) begin
            s4_valid <= 1'b0;
        end else if (stage_end) begin
            s4_valid <= s3_valid;
        end
    end

    always_ff @(posedge stage_clk) begin
        s4_ch             <= s3_ch;
        s4_generation     <= s3_generation;
        s4_prompt_i       <= s3_prompt_i;
        s4_prompt_q       <= s3_prompt_q;
        s4_partial        <= partial_integrator;
        s4_frequency_step <= frequency_term >>> frequency_shift;
        s4_proportional   <= proportional_step;
        s4_code_step      <= code_step;
    end

    // Integrator saturation, carrier rate, carrier aid
    logic signed [24:0] total_rate;
    logic signed [14:0] aid_rounded;

    assign total_rate  = 25'(s4_total >>> 16);
    assign aid_rounded = 15'((product + 36'sd1048576) >>> 21);

    always_ff @(posedge cycle0_clk) begin
        s4_sum <= 42'(s4_partial) + 42'(s4_frequency_step);
    end

    always_ff @(posedge cycle1_clk) begin
        if (s4_sum > 42'sh7F_FFFF_FFFF) begin
            s4_integrator <= 40'sh7F_FFFF_FFFF;
        end else if (s4_sum < -42'sh80_0000_0000) begin
            s4_integrator <= -40'sh80_0000_0000;
        end else begin
            s4_integrator <= 40'(s4_sum);
        end
    end

    always_ff @(posedge cycle2_clk) begin
        s4_total <= 41'(s4_integrator) + 41'(s4_proportional);
    end

    always_ff @(posedge cycle3_clk) begin
        if (total_rate > 25'sh7F_FFFF) begin
            s4_carrier <= 24'sh7F_FFFF;
        end else if (total_rate < -25'sh80_0000) begin
            s4_carrier <= -24'sh80_0000;
        end else begin
            s4_carrier <= 24'(total_rate);
        end
    end

    always_ff @(posedge cycle14_clk) begin
        s4_aid <= aid_rounded;
    end

    // OUTPUTS
    // The aid stays within 15 bits and the code step within 15 bits, so the
    // 18-bit code rate cannot overflow.
    always_ff @(posedge clk) begin
        if (rst) begin
            rate_valid     <= 1'b0;
            lfw_req        <= 1'b0;
            record_present <= '0;
        end else begin
            rate_valid <= s4_valid && at[15];
            lfw_req    <= s4_valid && at[8];
            if (s4_valid && at[8]) begin
                record_present[s4_ch] <= 1'b1;
            end
            if (setup_done) begin
                record_present[setup_ch] <= 1'b0;
            end
        end
    end

    // Only the record's own fields are stored. The macro select, bit 7 of the word (RECORD_BASE
    // plus a channel stays below 256) and the valid flag are constants.
    logic [6:0]  write_word;
    logic [79:0] write_record;

    always_ff @(posedge cycle8_clk) begin
        write_word   <= 7'(RECORD_BASE + {2'd0, s4_ch});
        write_record <= {s4_generation, s4_prompt_q, s4_prompt_i, s4_integrator};
    end

    assign lfw_addr  = {3'b111, write_word};
    assign lfw_wdata = {47'd0, 1'b1, write_record};

    always_ff @(posedge cycle15_clk) begin
        rate_ch         <= s4_ch;
        rate_generation <= s4_generation;
        rate_carrier    <= s4_carrier;
        rate_code       <= 18'(s4_aid) - 18'(s4_code_step);
    end

endmodule
