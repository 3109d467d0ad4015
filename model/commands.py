from codes import E1, E1_WORDS, LEGENDRE_WORDS, e1_slot_location

# PACKET TYPES
WRITE_REG = 0x1
LOAD_CODE = 0x2
SETUP = 0x3
STOP = 0x4
SEARCH = 0x5
ABORT_SEARCH = 0x6
READ_CHANNEL = 0x7
READ_COUNTERS = 0x8

CHANNEL_STATUS = 0xA
ERROR = 0xB
COUNTERS = 0xD

# ERROR CODES
BAD_TYPE = 1
BAD_INDEX = 2
BAD_LENGTH = 3
CODE_BUSY = 4
SETUP_LATE = 5
SEARCH_BUSY = 6
BAD_VALUE = 7

# REGISTERS
FE_THRESHOLD = 0x00
ACQ_THRESHOLD = 0x01
ACQ_POWER_SHIFT = 0x02
TB_DIVIDER = 0x03
LOOP_GAINS_SHORT = 0x04
LOOP_GAINS_LONG = 0x05

REGISTER_BITS = {FE_THRESHOLD: 13, ACQ_THRESHOLD: 16, ACQ_POWER_SHIFT: 4, TB_DIVIDER: 32,
                 LOOP_GAINS_SHORT: 32, LOOP_GAINS_LONG: 32}

PAYLOAD_WORDS = {WRITE_REG: 1, SETUP: 6, STOP: 0, SEARCH: 4, ABORT_SEARCH: 0, READ_CHANNEL: 0,
                 READ_COUNTERS: 0}

CHANNELS = 48
E1_SLOTS = 24
BAD_SYSTEM = 3
WEIL_MACRO = 3
MACRO_WORDS = (256, 256, 256, LEGENDRE_WORDS)
MAX_LOAD_WORDS = 32
SETUP_REACH = 1 << 21


# PACKET FIELDS

def header(kind, index, length, tag):
    return (kind & 15) << 28 | (index & 255) << 20 | (length & 255) << 12 | (tag & 0xFFF)


def split_header(word):
    return word >> 28, (word >> 20) & 255, (word >> 12) & 255, word & 0xFFF


def word1_fields(word):
    return word >> 30, (word >> 22) & 31


def code_words(system, e1_slot):
    if system == E1:
        macro, first = e1_slot_location(e1_slot)
        return macro, range(first, first + E1_WORDS)
    return WEIL_MACRO, range(LEGENDRE_WORDS)


# CHECKS

def index_valid(kind, index):
    if kind == WRITE_REG:
        return index in REGISTER_BITS
    if kind == LOAD_CODE:
        return index < len(MACRO_WORDS)
    if kind in (SETUP, STOP, READ_CHANNEL):
        return index < CHANNELS
    return index == 0


def length_valid(kind, index, payload):
    if kind != LOAD_CODE:
        return len(payload) == PAYLOAD_WORDS[kind]
    count, rest = divmod(len(payload) - 1, 4)
    if rest or not 1 <= count <= MAX_LOAD_WORDS:
        return False
    return (payload[0] & 255) + count <= MACRO_WORDS[index]


# E1 slots 24 to 31 would lie in macro 3, over the Legendre sequences
def bad_value(kind, index, payload):
    if kind in (SETUP, SEARCH):
        system, e1_slot = word1_fields(payload[0])
        return system == BAD_SYSTEM or (system == E1 and e1_slot >= E1_SLOTS)
    return kind == WRITE_REG and index == TB_DIVIDER and payload[0] == 1


# COMMAND PARSER

class ChannelState:
    def __init__(self):
        self.active = False
        self.generation = 0
        self.system = E1
        self.e1_slot = 0


class CommandParser:
    def __init__(self):
        self.registers = {address: 0 for address in REGISTER_BITS}
        self.channels = [ChannelState() for _ in range(CHANNELS)]
        self.search = None
        self.memory = {}
        self.next_sample = 0
        self.reports = []
        self.packet = []

    # Packets are cut by their length field alone, whatever the outcome
    def receive(self, words):
        for word in words:
            self.packet.append(word)
            kind, index, length, tag = split_header(self.packet[0])
            if len(self.packet) == length + 1:
                payload = self.packet[1:]
                self.packet = []
                self.execute(kind, index, tag, payload)

    def words_in_use(self):
        users = [(state.system, state.e1_slot) for state in self.channels if state.active]
        if self.search is not None:
            users.append(self.search)
        used = set()
        for system, e1_slot in users:
            macro, words = code_words(system, e1_slot)
            used.update((macro, word) for word in words)
        return used

    def late(self, sample):
        ahead = ((sample & ~63) - self.next_sample) % (1 << 32)
        return ahead >= 1 << 31 or ahead > SETUP_REACH

    def check(self, kind, index, payload):
        if kind not in PAYLOAD_WORDS and kind != LOAD_CODE:
            return BAD_TYPE
        if not index_valid(kind, index):
            return BAD_INDEX
        if not length_valid(kind, index, payload):
            return BAD_LENGTH
        if bad_value(kind, index, payload):
            return BAD_VALUE
        if kind == LOAD_CODE:
            first = payload[0] & 255
            count = (len(payload) - 1) // 4
            used = self.words_in_use()
            if any((index, word) in used for word in range(first, first + count)):
                return CODE_BUSY
        if kind == SETUP and self.late(payload[5]):
            return SETUP_LATE
        if kind == SEARCH and self.search is not None:
            return SEARCH_BUSY
        return 0

    def execute(self, kind, index, tag, payload):
        code = self.check(kind, index, payload)
        if code:
            self.reports.append((ERROR, code, tag))
            return code

        if kind == WRITE_REG:
            self.registers[index] = payload[0] & ((1 << REGISTER_BITS[index]) - 1)
        elif kind == LOAD_CODE:
            first = payload[0] & 255
            for word in range((len(payload) - 1) // 4):
                parts = payload[1 + 4 * word:5 + 4 * word]
                self.memory[(index, first + word)] = sum(part << 32 * k for k, part in enumerate(parts))
        elif kind == SETUP:
            state = self.channels[index]
            state.active = True
            state.generation = (state.generation + 1) & 15
            state.system, state.e1_slot = word1_fields(payload[0])
        elif kind == STOP:
            self.channels[index].active = False
        elif kind == SEARCH:
            self.search = word1_fields(payload[0])
        elif kind == ABORT_SEARCH:
            self.search = None
        elif kind == READ_CHANNEL:
            self.reports.append((CHANNEL_STATUS, index, tag))
        else:
            self.reports.append((COUNTERS, 0, tag))
        return 0
