// Acquisition path from the front end and sample ring to the search report.
module acquisition #(
    parameter int ACQ_LANES    = 8,
    parameter bit CLOCK_GATING = 1     // 0 holds the acquisition gate open
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [3:0]   slot_cycle,
    input  logic         sample_valid,
    input  logic [7:0]   sample_data,
    input  logic [31:0]  sample_count,

    input  logic [12:0]  fe_threshold,
    input  logic [15:0]  acq_threshold,
    input  logic [3:0]   acq_power_shift,

    input  logic         search_start,
    input  logic [1:0]   search_system,
    input  logic [4:0]   search_e1_slot,
    input  logic [13:0]  search_weil_w,
    input  logic [13:0]  search_point_p,
    input  logic [31:0]  search_rate,
    input  logic [13:0]  search_c0,
    input  logic [13:0]  search_lane_sets_m1,
    input  logic [11:0]  search_tag,
    input  logic         search_abort,
    output logic         search_ready,
    output logic         search_active,
    output logic [1:0]   search_system_used,
    output logic [4:0]   search_e1_slot_used,

    output logic         acq_code_req,
    output logic [9:0]   acq_code_addr,
    input  logic [127:0] acq_code_rdata,
    input  logic         acq_code_rvalid,

    output logic         search_report_valid,
    output logic [2:0]   search_report_len,
    output logic [223:0] search_report_words,
    input  logic         search_report_ready
);

    initial begin
        assert (ACQ_LANES == 4 || ACQ_LANES == 8 || ACQ_LANES == 12)
        else $fatal(1, "ACQ_LANES must be 4, 8 or 12");
    end

    // ACQUISITION CLOCK
    // Sign-off's power report shows these registers clocked on every cycle while no search
    // runs, so everything below the search sequence takes a clock gated around each search.
    //
    // Free: the search sequence and front-end settings, which take the commands; the front end
    // and the ring's write side with its tags, held set and age compare, which fill and age the
    // ring whether or not a search runs; the SRAM wrappers, which gate their own macros. No
    // gated register copies sample_count, slot_cycle or a parser register: the code generator
    // decodes slot_cycle as it comes, and acq_threshold and acq_power_shift are used where they
    // are read, so nothing goes stale behind a closed gate.
    //
    // The enable is registered. It rises in the cycle after search_start, the first in which a
    // gated register loads (the configure pulse), and falls one cycle after the last busy term.
    // While every term is low and the sequence is idle, each gated unit holds:
    //   code generator  no read in flight or waiting for its slot, no pass being formed
    //   lane alignment  no read issued, and the read address and code window hold
    //   lanes           every stage valid low, so the stage gates stay closed
    //   transform       no pass filling or held, no store shift, no valid tag or bin
    //   power unit      no sweep running or due, pipeline valids and macro enables low
    //   detector        compare tree empty, result machine idle or done, report taken
    //   ring read side  no read pending; the data register clears in the cycle after
    // The one exception is the transform's read position, which runs on every free cycle, and
    // the data registers downstream of it. All they carry is marked invalid while no pass is
    // held, and the first held pass of a search restarts the position.
    //
    // Reset reaches the enable through its register, so a reset that finds the gate closed lands
    // one edge later than on the free clock. The outputs are then at rest, and a core reset lasts
    // at least 615 cycles.
    logic acq_clk;
    logic acq_busy;
    logic acq_clock_enable;              // drives the acquisition gate
    logic inner_clock_enable;            // ANDed into the gates inside the units
    logic code_busy;
    logic lanes_busy;
    logic fft_busy;
    logic power_busy;
    logic detector_busy;
    logic ring_read_busy;

    assign acq_busy = search_active || code_busy || lanes_busy || fft_busy || power_busy || detector_busy ||
                      ring_read_busy;

    // One register: sign-off's RTL check pairs registers by their next state, and synthesis would
    // merge a copy.
    if (CLOCK_GATING) begin : g_enable
        always_ff @(posedge clk) begin
            acq_clock_enable <= rst || search_start || acq_busy;
        end
    end else begin : g_no_enable
        assign acq_clock_enable = 1'b1;
    end

    assign inner_clock_enable = acq_clock_enable;

    clock_gate u_acq_gate (
        .clk         (clk),
        .enable      (acq_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (acq_clk)
    );

    // SEARCH CONTROL
    logic [12:0]          front_threshold;
    logic [31:0]          fe_rate;
    logic [7:0]           generation;
    logic                 snapshot_request;
    logic                 snapshot_release;
    logic                 snapshot_held;
    logic [31:0]          snapshot_first_sample;
    logic                 code_configure;
    logic                 code_stop;
    logic [13:0]          code_weil_w;
    logic [13:0]          code_point_p;
    logic [13:0]          code_c0;
    logic [15:0]          passes;
    logic                 code_configured;
    logic                 code_quiet;
    logic                 code_primed;
    logic                 fft_idle;
    logic                 fft_abort;
    logic [13:0]          code_length;
    logic [13:0]          first_base;
    logic                 window_valid;
    logic [ACQ_LANES+6:0] window;
    logic                 window_pop;
    logic                 window_pass_end;
    logic                 ring_read;
    logic [1:0]           ring_period;
    logic [7:0]           ring_word;
    logic [127:0]         ring_data;
    logic                 lane_valid;
    logic [ACQ_LANES+6:0] lane_window;
    logic [7:0]           lane_word;
    logic                 lane_pass_first;
    logic                 lane_pass_last;
    logic                 begin_search;
    logic                 discard;
    logic                 result_finished;
    logic [11:0]          report_tag;
    logic [31:0]          pass_cycles;

    search_control #(
        .ACQ_LANES (ACQ_LANES)
    ) u_search_control (
        .clk                 (clk),
        .acq_clk             (acq_clk),
        .rst                 (rst),
        .search_start        (search_start),
        .search_system       (search_system),
        .search_e1_slot      (search_e1_slot),
        .search_weil_w       (search_weil_w),
        .search_point_p      (search_point_p),
        .search_rate         (search_rate),
        .search_c0           (search_c0),
        .search_lane_sets_m1 (search_lane_sets_m1),
        .search_tag          (search_tag),
        .search_abort        (search_abort),
        .search_ready        (search_ready),
        .search_active       (search_active),
        .search_system_used  (search_system_used),
        .search_e1_slot_used (search_e1_slot_used),
        .fe_threshold        (fe_threshold),
        .front_threshold     (front_threshold),
        .fe_rate             (fe_rate),
        .generation          (generation),
        .snapshot_request    (snapshot_request),
        .snapshot_release    (snapshot_release),
        .snapshot_held       (snapshot_held),
        .code_configure      (code_configure),
        .code_stop           (code_stop),
        .code_weil_w         (code_weil_w),
        .code_point_p        (code_point_p),
        .code_c0             (code_c0),
        .passes              (passes),
        .code_configured     (code_configured),
        .code_quiet          (code_quiet),
        .code_primed         (code_primed),
        .window_valid        (window_valid),
        .window              (window),
        .window_pop          (window_pop),
        .window_pass_end     (window_pass_end),
        .ring_read           (ring_read),
        .ring_period         (ring_period),
        .ring_word           (ring_word),
        .lane_valid          (lane_valid),
        .lane_window         (lane_window),
        .lane_word           (lane_word),
        .lane_pass_first     (lane_pass_first),
        .lane_pass_last      (lane_pass_last),
        .fft_idle            (fft_idle),
        .fft_abort           (fft_abort),
        .begin_search        (begin_search),
        .discard             (discard),
        .result_finished     (result_finished),
        .report_tag          (report_tag),
        .pass_cycles         (pass_cycles)
    );

    // FRONT END AND RING
    logic         word_valid;
    logic [127:0] word_data;
    logic [22:0]  word_number;
    logic [7:0]   word_generation;
    logic         word_dirty;

    fe_frontend u_frontend (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .sample_valid    (sample_valid),
        .sample_data     (sample_data),
        .sample_count    (sample_count),
        .fe_rate         (fe_rate),
        .fe_threshold    (front_threshold),
        .generation      (generation),
        .word_valid      (word_valid),
        .word_data       (word_data),
        .word_number     (word_number),
        .word_generation (word_generation),
        .word_dirty      (word_dirty)
    );

    ring_buffer u_ring (
        .clk                   (clk),
        .acq_clk               (acq_clk),
        .rst                   (rst),
        .scan_en               (scan_en),
        .word_valid            (word_valid),
        .word_data             (word_data),
        .word_number           (word_number),
        .word_generation       (word_generation),
        .word_dirty            (word_dirty),
        .generation            (generation),
        .sample_count          (sample_count),
        .snapshot_request      (snapshot_request),
        .snapshot_release      (snapshot_release),
        .snapshot_held         (snapshot_held),
        .snapshot_first_sample (snapshot_first_sample),
        .read_enable           (ring_read),
        .read_period           (ring_period),
        .read_word             (ring_word),
        .read_data             (ring_data),
        .read_busy             (ring_read_busy)
    );

    // LOCAL CODE
    acq_code_generator #(
        .ACQ_LANES (ACQ_LANES)
    ) u_code (
        .clk             (acq_clk),
        .rst             (rst),
        .slot_cycle      (slot_cycle),
        .configure       (code_configure),
        .system          (search_system_used),
        .e1_slot         (search_e1_slot_used),
        .weil_w          (code_weil_w),
        .point_p         (code_point_p),
        .first_phase     (code_c0),
        .passes          (passes),
        .stop            (code_stop),
        .configured      (code_configured),
        .quiet           (code_quiet),
        .busy            (code_busy),
        .primed          (code_primed),
        .code_length     (code_length),
        .first_base      (first_base),
        .acq_code_req    (acq_code_req),
        .acq_code_addr   (acq_code_addr),
        .acq_code_rdata  (acq_code_rdata),
        .acq_code_rvalid (acq_code_rvalid),
        .window_valid    (window_valid),
        .window          (window),
        .window_pop      (window_pop),
        .window_pass_end (window_pass_end)
    );

    // PARTIAL CORRELATIONS
    logic                    segment_valid;
    logic [3:0]              segment;
    logic                    segment_pass_first;
    logic                    segment_pass_last;
    logic [ACQ_LANES*40-1:0] segment_re;
    logic [ACQ_LANES*40-1:0] segment_im;

    pco_lanes #(
        .ACQ_LANES (ACQ_LANES)
    ) u_lanes (
        .clk                (clk),
        .acq_clk            (acq_clk),
        .clock_enable       (inner_clock_enable),
        .rst                (rst),
        .scan_en            (scan_en),
        .word_valid         (lane_valid),
        .word_data          (ring_data),
        .window             (lane_window),
        .word_index         (lane_word),
        .pass_first         (lane_pass_first),
        .pass_last          (lane_pass_last),
        .segment_valid      (segment_valid),
        .segment            (segment),
        .segment_pass_first (segment_pass_first),
        .segment_pass_last  (segment_pass_last),
        .segment_re         (segment_re),
        .segment_im         (segment_im),
        .busy               (lanes_busy)
    );

    // DOPPLER TRANSFORM
    logic                     bin_valid;
    logic [3:0]               bin_sequence;
    logic [4:0]               bin_pair;
    logic [ACQ_LANES*15/2-1:0] bin_re;
    logic [ACQ_LANES*15/2-1:0] bin_im;
    logic                     bin_pass_first;
    logic                     bin_pass_end;

    doppler_fft #(
        .ACQ_LANES (ACQ_LANES)
    ) u_fft (
        .clk            (clk),
        .acq_clk        (acq_clk),
        .clock_enable   (inner_clock_enable),
        .rst            (rst),
        .scan_en        (scan_en),
        .in_valid       (segment_valid),
        .in_segment     (segment),
        .in_pass_first  (segment_pass_first),
        .in_pass_last   (segment_pass_last),
        .in_re          (segment_re),
        .in_im          (segment_im),
        .in_abort       (fft_abort),
        .idle           (fft_idle),
        .busy           (fft_busy),
        .out_valid      (bin_valid),
        .out_sequence   (bin_sequence),
        .out_bin        (bin_pair),
        .out_re         (bin_re),
        .out_im         (bin_im),
        .out_pass_first (bin_pass_first),
        .out_pass_last  (),
        .out_pass_start (),
        .out_pass_end   (bin_pass_end)
    );

    // POWER AND DETECTION
    logic                    sweep_done;
    logic                    cells_valid;
    logic [ACQ_LANES*8-1:0]  cells;
    logic [3:0]              cells_sequence;
    logic [4:0]              cells_pair;
    logic [13:0]             cells_base;
    logic [13:0]             cells_set;
    logic                    cells_final;

    power_accumulator #(
        .ACQ_LANES (ACQ_LANES)
    ) u_power (
        .clk           (clk),
        .acq_clk       (acq_clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .begin_search  (begin_search),
        .discard       (discard),
        .passes        (passes),
        .first_base    (first_base),
        .code_length   (code_length),
        .power_shift   (acq_power_shift),
        .sweep_done    (sweep_done),
        .bin_valid     (bin_valid),
        .bin_sequence  (bin_sequence),
        .bin_pair      (bin_pair),
        .bin_re        (bin_re),
        .bin_im        (bin_im),
        .bin_pass_first (bin_pass_first),
        .bin_pass_end  (bin_pass_end),
        .cells_valid   (cells_valid),
        .cells         (cells),
        .cells_sequence (cells_sequence),
        .cells_pair    (cells_pair),
        .cells_base    (cells_base),
        .cells_set     (cells_set),
        .cells_final   (cells_final),
        .busy          (power_busy)
    );

    detector #(
        .ACQ_LANES (ACQ_LANES)
    ) u_detector (
        .clk                 (acq_clk),
        .rst                 (rst),
        .begin_search        (begin_search),
        .cancel              (discard),
        .threshold           (acq_threshold),
        .code_length         (code_length),
        .sweep_done          (sweep_done),
        .cells_valid         (cells_valid),
        .cells               (cells),
        .cells_sequence      (cells_sequence),
        .cells_pair          (cells_pair),
        .cells_base          (cells_base),
        .cells_set           (cells_set),
        .cells_final         (cells_final),
        .report_tag          (report_tag),
        .report_first_sample (snapshot_first_sample),
        .report_pass_cycles  (pass_cycles),
        .finished            (result_finished),
        .busy                (detector_busy),
        .search_report_valid (search_report_valid),
        .search_report_len   (search_report_len),
        .search_report_words (search_report_words),
        .search_report_ready (search_report_ready)
    );

`ifdef FUNCTIONAL
    // LOCKSTEP CHECK
    // An ungated copy runs on the same inputs and must drive the same outputs on every cycle. The
    // code address is compared while its request is high, the report while it is valid, the
    // search's system and slot while it is active, the rest always. No request or report may be
    // pending while the gate is closed.
    if (CLOCK_GATING) begin : g_lockstep
        logic         ungated_ready;
        logic         ungated_active;
        logic [1:0]   ungated_system_used;
        logic [4:0]   ungated_e1_slot_used;
        logic         ungated_code_req;
        logic [9:0]   ungated_code_addr;
        logic         ungated_report_valid;
        logic [2:0]   ungated_report_len;
        logic [223:0] ungated_report_words;
        int unsigned  reset_cycles = 0;

        acquisition #(
            .ACQ_LANES    (ACQ_LANES),
            .CLOCK_GATING (0)
        ) u_ungated (
            .clk                 (clk),
            .rst                 (rst),
            .scan_en             (scan_en),
            .slot_cycle          (slot_cycle),
            .sample_valid        (sample_valid),
            .sample_data         (sample_data),
            .sample_count        (sample_count),
            .fe_threshold        (fe_threshold),
            .acq_threshold       (acq_threshold),
            .acq_power_shift     (acq_power_shift),
            .search_start        (search_start),
            .search_system       (search_system),
            .search_e1_slot      (search_e1_slot),
            .search_weil_w       (search_weil_w),
            .search_point_p      (search_point_p),
            .search_rate         (search_rate),
            .search_c0           (search_c0),
            .search_lane_sets_m1 (search_lane_sets_m1),
            .search_tag          (search_tag),
            .search_abort        (search_abort),
            .search_ready        (ungated_ready),
            .search_active       (ungated_active),
            .search_system_used  (ungated_system_used),
            .search_e1_slot_used (ungated_e1_slot_used),
            .acq_code_req        (ungated_code_req),
            .acq_code_addr       (ungated_code_addr),
            .acq_code_rdata      (acq_code_rdata),
            .acq_code_rvalid     (acq_code_rvalid),
            .search_report_valid (ungated_report_valid),
            .search_report_len   (ungated_report_len),
            .search_report_words (ungated_report_words),
            .search_report_ready (search_report_ready)
        );

        bit          reset_seen = 1'b0;

        always @(posedge clk) begin
            reset_cycles <= rst ? reset_cycles + 1 : 0;
            if (rst && reset_cycles >= 2) reset_seen <= 1'b1;
        end

        // Both copies hold their power-up state until a reset has reached the gated one, which a
        // closed gate delays by an edge.
        always @(negedge clk) if (reset_seen) begin
            if ({search_ready, search_active} !== {ungated_ready, ungated_active} || (search_active &&
                ({search_system_used, search_e1_slot_used} !== {ungated_system_used, ungated_e1_slot_used})))
                $fatal(1, "%m: lockstep, search state differs from the ungated acquisition");
            if ((acq_code_req !== ungated_code_req) || (acq_code_req && (acq_code_addr !== ungated_code_addr)))
                $fatal(1, "%m: lockstep, code memory request differs from the ungated acquisition");
            if ((search_report_valid !== ungated_report_valid) || (search_report_valid &&
                ({search_report_len, search_report_words} !== {ungated_report_len, ungated_report_words})))
                $fatal(1, "%m: lockstep, search report differs from the ungated acquisition");
            if (!acq_clock_enable && (acq_code_req || search_report_valid || result_finished))
                $fatal(1, "%m: lockstep, request or report pending behind a closed gate");
        end
    end
`endif

endmodule
