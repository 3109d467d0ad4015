import math

import numpy as np

from frontend import CHIPS_PER_PERIOD, PHASES, SAMPLES_PER_PERIOD

SEGMENTS = 16
SEGMENT_CHIPS = 128
BINS = 32
PASSES = 4
BIN_HZ = 250
POWER_LIMIT = 65535
TWIDDLE_ONE = 4096


def floor_round(value):
    return math.floor(value + 0.5)


TWIDDLE_COS = np.array([floor_round(TWIDDLE_ONE * math.cos(2 * math.pi * m / BINS)) for m in range(BINS)],
                       dtype=np.int64)
TWIDDLE_SIN = np.array([floor_round(-TWIDDLE_ONE * math.sin(2 * math.pi * m / BINS)) for m in range(BINS)],
                       dtype=np.int64)


def bit_reverse(value, bits=5):
    result = 0
    for _ in range(bits):
        result = result << 1 | (value & 1)
        value >>= 1
    return result


BIT_REVERSED = np.array([bit_reverse(m) for m in range(BINS)])


def bin_offset_hz(bin_index):
    return bin_index * BIN_HZ if bin_index < BINS // 2 else (bin_index - BINS) * BIN_HZ


# PARTIAL CORRELATIONS

def lane_code_chips(chips, code_phases, period_index):
    length = len(chips)
    positions = (np.asarray(code_phases)[:, None] + CHIPS_PER_PERIOD * period_index
                 + np.arange(CHIPS_PER_PERIOD)[None, :]) % length
    return chips[positions]


def partial_correlations(chips, code_phases, period_index, ring_i, ring_q):
    local = lane_code_chips(chips, code_phases, period_index).astype(np.float64)
    local = local.reshape(len(code_phases), SEGMENTS, SEGMENT_CHIPS)
    ring_i = ring_i.reshape(SEGMENTS, SEGMENT_CHIPS, PHASES).astype(np.float64)
    ring_q = ring_q.reshape(SEGMENTS, SEGMENT_CHIPS, PHASES).astype(np.float64)
    sum_i = np.einsum("nsc,sck->nks", local, ring_i)
    sum_q = np.einsum("nsc,sck->nks", local, ring_q)
    return np.rint(sum_i).astype(np.int64), np.rint(sum_q).astype(np.int64)


# DOPPLER TRANSFORM

def dif_transform(x_re, x_im):
    shape = x_re.shape[:-1]
    re = np.zeros(shape + (BINS,), dtype=np.int64)
    im = np.zeros(shape + (BINS,), dtype=np.int64)
    re[..., :SEGMENTS] = x_re
    im[..., :SEGMENTS] = x_im

    for stage in range(5):
        span = SEGMENTS >> stage
        for group in range(0, BINS, 2 * span):
            k = np.arange(span)
            top = group + k
            bottom = top + span
            a_re, a_im = re[..., top], im[..., top]
            b_re, b_im = re[..., bottom], im[..., bottom]
            d_re = a_re - b_re
            d_im = a_im - b_im
            twiddle = k * (1 << stage)
            c = TWIDDLE_COS[twiddle]
            s = TWIDDLE_SIN[twiddle]
            re[..., top] = a_re + b_re
            im[..., top] = a_im + b_im
            re[..., bottom] = (d_re * c - d_im * s + 2048) >> 12
            im[..., bottom] = (d_re * s + d_im * c + 2048) >> 12

    return re[..., BIT_REVERSED], im[..., BIT_REVERSED]


def bin_power(re, im, shift):
    return np.minimum(POWER_LIMIT, (re * re + im * im) >> shift)


# SEARCH

class SearchResult:
    def __init__(self, **fields):
        self.__dict__.update(fields)

    def payload(self, snapshot_sample):
        return [snapshot_sample & 0xFFFFFFFF,
                (self.code_phase & 0xFFFF) << 16 | (self.bin & 31),
                self.power & 0xFFFF,
                self.noise & 0xFFFF,
                self.cells_over & 0xFFFFFFFF]


def lane_set_power(chips, code_phases, periods, power_shift):
    total = None
    for q, (ring_i, ring_q) in enumerate(periods):
        x_i, x_q = partial_correlations(chips, code_phases, q, ring_i, ring_q)
        re, im = dif_transform(x_i, x_q)
        power = bin_power(re, im, power_shift)
        total = power if total is None else np.minimum(POWER_LIMIT, total + power)
    return total


def search(chips, periods, c0, lane_sets, lanes=8, power_shift=0, threshold=0):
    # periods holds four (ring_i, ring_q) pairs of shape (2048, 4)
    length = len(chips)
    powers = []
    for j in range(lane_sets):
        code_phases = c0 + lanes * j + np.arange(lanes)
        powers.append(lane_set_power(chips, code_phases, periods, power_shift))
    powers = np.stack(powers)

    # First strongest cell in the order lane set, lane, phase, bin
    flat = powers.reshape(-1)
    best = int(np.argmax(flat))
    j, lane, phase, bin_index = np.unravel_index(best, powers.shape)
    code_phase = (4 * (c0 + lanes * int(j) + int(lane)) - int(phase)) % (4 * length)

    final = powers[-1]
    noise = int(final.sum()) // final.size
    cells_over = int((powers > threshold).sum())
    result = SearchResult(code_phase=code_phase, bin=int(bin_index), power=int(flat[best]),
                          noise=noise, cells_over=cells_over, lane_set=int(j), lane=int(lane),
                          phase=int(phase))
    return result, powers


def snapshot_first_sample(period):
    return period * SAMPLES_PER_PERIOD


def code_position_at_snapshot(code_phase_quarters, length):
    # Phase k of a lane sees code chip c at its window start, 16k samples
    # into the chip, so the cell matches a code k/4 chip earlier.
    return (code_phase_quarters / 4.0) % length
