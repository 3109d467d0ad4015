// Random searches, aborts, register writes and report stalls through the clock-gated acquisition.
`timescale 1ns / 1ps

// The acquisition's own lockstep check compares its outputs with an ungated copy on every cycle.
// This bench drives it through the cases the chip bench does not reach: aborts in every search
// state, reports held back by the arbiter, threshold and shift writes while the gate is closed,
// and a reset in the middle of a search. It also compares the control registers of both copies,
// counts how often the gate was closed, and fails on a sweep that runs with no search active.
//
// Part of the searches are L1C and B1C searches drawn so that a pass starts or ends a few chips
// from a code end, an L1C insertion or a Legendre sequence wrap, alone or close together, and the
// searches listed in CODE END SEARCHES run first. Every search that reports must have taken
// exactly 1,024 pass cycles a lane set, and the code window must never run dry within a pass.
module acq_gate_random_tb #(
    parameter int ACQ_LANES = 4
);

    localparam int CODE_LENGTH = 10230;
    localparam int PASS_CHIPS = 2047 + ACQ_LANES;

    // CLOCK AND SCHEDULE
    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic [3:0]  slot_cycle = '0;
    int unsigned searches = 300;
    int unsigned seed = 1;
    int unsigned code_end_percent = 30;
    logic [2:0]  systems = 3'b111;           // bit s allows system s
    longint      cycle = 0;

    always #0.5 clk = ~clk;

    always_ff @(posedge clk) begin
        slot_cycle <= slot_cycle + 4'd1;
        cycle <= cycle + 1;
    end

    // SAMPLES
    // Four samples in five cycles, as the chip bench's fast adc clock gives.
    logic        sample_valid = 1'b0;
    logic [7:0]  sample_data = '0;
    logic [31:0] sample_count = '0;
    logic [31:0] delivered = '0;
    logic [2:0]  sample_phase = '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            sample_valid <= 1'b0;
            sample_count <= '0;
            delivered <= '0;
            sample_phase <= '0;
        end else begin
            sample_phase <= (sample_phase == 3'd4) ? 3'd0 : sample_phase + 3'd1;
            sample_valid <= sample_phase != 3'd4;
            if (sample_phase != 3'd4) begin
                sample_data <= 8'($urandom);
                sample_count <= delivered;
                delivered <= delivered + 32'd1;
            end
        end
    end

    // CODE MEMORY
    // Filled with random words through the load port, the other clients idle.
    logic         acq_code_req;
    logic [9:0]   acq_code_addr;
    logic [127:0] acq_code_rdata;
    logic         acq_code_rvalid;
    logic         load_req = 1'b0;
    logic [9:0]   load_addr = '0;
    logic [127:0] load_wdata = '0;
    logic         loaded = 1'b0;

    code_memory u_code_memory (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (1'b0),
        .slot_cycle (slot_cycle),
        .trk_req    (1'b0),
        .trk_addr   ('0),
        .trk_rdata  (),
        .trk_rvalid (),
        .acq_req    (acq_code_req),
        .acq_addr   (acq_code_addr),
        .acq_rdata  (acq_code_rdata),
        .acq_rvalid (acq_code_rvalid),
        .lfr_req    (1'b0),
        .lfr_addr   ('0),
        .lfr_rdata  (),
        .lfr_rvalid (),
        .lfw_req    (1'b0),
        .lfw_addr   ('0),
        .lfw_wdata  ('0),
        .mrd_req    (1'b0),
        .mrd_addr   ('0),
        .mrd_rdata  (),
        .mrd_rvalid (),
        .mwr_req    (1'b0),
        .mwr_addr   ('0),
        .mwr_wdata  ('0),
        .load_req   (load_req),
        .load_addr  (load_addr),
        .load_wdata (load_wdata)
    );

    // Load slots are cycles 12 to 15, so the request is set up in cycles 11 to 14.
    always_ff @(posedge clk) begin
        if (!rst && !loaded) begin
            if (load_req) begin
                load_addr <= load_addr + 10'd1;
                loaded <= load_addr == 10'd1023;
            end
            load_req <= (slot_cycle >= 4'd11) && (slot_cycle <= 4'd14) && !(load_req && (load_addr == 10'd1023));
            load_wdata <= {$urandom, $urandom, $urandom, $urandom};
        end else begin
            load_req <= 1'b0;
        end
    end

    // DEVICE
    logic [12:0]  fe_threshold = '0;
    logic [15:0]  acq_threshold = '0;
    logic [3:0]   acq_power_shift = '0;
    logic         search_start = 1'b0;
    logic [1:0]   search_system = '0;
    logic [4:0]   search_e1_slot = '0;
    logic [13:0]  search_weil_w = '0;
    logic [13:0]  search_point_p = '0;
    logic [31:0]  search_rate = '0;
    logic [13:0]  search_c0 = '0;
    logic [13:0]  search_lane_sets_m1 = '0;
    logic [11:0]  search_tag = '0;
    logic         search_abort = 1'b0;
    logic         search_ready;
    logic         search_active;
    logic [1:0]   search_system_used;
    logic [4:0]   search_e1_slot_used;
    logic         search_report_valid;
    logic [2:0]   search_report_len;
    logic [223:0] search_report_words;
    logic         search_report_ready = 1'b0;

    acquisition #(
        .ACQ_LANES (ACQ_LANES)
    ) u_acquisition (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (1'b0),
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
        .acq_code_req        (acq_code_req),
        .acq_code_addr       (acq_code_addr),
        .acq_code_rdata      (acq_code_rdata),
        .acq_code_rvalid     (acq_code_rvalid),
        .search_report_valid (search_report_valid),
        .search_report_len   (search_report_len),
        .search_report_words (search_report_words),
        .search_report_ready (search_report_ready)
    );

    // REPORT ARBITER
    // Ready is random, with a probability that changes from search to search.
    int unsigned ready_percent = 100;
    int unsigned reports = 0;

    int unsigned search_sets [int unsigned];
    string       search_text [int unsigned];
    int unsigned current_search = 0;
    int unsigned wrong_cycles = 0;

    always_ff @(posedge clk) begin
        search_report_ready <= ($urandom % 100) < ready_percent;
        if (!rst && search_report_valid && search_report_ready) begin
            reports <= reports + 1;
            if (search_report_words[223:192] != 32'(1024 * search_sets[search_report_words[11:0]])) begin
                wrong_cycles <= wrong_cycles + 1;
                $display("acq gate random: search %s took %0d pass cycles", search_text[search_report_words[11:0]],
                         search_report_words[223:192]);
            end
        end
    end

    // CONTROL REGISTERS OF BOTH COPIES
    // Compared on every cycle, so a gate that closes too early shows even where no output does.
    `define ACQ_SAME(name) \
        if (u_acquisition.name !== u_acquisition.g_lockstep.u_ungated.name) \
            $fatal(1, "acq gate random: %s differs from the ungated copy at cycle %0d", `"name`", cycle);

    int unsigned reset_cycles = 0;

    always @(negedge clk) begin
        reset_cycles <= rst ? reset_cycles + 1 : 0;
        // A reset that finds the gate closed lands one edge late, by design.
        if (cycle > 2 && !(rst && reset_cycles < 2)) begin
            `ACQ_SAME(u_code.config_state)
            `ACQ_SAME(u_code.start_state)
            `ACQ_SAME(u_code.start_count)
            `ACQ_SAME(u_code.engine_started)
            `ACQ_SAME(u_code.pass_active)
            `ACQ_SAME(u_code.fifo_count)
            `ACQ_SAME(u_code.fifo)
            `ACQ_SAME(u_code.reads_outstanding)
            `ACQ_SAME(u_code.stream_delay)
            `ACQ_SAME(u_code.g_stream[0].u_stream.fetch_state)
            `ACQ_SAME(u_code.g_stream[0].u_stream.ready_count)
            `ACQ_SAME(u_code.g_stream[0].u_stream.entry_filled)
            `ACQ_SAME(u_code.g_stream[1].u_stream.fetch_state)
            `ACQ_SAME(u_code.g_stream[1].u_stream.ready_count)
            `ACQ_SAME(u_code.g_stream[1].u_stream.entry_filled)
            `ACQ_SAME(u_search_control.delay_valid)
            `ACQ_SAME(u_lanes.a_valid)
            `ACQ_SAME(u_lanes.b_valid)
            `ACQ_SAME(u_lanes.segment_valid)
            `ACQ_SAME(u_fft.shift_index)
            `ACQ_SAME(u_fft.filling_valid)
            `ACQ_SAME(u_fft.held_valid)
            `ACQ_SAME(u_fft.vertical)
            `ACQ_SAME(u_fft.store_shift)
            `ACQ_SAME(u_fft.window_tag)
            `ACQ_SAME(u_fft.out_valid)
            `ACQ_SAME(u_power.passes_out)
            `ACQ_SAME(u_power.period)
            `ACQ_SAME(u_power.set_base)
            `ACQ_SAME(u_power.detect_set)
            `ACQ_SAME(u_power.sweeping)
            `ACQ_SAME(u_power.sweep_done)
            `ACQ_SAME(u_power.sweep_cycle)
            `ACQ_SAME(u_power.p3_valid)
            `ACQ_SAME(u_power.write_enable)
            `ACQ_SAME(u_power.cells_valid)
            `ACQ_SAME(u_detector.tree_valid)
            `ACQ_SAME(u_detector.best_valid)
            `ACQ_SAME(u_detector.best_power)
            `ACQ_SAME(u_detector.best_cell)
            `ACQ_SAME(u_detector.over_low)
            `ACQ_SAME(u_detector.over_high)
            `ACQ_SAME(u_detector.noise_sum)
            `ACQ_SAME(u_detector.result_state)
            `ACQ_SAME(u_ring.read_pending)
            `ACQ_SAME(u_ring.read_data)
        end
    end

    // COUNTS
    longint closed = 0;
    longint idle = 0;
    longint late_sweep = 0;
    longint stalls = 0;
    longint stalls_reported = 0;
    int unsigned code_ends = 0;
    int unsigned lost = 0;
    int unsigned aborted [8];

    always @(negedge clk) begin
        if (!rst) begin
            if ((u_acquisition.u_search_control.state == 3'd3) && u_acquisition.u_search_control.started &&
                u_acquisition.u_search_control.pass_open && !u_acquisition.u_search_control.issue) begin
                if (stalls == stalls_reported) begin
                    $display("acq gate random: code window dry at cycle %0d in pass %0d word %0d of search %s", cycle,
                             u_acquisition.u_search_control.pass_index, u_acquisition.u_search_control.word_index,
                             search_text[current_search]);
                end
                stalls++;
            end
            if (!search_active) begin
                idle++;
                if (u_acquisition.u_power.sweeping) begin
                    late_sweep++;
                end
            end
            if (!u_acquisition.acq_clock_enable) begin
                closed++;
            end
        end
    end

    // CODE END SEARCHES
    // System, w, p, c0 and lane sets of searches whose pass starts a few chips before a code end,
    // an L1C insertion or a sequence wrap
    localparam int LISTED = 8;
    localparam int LISTED_SEARCHES [LISTED][5] = '{
        '{2, 2317, 4245, 8178, 2},
        '{1, 2572, 10217, 6133, 2},
        '{1, 2385, 2, 10209, 2},
        '{2, 2956, 4144, 10189, 2},
        '{2, 2217, 4597, 6115, 2},
        '{1, 1, 3445, 1378, 2},
        '{1, 1, 4509, 398, 2},
        '{2, 8571, 16, 4070, 3}
    };

    function automatic int modulo(input int value, input int length);
        return ((value % length) + length) % length;
    endfunction

    // Code chip of a sequence step, behind the seven inserted chips of L1C
    function automatic int step_chip(input int system, input int point, input int step);
        return (system == 1 && step >= point - 1) ? step + 7 : step;
    endfunction

    // A Weil search with a pass start drawn near a chip where the code, the insertion or one of
    // the two Legendre streams changes place. Sometimes p or w is drawn as well to put a second
    // such chip close to the first.
    task automatic draw_code_end(output int system, output int weil, output int point, output int c0,
                                 output int sets);
        int sequence_length;
        int first_offset;
        int wrap_step;
        int target;
        int distance;
        int set;
        int period;

        system = 1 + $urandom % 2;
        sequence_length = (system == 2) ? 10243 : 10223;
        weil = 1 + $urandom % (sequence_length - 1);
        point = 1 + $urandom % ((system == 2) ? 10243 : 10224);
        case ($urandom % 4)
            0: point = (system == 2) ? 1 + $urandom % 48 : ((($urandom % 2) == 0) ? 1 + $urandom % 8 : 10216 + $urandom % 9);
            1: point = (system == 2) ? 10180 + $urandom % 64 : 1 + $urandom % 10224;
            default: begin
            end
        endcase
        first_offset = (system == 2) ? point - 1 : 0;

        // Second stream wraps close to the code end or the insertion
        if ($urandom % 3 == 0) begin
            target = ((system == 1) && ($urandom % 2 == 0)) ? point - 1 : ((system == 2) ? 10230 : 10223);
            wrap_step = modulo(target + int'($urandom % 33) - 16, sequence_length);
            weil = modulo(sequence_length - wrap_step - first_offset, sequence_length);
            weil = (weil == 0) ? 1 : weil;
        end

        case ($urandom % 5)
            0: target = 0;
            1: target = (system == 1) ? step_chip(system, point, point - 1) : 0;
            2: target = (system == 1) ? point + 6 : 0;
            3: target = step_chip(system, point, modulo(sequence_length - first_offset, sequence_length));
            default: target = step_chip(system, point, modulo(sequence_length - modulo(first_offset + weil, sequence_length),
                                                              sequence_length));
        endcase
        target = modulo(target, CODE_LENGTH);
        distance = ($urandom % 4 == 0) ? int'($urandom % (PASS_CHIPS + 16)) - 8 : int'($urandom % 48) - 8;
        sets = 1 + $urandom % 3;
        set = $urandom % sets;
        period = $urandom % 4;
        c0 = modulo(target - distance - ACQ_LANES * set - 2048 * period, CODE_LENGTH);
    endtask

    // SEARCHES
    task automatic wait_cycles(input int unsigned count);
        repeat (count) @(posedge clk);
    endtask

    task automatic start_search(input int unsigned number, output bit code_end);
        int unsigned system;
        int          weil;
        int          point;
        int          c0;
        int          sets;
        while (!search_ready) @(posedge clk);
        code_end = number < LISTED || (($urandom % 100) < code_end_percent);
        code_ends += int'(code_end);
        if (number < LISTED) begin
            system = LISTED_SEARCHES[number][0];
            weil = LISTED_SEARCHES[number][1];
            point = LISTED_SEARCHES[number][2];
            c0 = LISTED_SEARCHES[number][3];
            sets = LISTED_SEARCHES[number][4];
        end else if (code_end) begin
            draw_code_end(system, weil, point, c0, sets);
        end else begin
            do begin
                system = $urandom % 3;
            end while (!systems[system]);
            weil = 1 + $urandom % ((system == 2) ? 10242 : 10222);
            point = 1 + $urandom % ((system == 2) ? 10243 : 10224);
            c0 = $urandom % ((system == 0) ? 4092 : 10230);
            sets = ($urandom % 8 == 0) ? 1 + $urandom % 6 : 1 + $urandom % 2;
        end
        search_sets[number % 4096] = sets;
        search_text[number % 4096] = $sformatf("%0d (system %0d, w %0d, p %0d, c0 %0d, %0d lane sets)", number, system,
                                               weil, point, c0, sets);
        current_search = number % 4096;
        search_start <= 1'b1;
        search_system <= 2'(system);
        search_e1_slot <= 5'($urandom % 24);
        search_weil_w <= 14'(weil);
        search_point_p <= 14'(point);
        search_c0 <= 14'(c0);
        search_lane_sets_m1 <= 14'(sets - 1);
        search_tag <= 12'(number);
        @(posedge clk);
        search_start <= 1'b0;
    endtask

    task automatic abort_search();
        aborted[u_acquisition.u_search_control.state]++;
        search_abort <= 1'b1;
        @(posedge clk);
        search_abort <= 1'b0;
    endtask

    initial begin
        int unsigned abort_at;
        bit          early;
        int unsigned elapsed;
        int unsigned working;
        bit          code_end;

        void'($value$plusargs("searches=%d", searches));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("systems=%b", systems));
        void'($value$plusargs("code_ends=%d", code_end_percent));
        void'($urandom(seed));
        wait_cycles(700);
        rst <= 1'b0;

        for (int unsigned number = 0; number < searches; number++) begin
            // Gap, with writes of the registers that the power unit and detector read
            wait_cycles(($urandom % 4 == 0) ? 0 : $urandom % 400);
            if ($urandom % 3 == 0) begin
                acq_threshold <= 16'($urandom);
                wait_cycles($urandom % 3);
                acq_power_shift <= 4'($urandom);
            end
            ready_percent = ($urandom % 4 == 0) ? 1 + $urandom % 10 : (($urandom % 2 == 0) ? 100 : 30);
            start_search(number, code_end);

            // Abort in a random state, or let the search report. Waits for ring periods in the
            // snapshot state count only towards an early abort.
            early = ($urandom % 10) == 0;
            case ($urandom % 10)
                0, 1, 2: abort_at = 1 + $urandom % (1400 * (search_lane_sets_m1 + 1) + 900);
                default: abort_at = 0;
            endcase
            if (early) begin
                abort_at = 1 + $urandom % 40;
            end
            if (code_end) begin
                abort_at = 0;
                early = 0;
            end
            elapsed = 0;
            working = 0;
            stalls_reported = stalls;
            while (search_active && (abort_at == 0 || (early ? elapsed : working) < abort_at)) begin
                @(posedge clk);
                elapsed++;
                if (u_acquisition.u_search_control.state != 3'd2) begin
                    working++;
                end
                if (working > 100000) begin
                    $display("acq gate random: search %s hung in state %0d", search_text[number % 4096],
                             u_acquisition.u_search_control.state);
                    lost++;
                    break;
                end
            end
            if (search_active) begin
                abort_search();
            end
            if (number == searches - 1) begin
                // A core reset in the middle of the last search
                start_search(number + 1, code_end);
                wait_cycles(100 + $urandom % 1500);
                rst <= 1'b1;
                wait_cycles(700);
                rst <= 1'b0;
                wait_cycles(2000);
            end
        end
        wait_cycles(3000);
        $display("acq gate random: %0d searches, %0d reports taken, aborts in configure %0d, snapshot %0d, passes %0d, result %0d",
                 searches, reports, aborted[1], aborted[2], aborted[3], aborted[4]);
        $display("acq gate random: %0d cycles, %0d idle, gate closed on %0d, a sweep ran on %0d idle cycles",
                 cycle, idle, closed, late_sweep);
        $display("acq gate random: %0d lanes, %0d searches near a code end, the code window ran dry within a pass on %0d cycles, %0d reports with other pass cycles, %0d searches hung",
                 ACQ_LANES, code_ends, stalls, wrong_cycles, lost);
        if (reports == 0 || aborted[1] + aborted[2] == 0 || aborted[3] == 0 || aborted[4] == 0) begin
            $fatal(1, "acq gate random: a case was not reached");
        end
        if (late_sweep != 0) begin
            $fatal(1, "acq gate random: a sweep ran on after its search had ended");
        end
        if (stalls != 0 || wrong_cycles != 0 || lost != 0) begin
            $fatal(1, "acq gate random: a search lost pass cycles");
        end
        $display("ACQ GATE RANDOM PASS");
        $finish;
    end

endmodule
