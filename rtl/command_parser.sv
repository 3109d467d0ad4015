// Command packet parser, configuration registers and command handshakes.
module command_parser (
    input  logic         clk,
    input  logic         rst,
    input  logic [3:0]   slot_cycle,

    // Command stream
    input  logic         command_valid,
    input  logic [31:0]  command_data,
    output logic         command_ready,
    input  logic         command_abort,

    // Registers
    output logic [12:0]  fe_threshold,
    output logic [15:0]  acq_threshold,
    output logic [3:0]   acq_power_shift,
    output logic [31:0]  loop_gains_short,
    output logic [31:0]  loop_gains_long,
    output logic         tb_config_valid,
    output logic [31:0]  tb_config_divider,
    input  logic         tb_config_ready,

    // Code load client
    output logic         load_req,
    output logic [9:0]   load_addr,
    output logic [127:0] load_wdata,

    // Code use
    input  logic         search_active,
    input  logic [1:0]   search_system_used,
    input  logic [4:0]   search_e1_slot_used,
    input  logic [23:0]  trk_e1_slots_used,
    input  logic         trk_weil_used,

    // Tracking
    output logic         setup_valid,
    output logic [5:0]   setup_ch,
    output logic [1:0]   setup_system,
    output logic [4:0]   setup_e1_slot,
    output logic [13:0]  setup_weil_w,
    output logic [13:0]  setup_point_p,
    output logic [11:0]  setup_dump_chips,
    output logic [2:0]   setup_shift,
    output logic [23:0]  setup_carrier_rate,
    output logic [17:0]  setup_code_rate,
    output logic [13:0]  setup_chip,
    output logic [31:0]  setup_fraction,
    output logic [31:0]  setup_sample,
    input  logic         setup_done,
    input  logic         setup_late,
    output logic         stop_valid,
    output logic [5:0]   stop_ch,
    input  logic         stop_done,
    output logic         status_valid,
    output logic [5:0]   status_ch,
    input  logic         status_done,
    input  logic [23:0]  status_carrier_rate,
    input  logic [17:0]  status_code_rate,
    input  logic [13:0]  status_chip,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  status_fraction,    // reported to 2^-18 chip
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         status_active,
    input  logic [3:0]   status_generation,

    // Acquisition
    input  logic         search_ready,
    output logic         search_start,
    output logic [1:0]   search_system,
    output logic [4:0]   search_e1_slot,
    output logic [13:0]  search_weil_w,
    output logic [13:0]  search_point_p,
    output logic [31:0]  search_rate,
    output logic [13:0]  search_c0,
    output logic [13:0]  search_lane_sets_m1,
    output logic [11:0]  search_tag,
    output logic         search_abort,

    // Counters
    output logic         counters_read,
    output logic [11:0]  counters_tag,
    input  logic         counters_ready,

    // Reports
    output logic         error_report_valid,
    output logic [2:0]   error_report_len,
    output logic [223:0] error_report_words,
    input  logic         error_report_ready,
    output logic         channel_report_valid,
    output logic [2:0]   channel_report_len,
    output logic [223:0] channel_report_words,
    input  logic         channel_report_ready
);

    // COMMAND TYPES AND CODES
    localparam logic [3:0] CMD_WRITE_REG = 4'h1;
    localparam logic [3:0] CMD_LOAD_CODE = 4'h2;
    localparam logic [3:0] CMD_SETUP = 4'h3;
    localparam logic [3:0] CMD_STOP = 4'h4;
    localparam logic [3:0] CMD_SEARCH = 4'h5;
    localparam logic [3:0] CMD_ABORT_SEARCH = 4'h6;
    localparam logic [3:0] CMD_READ_CHANNEL = 4'h7;
    localparam logic [3:0] CMD_READ_COUNTERS = 4'h8;

    localparam logic [3:0] REPORT_CHANNEL_STATUS = 4'hA;
    localparam logic [3:0] REPORT_ERROR = 4'hB;

    localparam logic [7:0] ERROR_TYPE = 8'd1;
    localparam logic [7:0] ERROR_INDEX = 8'd2;
    localparam logic [7:0] ERROR_LENGTH = 8'd3;
    localparam logic [7:0] ERROR_CODE_BUSY = 8'd4;
    localparam logic [7:0] ERROR_SETUP_LATE = 8'd5;
    localparam logic [7:0] ERROR_SEARCH_BUSY = 8'd6;
    localparam logic [7:0] ERROR_BAD_VALUE = 8'd7;

    localparam logic [7:0] REG_FE_THRESHOLD = 8'h00;
    localparam logic [7:0] REG_ACQ_THRESHOLD = 8'h01;
    localparam logic [7:0] REG_ACQ_POWER_SHIFT = 8'h02;
    localparam logic [7:0] REG_TB_DIVIDER = 8'h03;
    localparam logic [7:0] REG_LOOP_GAINS_SHORT = 8'h04;
    localparam logic [7:0] REG_LOOP_GAINS_LONG = 8'h05;

    localparam logic [7:0] CHANNELS = 8'd48;
    localparam logic [8:0] FIRST_RECORD_WORD = 9'd160;

    typedef enum logic [3:0] {
        P_HEADER,
        P_CHECK,
        P_PAYLOAD,
        P_EXECUTE,
        P_SETUP,
        P_STOP,
        P_STATUS,
        P_ERROR,
        P_SKIP,
        P_LOAD_START,
        P_LOAD_CHECK,
        P_LOAD_DATA
    } parser_state_t;

    parser_state_t state;
    logic          take;
    logic [3:0]    command_type;
    logic [7:0]    command_index;
    logic [7:0]    command_length;
    logic [11:0]   command_tag;
    logic [7:0]    header_error;
    logic [7:0]    error_code;
    logic [7:0]    skip_count;
    logic [2:0]    word_index;
    logic [31:0]   payload [6];

    logic [2:0]    load_start_slot;
    logic [8:0]    load_end;
    logic [5:0]    load_words_left;
    logic [7:0]    load_word;
    logic [1:0]    load_quarter;
    logic [95:0]   load_assembly;
    logic          load_write_slot;
    logic          load_space;
    logic [4:0]    first_slot;
    logic [4:0]    last_slot;
    logic [23:0]   touched_slots;
    logic [23:0]   search_slots;
    logic          search_stopping;   // aborted, still winding down
    logic          e1_busy;
    logic          weil_busy;
    logic          load_busy;
    logic          system_bad;
    logic          divider_bad;

    // HEADER CHECK
    // Type first, then index, then length.
    always_comb begin
        header_error = 8'd0;
        case (command_type)
            CMD_WRITE_REG: begin
                if (command_index > REG_LOOP_GAINS_LONG) begin
                    header_error = ERROR_INDEX;
                end else if (command_length != 8'd1) begin
                    header_error = ERROR_LENGTH;
                end
            end
            CMD_LOAD_CODE: begin
                if (command_index > 8'd3) begin
                    header_error = ERROR_INDEX;
                end else if (command_length < 8'd5 || command_length > 8'd129 ||
                             command_length[1:0] != 2'd1) begin
                    header_error = ERROR_LENGTH;
                end
            end
            CMD_SETUP: begin
                if (command_index >= CHANNELS) begin
                    header_error = ERROR_INDEX;
                end else if (command_length != 8'd6) begin
                    header_error = ERROR_LENGTH;
                end
            end
            CMD_STOP, CMD_READ_CHANNEL: begin
                if (command_index >= CHANNELS) begin
                    header_error = ERROR_INDEX;
                end else if (command_length != 8'd0) begin
                    header_error = ERROR_LENGTH;
                end
            end
            CMD_SEARCH: begin
                if (command_index != 8'd0) begin
                    header_error = ERROR_INDEX;
                end else if (command_length != 8'd4) begin
                    header_error = ERROR_LENGTH;
                end
            end
            CMD_ABORT_SEARCH, CMD_READ_COUNTERS: begin
                if (command_index != 8'd0) begin
                    header_error = ERROR_INDEX;
                end else if (command_length != 8'd0) begin
                    header_error = ERROR_LENGTH;
                end
            end
            default: begin
                header_error = ERROR_TYPE;
            end
        endcase
    end

    // CODE IN USE
    assign first_slot = {command_index[1:0], load_start_slot};
    assign last_slot = {command_index[1:0], load_end[7:5]};
    assign touched_slots = (24'd1 << first_slot) | (24'd1 << last_slot);
    assign search_slots = (search_active && !search_stopping && search_system_used == 2'd0) ?
                          (24'd1 << search_e1_slot_used) : 24'd0;
    assign e1_busy = (touched_slots & (trk_e1_slots_used | search_slots)) != 24'd0;
    assign weil_busy = trk_weil_used | (search_active & !search_stopping & (search_system_used != 2'd0));
    assign load_busy = (command_index[1:0] == 2'd3) ? weil_busy : e1_busy;

    // VALUE CHECK
    // System 3 and E1 slots 24 to 31 would address the Legendre codes of macro 3.
    assign system_bad = (payload[0][31:30] == 2'd3) ||
                        (payload[0][31:30] == 2'd0 && payload[0][26:22] > 5'd23);
    assign divider_bad = (command_index == REG_TB_DIVIDER) && (payload[0] == 32'd1);

    // PARSER
    assign load_write_slot = slot_cycle >= 4'd12;
    assign load_space = (load_quarter != 2'd3) | !load_req;

    always_comb begin
        case (state)
            P_HEADER, P_PAYLOAD, P_SKIP, P_LOAD_START: command_ready = 1'b1;
            P_LOAD_DATA: command_ready = load_space;
            default: command_ready = 1'b0;
        endcase
    end

    assign take = command_valid & command_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= P_HEADER;
            command_type <= 4'd0;
            command_index <= 8'd0;
            command_length <= 8'd0;
            command_tag <= 12'd0;
            error_code <= 8'd0;
            skip_count <= 8'd0;
            word_index <= 3'd0;
            load_start_slot <= 3'd0;
            load_end <= 9'd0;
            load_words_left <= 6'd0;
            load_word <= 8'd0;
            load_quarter <= 2'd0;
            search_start <= 1'b0;
            search_abort <= 1'b0;
            search_stopping <= 1'b0;
            fe_threshold <= 13'd0;
            acq_threshold <= 16'd0;
            acq_power_shift <= 4'd0;
            loop_gains_short <= 32'd0;
            loop_gains_long <= 32'd0;
        end else begin
            search_start <= 1'b0;
            search_abort <= 1'b0;
            if (!search_active) begin
                search_stopping <= 1'b0;
            end

            case (state)
                P_HEADER: begin
                    if (take) begin
                        command_type <= command_data[31:28];
                        command_index <= command_data[27:20];
                        command_length <= command_data[19:12];
                        command_tag <= command_data[11:0];
                        state <= P_CHECK;
                    end
                end

                P_CHECK: begin
                    word_index <= 3'd0;
                    if (header_error != 8'd0) begin
                        error_code <= header_error;
                        skip_count <= command_length;
                        state <= P_ERROR;
                    end else if (command_type == CMD_LOAD_CODE) begin
                        state <= P_LOAD_START;
                    end else if (command_length != 8'd0) begin
                        state <= P_PAYLOAD;
                    end else begin
                        state <= P_EXECUTE;
                    end
                end

                P_PAYLOAD: begin
                    if (command_abort) begin
                        state <= P_HEADER;
                    end else if (take) begin
                        word_index <= word_index + 3'd1;
                        if ({5'd0, word_index} == command_length - 8'd1) begin
                            state <= P_EXECUTE;
                        end
                    end
                end

                P_EXECUTE: begin
                    case (command_type)
                        CMD_WRITE_REG: begin
                            if (divider_bad) begin
                                error_code <= ERROR_BAD_VALUE;
                                skip_count <= 8'd0;
                                state <= P_ERROR;
                            end else begin
                                case (command_index)
                                    REG_FE_THRESHOLD: fe_threshold <= payload[0][12:0];
                                    REG_ACQ_THRESHOLD: acq_threshold <= payload[0][15:0];
                                    REG_ACQ_POWER_SHIFT: acq_power_shift <= payload[0][3:0];
                                    REG_LOOP_GAINS_SHORT: loop_gains_short <= payload[0];
                                    REG_LOOP_GAINS_LONG: loop_gains_long <= payload[0];
                                    default: ;
                                endcase
                                if (command_index != REG_TB_DIVIDER || tb_config_ready) begin
                                    state <= P_HEADER;
                                end
                            end
                        end
                        CMD_SETUP: begin
                            if (system_bad) begin
                                error_code <= ERROR_BAD_VALUE;
                                skip_count <= 8'd0;
                                state <= P_ERROR;
                            end else begin
                                state <= P_SETUP;
                            end
                        end
                        CMD_STOP: state <= P_STOP;
                        CMD_SEARCH: begin
                            // An aborted search takes a few cycles to wind down and no longer
                            // counts as running, so a SEARCH waits for it instead of failing.
                            if (system_bad) begin
                                error_code <= ERROR_BAD_VALUE;
                                skip_count <= 8'd0;
                                state <= P_ERROR;
                            end else if (search_ready) begin
                                search_start <= 1'b1;
                                state <= P_HEADER;
                            end else if (!search_stopping) begin
                                error_code <= ERROR_SEARCH_BUSY;
                                skip_count <= 8'd0;
                                state <= P_ERROR;
                            end
                        end
                        CMD_ABORT_SEARCH: begin
                            search_abort <= 1'b1;
                            search_stopping <= search_active;
                            state <= P_HEADER;
                        end
                        CMD_READ_CHANNEL: begin
                            if (!channel_report_valid) begin
                                state <= P_STATUS;
                            end
                        end
                        default: begin
                            if (counters_ready) begin
                                state <= P_HEADER;
                            end
                        end
                    endcase
                end

                P_SETUP: begin
                    if (setup_late) begin
                        error_code <= ERROR_SETUP_LATE;
                        skip_count <= 8'd0;
                        state <= P_ERROR;
                    end else if (setup_done) begin
                        state <= P_HEADER;
                    end
                end

                P_STOP: begin
                    if (stop_done) begin
                        state <= P_HEADER;
                    end
                end

                P_STATUS: begin
                    if (status_done) begin
                        state <= P_HEADER;
                    end
                end

                P_ERROR: begin
                    if (!error_report_valid && skip_count != 8'd0) begin
                        state <= P_SKIP;
                    end else if (!error_report_valid) begin
                        state <= P_HEADER;
                    end
                end

                P_SKIP: begin
                    if (command_abort) begin
                        state <= P_HEADER;
                    end else if (take) begin
                        skip_count <= skip_count - 8'd1;
                        if (skip_count == 8'd1) begin
                            state <= P_HEADER;
                        end
                    end
                end

                P_LOAD_START: begin
                    if (command_abort) begin
                        state <= P_HEADER;
                    end else if (take) begin
                        load_start_slot <= command_data[7:5];
                        load_word <= command_data[7:0];
                        load_end <= {1'b0, command_data[7:0]} + {3'd0, command_length[7:2]} - 9'd1;
                        load_words_left <= command_length[7:2];
                        load_quarter <= 2'd0;
                        state <= P_LOAD_CHECK;
                    end
                end

                P_LOAD_CHECK: begin
                    skip_count <= command_length - 8'd1;
                    // Loop filter and measurement records above word 159 of macro 3 are never loadable.
                    if (load_end > 9'd255 || (command_index[1:0] == 2'd3 && load_end >= FIRST_RECORD_WORD)) begin
                        error_code <= ERROR_LENGTH;
                        state <= P_ERROR;
                    end else if (load_busy) begin
                        error_code <= ERROR_CODE_BUSY;
                        state <= P_ERROR;
                    end else begin
                        state <= P_LOAD_DATA;
                    end
                end

                P_LOAD_DATA: begin
                    if (command_abort) begin
                        state <= P_HEADER;
                    end else if (take) begin
                        load_quarter <= load_quarter + 2'd1;
                        if (load_quarter == 2'd3) begin
                            load_word <= load_word + 8'd1;
                            load_words_left <= load_words_left - 6'd1;
                            if (load_words_left == 6'd1) begin
                                state <= P_HEADER;
                            end
                        end
                    end
                end

                default: begin
                    state <= P_HEADER;
                end
            endcase
        end
    end

    // PAYLOAD WORDS
    always_ff @(posedge clk) begin
        if (state == P_PAYLOAD && take) begin
            payload[word_index] <= command_data;
        end
    end

    // CODE LOAD WRITES
    // A macro word waits in the load client flops until the next load cycle of the slot.
    // Every quarter has a decoded enable. Yosys writes a store through a variable part-select
    // as a select at a negative offset, which Verilator evaluates wrongly.
    always_ff @(posedge clk) begin
        for (int q = 0; q < 3; q++) begin
            if (state == P_LOAD_DATA && take && load_quarter == 2'(q)) begin
                load_assembly[32*q +: 32] <= command_data;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            load_req <= 1'b0;
        end else if (state == P_LOAD_DATA && take && load_quarter == 2'd3) begin
            load_req <= 1'b1;
        end else if (load_write_slot) begin
            load_req <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (state == P_LOAD_DATA && take && load_quarter == 2'd3) begin
            load_addr <= {command_index[1:0], load_word};
            load_wdata <= {command_data, load_assembly};
        end
    end

    // HANDSHAKE OUTPUTS
    assign tb_config_valid = (state == P_EXECUTE) & (command_type == CMD_WRITE_REG) &
                             (command_index == REG_TB_DIVIDER) & !divider_bad;
    assign tb_config_divider = payload[0];
    assign counters_read = (state == P_EXECUTE) & (command_type == CMD_READ_COUNTERS);
    assign counters_tag = command_tag;

    assign setup_valid = state == P_SETUP;
    assign setup_ch = command_index[5:0];
    assign setup_system = payload[0][31:30];
    assign setup_shift = payload[0][29:27];
    assign setup_e1_slot = payload[0][26:22];
    assign setup_dump_chips = payload[0][11:0];
    assign setup_weil_w = payload[1][29:16];
    assign setup_point_p = payload[1][13:0];
    assign setup_carrier_rate = payload[2][23:0];
    assign setup_code_rate = payload[3][17:0];
    assign setup_chip = payload[4][31:18];
    assign setup_fraction = {payload[4][17:0], 14'd0};
    assign setup_sample = {payload[5][31:6], 6'd0};

    assign stop_valid = state == P_STOP;
    assign stop_ch = command_index[5:0];
    assign status_valid = state == P_STATUS;
    assign status_ch = command_index[5:0];

    assign search_system = payload[0][31:30];
    assign search_e1_slot = payload[0][26:22];
    assign search_weil_w = payload[1][29:16];
    assign search_point_p = payload[1][13:0];
    assign search_rate = payload[2];
    assign search_c0 = payload[3][31:18];
    assign search_lane_sets_m1 = payload[3][13:0];
    assign search_tag = command_tag;

    // ERROR REPORT
    assign error_report_len = 3'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            error_report_valid <= 1'b0;
            error_report_words <= '0;
        end else if (state == P_ERROR && !error_report_valid) begin
            error_report_valid <= 1'b1;
            error_report_words <= {192'd0, REPORT_ERROR, error_code, 8'd0, command_tag};
        end else if (error_report_ready) begin
            error_report_valid <= 1'b0;
        end
    end

    // CHANNEL STATUS REPORT
    assign channel_report_len = 3'd4;

    always_ff @(posedge clk) begin
        if (rst) begin
            channel_report_valid <= 1'b0;
            channel_report_words <= '0;
        end else if (state == P_STATUS && status_done) begin
            channel_report_valid <= 1'b1;
            channel_report_words <= {64'd0,
                                     status_active, 27'd0, status_generation,
                                     status_chip, status_fraction[31:14],
                                     {14{status_code_rate[17]}}, status_code_rate,
                                     {8{status_carrier_rate[23]}}, status_carrier_rate,
                                     REPORT_CHANNEL_STATUS, command_index, 8'd4, command_tag};
        end else if (channel_report_ready) begin
            channel_report_valid <= 1'b0;
        end
    end

endmodule
