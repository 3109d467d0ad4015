// Strongest cell, threshold count and noise estimate of a search, held as a report packet.
module detector #(
    parameter int ACQ_LANES = 8
) (
    input  logic                    clk,
    input  logic                    rst,

    input  logic                    begin_search,
    input  logic                    cancel,
    input  logic [15:0]             threshold,
    input  logic [13:0]             code_length,
    input  logic                    sweep_done,

    input  logic                    cells_valid,
    input  logic [ACQ_LANES*8-1:0]  cells,
    input  logic [3:0]              cells_sequence,
    input  logic [4:0]              cells_pair,
    input  logic [13:0]             cells_base,
    input  logic [13:0]             cells_set,
    input  logic                    cells_final,

    input  logic [11:0]             report_tag,
    input  logic [31:0]             report_first_sample,
    input  logic [31:0]             report_pass_cycles,
    output logic                    finished,
    output logic                    busy,

    output logic                    search_report_valid,
    output logic [2:0]              search_report_len,
    output logic [223:0]            search_report_words,
    input  logic                    search_report_ready
);

    localparam int CELLS = ACQ_LANES / 2;
    localparam int LEVELS = $clog2(CELLS);
    localparam int WIDTH = 1 << LEVELS;
    localparam int MACROS = ACQ_LANES / 4;

    // CELL TREE
    // One compare level per stage. Cells arrive out of natural order, so equal powers are
    // settled by the cell number (lane, phase, bin), and the lower number wins.
    logic [LEVELS:0]     tree_valid;
    logic [LEVELS:0]     tree_final;
    logic [13:0]         tree_base [LEVELS+1];
    logic [13:0]         tree_set [LEVELS+1];
    logic [15:0]         tree_power [LEVELS+1][WIDTH];
    logic [10:0]         tree_cell [LEVELS+1][WIDTH];
    logic [18:0]         tree_sum [LEVELS+1][WIDTH];
    logic [2:0]          tree_count [LEVELS+1];
    logic [2:0]          over_count;

    always_comb begin
        over_count = '0;
        for (int c = 0; c < CELLS; c++) begin
            over_count = over_count + 3'(cells[16 * c +: 16] > threshold);
        end
    end

    function automatic logic wins(input logic [15:0] power, input logic [10:0] number,
                                  input logic [15:0] other_power, input logic [10:0] other_number);
        return (power > other_power) || ((power == other_power) && (number < other_number));
    endfunction

    // Cells still in the tree when a search is discarded are dropped.
    always_ff @(posedge clk) begin
        if (rst || begin_search || cancel) begin
            tree_valid <= '0;
        end else begin
            tree_valid <= {tree_valid[LEVELS-1:0], cells_valid};
        end
        tree_final[0] <= cells_final;
        tree_base[0] <= cells_base;
        tree_set[0] <= cells_set;
        tree_count[0] <= over_count;
        for (int c = 0; c < WIDTH; c++) begin
            if (c < CELLS) begin
                tree_power[0][c] <= cells[16 * (c % CELLS) +: 16];
                tree_cell[0][c] <= {2'(c / 2), cells_sequence, cells_pair} + 11'(c % 2);
                tree_sum[0][c] <= 19'(cells[16 * (c % CELLS) +: 16]);
            end else begin
                tree_power[0][c] <= '0;
                tree_cell[0][c] <= '1;
                tree_sum[0][c] <= '0;
            end
        end
        for (int level = 1; level <= LEVELS; level++) begin
            tree_final[level] <= tree_final[level - 1];
            tree_base[level] <= tree_base[level - 1];
            tree_set[level] <= tree_set[level - 1];
            tree_count[level] <= tree_count[level - 1];
            for (int c = 0; c < WIDTH; c++) begin
                if (c < (WIDTH >> level)) begin
                    if (wins(tree_power[level - 1][2 * c + 1], tree_cell[level - 1][2 * c + 1],
                             tree_power[level - 1][2 * c], tree_cell[level - 1][2 * c])) begin
                        tree_power[level][c] <= tree_power[level - 1][2 * c + 1];
                        tree_cell[level][c] <= tree_cell[level - 1][2 * c + 1];
                    end else begin
                        tree_power[level][c] <= tree_power[level - 1][2 * c];
                        tree_cell[level][c] <= tree_cell[level - 1][2 * c];
                    end
                    tree_sum[level][c] <= tree_sum[level - 1][2 * c] + tree_sum[level - 1][2 * c + 1];
                end else begin
                    tree_power[level][c] <= '0;
                    tree_cell[level][c] <= '1;
                    tree_sum[level][c] <= '0;
                end
            end
        end
    end

    // RUNNING RESULT
    logic        best_valid;
    logic [15:0] best_power;
    logic [10:0] best_cell;
    logic [13:0] best_base;
    logic [13:0] best_set;
    logic [31:0] over_total;
    logic [7:0]  over_low;
    logic [23:0] over_high;
    logic        over_carry;
    logic [26:0] noise_sum;

    // Lane sets arrive in order, so a later lane set wins only on strictly higher power.
    always_ff @(posedge clk) begin
        if (rst || begin_search) begin
            best_valid <= 1'b0;
            best_power <= '0;
            best_cell <= '0;
            best_base <= '0;
            best_set <= '0;
            noise_sum <= '0;
        end else if (tree_valid[LEVELS]) begin
            if (!best_valid || wins(tree_power[LEVELS][0], tree_cell[LEVELS][0], best_power, best_cell) &&
                ((tree_power[LEVELS][0] > best_power) || (tree_set[LEVELS] == best_set))) begin
                best_valid <= 1'b1;
                best_power <= tree_power[LEVELS][0];
                best_cell <= tree_cell[LEVELS][0];
                best_base <= tree_base[LEVELS];
                best_set <= tree_set[LEVELS];
            end
            if (tree_final[LEVELS]) begin
                noise_sum <= noise_sum + 27'(tree_sum[LEVELS][0]);
            end
        end
    end

    // OVER-THRESHOLD COUNT
    // The carry out of the low byte is added one cycle late. The total is read long after the
    // last cells, so the carry has always settled by then.
    always_ff @(posedge clk) begin
        if (rst || begin_search) begin
            over_low <= '0;
            over_high <= '0;
            over_carry <= 1'b0;
        end else begin
            over_high <= over_high + 24'(over_carry);
            over_carry <= 1'b0;
            if (tree_valid[LEVELS]) begin
                {over_carry, over_low} <= 9'(over_low) + 9'(tree_count[LEVELS]);
            end
        end
    end

    assign over_total = {over_high, over_low};

    // RESULT
    // The mean over 128*ACQ_LANES cells is (sum >> 9) / (ACQ_LANES/4), so a short restoring
    // division is needed for twelve lanes.
    typedef enum logic [2:0] {
        RESULT_IDLE,
        RESULT_DRAIN,
        RESULT_PHASE,
        RESULT_QUARTER,
        RESULT_DIVIDE,
        RESULT_WAIT,
        RESULT_DONE
    } result_state_t;

    result_state_t result_state;
    logic [3:0]  drain_count;
    logic [14:0] code_chip;
    logic [17:0] quotient;
    logic [1:0]  remainder;
    logic [4:0]  divide_count;
    logic [2:0]  trial;
    logic [11:0] packet_tag;
    logic [191:0] packet_body;

    assign trial = {remainder, quotient[17]};

    // The header's kind and length fields are constants, so only its tag is stored.
    assign search_report_words = {packet_body, 4'h8, 8'd0, 8'd6, packet_tag};

    always_ff @(posedge clk) begin
        if (rst) begin
            result_state <= RESULT_IDLE;
            finished <= 1'b0;
            search_report_valid <= 1'b0;
        end else begin
            finished <= 1'b0;
            if (search_report_ready) begin
                search_report_valid <= 1'b0;
            end
            case (result_state)
                RESULT_IDLE: begin
                    if (sweep_done && !begin_search) begin
                        result_state <= RESULT_DRAIN;
                        drain_count <= '0;
                    end
                end
                RESULT_DRAIN: begin
                    drain_count <= drain_count + 4'd1;
                    if (drain_count == 4'd15) begin
                        result_state <= RESULT_PHASE;
                        code_chip <= 15'(best_base) + 15'(best_cell[10:7]);
                        quotient <= noise_sum[26:9];
                        remainder <= '0;
                        divide_count <= '0;
                    end
                end
                RESULT_PHASE: begin
                    if (code_chip >= 15'(code_length)) begin
                        code_chip <= code_chip - 15'(code_length);
                    end
                    result_state <= RESULT_QUARTER;
                end
                // Phase k matches a code k/4 chip earlier, so a nonzero phase borrows one chip.
                RESULT_QUARTER: begin
                    if (best_cell[6:5] != 2'd0) begin
                        if (code_chip == 15'd0) begin
                            code_chip <= 15'(code_length) - 15'd1;
                        end else begin
                            code_chip <= code_chip - 15'd1;
                        end
                    end
                    result_state <= RESULT_DIVIDE;
                end
                RESULT_DIVIDE: begin
                    if (3'(MACROS) > trial) begin
                        remainder <= trial[1:0];
                        quotient <= {quotient[16:0], 1'b0};
                    end else begin
                        remainder <= 2'(trial - 3'(MACROS));
                        quotient <= {quotient[16:0], 1'b1};
                    end
                    divide_count <= divide_count + 5'd1;
                    if (divide_count == 5'd17) begin
                        result_state <= RESULT_WAIT;
                    end
                end
                RESULT_WAIT: begin
                    if (!search_report_valid) begin
                        search_report_valid <= 1'b1;
                        packet_tag <= report_tag;
                        packet_body[31:0] <= report_first_sample;
                        packet_body[63:32] <= {code_chip[13:0], 2'd0 - best_cell[6:5], 11'd0, best_cell[4:0]};
                        packet_body[95:64] <= {16'd0, best_power};
                        packet_body[127:96] <= {14'd0, quotient};
                        packet_body[159:128] <= over_total;
                        packet_body[191:160] <= report_pass_cycles;
                        finished <= 1'b1;
                        result_state <= RESULT_DONE;
                    end
                end
                default: begin
                end
            endcase
            if (cancel) begin
                result_state <= RESULT_DONE;
            end
            if (begin_search) begin
                result_state <= RESULT_IDLE;
            end
        end
    end

    assign search_report_len = 3'd6;

    // The report counts until the arbiter has taken it.
    assign busy = (tree_valid != '0) || over_carry || finished || search_report_valid ||
                  ((result_state != RESULT_IDLE) && (result_state != RESULT_DONE)) ||
                  ((result_state == RESULT_IDLE) && sweep_done);

endmodule
