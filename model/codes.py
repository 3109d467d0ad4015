import numpy as np

E1, L1C, B1C = 0, 1, 2

E1_LENGTH = 4092
WEIL_LENGTH = 10230
L1C_PRIME = 10223
B1C_PRIME = 10243

# Inserted after chip p-1 of the L1C Weil code (IS-GPS-800, section 3.2.2.1.1)
L1C_INSERT = (0, 1, 1, 0, 1, 0, 0)

WORD_BITS = 128
E1_WORDS = 32
LEGENDRE_WORDS = 160


def code_length(system):
    return E1_LENGTH if system == E1 else WEIL_LENGTH


# LEGENDRE AND WEIL SEQUENCES

def legendre(prime):
    sequence = np.zeros(prime, dtype=np.uint8)
    residues = (np.arange(1, prime, dtype=np.int64) ** 2) % prime
    sequence[residues] = 1
    sequence[0] = 0
    return sequence


def weil(prime, index):
    sequence = legendre(prime)
    return sequence ^ np.roll(sequence, -index)


def l1c_code(index, point):
    word = weil(L1C_PRIME, index)
    head = word[:point - 1]
    tail = word[point - 1:]
    return np.concatenate([head, np.array(L1C_INSERT, dtype=np.uint8), tail])


def b1c_code(index, point):
    word = weil(B1C_PRIME, index)
    positions = (np.arange(WEIL_LENGTH) + point - 1) % B1C_PRIME
    return word[positions]


# TEST MEMORY CODES
#
# The Galileo E1 memory codes are an outside data set and are never stored
# here. Tests use pseudo-random 4092-chip codes instead, one per slot.

TEST_CODE_SEED = 0x51A7


def test_memory_code(slot):
    generator = np.random.default_rng([TEST_CODE_SEED, slot])
    return generator.integers(0, 2, E1_LENGTH, dtype=np.uint8)


# CODE DESCRIPTORS

class CodeDescriptor:
    def __init__(self, system, e1_slot=0, weil_index=0, point=1):
        self.system = system
        self.e1_slot = e1_slot
        self.weil_index = weil_index
        self.point = point

    def length(self):
        return code_length(self.system)

    def bits(self, e1_codes=None):
        if self.system == E1:
            if e1_codes is not None and self.e1_slot in e1_codes:
                return e1_codes[self.e1_slot]
            return test_memory_code(self.e1_slot)
        if self.system == L1C:
            return l1c_code(self.weil_index, self.point)
        return b1c_code(self.weil_index, self.point)

    def chips(self, e1_codes=None):
        return 1 - 2 * self.bits(e1_codes).astype(np.int64)

    def setup_word1(self, shift=0, dump_chips=0):
        return (self.system & 3) << 30 | (shift & 7) << 27 | (self.e1_slot & 31) << 22 \
            | (dump_chips & 0xFFF)

    def setup_word2(self):
        return (self.weil_index & 0x3FFF) << 16 | (self.point & 0x3FFF)


# CODE MEMORY IMAGES

def pack_words(bits, words):
    padded = np.zeros(words * WORD_BITS, dtype=np.uint8)
    padded[:len(bits)] = bits
    values = []
    for word in padded.reshape(words, WORD_BITS):
        value = 0
        for position in np.flatnonzero(word):
            value |= 1 << int(position)
        values.append(value)
    return values


def e1_slot_image(bits):
    return pack_words(bits, E1_WORDS)


def e1_slot_location(slot):
    return slot // 8, 32 * (slot % 8)


def legendre_image():
    bits = np.concatenate([legendre(L1C_PRIME), legendre(B1C_PRIME)])
    return pack_words(bits, LEGENDRE_WORDS)


def unpack_words(values, count):
    bits = np.zeros(len(values) * WORD_BITS, dtype=np.uint8)
    for index, value in enumerate(values):
        for position in range(WORD_BITS):
            bits[index * WORD_BITS + position] = (value >> position) & 1
    return bits[:count]


def weil_from_image(image, system, index, point):
    bits = unpack_words(image, L1C_PRIME + B1C_PRIME)
    if system == L1C:
        sequence = bits[:L1C_PRIME]
        prime = L1C_PRIME
    else:
        sequence = bits[L1C_PRIME:]
        prime = B1C_PRIME
    word = sequence ^ np.roll(sequence, -index)
    if system == L1C:
        return np.concatenate([word[:point - 1], np.array(L1C_INSERT, dtype=np.uint8),
                               word[point - 1:]])
    return word[(np.arange(WEIL_LENGTH) + point - 1) % prime]
