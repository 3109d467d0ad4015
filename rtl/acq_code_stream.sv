// One stream of code-memory bits for the acquisition code generator.
module acq_code_stream #(
    parameter int PASS_CHIPS = 2055
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         clear,

    input  logic [14:0]  base,               // bit address of sequence index 0
    input  logic [13:0]  offset,             // sequence index at code chip 0
    input  logic [13:0]  wrap,               // sequence length
    input  logic [13:0]  code_end,           // sequence steps per code period
    input  logic         insertion,
    input  logic [13:0]  insertion_point,    // p - 1
    input  logic [15:0]  passes,

    input  logic [15:0]  start_count,
    input  logic [13:0]  start_step [2],
    input  logic [2:0]   start_inserted [2],

    output logic         request_ready,
    output logic [7:0]   request_word,
    input  logic         request_issue,
    input  logic         fill_valid,
    input  logic [127:0] fill_data,

    output logic [4:0]   available,          // bit i: 2**i chips can be taken
    output logic [4:0]   ends_at,            // bit i: the head segment ends after 2**i chips
    output logic         head_insertion,
    output logic [15:0]  chips,
    output logic         busy,
    output logic         full,               // every queue entry holds its word
    input  logic         take,
    input  logic [4:0]   take_size,
    input  logic         take_pass_end
);

    // A pass that starts or ends next to a code end, an insertion or a sequence wrap can need
    // several short segments at once, so the queue holds six words to read them ahead.
    localparam int DEPTH = 6;

    // FETCH SEQUENCER
    typedef enum logic [3:0] {
        FETCH_IDLE,
        FETCH_START,
        FETCH_WRAP,
        FETCH_DISTANCE,
        FETCH_MIN_PAIR,
        FETCH_MIN,
        FETCH_NEXT,
        FETCH_COUNT,
        FETCH_PUSH
    } fetch_state_t;

    fetch_state_t fetch_state;
    logic [15:0] fetch_pass;
    logic [13:0] fetch_step_index;
    logic [13:0] fetch_index;
    logic [14:0] fetch_sum;
    logic [12:0] fetch_chips;
    logic [12:0] chips_plain;            // fetch_chips + step
    logic [12:0] chips_inserted;         // fetch_chips + step + 7
    logic [14:0] fetch_address;
    logic [6:0]  word_offset;
    logic [13:0] to_word_end;
    logic [13:0] to_code_end;
    logic [13:0] to_wrap;
    logic [13:0] to_insertion;
    logic [13:0] min_first;
    logic [13:0] min_second;
    logic [13:0] step;
    logic        step_continues;
    logic        step_inserts;
    logic        step_last;
    logic [2:0]  reserved_count;
    logic [2:0]  filled_count;
    logic        pop;

    assign word_offset = fetch_index[6:0] + base[6:0];

    // DESCRIPTOR FIFO
    // Descriptors are worked out ahead of the reads, so a stream can take two reads in one
    // four-cycle read window and catch up after a pass start.
    logic [7:0] ready_word [2];
    logic [6:0] ready_offset [2];
    logic [7:0] ready_remaining [2];
    logic [1:0] ready_continues;
    logic [1:0] ready_inserts;
    logic [1:0] ready_count;
    logic       push;
    logic       push_slot;

    assign push = (fetch_state == FETCH_PUSH) && (ready_count != 2'd2);
    assign request_ready = (ready_count != 2'd0) && (reserved_count < 3'(DEPTH));
    assign request_word = ready_word[0];
    assign push_slot = ready_count[0] && !request_issue;

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            ready_count <= '0;
        end else begin
            ready_count <= ready_count + 2'(push) - 2'(request_issue);
            if (request_issue) begin
                ready_word[0] <= ready_word[1];
                ready_offset[0] <= ready_offset[1];
                ready_remaining[0] <= ready_remaining[1];
                ready_continues[0] <= ready_continues[1];
                ready_inserts[0] <= ready_inserts[1];
            end
            if (push) begin
                ready_word[push_slot] <= fetch_address[14:7];
                ready_offset[push_slot] <= fetch_address[6:0];
                ready_remaining[push_slot] <= 8'(step);
                ready_continues[push_slot] <= step_continues;
                ready_inserts[push_slot] <= step_inserts;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            fetch_state <= FETCH_START;
            fetch_pass <= '0;
        end else begin
            case (fetch_state)
                FETCH_START: begin
                    if (fetch_pass == passes) begin
                        fetch_state <= FETCH_IDLE;
                    end else if (start_count > fetch_pass) begin
                        fetch_step_index <= start_step[fetch_pass[0]];
                        fetch_sum <= 15'(start_step[fetch_pass[0]]) + 15'(offset);
                        fetch_chips <= 13'(start_inserted[fetch_pass[0]]);
                        fetch_state <= FETCH_WRAP;
                    end
                end
                FETCH_WRAP: begin
                    fetch_index <= 14'((fetch_sum >= 15'(wrap)) ? fetch_sum - 15'(wrap) : fetch_sum);
                    fetch_state <= FETCH_DISTANCE;
                end
                FETCH_DISTANCE: begin
                    fetch_address <= base + 15'(fetch_index);
                    // The B1C sequence starts at bit 111 of its word, so the offset within the
                    // word must wrap at 128 before the distance to the word end is taken.
                    to_word_end <= 14'd128 - 14'(word_offset);
                    to_code_end <= code_end - fetch_step_index;
                    to_wrap <= wrap - fetch_index;
                    to_insertion <= (insertion && (fetch_step_index < insertion_point)) ?
                                    insertion_point - fetch_step_index : 14'h3fff;
                    fetch_state <= FETCH_MIN_PAIR;
                end
                FETCH_MIN_PAIR: begin
                    min_first <= (to_code_end < to_word_end) ? to_code_end : to_word_end;
                    min_second <= (to_insertion < to_wrap) ? to_insertion : to_wrap;
                    fetch_state <= FETCH_MIN;
                end
                FETCH_MIN: begin
                    step <= (min_second < min_first) ? min_second : min_first;
                    fetch_state <= FETCH_NEXT;
                end
                FETCH_NEXT: begin
                    step_continues <= (step == to_word_end) && (step != to_code_end) && (step != to_wrap) &&
                                      (step != to_insertion);
                    step_inserts <= insertion && ((step == to_insertion) ||
                                                  ((step == to_code_end) && (insertion_point == 14'd0)));
                    chips_plain <= fetch_chips + 13'(step);
                    chips_inserted <= fetch_chips + 13'(step) + 13'd7;
                    if (step == to_code_end) begin
                        fetch_step_index <= '0;
                        fetch_index <= offset;
                    end else if (step == to_wrap) begin
                        fetch_step_index <= fetch_step_index + step;
                        fetch_index <= '0;
                    end else begin
                        fetch_step_index <= fetch_step_index + step;
                        fetch_index <= fetch_index + step;
                    end
                    fetch_state <= FETCH_COUNT;
                end
                FETCH_COUNT: begin
                    fetch_chips <= step_inserts ? chips_inserted : chips_plain;
                    step_last <= (step_inserts ? chips_inserted : chips_plain) >= 13'(PASS_CHIPS);
                    fetch_state <= FETCH_PUSH;
                end
                FETCH_PUSH: begin
                    if (push) begin
                        if (step_last) begin
                            fetch_pass <= fetch_pass + 16'd1;
                            fetch_state <= FETCH_START;
                        end else begin
                            fetch_state <= FETCH_DISTANCE;
                        end
                    end
                end
                default: begin
                end
            endcase
        end
    end


    // WORD QUEUE
    // Entries are reserved in order when the read is issued and filled in order when the data
    // returns, so the head is always entry 0.
    logic [127:0] entry_data [DEPTH];
    logic [6:0]   entry_offset [DEPTH];
    logic [7:0]   entry_remaining [DEPTH];
    logic [DEPTH-1:0] entry_continues;
    logic [DEPTH-1:0] entry_inserts;
    logic [DEPTH-1:0] entry_filled;
    logic [7:0]   take_chips;
    logic         spill;
    logic         drop_pending;
    logic [7:0]   spill_chips;
    logic [4:0]   head_fits;             // bit i: the head segment ends within 2**i chips

    always_comb begin
        take_chips = '0;
        for (int i = 0; i < 5; i++) begin
            if (take_size[i]) begin
                take_chips = 8'(1 << i);
            end
            head_fits[i] = entry_remaining[0] <= 8'(1 << i);
        end
    end

    assign spill = take && (take_chips > entry_remaining[0]);
    assign spill_chips = take_chips - entry_remaining[0];
    assign pop = drop_pending || (take && (take_pass_end || ((take_size & head_fits) != 5'd0)));
    assign busy = drop_pending;
    assign full = entry_filled[DEPTH-1];
    assign head_insertion = entry_inserts[0];
    assign chips = 16'({entry_data[1], entry_data[0]} >> entry_offset[0]);

    always_comb begin
        for (int i = 0; i < 5; i++) begin
            available[i] = entry_filled[0] && ((entry_remaining[0] >= 8'(1 << i)) ||
                           (entry_continues[0] && entry_filled[1] && (entry_remaining[1] > 8'd16)));
            ends_at[i] = entry_remaining[0] == 8'(1 << i);
        end
    end

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            entry_filled <= '0;
            reserved_count <= '0;
            filled_count <= '0;
            drop_pending <= 1'b0;
        end else begin
            // Spilling into the next word at a pass end leaves that word partly used, so it is
            // dropped one cycle later.
            drop_pending <= spill && take_pass_end;
            reserved_count <= reserved_count - 3'(pop) + 3'(request_issue);
            filled_count <= filled_count - 3'(pop) + 3'(fill_valid);
            for (int i = 0; i < DEPTH; i++) begin
                if (pop) begin
                    if (i < DEPTH - 1) begin
                        entry_offset[i] <= entry_offset[i + 1];
                        entry_remaining[i] <= entry_remaining[i + 1];
                        entry_continues[i] <= entry_continues[i + 1];
                        entry_inserts[i] <= entry_inserts[i + 1];
                        entry_filled[i] <= entry_filled[i + 1];
                    end else begin
                        entry_filled[i] <= 1'b0;
                    end
                end
                if (request_issue && (3'(i) == reserved_count - 3'(pop))) begin
                    entry_offset[i] <= ready_offset[0];
                    entry_remaining[i] <= ready_remaining[0];
                    entry_continues[i] <= ready_continues[0];
                    entry_inserts[i] <= ready_inserts[0];
                end
                if (fill_valid && (3'(i) == filled_count - 3'(pop))) begin
                    entry_filled[i] <= 1'b1;
                end
            end
            if (take && !pop) begin
                entry_offset[0] <= entry_offset[0] + 7'(take_chips);
                entry_remaining[0] <= entry_remaining[0] - take_chips;
            end else if (spill && !take_pass_end) begin
                entry_offset[0] <= 7'(spill_chips);
                entry_remaining[0] <= entry_remaining[1] - spill_chips;
            end
        end
    end

    // Word data is left out of the reset, so the wide enable does not wait for the reset net.
    // Entries beyond entry_filled are never read.
    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (pop && (i < DEPTH - 1)) begin
                entry_data[i] <= entry_data[i + 1];
            end
            if (fill_valid && (3'(i) == filled_count - 3'(pop))) begin
                entry_data[i] <= fill_data;
            end
        end
    end

endmodule
