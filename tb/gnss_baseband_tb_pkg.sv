package gnss_baseband_tb_pkg;

    // COMMAND TYPES
    localparam logic [3:0] CMD_WRITE_REG     = 4'h1;
    localparam logic [3:0] CMD_LOAD_CODE     = 4'h2;
    localparam logic [3:0] CMD_SETUP         = 4'h3;
    localparam logic [3:0] CMD_STOP          = 4'h4;
    localparam logic [3:0] CMD_SEARCH        = 4'h5;
    localparam logic [3:0] CMD_ABORT_SEARCH  = 4'h6;
    localparam logic [3:0] CMD_READ_CHANNEL  = 4'h7;
    localparam logic [3:0] CMD_READ_COUNTERS = 4'h8;

    // REPORT TYPES
    localparam logic [3:0] REP_SEARCH_RESULT  = 4'h8;
    localparam logic [3:0] REP_MEASUREMENT    = 4'h9;
    localparam logic [3:0] REP_CHANNEL_STATUS = 4'hA;
    localparam logic [3:0] REP_ERROR          = 4'hB;
    localparam logic [3:0] REP_STATUS         = 4'hC;
    localparam logic [3:0] REP_COUNTERS       = 4'hD;

    localparam int SEARCH_RESULT_WORDS  = 6;
    localparam int MEASUREMENT_WORDS    = 3;
    localparam int CHANNEL_STATUS_WORDS = 4;
    localparam int STATUS_WORDS         = 1;
    localparam int COUNTERS_WORDS       = 3;

    // REGISTERS
    localparam logic [7:0] REG_FE_THRESHOLD     = 8'h00;
    localparam logic [7:0] REG_ACQ_THRESHOLD    = 8'h01;
    localparam logic [7:0] REG_ACQ_POWER_SHIFT  = 8'h02;
    localparam logic [7:0] REG_TB_DIVIDER       = 8'h03;
    localparam logic [7:0] REG_LOOP_GAINS_SHORT = 8'h04;
    localparam logic [7:0] REG_LOOP_GAINS_LONG  = 8'h05;

    // ERROR CODES
    localparam logic [7:0] ERR_BAD_TYPE    = 8'd1;
    localparam logic [7:0] ERR_BAD_INDEX   = 8'd2;
    localparam logic [7:0] ERR_BAD_LENGTH  = 8'd3;
    localparam logic [7:0] ERR_CODE_BUSY   = 8'd4;
    localparam logic [7:0] ERR_SETUP_LATE  = 8'd5;
    localparam logic [7:0] ERR_SEARCH_BUSY = 8'd6;
    localparam logic [7:0] ERR_BAD_VALUE   = 8'd7;

    // STATUS CODES
    localparam logic [7:0] STATUS_ABORT        = 8'd1;
    localparam logic [7:0] STATUS_SAMPLE_GAP   = 8'd2;
    localparam logic [7:0] STATUS_TIME_RESTART = 8'd3;
    localparam logic [7:0] STATUS_OVERRUN      = 8'd4;
    localparam logic [7:0] STATUS_TRACK_OVERRUN = 8'd5;

    // SYSTEMS AND CODE LENGTHS
    localparam logic [1:0] SYSTEM_E1  = 2'd0;
    localparam logic [1:0] SYSTEM_L1C = 2'd1;
    localparam logic [1:0] SYSTEM_B1C = 2'd2;

    localparam int CHANNELS       = 48;
    localparam int ACQ_LANES      = 4;       // default of the top
    localparam int PERIOD_SAMPLES = 131072;

    // Word 0 is the header, so word i is payload word i as the report tables count them
    typedef struct {
        logic [8:0][31:0] word;
        int               length;
        realtime          arrival;
    } packet_t;

    function automatic logic [31:0] header(logic [3:0] kind, logic [7:0] index, logic [7:0] length,
                                           logic [11:0] tag);
        return {kind, index, length, tag};
    endfunction

    function automatic logic [3:0] header_type(logic [31:0] word);
        return word[31:28];
    endfunction

    function automatic logic [7:0] header_index(logic [31:0] word);
        return word[27:20];
    endfunction

    function automatic int header_length(logic [31:0] word);
        return int'(word[19:12]);
    endfunction

    function automatic logic [11:0] header_tag(logic [31:0] word);
        return word[11:0];
    endfunction

    function automatic int code_length(logic [1:0] system);
        return (system == SYSTEM_E1) ? 4092 : 10230;
    endfunction

    // SETUP PAYLOAD
    function automatic logic [31:0] setup_word1(logic [1:0] system, logic [2:0] shift, logic [4:0] e1_slot,
                                                logic [11:0] dump_chips);
        return {system, shift, e1_slot, 10'd0, dump_chips};
    endfunction

    function automatic logic [31:0] setup_word2(logic [13:0] weil_w, logic [13:0] point_p);
        return {2'd0, weil_w, 2'd0, point_p};
    endfunction

    function automatic logic [31:0] code_word(logic [13:0] chip, logic [31:0] fraction);
        return {chip, fraction[31:14]};
    endfunction

    // Carrier aiding of the loop filter. With every loop disabled the code rate offset settles
    // here, so a set-up with this offset keeps both rates through every dump.
    function automatic logic signed [17:0] carrier_aid(logic signed [23:0] rate);
        longint signed aided;
        aided = ((longint'(rate) >>> 6) * 87154 + (longint'(1) <<< 20)) >>> 21;
        return aided[17:0];
    endfunction

endpackage
