import numpy as np

COS_TABLE = np.array([7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7], dtype=np.int64)
SIN_TABLE = np.array([1, 4, 6, 7, 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1], dtype=np.int64)

SAMPLES_PER_CHIP = 64
CHIPS_PER_PERIOD = 2048
SAMPLES_PER_PERIOD = SAMPLES_PER_CHIP * CHIPS_PER_PERIOD
WORDS_PER_PERIOD = 256
CHIPS_PER_WORD = 8
PHASES = 4

# Phase 3 of the last chip of a period ends 47 samples into the next period
PERIOD_TAIL = 48


# SAMPLES

def split_samples(data):
    data = np.asarray(data, dtype=np.int64)
    i = (data >> 4) & 15
    q = data & 15
    return np.where(i > 7, i - 16, i), np.where(q > 7, q - 16, q)


def join_samples(i, q):
    return ((np.asarray(i, dtype=np.int64) & 15) << 4 | (np.asarray(q, dtype=np.int64) & 15)).astype(np.uint8)


def mix(i, q, index):
    cos = COS_TABLE[index]
    sin = SIN_TABLE[index]
    return i * cos + q * sin, q * cos - i * sin


def nco_index(first_sample, count, rate, phase_at_zero=0):
    numbers = np.arange(first_sample, first_sample + count, dtype=np.int64)
    phase = (phase_at_zero + numbers * (rate & 0xFFFFFFFF)) & 0xFFFFFFFF
    return phase >> 28


# QUARTER-CHIP WINDOWS

def chip_accumulators(data, rate=0, first_sample=0):
    i, q = split_samples(data)
    index = nco_index(first_sample, len(i), rate)
    mixed_i, mixed_q = mix(i, q, index)

    chips = (len(i) - PERIOD_TAIL) // SAMPLES_PER_CHIP
    prefix_i = np.concatenate([[0], np.cumsum(mixed_i)])
    prefix_q = np.concatenate([[0], np.cumsum(mixed_q)])
    starts = (np.arange(chips)[:, None] * SAMPLES_PER_CHIP
              + np.arange(PHASES)[None, :] * (SAMPLES_PER_CHIP // PHASES))
    half = SAMPLES_PER_CHIP // 2

    # Subcarrier +1 over the first half of the window, -1 over the second
    acc_i = 2 * prefix_i[starts + half] - prefix_i[starts] - prefix_i[starts + 2 * half]
    acc_q = 2 * prefix_q[starts + half] - prefix_q[starts] - prefix_q[starts + 2 * half]
    return acc_i, acc_q


def quantise(acc, threshold):
    sign = (acc < 0).astype(np.int64)
    magnitude = (np.abs(acc) > threshold).astype(np.int64)
    return sign, magnitude


def ring_values(acc_i, acc_q, threshold):
    sign_i, magnitude_i = quantise(acc_i, threshold)
    sign_q, magnitude_q = quantise(acc_q, threshold)
    value_i = (1 - 2 * sign_i) * (1 + 2 * magnitude_i)
    value_q = (1 - 2 * sign_q) * (1 + 2 * magnitude_q)
    nibble = sign_i << 3 | magnitude_i << 2 | sign_q << 1 | magnitude_q
    return value_i, value_q, nibble


# RING WORDS

def ring_words(nibble):
    words = []
    for first in range(0, nibble.shape[0] - CHIPS_PER_WORD + 1, CHIPS_PER_WORD):
        value = 0
        for j in range(CHIPS_PER_WORD):
            for k in range(PHASES):
                value |= int(nibble[first + j, k]) << (16 * j + 4 * k)
        words.append(value)
    return words


def nibble_value(nibble):
    sign_i = (nibble >> 3) & 1
    magnitude_i = (nibble >> 2) & 1
    sign_q = (nibble >> 1) & 1
    magnitude_q = nibble & 1
    return ((1 - 2 * sign_i) * (1 + 2 * magnitude_i),
            (1 - 2 * sign_q) * (1 + 2 * magnitude_q))


class FrontEnd:
    def __init__(self, data, rate=0, threshold=0):
        self.rate = rate
        self.threshold = threshold
        acc_i, acc_q = chip_accumulators(data, rate)
        self.acc_i = acc_i
        self.acc_q = acc_q
        self.value_i, self.value_q, self.nibble = ring_values(acc_i, acc_q, threshold)

    def complete_periods(self):
        return self.nibble.shape[0] // CHIPS_PER_PERIOD

    def period(self, index):
        chips = slice(index * CHIPS_PER_PERIOD, (index + 1) * CHIPS_PER_PERIOD)
        return self.value_i[chips], self.value_q[chips]

    def period_words(self, index):
        chips = slice(index * CHIPS_PER_PERIOD, (index + 1) * CHIPS_PER_PERIOD)
        return ring_words(self.nibble[chips])
