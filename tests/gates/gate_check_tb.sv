// Random accesses to the clock-gated SRAM and register file wrappers, checked against reference memories.
`timescale 1ns / 1ps

module gate_check_tb;

    // SCHEDULE
    localparam int unsigned CYCLES      = 6000;
    localparam int unsigned SETTLE      = 3;
    localparam int unsigned FILL_FROM   = 10;
    localparam int unsigned RANDOM_FROM = FILL_FROM + 256;
    localparam int unsigned SCAN_FROM   = 3000;
    localparam int unsigned SCAN_CYCLES = 200;
    localparam int unsigned SCAN_PULSE  = 4500;
    localparam int unsigned LONG_IDLE   = 20;

    localparam int SRAM  = 0;
    localparam int READ  = 1;
    localparam int WRITE = 2;

    // CLOCK
    logic clk = 1'b0;

    always #0.5 clk = ~clk;

    // DEVICES
    logic         scan_en;
    logic         sram_enable;
    logic         sram_write;
    logic [7:0]   sram_address;
    logic [127:0] sram_write_data;
    logic [127:0] sram_read_data;
    logic         regfile_read_enable;
    logic [6:0]   regfile_read_address;
    logic [63:0]  regfile_read_data;
    logic         regfile_write_enable;
    logic [6:0]   regfile_write_address;
    logic [63:0]  regfile_write_data;
    logic [63:0]  regfile_write_mask;

    sram_256x128 u_sram (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (sram_read_data)
    );

    regfile_128x64 u_regfile (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (regfile_read_enable),
        .read_address  (regfile_read_address),
        .read_data     (regfile_read_data),
        .write_enable  (regfile_write_enable),
        .write_address (regfile_write_address),
        .write_data    (regfile_write_data),
        .write_mask    (regfile_write_mask)
    );

    // RANDOM NUMBERS
    logic [31:0] random_state = 32'h2f6e_2b1d;

    function automatic logic [31:0] next_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int unsigned pick(int unsigned limit);
        return next_word() % limit;
    endfunction

    // Half of the addresses fall in the first eight words, so that reads often follow writes.
    function automatic int unsigned pick_address(int unsigned words);
        return pick(2) == 0 ? pick(8) : pick(words);
    endfunction

    // STRETCHES
    // Each port alternates idle stretches with single accesses, bursts and sparse stretches. Under
    // scan_en every port is sparse.
    typedef enum int {IDLE, SINGLE, BURST, SPARSE} stretch_t;

    stretch_t    stretch [3] = '{IDLE, IDLE, IDLE};
    int unsigned remaining [3] = '{100, 100, 100};

    function automatic logic next_active(int port);
        if (remaining[port] == 0) begin
            if (stretch[port] != IDLE) begin
                stretch[port] = IDLE;
                remaining[port] = pick(4) == 0 ? LONG_IDLE + pick(130) : 1 + pick(6);
            end else begin
                case (pick(3))
                    0: begin stretch[port] = SINGLE; remaining[port] = 1; end
                    1: begin stretch[port] = BURST; remaining[port] = 2 + pick(30); end
                    default: begin stretch[port] = SPARSE; remaining[port] = 4 + pick(40); end
                endcase
            end
        end
        remaining[port]--;
        case (stretch[port])
            SINGLE, BURST: return 1'b1;
            SPARSE: return pick(2) == 0;
            default: return 1'b0;
        endcase
    endfunction

    // PLAN
    typedef struct packed {
        logic         scan;
        logic         sram_enable;
        logic         sram_write;
        logic [7:0]   sram_address;
        logic [127:0] sram_write_data;
        logic         sram_check;
        logic [127:0] sram_expected;
        logic         read_enable;
        logic [6:0]   read_address;
        logic [63:0]  read_expected;
        logic         write_enable;
        logic [6:0]   write_address;
        logic [63:0]  write_data;
        logic [63:0]  write_mask;
    } plan_t;

    logic [127:0] sram_reference [256];
    logic         sram_known [256];
    logic [63:0]  regfile_reference [128];

    // The fill phase writes every word once. The SRAM returns the old word on a write, which is
    // unknown until the fill has passed it, so those words go unchecked.
    function automatic plan_t plan(int unsigned cycle);
        plan_t next;
        logic  fill = cycle < RANDOM_FROM;

        next.scan = (cycle >= SCAN_FROM && cycle < SCAN_FROM + SCAN_CYCLES) || cycle == SCAN_PULSE;
        if (fill) begin
            next.sram_enable = cycle >= FILL_FROM;
            next.read_enable = 1'b0;
            next.write_enable = cycle >= FILL_FROM && cycle < FILL_FROM + 128;
        end else if (next.scan) begin
            next.sram_enable = pick(2) == 0;
            next.read_enable = pick(2) == 0;
            next.write_enable = pick(2) == 0;
        end else begin
            next.sram_enable = next_active(SRAM);
            next.read_enable = next_active(READ);
            next.write_enable = next_active(WRITE);
        end

        // SRAM
        next.sram_write = fill || pick(2) == 0;
        next.sram_address = 8'(fill ? cycle - FILL_FROM : pick_address(256));
        next.sram_write_data = {next_word(), next_word(), next_word(), next_word()};
        next.sram_check = sram_known[next.sram_address];
        next.sram_expected = sram_reference[next.sram_address];
        if (next.sram_enable && next.sram_write) begin
            sram_reference[next.sram_address] = next.sram_write_data;
            sram_known[next.sram_address] = 1'b1;
        end

        // REGISTER FILE
        next.read_address = 7'(pick_address(128));
        next.read_expected = regfile_reference[next.read_address];
        next.write_address = 7'(fill ? cycle - FILL_FROM : pick_address(128));
        if (!fill && pick(4) == 0) next.write_address = next.read_address;
        next.write_data = {next_word(), next_word()};
        next.write_mask = fill || pick(4) == 0 ? '1 : {next_word(), next_word()};
        if (next.write_enable)
            regfile_reference[next.write_address] = (regfile_reference[next.write_address] & ~next.write_mask) |
                                                    (next.write_data & next.write_mask);
        return next;
    endfunction

    // EDGE COUNTS
    // The bench counts the macro clock edges itself over whole cycles, low phase included, besides
    // the wrappers' own checks.
    int unsigned edges [3] = '{0, 0, 0};
    int unsigned edges_seen [3] = '{0, 0, 0};

    always @(posedge u_sram.macro_clk) edges[SRAM]++;
    always @(posedge u_regfile.read_clk) edges[READ]++;
    always @(posedge u_regfile.write_clk) edges[WRITE]++;

    string port_name [3] = '{"SRAM", "register file read", "register file write"};

    task automatic check_edges(int unsigned cycle, int port, logic active, logic scan);
        int unsigned count = edges[port] - edges_seen[port];
        edges_seen[port] = edges[port];
        if (cycle >= SETTLE && count != 32'(active || scan))
            $fatal(1, "cycle %0d: %s clock saw %0d edges with enable %b and scan_en %b", cycle,
                   port_name[port], count, active, scan);
    endtask

    // COVERAGE
    int unsigned openings [3] = '{0, 0, 0};
    int unsigned long_openings [3] = '{0, 0, 0};
    int unsigned back_to_back [3] = '{0, 0, 0};
    int unsigned scan_accesses [3] = '{0, 0, 0};
    int unsigned scan_alone [3] = '{0, 0, 0};
    int unsigned idle_run [3] = '{0, 0, 0};
    logic        was_active [3] = '{1'b0, 1'b0, 1'b0};
    int unsigned sram_reads = 0;
    int unsigned sram_writes = 0;
    int unsigned regfile_reads = 0;
    int unsigned regfile_writes = 0;

    task automatic count(int port, logic active, logic scan);
        logic open = active || scan;
        if (open && idle_run[port] > 0) openings[port]++;
        if (open && idle_run[port] >= LONG_IDLE) long_openings[port]++;
        if (active && was_active[port]) back_to_back[port]++;
        if (scan && active) scan_accesses[port]++;
        if (scan && !active) scan_alone[port]++;
        idle_run[port] = open ? 0 : idle_run[port] + 1;
        was_active[port] = active;
    endtask

    task automatic require(string what, int unsigned figure, int unsigned least);
        if (figure < least) $fatal(1, "the pattern gave %0d %s, fewer than %0d", figure, what, least);
    endtask

    // CONTROLS
    // The controls come from a flop on the rising edge, as from the block's own registers, so every
    // change of an enable falls in the high phase while the gate's latch is closed. The flop is its
    // own process, because Verilator gives a nonblocking assignment after an event control in an
    // initial block blocking semantics (verilator issue 5210). A plan made in cycle n is applied
    // in cycle n + 1 and sampled by the macros at the start of cycle n + 2.
    plan_t planned = '0;
    plan_t applied = '0;
    plan_t sampled = '0;

    always_ff @(posedge clk) begin
        applied <= planned;
        sampled <= applied;
    end

    assign scan_en = applied.scan;
    assign sram_enable = applied.sram_enable;
    assign sram_write = applied.sram_write;
    assign sram_address = applied.sram_address;
    assign sram_write_data = applied.sram_write_data;
    assign regfile_read_enable = applied.read_enable;
    assign regfile_read_address = applied.read_address;
    assign regfile_write_enable = applied.write_enable;
    assign regfile_write_address = applied.write_address;
    assign regfile_write_data = applied.write_data;
    assign regfile_write_mask = applied.write_mask;

    // RUN
    logic [127:0] sram_held;
    logic         sram_held_known = 1'b0;
    logic [63:0]  regfile_held;
    logic         regfile_held_known = 1'b0;

    // The wrappers' checks fire at the falling edge, so a broken gate stops the run with their
    // message before the bench looks at the cycle a quarter period later.
    initial begin
        int unsigned seed;
        if ($value$plusargs("seed=%d", seed) && seed != 0) random_state = seed;
        for (int address = 0; address < 256; address++) sram_known[address] = 1'b0;

        for (int unsigned cycle = 1; cycle <= CYCLES; cycle++) begin
            plan_t issued;
            @(negedge clk);
            #0.25;
            issued = sampled;
            check_edges(cycle, SRAM, issued.sram_enable, issued.scan);
            check_edges(cycle, READ, issued.read_enable, issued.scan);
            check_edges(cycle, WRITE, issued.write_enable, issued.scan);
            count(SRAM, issued.sram_enable, issued.scan);
            count(READ, issued.read_enable, issued.scan);
            count(WRITE, issued.write_enable, issued.scan);

            // SRAM
            if (issued.sram_enable) begin
                if (issued.sram_check && sram_read_data !== issued.sram_expected)
                    $fatal(1, "cycle %0d: SRAM word %0d read %h, expected %h", cycle, issued.sram_address,
                           sram_read_data, issued.sram_expected);
                if (issued.sram_check && issued.sram_write) sram_writes++;
                else if (issued.sram_check) sram_reads++;
                sram_held = sram_read_data;
                sram_held_known = 1'b1;
            end else if (sram_held_known && sram_read_data !== sram_held) begin
                $fatal(1, "cycle %0d: SRAM read data changed without an access", cycle);
            end

            // REGISTER FILE
            if (issued.read_enable) begin
                if (regfile_read_data !== issued.read_expected)
                    $fatal(1, "cycle %0d: register file word %0d read %h, expected %h", cycle,
                           issued.read_address, regfile_read_data, issued.read_expected);
                regfile_reads++;
                regfile_held = regfile_read_data;
                regfile_held_known = 1'b1;
            end else if (regfile_held_known && regfile_read_data !== regfile_held) begin
                $fatal(1, "cycle %0d: register file read data changed without a read", cycle);
            end
            if (issued.write_enable) regfile_writes++;

            planned = plan(cycle + 2);
        end

        // SUMMARY
        $display("SRAM: %0d reads and %0d writes checked", sram_reads, sram_writes);
        $display("register file: %0d reads checked, %0d writes", regfile_reads, regfile_writes);
        for (int port = 0; port < 3; port++) begin
            $display("%s gate: opened %0d times, %0d after %0d idle cycles or more, %0d back-to-back accesses",
                     port_name[port], openings[port], long_openings[port], LONG_IDLE, back_to_back[port]);
            $display("%s gate under scan_en: %0d accesses, %0d idle cycles", port_name[port], scan_accesses[port],
                     scan_alone[port]);
            require({port_name[port], " gate openings"}, openings[port], 50);
            require({port_name[port], " openings after a long idle"}, long_openings[port], 10);
            require({port_name[port], " back-to-back accesses"}, back_to_back[port], 200);
            require({port_name[port], " accesses under scan_en"}, scan_accesses[port], 20);
            require({port_name[port], " idle cycles under scan_en"}, scan_alone[port], 20);
        end
        require("checked SRAM reads", sram_reads, 500);
        require("checked SRAM writes", sram_writes, 500);
        require("checked register file reads", regfile_reads, 500);
        $display("GATE CHECK PASS");
        $finish;
    end

endmodule
