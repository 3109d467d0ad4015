// BOC(1,1) GNSS acquisition and tracking baseband.
module gnss_baseband #(
    parameter int ACQ_LANES = 4
) (
    // Each reset pin also feeds the neighbour synchronisers of the crossings as data.
    /* verilator lint_off SYNCASYNCNET */
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        adc_clk,
    input  logic        adc_rst_n,
    input  logic [7:0]  adc_data,
    input  logic        fab_clk,
    input  logic        fab_rst_n,
    input  logic        fab_in_valid,
    input  logic [31:0] fab_in_data,
    output logic        fab_in_ready,
    output logic        fab_out_valid,
    output logic [31:0] fab_out_data,
    input  logic        fab_out_ready,
    input  logic        ref_clk,
    input  logic        ref_rst_n,
    output logic        time_epoch,
    output logic [31:0] time_mark,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        test_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,       // stitched after synthesis
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    initial begin
        assert (ACQ_LANES == 4 || ACQ_LANES == 8 || ACQ_LANES == 12);
    end

    // RESETS
    logic core_rst;
    logic adc_rst;
    logic fab_rst;
    logic ref_rst;

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .rst       (core_rst)
    );

    reset_sync u_adc_reset (
        .clk       (adc_clk),
        .rst_n     (adc_rst_n),
        .test_mode (test_mode),
        .rst       (adc_rst)
    );

    reset_sync u_fab_reset (
        .clk       (fab_clk),
        .rst_n     (fab_rst_n),
        .test_mode (test_mode),
        .rst       (fab_rst)
    );

    reset_sync u_ref_reset (
        .clk       (ref_clk),
        .rst_n     (ref_rst_n),
        .test_mode (test_mode),
        .rst       (ref_rst)
    );

    // Scan chains are stitched after synthesis.
    assign scan_out = 8'd0;

    // CORE SIGNALS
    logic [3:0]   slot_cycle;

    logic         sample_valid;
    logic [7:0]   sample_data;
    logic [31:0]  sample_count;
    logic         sample_gap;
    logic [31:0]  gap_detail;

    logic         command_valid;
    logic [31:0]  command_data;
    logic         command_ready;
    logic         command_abort;
    logic         report_valid;
    logic [31:0]  report_data;
    logic         report_ready;
    logic         report_closed;

    logic [12:0]  fe_threshold;
    logic [15:0]  acq_threshold;
    logic [3:0]   acq_power_shift;
    logic [31:0]  loop_gains_short;
    logic [31:0]  loop_gains_long;
    logic         tb_config_valid;
    logic [31:0]  tb_config_divider;
    logic         tb_config_ready;
    logic         meas_epoch;
    logic         time_restart;

    logic         search_start;
    logic [1:0]   search_system;
    logic [4:0]   search_e1_slot;
    logic [13:0]  search_weil_w;
    logic [13:0]  search_point_p;
    logic [31:0]  search_rate;
    logic [13:0]  search_c0;
    logic [13:0]  search_lane_sets_m1;
    logic [11:0]  search_tag;
    logic         search_abort;
    logic         search_ready;
    logic         search_active;
    logic [1:0]   search_system_used;
    logic [4:0]   search_e1_slot_used;

    logic         setup_valid;
    logic [5:0]   setup_ch;
    logic [1:0]   setup_system;
    logic [4:0]   setup_e1_slot;
    logic [13:0]  setup_weil_w;
    logic [13:0]  setup_point_p;
    logic [11:0]  setup_dump_chips;
    logic [2:0]   setup_shift;
    logic [23:0]  setup_carrier_rate;
    logic [17:0]  setup_code_rate;
    logic [13:0]  setup_chip;
    logic [31:0]  setup_fraction;
    logic [31:0]  setup_sample;
    logic         setup_done;
    logic         setup_late;
    logic         stop_valid;
    logic [5:0]   stop_ch;
    logic         stop_done;
    logic         status_valid;
    logic [5:0]   status_ch;
    logic         status_done;
    logic [23:0]  status_carrier_rate;
    logic [17:0]  status_code_rate;
    logic [13:0]  status_chip;
    logic [31:0]  status_fraction;
    logic         status_active;
    logic [3:0]   status_generation;
    logic [23:0]  trk_e1_slots_used;
    logic         trk_weil_used;
    logic         track_busy;
    logic         track_overrun;
    logic         meas_block_done;
    logic [47:0]  meas_active_mask;

    logic         dump_valid;
    logic [5:0]   dump_ch;
    logic [3:0]   dump_generation;
    logic         dump_short;
    logic [1:0]   dump_system;
    logic [179:0] dump_corr;
    logic [23:0]  dump_carrier_rate;
    logic [17:0]  dump_code_rate;
    logic         rate_valid;
    logic [5:0]   rate_ch;
    logic [3:0]   rate_generation;
    logic [23:0]  rate_carrier;
    logic [17:0]  rate_code;

    logic         trk_req;
    logic [9:0]   trk_addr;
    logic [127:0] trk_rdata;
    logic         trk_rvalid;
    logic         acq_req;
    logic [9:0]   acq_addr;
    logic [127:0] acq_rdata;
    logic         acq_rvalid;
    logic         lfr_req;
    logic [9:0]   lfr_addr;
    logic [127:0] lfr_rdata;
    logic         lfr_rvalid;
    logic         lfw_req;
    logic [9:0]   lfw_addr;
    logic [127:0] lfw_wdata;
    logic         mrd_req;
    logic [9:0]   mrd_addr;
    logic [127:0] mrd_rdata;
    logic         mrd_rvalid;
    logic         mwr_req;
    logic [9:0]   mwr_addr;
    logic [127:0] mwr_wdata;
    logic         load_req;
    logic [9:0]   load_addr;
    logic [127:0] load_wdata;

    logic         counters_read;
    logic [11:0]  counters_tag;
    logic         counters_ready;
    logic         measurement_overrun;
    logic [31:0]  overrun_count;

    logic         error_report_valid;
    logic [2:0]   error_report_len;
    logic [223:0] error_report_words;
    logic         error_report_ready;
    logic         status_report_valid;
    logic [2:0]   status_report_len;
    logic [223:0] status_report_words;
    logic         status_report_ready;
    logic         channel_report_valid;
    logic [2:0]   channel_report_len;
    logic [223:0] channel_report_words;
    logic         channel_report_ready;
    logic         counters_report_valid;
    logic [2:0]   counters_report_len;
    logic [223:0] counters_report_words;
    logic         counters_report_ready;
    logic         search_report_valid;
    logic [2:0]   search_report_len;
    logic [223:0] search_report_words;
    logic         search_report_ready;
    logic         measurement_report_valid;
    logic [2:0]   measurement_report_len;
    logic [223:0] measurement_report_words;
    logic         measurement_report_ready;

    // CROSSINGS
    sample_input u_sample_input (
        .adc_clk      (adc_clk),
        .adc_rst      (adc_rst),
        .adc_rst_n    (adc_rst_n),
        .adc_data     (adc_data),
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .core_rst_n   (core_rst_n),
        .sample_valid (sample_valid),
        .sample_data  (sample_data),
        .sample_count (sample_count),
        .sample_gap   (sample_gap),
        .gap_detail   (gap_detail)
    );

    fabric_bridge u_fabric_bridge (
        .fab_clk       (fab_clk),
        .fab_rst       (fab_rst),
        .fab_rst_n     (fab_rst_n),
        .core_clk      (core_clk),
        .core_rst      (core_rst),
        .core_rst_n    (core_rst_n),
        .fab_in_valid  (fab_in_valid),
        .fab_in_data   (fab_in_data),
        .fab_in_ready  (fab_in_ready),
        .fab_out_valid (fab_out_valid),
        .fab_out_data  (fab_out_data),
        .fab_out_ready (fab_out_ready),
        .command_valid (command_valid),
        .command_data  (command_data),
        .command_ready (command_ready),
        .command_abort (command_abort),
        .report_valid  (report_valid),
        .report_data   (report_data),
        .report_ready  (report_ready),
        .report_closed (report_closed)
    );

    time_base u_time_base (
        .core_clk       (core_clk),
        .core_rst       (core_rst),
        .core_rst_n     (core_rst_n),
        .ref_clk        (ref_clk),
        .ref_rst        (ref_rst),
        .ref_rst_n      (ref_rst_n),
        .config_valid   (tb_config_valid),
        .config_divider (tb_config_divider),
        .config_ready   (tb_config_ready),
        .meas_epoch     (meas_epoch),
        .restart        (time_restart),
        .time_epoch     (time_epoch),
        .time_mark      (time_mark)
    );

    // SCHEDULE AND CODE MEMORY
    slot_timer u_slot_timer (
        .clk        (core_clk),
        .rst        (core_rst),
        .slot_cycle (slot_cycle)
    );

    code_memory u_code_memory (
        .clk        (core_clk),
        .rst        (core_rst),
        .scan_en    (scan_en),
        .slot_cycle (slot_cycle),
        .trk_req    (trk_req),
        .trk_addr   (trk_addr),
        .trk_rdata  (trk_rdata),
        .trk_rvalid (trk_rvalid),
        .acq_req    (acq_req),
        .acq_addr   (acq_addr),
        .acq_rdata  (acq_rdata),
        .acq_rvalid (acq_rvalid),
        .lfr_req    (lfr_req),
        .lfr_addr   (lfr_addr),
        .lfr_rdata  (lfr_rdata),
        .lfr_rvalid (lfr_rvalid),
        .lfw_req    (lfw_req),
        .lfw_addr   (lfw_addr),
        .lfw_wdata  (lfw_wdata),
        .mrd_req    (mrd_req),
        .mrd_addr   (mrd_addr),
        .mrd_rdata  (mrd_rdata),
        .mrd_rvalid (mrd_rvalid),
        .mwr_req    (mwr_req),
        .mwr_addr   (mwr_addr),
        .mwr_wdata  (mwr_wdata),
        .load_req   (load_req),
        .load_addr  (load_addr),
        .load_wdata (load_wdata)
    );

    // CONTROL
    command_parser u_command_parser (
        .clk                  (core_clk),
        .rst                  (core_rst),
        .slot_cycle           (slot_cycle),
        .command_valid        (command_valid),
        .command_data         (command_data),
        .command_ready        (command_ready),
        .command_abort        (command_abort),
        .fe_threshold         (fe_threshold),
        .acq_threshold        (acq_threshold),
        .acq_power_shift      (acq_power_shift),
        .loop_gains_short     (loop_gains_short),
        .loop_gains_long      (loop_gains_long),
        .tb_config_valid      (tb_config_valid),
        .tb_config_divider    (tb_config_divider),
        .tb_config_ready      (tb_config_ready),
        .load_req             (load_req),
        .load_addr            (load_addr),
        .load_wdata           (load_wdata),
        .search_active        (search_active),
        .search_system_used   (search_system_used),
        .search_e1_slot_used  (search_e1_slot_used),
        .trk_e1_slots_used    (trk_e1_slots_used),
        .trk_weil_used        (trk_weil_used),
        .setup_valid          (setup_valid),
        .setup_ch             (setup_ch),
        .setup_system         (setup_system),
        .setup_e1_slot        (setup_e1_slot),
        .setup_weil_w         (setup_weil_w),
        .setup_point_p        (setup_point_p),
        .setup_dump_chips     (setup_dump_chips),
        .setup_shift          (setup_shift),
        .setup_carrier_rate   (setup_carrier_rate),
        .setup_code_rate      (setup_code_rate),
        .setup_chip           (setup_chip),
        .setup_fraction       (setup_fraction),
        .setup_sample         (setup_sample),
        .setup_done           (setup_done),
        .setup_late           (setup_late),
        .stop_valid           (stop_valid),
        .stop_ch              (stop_ch),
        .stop_done            (stop_done),
        .status_valid         (status_valid),
        .status_ch            (status_ch),
        .status_done          (status_done),
        .status_carrier_rate  (status_carrier_rate),
        .status_code_rate     (status_code_rate),
        .status_chip          (status_chip),
        .status_fraction      (status_fraction),
        .status_active        (status_active),
        .status_generation    (status_generation),
        .search_ready         (search_ready),
        .search_start         (search_start),
        .search_system        (search_system),
        .search_e1_slot       (search_e1_slot),
        .search_weil_w        (search_weil_w),
        .search_point_p       (search_point_p),
        .search_rate          (search_rate),
        .search_c0            (search_c0),
        .search_lane_sets_m1  (search_lane_sets_m1),
        .search_tag           (search_tag),
        .search_abort         (search_abort),
        .counters_read        (counters_read),
        .counters_tag         (counters_tag),
        .counters_ready       (counters_ready),
        .error_report_valid   (error_report_valid),
        .error_report_len     (error_report_len),
        .error_report_words   (error_report_words),
        .error_report_ready   (error_report_ready),
        .channel_report_valid (channel_report_valid),
        .channel_report_len   (channel_report_len),
        .channel_report_words (channel_report_words),
        .channel_report_ready (channel_report_ready)
    );

    perf_counters u_perf_counters (
        .clk                   (core_clk),
        .rst                   (core_rst),
        .track_busy            (track_busy),
        .overrun_count         (overrun_count),
        .read_request          (counters_read),
        .read_tag              (counters_tag),
        .read_ready            (counters_ready),
        .counters_report_valid (counters_report_valid),
        .counters_report_len   (counters_report_len),
        .counters_report_words (counters_report_words),
        .counters_report_ready (counters_report_ready)
    );

    measurement_drain u_measurement_drain (
        .clk                      (core_clk),
        .rst                      (core_rst),
        .slot_cycle               (slot_cycle),
        .meas_block_done          (meas_block_done),
        .meas_active_mask         (meas_active_mask),
        .mwr_req                  (mwr_req),
        .mwr_addr                 (mwr_addr),
        .mrd_req                  (mrd_req),
        .mrd_addr                 (mrd_addr),
        .mrd_rdata                (mrd_rdata),
        .mrd_rvalid               (mrd_rvalid),
        .measurement_report_valid (measurement_report_valid),
        .measurement_report_len   (measurement_report_len),
        .measurement_report_words (measurement_report_words),
        .measurement_report_ready (measurement_report_ready),
        .overrun                  (measurement_overrun),
        .overrun_count            (overrun_count)
    );

    status_source u_status_source (
        .clk                 (core_clk),
        .rst                 (core_rst),
        .sample_gap          (sample_gap),
        .gap_detail          (gap_detail),
        .time_restart        (time_restart),
        .sample_count        (sample_count),
        .measurement_overrun (measurement_overrun),
        .overrun_count       (overrun_count),
        .track_overrun       (track_overrun),
        .status_report_valid (status_report_valid),
        .status_report_len   (status_report_len),
        .status_report_words (status_report_words),
        .status_report_ready (status_report_ready)
    );

    report_arbiter u_report_arbiter (
        .clk                      (core_clk),
        .rst                      (core_rst),
        .error_report_valid       (error_report_valid),
        .error_report_len         (error_report_len),
        .error_report_words       (error_report_words),
        .error_report_ready       (error_report_ready),
        .status_report_valid      (status_report_valid),
        .status_report_len        (status_report_len),
        .status_report_words      (status_report_words),
        .status_report_ready      (status_report_ready),
        .channel_report_valid     (channel_report_valid),
        .channel_report_len       (channel_report_len),
        .channel_report_words     (channel_report_words),
        .channel_report_ready     (channel_report_ready),
        .counters_report_valid    (counters_report_valid),
        .counters_report_len      (counters_report_len),
        .counters_report_words    (counters_report_words),
        .counters_report_ready    (counters_report_ready),
        .search_report_valid      (search_report_valid),
        .search_report_len        (search_report_len),
        .search_report_words      (search_report_words),
        .search_report_ready      (search_report_ready),
        .measurement_report_valid (measurement_report_valid),
        .measurement_report_len   (measurement_report_len),
        .measurement_report_words (measurement_report_words),
        .measurement_report_ready (measurement_report_ready),
        .report_valid             (report_valid),
        .report_data              (report_data),
        .report_ready             (report_ready),
        .report_closed            (report_closed)
    );

    // ACQUISITION
    acquisition #(
        .ACQ_LANES (ACQ_LANES)
    ) u_acquisition (
        .clk                 (core_clk),
        .rst                 (core_rst),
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
        .search_ready        (search_ready),
        .search_active       (search_active),
        .search_system_used  (search_system_used),
        .search_e1_slot_used (search_e1_slot_used),
        .acq_code_req        (acq_req),
        .acq_code_addr       (acq_addr),
        .acq_code_rdata      (acq_rdata),
        .acq_code_rvalid     (acq_rvalid),
        .search_report_valid (search_report_valid),
        .search_report_len   (search_report_len),
        .search_report_words (search_report_words),
        .search_report_ready (search_report_ready)
    );

    // TRACKING
    tracking u_tracking (
        .clk                 (core_clk),
        .rst                 (core_rst),
        .scan_en             (scan_en),
        .slot_cycle          (slot_cycle),
        .sample_valid        (sample_valid),
        .sample_data         (sample_data),
        .sample_count        (sample_count),
        .setup_valid         (setup_valid),
        .setup_ch            (setup_ch),
        .setup_system        (setup_system),
        .setup_e1_slot       (setup_e1_slot),
        .setup_weil_w        (setup_weil_w),
        .setup_point_p       (setup_point_p),
        .setup_dump_chips    (setup_dump_chips),
        .setup_shift         (setup_shift),
        .setup_carrier_rate  (setup_carrier_rate),
        .setup_code_rate     (setup_code_rate),
        .setup_chip          (setup_chip),
        .setup_fraction      (setup_fraction),
        .setup_sample        (setup_sample),
        .setup_done          (setup_done),
        .setup_late          (setup_late),
        .stop_valid          (stop_valid),
        .stop_ch             (stop_ch),
        .stop_done           (stop_done),
        .status_valid        (status_valid),
        .status_ch           (status_ch),
        .status_done         (status_done),
        .status_carrier_rate (status_carrier_rate),
        .status_code_rate    (status_code_rate),
        .status_chip         (status_chip),
        .status_fraction     (status_fraction),
        .status_active       (status_active),
        .status_generation   (status_generation),
        .trk_code_req        (trk_req),
        .trk_code_addr       (trk_addr),
        .trk_code_rdata      (trk_rdata),
        .trk_code_rvalid     (trk_rvalid),
        .mwr_req             (mwr_req),
        .mwr_addr            (mwr_addr),
        .mwr_wdata           (mwr_wdata),
        .meas_epoch          (meas_epoch),
        .meas_block_done     (meas_block_done),
        .meas_active_mask    (meas_active_mask),
        .dump_valid          (dump_valid),
        .dump_ch             (dump_ch),
        .dump_generation     (dump_generation),
        .dump_short          (dump_short),
        .dump_system         (dump_system),
        .dump_corr           (dump_corr),
        .dump_carrier_rate   (dump_carrier_rate),
        .dump_code_rate      (dump_code_rate),
        .rate_valid          (rate_valid),
        .rate_ch             (rate_ch),
        .rate_generation     (rate_generation),
        .rate_carrier        (rate_carrier),
        .rate_code           (rate_code),
        .trk_e1_slots_used   (trk_e1_slots_used),
        .trk_weil_used       (trk_weil_used),
        .track_busy          (track_busy),
        .track_overrun       (track_overrun)
    );

    // LOOP FILTER
    loop_filter u_loop_filter (
        .clk               (core_clk),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .slot_cycle        (slot_cycle),
        .setup_done        (setup_done),
        .setup_ch          (setup_ch),
        .dump_valid        (dump_valid),
        .dump_ch           (dump_ch),
        .dump_generation   (dump_generation),
        .dump_short        (dump_short),
        .dump_system       (dump_system),
        .dump_corr         (dump_corr),
        .dump_carrier_rate (dump_carrier_rate),
        .dump_code_rate    (dump_code_rate),
        .loop_gains_short  (loop_gains_short),
        .loop_gains_long   (loop_gains_long),
        .lfr_req           (lfr_req),
        .lfr_addr          (lfr_addr),
        .lfr_rdata         (lfr_rdata),
        .lfr_rvalid        (lfr_rvalid),
        .lfw_req           (lfw_req),
        .lfw_addr          (lfw_addr),
        .lfw_wdata         (lfw_wdata),
        .rate_valid        (rate_valid),
        .rate_ch           (rate_ch),
        .rate_generation   (rate_generation),
        .rate_carrier      (rate_carrier),
        .rate_code         (rate_code)
    );

endmodule
