// Doppler transform of the partial correlations, 32 bins per code-phase sequence.
module doppler_fft #(
    parameter int ACQ_LANES = 8
) (
    input  logic                             clk,
    input  logic                             acq_clk,        // gated acquisition clock
    input  logic                             clock_enable,   // enable of acq_clk, for the store gates
    input  logic                             rst,
    input  logic                             scan_en,

    // Partial correlations, sequence n = lane*4 + phase at bits [10n+9:10n]
    // Segments of a pass come exactly 16 cycles apart. A pass starts either 16
    // cycles after segment 15 of the previous pass or while idle is high.
    input  logic                             in_valid,
    input  logic [3:0]                       in_segment,
    input  logic                             in_pass_first,  // sampled with segment 0
    input  logic                             in_pass_last,   // sampled with segment 0
    input  logic [ACQ_LANES*4*10-1:0]        in_re,
    input  logic [ACQ_LANES*4*10-1:0]        in_im,
    input  logic                             in_abort,
    output logic                             idle,           // no pass held, a pass may start at any time
    output logic                             busy,           // a pass or bin still in the transform

    // Bins out_bin and out_bin+1 of sequence 16g + out_sequence for every group g
    output logic                             out_valid,
    output logic [3:0]                       out_sequence,
    output logic [4:0]                       out_bin,        // even, pairs in bit-reversed order
    output logic [ACQ_LANES/4*2*15-1:0]      out_re,         // bin out_bin+t of group g at [15(2g+t)+14:15(2g+t)]
    output logic [ACQ_LANES/4*2*15-1:0]      out_im,
    output logic                             out_pass_first,
    output logic                             out_pass_last,
    output logic                             out_pass_start, // bins 0 and 1 of sequence 0
    output logic                             out_pass_end    // bins 30 and 31 of sequence 15
);

    localparam int GROUPS = ACQ_LANES / 4;

    if (ACQ_LANES != 4 && ACQ_LANES != 8 && ACQ_LANES != 12) begin : g_lanes_check
        $error("ACQ_LANES must be 4, 8 or 12");
    end

    // Q12 twiddles, rounded half up
    function automatic logic [27:0] twiddle(input logic [3:0] m);
        case (m)
            4'd0:    twiddle = {14'sd4096,  14'sd0};
            4'd1:    twiddle = {14'sd4017, -14'sd799};
            4'd2:    twiddle = {14'sd3784, -14'sd1567};
            4'd3:    twiddle = {14'sd3406, -14'sd2276};
            4'd4:    twiddle = {14'sd2896, -14'sd2896};
            4'd5:    twiddle = {14'sd2276, -14'sd3406};
            4'd6:    twiddle = {14'sd1567, -14'sd3784};
            4'd7:    twiddle = {14'sd799,  -14'sd4017};
            4'd8:    twiddle = {14'sd0,    -14'sd4096};
            4'd9:    twiddle = {-14'sd799,  -14'sd4017};
            4'd10:   twiddle = {-14'sd1567, -14'sd3784};
            4'd11:   twiddle = {-14'sd2276, -14'sd3406};
            4'd12:   twiddle = {-14'sd2896, -14'sd2896};
            4'd13:   twiddle = {-14'sd3406, -14'sd2276};
            4'd14:   twiddle = {-14'sd3784, -14'sd1567};
            default: twiddle = {-14'sd4017, -14'sd799};
        endcase
    endfunction

    // PASS CONTROL
    // Segments of a pass shift into the corner-turn stores while the previous
    // pass shifts out. With no following pass the stores keep shifting every
    // 16 cycles until the held pass has been read.
    logic [3:0] position;
    logic [3:0] shift_index;
    logic       filling_valid;
    logic       filling_first;
    logic       filling_last;
    logic       held_valid;
    logic       held_first;
    logic       held_last;
    logic       shift;
    logic       restart;
    logic       segment_good;
    logic       round_end;
    logic       store_shift;
    logic       store_round_end;
    logic       vertical;
    logic       store_vertical;
    logic       store_horizontal;
    logic       read_vertical;

    // A segment 0 with no pass held drops any partial pass and starts afresh
    assign shift        = in_valid | (held_valid & ~store_shift & (position == 4'd14));
    assign restart      = in_valid & (in_segment == 4'd0) & ~held_valid;
    assign segment_good = restart | (in_valid & (in_segment == shift_index) & (filling_valid | (shift_index == 4'd0)));
    assign round_end    = shift & ~restart & (shift_index == 4'd15);
    assign idle         = ~held_valid;

    always_ff @(posedge acq_clk) begin
        if (rst || in_abort) begin
            shift_index   <= 4'd0;
            filling_valid <= 1'b0;
            held_valid    <= 1'b0;
        end else if (shift) begin
            shift_index <= restart ? 4'd1 : shift_index + 4'd1;
            if (round_end) begin
                held_valid    <= segment_good;
                filling_valid <= 1'b0;
            end else begin
                filling_valid <= segment_good;
            end
        end
    end

    always_ff @(posedge acq_clk) begin
        if (in_valid && in_segment == 4'd0) begin
            filling_first <= in_pass_first;
            filling_last  <= in_pass_last;
        end
        if (round_end) begin
            held_first <= filling_first;
            held_last  <= filling_last;
        end
    end

    // SEGMENT SPACING CHECK
    // The check stays on the free clock, so its count runs on while the acquisition gate is closed.
    logic [4:0] segment_gap;

    always_ff @(posedge clk) begin
        if (rst || in_abort) begin
            segment_gap <= '1;
        end else if (in_valid) begin
            segment_gap <= 5'd1;
        end else if (segment_gap != 5'd31) begin
            segment_gap <= segment_gap + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst && !in_abort && in_valid && ((in_segment != 4'd0) || !idle)) begin
            assert (segment_gap == 5'd16)
            else $error("partial correlation segment out of step");
        end
    end

    // The stores shift one cycle after the request, and the read side
    // changes direction on that same edge.
    always_ff @(posedge acq_clk) begin
        if (rst) begin
            vertical        <= 1'b0;
            store_shift     <= 1'b0;
            store_round_end <= 1'b0;
        end else begin
            store_shift     <= shift;
            store_round_end <= round_end;
            if (round_end) begin
                vertical <= ~vertical;
            end
        end
    end

    always_ff @(posedge acq_clk) begin
        if (shift) begin
            store_vertical   <= vertical;
            store_horizontal <= ~vertical;
        end
        if (store_shift && store_round_end) begin
            read_vertical <= vertical;
        end
    end

    // Read position restarts with the first sequence of every held pass and
    // otherwise runs freely, so the pipeline drains after the last pass.
    logic [3:0] next_position;

    assign next_position = (rst || (store_shift && store_round_end)) ? 4'd0 : position + 4'd1;

    always_ff @(posedge acq_clk) begin
        position <= next_position;
    end

    // PIPELINE CONTROL
    // Every stage runs from the read position minus its latency, taken modulo
    // 16. The latencies are 3 at span 8, 11 at its twiddle, 14 at span 4, 19
    // at its twiddle, 21 at span 2, 24 at span 1 and 25 for the output tags.
    logic               half_span8;
    logic               half_span4;
    logic        [1:0]  index_span2;
    logic               half_span1;
    logic        [2:0]  index_twiddle4;
    logic        [3:0]  index_twiddle8;
    logic        [3:0]  index_out;
    logic signed [13:0] cosine_lookup16;
    logic signed [13:0] sine_lookup16;
    logic        [2:0]  rotation_span8;
    logic        [1:0]  quarter_span4;

    assign half_span8     = 4'(position - 4'd3) >= 4'd8;
    assign half_span4     = 3'(position[2:0] - 3'd6) >= 3'd4;
    assign index_span2    = position[1:0] - 2'd1;
    assign half_span1     = position[0];
    assign index_twiddle4 = position[2:0] - 3'd3;
    assign index_twiddle8 = position - 4'd11;
    assign index_out      = position - 4'd9;
    assign rotation_span8 = index_twiddle8[3] ? index_twiddle8[2:0] : 3'd0;
    assign quarter_span4  = index_twiddle4[2] ? index_twiddle4[1:0] : 2'd0;

    // The span-16 twiddle is looked up a cycle ahead and copied in every
    // multiplier, because a table output register would be merged with its twins.
    always_ff @(posedge acq_clk) begin
        {cosine_lookup16, sine_lookup16} <= twiddle(next_position);
    end

    // GROUPS
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [16*9-1:0]    half_re;
        logic [16*9-1:0]    half_im;
        logic [15:0]        odd_bits;
        logic signed [8:0]  stored_re;
        logic signed [8:0]  stored_im;
        logic signed [9:0]  read_re;
        logic signed [9:0]  read_im;
        logic signed [9:0]  upper_delay_re [2];
        logic signed [9:0]  upper_delay_im [2];
        logic signed [10:0] upper_re;
        logic signed [10:0] upper_im;
        logic signed [10:0] lower_re;
        logic signed [10:0] lower_im;
        logic signed [14:0] even_re;
        logic signed [14:0] even_im;
        logic signed [14:0] odd_re;
        logic signed [14:0] odd_im;
        logic        [2:0]  even_rotation_span8;
        logic        [2:0]  odd_rotation_span8;

        // Twiddle copies
        // Every half has its own span-8 twiddle register to avoid one register
        // driving all the multipliers. The keep attribute stops synthesis from
        // merging the copies again.
        (* keep *)
        always_ff @(posedge acq_clk) begin
            even_rotation_span8 <= rotation_span8;
            odd_rotation_span8  <= rotation_span8;
        end

        // Store halves
        // A partial correlation is a sum of 128 odd terms, so it is always even. The store
        // keeps x/2 and the zero bit is put back at its output.
        for (genvar n = 0; n < 16; n++) begin : g_half
            assign half_re[9*n +: 9] = in_re[g*160 + 10*n + 1 +: 9];
            assign half_im[9*n +: 9] = in_im[g*160 + 10*n + 1 +: 9];
            assign odd_bits[n] = in_re[g*160 + 10*n] | in_im[g*160 + 10*n];
        end

        always_ff @(posedge clk) begin
            if (!rst && in_valid) begin
                assert (odd_bits == 16'd0)
                else $error("odd partial correlation");
            end
        end

        fft_transpose #(
            .WIDTH (9)
        ) u_transpose (
            .clk           (clk),
            .acq_clk       (acq_clk),
            .clock_enable  (clock_enable),
            .scan_en       (scan_en),
            .load          (in_valid),
            .in_re         (half_re),
            .in_im         (half_im),
            .shift         (store_shift),
            .vertical      (store_vertical),
            .horizontal    (store_horizontal),
            .read_vertical (read_vertical),
            .read_index    (position),
            .read_re       (stored_re),
            .read_im       (stored_im)
        );

        assign read_re = {stored_re, 1'b0};
        assign read_im = {stored_im, 1'b0};

        // Span 16 with zero padding: the sum is the input itself
        always_ff @(posedge acq_clk) begin
            upper_delay_re[0] <= read_re;
            upper_delay_im[0] <= read_im;
            upper_delay_re[1] <= upper_delay_re[0];
            upper_delay_im[1] <= upper_delay_im[0];
        end

        assign upper_re = 11'(upper_delay_re[1]);
        assign upper_im = 11'(upper_delay_im[1]);

        fft_twiddle_multiply #(
            .WIDTH_IN  (10),
            .WIDTH_OUT (11)
        ) u_twiddle16 (
            .clk    (acq_clk),
            .in_re  (read_re),
            .in_im  (read_im),
            .cosine (cosine_lookup16),
            .sine   (sine_lookup16),
            .out_re (lower_re),
            .out_im (lower_im)
        );

        fft_half_transform u_even (
            .clk            (acq_clk),
            .half_span8     (half_span8),
            .rotation_span8 (even_rotation_span8),
            .half_span4     (half_span4),
            .quarter_span4  (quarter_span4),
            .half_span2     (index_span2[1]),
            .rotate_span2   (index_span2[1:0] == 2'd3),
            .half_span1     (half_span1),
            .in_re          (upper_re),
            .in_im          (upper_im),
            .out_re         (even_re),
            .out_im         (even_im)
        );

        fft_half_transform u_odd (
            .clk            (acq_clk),
            .half_span8     (half_span8),
            .rotation_span8 (odd_rotation_span8),
            .half_span4     (half_span4),
            .quarter_span4  (quarter_span4),
            .half_span2     (index_span2[1]),
            .rotate_span2   (index_span2[1:0] == 2'd3),
            .half_span1     (half_span1),
            .in_re          (lower_re),
            .in_im          (lower_im),
            .out_re         (odd_re),
            .out_im         (odd_im)
        );

        assign out_re[30*g +: 15]      = even_re;
        assign out_im[30*g +: 15]      = even_im;
        assign out_re[30*g + 15 +: 15] = odd_re;
        assign out_im[30*g + 15 +: 15] = odd_im;
    end

    // OUTPUT TAGS
    // A bin leaves 26 cycles after its read, which is one or two read
    // windows back depending on the read position.
    logic [6:0] window_tag;                 // {valid, first, last, sequence}
    logic [6:0] previous_tag;
    logic [6:0] older_tag;
    logic [6:0] out_tag;

    assign out_tag = (position >= 4'd9) ? previous_tag : older_tag;

    // Only the valid bits of the tags count. Position and the data registers change on every
    // cycle even with no pass held, and the tags mark all they give as invalid.
    assign busy = held_valid || filling_valid || store_shift || window_tag[6] || previous_tag[6] ||
                  older_tag[6] || out_valid;

    always_ff @(posedge acq_clk) begin
        if (rst || in_abort) begin
            window_tag   <= '0;
            previous_tag <= '0;
            older_tag    <= '0;
        end else begin
            if (store_shift) begin
                window_tag <= {held_valid, held_first, held_last, shift_index};
            end
            if (position == 4'd15 || (store_shift && store_round_end)) begin
                previous_tag <= window_tag;
                older_tag    <= previous_tag;
            end
        end
    end

    always_ff @(posedge acq_clk) begin
        if (rst || in_abort) begin
            out_valid      <= 1'b0;
            out_pass_start <= 1'b0;
            out_pass_end   <= 1'b0;
        end else begin
            out_valid      <= out_tag[6];
            out_pass_start <= out_tag[6] & (out_tag[3:0] == 4'd0) & (index_out == 4'd0);
            out_pass_end   <= out_tag[6] & (out_tag[3:0] == 4'd15) & (index_out == 4'd15);
        end
    end

    always_ff @(posedge acq_clk) begin
        out_pass_first <= out_tag[5];
        out_pass_last  <= out_tag[4];
        out_sequence   <= out_tag[3:0];
        out_bin        <= {index_out[0], index_out[1], index_out[2], index_out[3], 1'b0};
    end

endmodule
