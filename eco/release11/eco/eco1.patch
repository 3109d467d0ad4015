diff --git a/model/commands.py b/model/commands.py
new file mode 100644
index 0000000..b4eee9f
--- /dev/null
+++ b/model/commands.py
@@ -0,0 +1,192 @@
+from codes import E1, E1_WORDS, LEGENDRE_WORDS, e1_slot_location
+
+# PACKET TYPES
+WRITE_REG = 0x1
+LOAD_CODE = 0x2
+SETUP = 0x3
+STOP = 0x4
+SEARCH = 0x5
+ABORT_SEARCH = 0x6
+READ_CHANNEL = 0x7
+READ_COUNTERS = 0x8
+
+CHANNEL_STATUS = 0xA
+ERROR = 0xB
+COUNTERS = 0xD
+
+# ERROR CODES
+BAD_TYPE = 1
+BAD_INDEX = 2
+BAD_LENGTH = 3
+CODE_BUSY = 4
+SETUP_LATE = 5
+SEARCH_BUSY = 6
+BAD_VALUE = 7
+
+# REGISTERS
+FE_THRESHOLD = 0x00
+ACQ_THRESHOLD = 0x01
+ACQ_POWER_SHIFT = 0x02
+TB_DIVIDER = 0x03
+LOOP_GAINS_SHORT = 0x04
+LOOP_GAINS_LONG = 0x05
+
+REGISTER_BITS = {FE_THRESHOLD: 13, ACQ_THRESHOLD: 16, ACQ_POWER_SHIFT: 4, TB_DIVIDER: 32,
+                 LOOP_GAINS_SHORT: 32, LOOP_GAINS_LONG: 32}
+
+PAYLOAD_WORDS = {WRITE_REG: 1, SETUP: 6, STOP: 0, SEARCH: 4, ABORT_SEARCH: 0, READ_CHANNEL: 0,
+                 READ_COUNTERS: 0}
+
+CHANNELS = 48
+E1_SLOTS = 24
+BAD_SYSTEM = 3
+WEIL_MACRO = 3
+MACRO_WORDS = (256, 256, 256, LEGENDRE_WORDS)
+MAX_LOAD_WORDS = 32
+SETUP_REACH = 1 << 21
+
+
+# PACKET FIELDS
+
+def header(kind, index, length, tag):
+    return (kind & 15) << 28 | (index & 255) << 20 | (length & 255) << 12 | (tag & 0xFFF)
+
+
+def split_header(word):
+    return word >> 28, (word >> 20) & 255, (word >> 12) & 255, word & 0xFFF
+
+
+def word1_fields(word):
+    return word >> 30, (word >> 22) & 31
+
+
+def code_words(system, e1_slot):
+    if system == E1:
+        macro, first = e1_slot_location(e1_slot)
+        return macro, range(first, first + E1_WORDS)
+    return WEIL_MACRO, range(LEGENDRE_WORDS)
+
+
+# CHECKS
+
+def index_valid(kind, index):
+    if kind == WRITE_REG:
+        return index in REGISTER_BITS
+    if kind == LOAD_CODE:
+        return index < len(MACRO_WORDS)
+    if kind in (SETUP, STOP, READ_CHANNEL):
+        return index < CHANNELS
+    return index == 0
+
+
+def length_valid(kind, index, payload):
+    if kind != LOAD_CODE:
+        return len(payload) == PAYLOAD_WORDS[kind]
+    count, rest = divmod(len(payload) - 1, 4)
+    if rest or not 1 <= count <= MAX_LOAD_WORDS:
+        return False
+    return (payload[0] & 255) + count <= MACRO_WORDS[index]
+
+
+# E1 slots 24 to 31 would lie in macro 3, over the Legendre sequences
+def bad_value(kind, index, payload):
+    if kind in (SETUP, SEARCH):
+        system, e1_slot = word1_fields(payload[0])
+        return system == BAD_SYSTEM or (system == E1 and e1_slot >= E1_SLOTS)
+    return kind == WRITE_REG and index == TB_DIVIDER and payload[0] == 1
+
+
+# COMMAND PARSER
+
+class ChannelState:
+    def __init__(self):
+        self.active = False
+        self.generation = 0
+        self.system = E1
+        self.e1_slot = 0
+
+
+class CommandParser:
+    def __init__(self):
+        self.registers = {address: 0 for address in REGISTER_BITS}
+        self.channels = [ChannelState() for _ in range(CHANNELS)]
+        self.search = None
+        self.memory = {}
+        self.next_sample = 0
+        self.reports = []
+        self.packet = []
+
+    # Packets are cut by their length field alone, whatever the outcome
+    def receive(self, words):
+        for word in words:
+            self.packet.append(word)
+            kind, index, length, tag = split_header(self.packet[0])
+            if len(self.packet) == length + 1:
+                payload = self.packet[1:]
+                self.packet = []
+                self.execute(kind, index, tag, payload)
+
+    def words_in_use(self):
+        users = [(state.system, state.e1_slot) for state in self.channels if state.active]
+        if self.search is not None:
+            users.append(self.search)
+        used = set()
+        for system, e1_slot in users:
+            macro, words = code_words(system, e1_slot)
+            used.update((macro, word) for word in words)
+        return used
+
+    def late(self, sample):
+        ahead = ((sample & ~63) - self.next_sample) % (1 << 32)
+        return ahead >= 1 << 31 or ahead > SETUP_REACH
+
+    def check(self, kind, index, payload):
+        if kind not in PAYLOAD_WORDS and kind != LOAD_CODE:
+            return BAD_TYPE
+        if not index_valid(kind, index):
+            return BAD_INDEX
+        if not length_valid(kind, index, payload):
+            return BAD_LENGTH
+        if bad_value(kind, index, payload):
+            return BAD_VALUE
+        if kind == LOAD_CODE:
+            first = payload[0] & 255
+            count = (len(payload) - 1) // 4
+            used = self.words_in_use()
+            if any((index, word) in used for word in range(first, first + count)):
+                return CODE_BUSY
+        if kind == SETUP and self.late(payload[5]):
+            return SETUP_LATE
+        if kind == SEARCH and self.search is not None:
+            return SEARCH_BUSY
+        return 0
+
+    def execute(self, kind, index, tag, payload):
+        code = self.check(kind, index, payload)
+        if code:
+            self.reports.append((ERROR, code, tag))
+            return code
+
+        if kind == WRITE_REG:
+            self.registers[index] = payload[0] & ((1 << REGISTER_BITS[index]) - 1)
+        elif kind == LOAD_CODE:
+            first = payload[0] & 255
+            for word in range((len(payload) - 1) // 4):
+                parts = payload[1 + 4 * word:5 + 4 * word]
+                self.memory[(index, first + word)] = sum(part << 32 * k for k, part in enumerate(parts))
+        elif kind == SETUP:
+            state = self.channels[index]
+            state.active = True
+            state.generation = (state.generation + 1) & 15
+            state.system, state.e1_slot = word1_fields(payload[0])
+        elif kind == STOP:
+            self.channels[index].active = False
+        elif kind == SEARCH:
+            self.search = word1_fields(payload[0])
+        elif kind == ABORT_SEARCH:
+            self.search = None
+        elif kind == READ_CHANNEL:
+            self.reports.append((CHANNEL_STATUS, index, tag))
+        else:
+            self.reports.append((COUNTERS, 0, tag))
+        return 0
diff --git a/model/test_model.py b/model/test_model.py
index 8776202..cf2783f 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,6 +6,10 @@ import pytest
 from acquisition import BINS, dif_transform, search
 from codes import (B1C, B1C_PRIME, E1, L1C, L1C_INSERT, L1C_PRIME, WEIL_LENGTH, CodeDescriptor,
                    legendre, legendre_image, weil, weil_from_image)
+from commands import (ACQ_POWER_SHIFT, ACQ_THRESHOLD, BAD_INDEX, BAD_LENGTH, BAD_TYPE, BAD_VALUE,
+                      CHANNEL_STATUS, CODE_BUSY, COUNTERS, ERROR, LOAD_CODE, READ_CHANNEL,
+                      READ_COUNTERS, SEARCH, SEARCH_BUSY, SETUP, SETUP_LATE, TB_DIVIDER, WRITE_REG,
+                      CommandParser, header)
 from frontend import SAMPLES_PER_PERIOD, FrontEnd, chip_accumulators
 from loop_filter import GAINS_LONG, GAINS_SHORT, code_discriminator, cordic_angle
 from synth import STRONGEST_CN0, Satellite, sample_stream, true_position, true_rates
@@ -267,3 +271,131 @@ def test_pull_in_fails_with_period_dumps(pull_in_stream):
 def test_gain_registers():
     assert GAINS_SHORT != GAINS_LONG
     assert GAINS_SHORT >> 31 == 0 and GAINS_LONG >> 31 == 0
+
+
+# COMMAND CHECKS
+
+def setup_packet(channel, system, e1_slot, tag, sample=4096):
+    descriptor = CodeDescriptor(system, e1_slot, 3000, 1)
+    return [header(SETUP, channel, 6, tag), descriptor.setup_word1(2), descriptor.setup_word2(),
+            40000, 26, 0, sample]
+
+
+def search_packet(system, e1_slot, tag, index=0):
+    descriptor = CodeDescriptor(system, e1_slot, 3000, 1)
+    return [header(SEARCH, index, 4, tag), descriptor.setup_word1(), descriptor.setup_word2(), 0, 0]
+
+
+def load_packet(macro, first, tag):
+    return [header(LOAD_CODE, macro, 5, tag), first, 1, 2, 3, 4]
+
+
+def register_packet(address, value, tag):
+    return [header(WRITE_REG, address, 1, tag), value]
+
+
+def tracking_parser():
+    parser = CommandParser()
+    parser.receive(setup_packet(3, E1, 5, 0x003))
+    assert parser.reports == []
+    return parser
+
+
+@pytest.mark.parametrize("system, e1_slot, code", [
+    (E1, 23, 0), (E1, 24, BAD_VALUE), (E1, 31, BAD_VALUE), (L1C, 24, 0), (B1C, 0, 0), (B1C, 31, 0),
+    (3, 0, BAD_VALUE), (3, 31, BAD_VALUE)])
+def test_system_and_slot_values(system, e1_slot, code):
+    setup = CommandParser()
+    setup.receive(setup_packet(7, system, e1_slot, 0x321))
+    search = CommandParser()
+    search.receive(search_packet(system, e1_slot, 0x322))
+    if code:
+        assert setup.reports == [(ERROR, code, 0x321)]
+        assert search.reports == [(ERROR, code, 0x322)]
+        assert not setup.channels[7].active and setup.channels[7].generation == 0
+        assert search.search is None
+    else:
+        assert setup.reports == [] and search.reports == []
+        assert setup.channels[7].active and setup.channels[7].generation == 1
+        assert search.search == (system, e1_slot)
+
+
+@pytest.mark.parametrize("address, value, code", [
+    (TB_DIVIDER, 1, BAD_VALUE), (TB_DIVIDER, 2, 0), (TB_DIVIDER, 0, 0), (TB_DIVIDER, 0x80000001, 0),
+    (ACQ_THRESHOLD, 1, 0), (ACQ_POWER_SHIFT, 0x11, 0)])
+def test_register_values(address, value, code):
+    parser = CommandParser()
+    parser.receive(register_packet(TB_DIVIDER, 26000, 0x0A4))
+    before = dict(parser.registers)
+    parser.receive(register_packet(address, value, 0x0A5))
+    if code:
+        assert parser.reports == [(ERROR, code, 0x0A5)]
+        assert parser.registers == before
+    else:
+        assert parser.reports == []
+        assert parser.registers[address] == value & (0xF if address == ACQ_POWER_SHIFT else 0xFFFFFFFF)
+
+
+def test_value_check_order():
+    # Index and length come first, late set-up and search busy after the value
+    parser = tracking_parser()
+    parser.next_sample = 100000
+    short_setup = setup_packet(3, 3, 0, 0x402)[:-1]
+    short_setup[0] = header(SETUP, 3, 5, 0x402)
+    cases = [
+        ([header(0x9, 0, 0, 0x400)], BAD_TYPE),
+        (setup_packet(48, 3, 0, 0x401), BAD_INDEX),
+        (short_setup, BAD_LENGTH),
+        (search_packet(3, 0, 0x403, index=1), BAD_INDEX),
+        ([header(WRITE_REG, TB_DIVIDER, 2, 0x404), 1, 1], BAD_LENGTH),
+        (setup_packet(4, 3, 0, 0x405, sample=64), BAD_VALUE),
+        (setup_packet(4, E1, 24, 0x406, sample=100000 + (1 << 22)), BAD_VALUE),
+        (setup_packet(4, E1, 23, 0x407, sample=64), SETUP_LATE),
+        (search_packet(E1, 6, 0x408), 0),
+        (search_packet(3, 0, 0x409), BAD_VALUE),
+        (search_packet(E1, 31, 0x40A), BAD_VALUE),
+        (search_packet(E1, 23, 0x40B), SEARCH_BUSY),
+        (load_packet(0, 200, 0x40C), CODE_BUSY),
+    ]
+    for packet, code in cases:
+        parser.reports = []
+        parser.receive(packet)
+        assert parser.reports == ([(ERROR, code, packet[0] & 0xFFF)] if code else []), hex(packet[0])
+    assert parser.search == (E1, 6)
+    assert not parser.channels[4].active
+
+
+@pytest.mark.parametrize("system, e1_slot", [(3, 0), (E1, 24), (E1, 31)])
+def test_rejected_setup_keeps_channel(system, e1_slot):
+    parser = tracking_parser()
+    before = vars(parser.channels[3]).copy()
+    parser.receive(setup_packet(3, system, e1_slot, 0x501) + [header(READ_CHANNEL, 3, 0, 0x502)])
+    assert parser.reports == [(ERROR, BAD_VALUE, 0x501), (CHANNEL_STATUS, 3, 0x502)]
+    assert vars(parser.channels[3]) == before
+
+    # Slot 5 stays in use, while slot 6 and the Legendre words stay free
+    parser.reports = []
+    parser.receive(load_packet(0, 170, 0x503) + load_packet(0, 200, 0x504) + load_packet(3, 0, 0x505))
+    assert parser.reports == [(ERROR, CODE_BUSY, 0x503)]
+    assert (0, 200) in parser.memory and (3, 0) in parser.memory and (0, 170) not in parser.memory
+
+
+def test_rejection_consumes_whole_packet():
+    # Payload words shaped as headers must go with the rejected command
+    parser = CommandParser()
+    packet = setup_packet(20, 3, 0, 0x601)
+    packet[3:7] = [header(READ_COUNTERS, 0, 0, 0x6F0 + k) for k in range(4)]
+    parser.receive(packet + [header(READ_COUNTERS, 0, 0, 0x602)])
+    assert parser.reports == [(ERROR, BAD_VALUE, 0x601), (COUNTERS, 0, 0x602)]
+    assert not parser.channels[20].active
+
+
+def test_rejected_search_starts_nothing():
+    parser = CommandParser()
+    parser.receive(search_packet(E1, 31, 0x701) + search_packet(E1, 24, 0x702) + search_packet(3, 0, 0x703)
+                   + search_packet(E1, 23, 0x704))
+    assert parser.reports == [(ERROR, BAD_VALUE, tag) for tag in (0x701, 0x702, 0x703)]
+    assert parser.search == (E1, 23)
+    parser.reports = []
+    parser.receive(load_packet(2, 230, 0x705) + load_packet(3, 0, 0x706))
+    assert parser.reports == [(ERROR, CODE_BUSY, 0x705)]
diff --git a/rtl/command_parser.sv b/rtl/command_parser.sv
index 3d6e85a..bcc6f2d 100644
--- a/rtl/command_parser.sv
+++ b/rtl/command_parser.sv
@@ -111,6 +111,7 @@ module command_parser (
     localparam logic [7:0] ERROR_CODE_BUSY = 8'd4;
     localparam logic [7:0] ERROR_SETUP_LATE = 8'd5;
     localparam logic [7:0] ERROR_SEARCH_BUSY = 8'd6;
+    localparam logic [7:0] ERROR_BAD_VALUE = 8'd7;
 
     localparam logic [7:0] REG_FE_THRESHOLD = 8'h00;
     localparam logic [7:0] REG_ACQ_THRESHOLD = 8'h01;
@@ -165,6 +166,8 @@ module command_parser (
     logic          e1_busy;
     logic          weil_busy;
     logic          load_busy;
+    logic          system_bad;
+    logic          divider_bad;
 
     // HEADER CHECK
     // Type first, then index, then length.
@@ -230,6 +233,12 @@ module command_parser (
     assign weil_busy = trk_weil_used | (search_active & !search_stopping & (search_system_used != 2'd0));
     assign load_busy = (command_index[1:0] == 2'd3) ? weil_busy : e1_busy;
 
+    // VALUE CHECK
+    // System 3 and E1 slots 24 to 31 would address the Legendre codes of macro 3.
+    assign system_bad = (payload[0][31:30] == 2'd3) ||
+                        (payload[0][31:30] == 2'd0 && payload[0][26:22] > 5'd23);
+    assign divider_bad = (command_index == REG_TB_DIVIDER) && (payload[0] == 32'd1);
+
     // PARSER
     assign load_write_slot = slot_cycle >= 4'd12;
     assign load_space = (load_quarter != 2'd3) | !load_req;
@@ -314,24 +323,42 @@ module command_parser (
                 P_EXECUTE: begin
                     case (command_type)
                         CMD_WRITE_REG: begin
-                            case (command_index)
-                                REG_FE_THRESHOLD: fe_threshold <= payload[0][12:0];
-                                REG_ACQ_THRESHOLD: acq_threshold <= payload[0][15:0];
-                                REG_ACQ_POWER_SHIFT: acq_power_shift <= payload[0][3:0];
-                                REG_LOOP_GAINS_SHORT: loop_gains_short <= payload[0];
-                                REG_LOOP_GAINS_LONG: loop_gains_long <= payload[0];
-                                default: ;
-                            endcase
-                            if (command_index != REG_TB_DIVIDER || tb_config_ready) begin
-                                state <= P_HEADER;
+                            if (divider_bad) begin
+                                error_code <= ERROR_BAD_VALUE;
+                                skip_count <= 8'd0;
+                                state <= P_ERROR;
+                            end else begin
+                                case (command_index)
+                                    REG_FE_THRESHOLD: fe_threshold <= payload[0][12:0];
+                                    REG_ACQ_THRESHOLD: acq_threshold <= payload[0][15:0];
+                                    REG_ACQ_POWER_SHIFT: acq_power_shift <= payload[0][3:0];
+                                    REG_LOOP_GAINS_SHORT: loop_gains_short <= payload[0];
+                                    REG_LOOP_GAINS_LONG: loop_gains_long <= payload[0];
+                                    default: ;
+                                endcase
+                                if (command_index != REG_TB_DIVIDER || tb_config_ready) begin
+                                    state <= P_HEADER;
+                                end
+                            end
+                        end
+                        CMD_SETUP: begin
+                            if (system_bad) begin
+                                error_code <= ERROR_BAD_VALUE;
+                                skip_count <= 8'd0;
+                                state <= P_ERROR;
+                            end else begin
+                                state <= P_SETUP;
                             end
                         end
-                        CMD_SETUP: state <= P_SETUP;
                         CMD_STOP: state <= P_STOP;
                         CMD_SEARCH: begin
                             // An aborted search takes a few cycles to wind down and no longer
                             // counts as running, so a SEARCH waits for it instead of failing.
-                            if (search_ready) begin
+                            if (system_bad) begin
+                                error_code <= ERROR_BAD_VALUE;
+                                skip_count <= 8'd0;
+                                state <= P_ERROR;
+                            end else if (search_ready) begin
                                 search_start <= 1'b1;
                                 state <= P_HEADER;
                             end else if (!search_stopping) begin
@@ -486,7 +513,7 @@ module command_parser (
 
     // HANDSHAKE OUTPUTS
     assign tb_config_valid = (state == P_EXECUTE) & (command_type == CMD_WRITE_REG) &
-                             (command_index == REG_TB_DIVIDER);
+                             (command_index == REG_TB_DIVIDER) & !divider_bad;
     assign tb_config_divider = payload[0];
     assign counters_read = (state == P_EXECUTE) & (command_type == CMD_READ_COUNTERS);
     assign counters_tag = command_tag;
diff --git a/tb/gnss_baseband_runs.svh b/tb/gnss_baseband_runs.svh
index e384566..32b3f70 100644
--- a/tb/gnss_baseband_runs.svh
+++ b/tb/gnss_baseband_runs.svh
@@ -1005,6 +1005,177 @@ task automatic run_errors();
     expect_quiet("errors");
 endtask
 
+// BAD VALUES
+// Channels 3 and 10 track E1 slots 5 and 22 through measurement epochs while set-ups and searches
+// with system 3 or an E1 slot above 23, and a TB_DIVIDER of 1, are sent among their accepted
+// neighbours. The divider goes to 2 only at the end, because the monitor cannot follow the epochs
+// of a divider of 2 that are still on their way when a new divider is written.
+localparam logic [1:0]  BAD_SYSTEM = 2'd3;
+localparam logic [31:0] TRAFFIC_DIVIDER = 32'd2000;   // two blocks at the fast reference
+localparam logic [31:0] SHORTEST_DIVIDER = 32'd2;
+
+function automatic void drop_measurements();
+    int ch;
+    while (measurements.size() != 0) begin
+        ch = int'(header_index(measurements[0].word[0]));
+        if (ch < CHANNELS && !channel_active[ch]) begin
+            fail($sformatf("MEASUREMENT from inactive channel %0d", ch));
+        end
+        void'(measurements.pop_front());
+    end
+endfunction
+
+task automatic quiet_point(input logic [11:0] tag, input string where);
+    synchronise(tag);
+    drop_measurements();
+    expect_quiet(where);
+endtask
+
+task automatic run_bad_values();
+    logic [31:0] payload [$];
+    longint      start_sample;
+    int          epochs;
+    int          batch;
+
+    start(15.273, REF_FAST_PERIOD);
+    write_reg(REG_TB_DIVIDER, TRAFFIC_DIVIDER, 12'h001);
+    synchronise(12'hF01);
+    release_adc();
+    start_sample = next_block(256);
+    setup_channel(3, SYSTEM_E1, 5, 0, 24'sd40000, 14'd100, 32'h8000_0000, start_sample);
+    setup_channel(10, SYSTEM_E1, 22, 0, -24'sd90000, 14'd2000, 32'h4000_0000, start_sample + 128);
+    synchronise(12'hF02);
+    wait_sample(start_sample + 64 * 4);
+
+    // Index and length are checked ahead of the value
+    send_setup(48, BAD_SYSTEM, 0, 0, 24'sd0, 18'sd0, 14'd0, 32'd0, next_block(256), 12'h101);
+    expect_error(ERR_BAD_INDEX, 12'h101);
+    payload = '{setup_word1(BAD_SYSTEM, 3'd0, 5'd0, 12'd0), 32'd0, 32'd0, 32'd0, 32'(next_block(256))};
+    send_packet(CMD_SETUP, 8'd3, 12'h102, payload);
+    expect_error(ERR_BAD_LENGTH, 12'h102);
+    payload = '{setup_word1(SYSTEM_E1, 3'd0, 5'd24, 12'd0), 32'd0, 32'd0, 32'd0};
+    send_packet(CMD_SEARCH, 8'd1, 12'h103, payload);
+    expect_error(ERR_BAD_INDEX, 12'h103);
+
+    // Set-ups of tracking channel 3, each read back at once
+    send_setup(3, BAD_SYSTEM, 0, 0, 24'sd77777, 18'sd50, 14'd1234, 32'd0, next_block(256), 12'h111);
+    check_channel(3, 12'h112);
+    expect_error(ERR_BAD_VALUE, 12'h111);
+    send_setup(3, SYSTEM_E1, 24, 0, 24'sd77777, 18'sd50, 14'd1234, 32'd0, next_block(256), 12'h113);
+    check_channel(3, 12'h114);
+    expect_error(ERR_BAD_VALUE, 12'h113);
+    send_setup(3, SYSTEM_E1, 31, 0, 24'sd77777, 18'sd50, 14'd1234, 32'd0, next_block(256), 12'h115);
+    check_channel(3, 12'h116);
+    expect_error(ERR_BAD_VALUE, 12'h115);
+
+    // Late and far set-ups with a bad value report the value
+    send_setup(4, BAD_SYSTEM, 0, 0, 24'sd0, 18'sd0, 14'd0, 32'd0, next_block(0) - 6400, 12'h117);
+    expect_error(ERR_BAD_VALUE, 12'h117);
+    send_setup(4, SYSTEM_E1, 24, 0, 24'sd0, 18'sd0, 14'd0, 32'd0, next_block(0) + (1 << 21) + 8192, 12'h118);
+    expect_error(ERR_BAD_VALUE, 12'h118);
+
+    // Idle channel 20; payload words shaped as headers go with the rejected command
+    payload = '{setup_word1(BAD_SYSTEM, 3'd2, 5'd0, 12'd0), setup_word2(14'd3000, 14'd1),
+                header(CMD_READ_COUNTERS, 8'd0, 8'd0, 12'h1F0), header(CMD_READ_COUNTERS, 8'd0, 8'd0, 12'h1F1),
+                header(CMD_READ_COUNTERS, 8'd0, 8'd0, 12'h1F2), header(CMD_READ_COUNTERS, 8'd0, 8'd0, 12'h1F3)};
+    send_packet(CMD_SETUP, 8'd20, 12'h119, payload);
+    check_channel(20, 12'h11A);
+    expect_error(ERR_BAD_VALUE, 12'h119);
+    check_channel(4, 12'h11B);
+
+    // Slot 5 is still in use by channel 3; slot 6 and the Legendre words are free
+    load_code(0, 170, 1, 12'h121);
+    expect_error(ERR_CODE_BUSY, 12'h121);
+    load_code(0, 200, 1, 12'h122);
+    load_code(3, 0, 1, 12'h123);
+    quiet_point(12'hF03, "bad_values set-ups of a tracking channel");
+
+    // Rejected searches start nothing, so the one behind them is taken
+    send_search(SYSTEM_E1, 31, 32'd0, 0, 1, 12'h201);
+    send_search(SYSTEM_E1, 24, 32'd0, 0, 1, 12'h202);
+    send_search(BAD_SYSTEM, 0, 32'd0, 0, 1, 12'h203);
+    send_search(SYSTEM_E1, 23, 32'd0, 0, 1, 12'h204);
+    expect_error(ERR_BAD_VALUE, 12'h201);
+    expect_error(ERR_BAD_VALUE, 12'h202);
+    expect_error(ERR_BAD_VALUE, 12'h203);
+    load_code(2, 230, 1, 12'h205);
+    expect_error(ERR_CODE_BUSY, 12'h205);
+    load_code(3, 0, 1, 12'h206);
+
+    // The value comes ahead of search busy, and ahead of the wait for an aborted search
+    send_search(BAD_SYSTEM, 0, 32'd0, 0, 1, 12'h207);
+    expect_error(ERR_BAD_VALUE, 12'h207);
+    send_search(SYSTEM_E1, 1, 32'd0, 0, 1, 12'h208);
+    expect_error(ERR_SEARCH_BUSY, 12'h208);
+    send_bare(CMD_ABORT_SEARCH, 8'd0, 12'h209);
+    send_search(SYSTEM_E1, 24, 32'd0, 0, 1, 12'h20A);
+    send_search(SYSTEM_B1C, 31, 32'd0, 0, 1, 12'h20B);
+    expect_error(ERR_BAD_VALUE, 12'h20A);
+    load_code(3, 0, 1, 12'h20C);
+    expect_error(ERR_CODE_BUSY, 12'h20C);
+    load_code(2, 230, 1, 12'h20D);
+    send_bare(CMD_ABORT_SEARCH, 8'd0, 12'h20E);
+    quiet_point(12'hF04, "bad_values searches");
+
+    // Idle channels 21 and 22 take their accepted set-ups right behind the rejected ones
+    start_sample = next_block(256);
+    send_setup(21, SYSTEM_E1, 31, 0, 24'sd77777, 18'sd50, 14'd1234, 32'd0, start_sample, 12'h301);
+    send_setup(21, SYSTEM_E1, 24, 0, 24'sd77777, 18'sd50, 14'd1234, 32'd0, start_sample, 12'h302);
+    setup_channel(21, SYSTEM_E1, 23, 0, 24'sd123456, 14'd3000, 32'h2000_0000, start_sample);
+    send_setup(22, BAD_SYSTEM, 0, 0, 24'sd77777, 18'sd50, 14'd1234, 32'd0, start_sample + 128, 12'h303);
+    setup_channel(22, SYSTEM_B1C, 0, 0, -24'sd55555, 14'd9000, 32'h6000_0000, start_sample + 128);
+    expect_error(ERR_BAD_VALUE, 12'h301);
+    expect_error(ERR_BAD_VALUE, 12'h302);
+    expect_error(ERR_BAD_VALUE, 12'h303);
+    load_code(2, 230, 1, 12'h304);
+    expect_error(ERR_CODE_BUSY, 12'h304);
+    load_code(3, 100, 1, 12'h305);
+    expect_error(ERR_CODE_BUSY, 12'h305);
+    load_code(0, 170, 1, 12'h306);
+    expect_error(ERR_CODE_BUSY, 12'h306);
+    load_code(0, 200, 1, 12'h307);
+    wait_sample(start_sample + 64 * 6);
+    check_channel(3, 12'h310);
+    check_channel(10, 12'h311);
+    check_channel(20, 12'h312);
+    check_channel(21, 12'h313);
+    check_channel(22, 12'h314);
+    quiet_point(12'hF05, "bad_values accepted set-ups");
+
+    if (monitor.epoch_count < 8) begin
+        fail($sformatf("only %0d epochs while the set-ups and searches were sent", monitor.epoch_count));
+    end
+
+    // A divider of 1 leaves the epochs at their interval, and 1 is a plain value elsewhere
+    wait_epoch();
+    payload = '{32'd1};
+    send_packet(CMD_WRITE_REG, REG_TB_DIVIDER, 12'h401, payload);
+    write_reg(REG_ACQ_THRESHOLD, 32'd1, 12'h402);
+    expect_error(ERR_BAD_VALUE, 12'h401);
+    epochs = monitor.epoch_count;
+    repeat (3 * TRAFFIC_DIVIDER) @(posedge ref_clk);
+    if (monitor.epoch_count - epochs != 3) begin
+        fail($sformatf("%0d epochs in three intervals after a rejected divider", monitor.epoch_count - epochs));
+    end
+
+    // A divider of 2 brings a measurement batch in every block
+    write_reg(REG_TB_DIVIDER, SHORTEST_DIVIDER, 12'h403);
+    drop_measurements();
+    epochs = monitor.epoch_count;
+    repeat (1000) @(posedge ref_clk);
+    if (monitor.epoch_count - epochs < 400) begin
+        fail($sformatf("%0d epochs in 1000 ref cycles at a divider of 2", monitor.epoch_count - epochs));
+    end
+    wait_sample(pin_sample + 64 * 6);
+    batch = measurements.size();
+    if (batch < 4 * 4) begin
+        fail($sformatf("%0d MEASUREMENT reports in six blocks at a divider of 2", batch));
+    end
+    check_channel(3, 12'h404);
+    check_channel(21, 12'h405);
+    quiet_point(12'hF06, "bad_values");
+endtask
+
 // PULL-IN ON SHORT DUMPS
 // Channel 0 starts off in frequency on 64-chip dumps. Channel 1 is set up at input shift 0 once
 // the samples turn full scale, so its correlators saturate in every dump. Each channel is read
diff --git a/tb/gnss_baseband_tb.sv b/tb/gnss_baseband_tb.sv
index daae4e7..899bfd7 100644
--- a/tb/gnss_baseband_tb.sv
+++ b/tb/gnss_baseband_tb.sv
@@ -408,6 +408,7 @@ module gnss_baseband_tb;
     function automatic void check_measurement(packet_t packet);
         int     ch;
         longint block_sample;
+        bit     off_course = 0;
         ch = int'(header_index(packet.word[0]));
         block_sample = longint'(packet.word[3]);
         if (ch >= CHANNELS) begin
@@ -428,10 +429,17 @@ module gnss_baseband_tb;
         if (packet.word[1] !== expected_code(ch, block_sample)) begin
             fail($sformatf("MEASUREMENT channel %0d sample %0d code %h, expected %h", ch, block_sample,
                            packet.word[1], expected_code(ch, block_sample)));
+            off_course = 1;
         end
         if (packet.word[2] !== expected_carrier(ch, block_sample)) begin
             fail($sformatf("MEASUREMENT channel %0d sample %0d carrier %h, expected %h", ch,
                            block_sample, packet.word[2], expected_carrier(ch, block_sample)));
+            off_course = 1;
+        end
+
+        // A channel off its course is reported once, so that its later epochs leave room in the log
+        if (off_course) begin
+            channel_known[ch] = 0;
         end
     endfunction
 
@@ -973,6 +981,7 @@ module gnss_baseband_tb;
             "reset_ref":        run_reset_ref();
             "channel_reassign": run_channel_reassign();
             "errors":           run_errors();
+            "bad_values":       run_bad_values();
             "track_pull_in":    run_track_pull_in();
             "power":            run_power();
             "power_search":     run_power_search();
diff --git a/tb/gnss_baseband_tb_pkg.sv b/tb/gnss_baseband_tb_pkg.sv
index 774bae6..0b1bb33 100644
--- a/tb/gnss_baseband_tb_pkg.sv
+++ b/tb/gnss_baseband_tb_pkg.sv
@@ -39,6 +39,7 @@ package gnss_baseband_tb_pkg;
     localparam logic [7:0] ERR_CODE_BUSY   = 8'd4;
     localparam logic [7:0] ERR_SETUP_LATE  = 8'd5;
     localparam logic [7:0] ERR_SEARCH_BUSY = 8'd6;
+    localparam logic [7:0] ERR_BAD_VALUE   = 8'd7;
 
     // STATUS CODES
     localparam logic [7:0] STATUS_ABORT        = 8'd1;
