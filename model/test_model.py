import math

import numpy as np
import pytest

from acquisition import BINS, dif_transform, search
from codes import (B1C, B1C_PRIME, E1, L1C, L1C_INSERT, L1C_PRIME, WEIL_LENGTH, CodeDescriptor,
                   legendre, legendre_image, weil, weil_from_image)
from commands import (ACQ_POWER_SHIFT, ACQ_THRESHOLD, BAD_INDEX, BAD_LENGTH, BAD_TYPE, BAD_VALUE,
                      CHANNEL_STATUS, CODE_BUSY, COUNTERS, ERROR, LOAD_CODE, READ_CHANNEL,
                      READ_COUNTERS, SEARCH, SEARCH_BUSY, SETUP, SETUP_LATE, TB_DIVIDER, WRITE_REG,
                      CommandParser, header)
from frontend import SAMPLES_PER_PERIOD, FrontEnd, chip_accumulators
from loop_filter import GAINS_LONG, GAINS_SHORT, code_discriminator, cordic_angle, pack_gains
from synth import STRONGEST_CN0, Satellite, sample_stream, true_position, true_rates
import tracking
from tracking import ACCUMULATOR_HIGH, ACCUMULATOR_LOW, Tracking, shift_down

RATE_HZ = 65.472e6 / 2 ** 32

# Acquisition set-up used by the quarter-chip cases
FE_THRESHOLD = 140
POWER_SHIFT = 7


# CODES

@pytest.mark.parametrize("prime", [L1C_PRIME, B1C_PRIME])
def test_legendre_balance(prime):
    sequence = legendre(prime)
    assert sequence[0] == 0
    assert int(sequence.sum()) == (prime - 1) // 2


@pytest.mark.parametrize("prime", [L1C_PRIME, B1C_PRIME])
def test_weil_two_level(prime):
    # Both primes are 3 mod 4, so every Weil code has one more -1 than +1
    for index in (1, 17, 2000, prime // 2):
        chips = 1 - 2 * weil(prime, index).astype(int)
        assert int(chips.sum()) == -1


def test_weil_codes_from_image():
    image = legendre_image()
    assert len(image) == 160
    l1c = CodeDescriptor(L1C, weil_index=5111, point=412)
    b1c = CodeDescriptor(B1C, weil_index=2678, point=699)
    assert np.array_equal(weil_from_image(image, L1C, 5111, 412), l1c.bits())
    assert np.array_equal(weil_from_image(image, B1C, 2678, 699), b1c.bits())
    bits = l1c.bits()
    assert len(bits) == WEIL_LENGTH and len(b1c.bits()) == WEIL_LENGTH
    assert tuple(bits[411:418]) == L1C_INSERT
    assert np.array_equal(bits[418:], weil(L1C_PRIME, 5111)[411:])
    assert np.array_equal(b1c.bits()[:5], weil(B1C_PRIME, 2678)[698:703])


# DOPPLER TRANSFORM

def test_dif_against_fft():
    generator = np.random.default_rng(3)
    x_re = generator.integers(-384, 385, (200, 16))
    x_im = generator.integers(-384, 385, (200, 16))
    re, im = dif_transform(x_re, x_im)
    reference = np.fft.fft(np.pad(x_re + 1j * x_im, ((0, 0), (0, BINS - 16))), axis=1)
    error = np.abs(re + 1j * im - reference)

    # Five stages of half-LSB rounding and 12-bit twiddles
    assert error.max() < 3 + 2e-3 * np.abs(reference).max()
    assert np.abs(re).max() < 2 ** 15 and np.abs(im).max() < 2 ** 15


# QUARTER-CHIP ACQUISITION

def quarter_chip_search(delay, doppler=500.0, cn0=47.0, seed=11):
    code = CodeDescriptor(E1, 0).chips()
    satellite = Satellite(code, delay, doppler, cn0)
    data = sample_stream([satellite], 4 * SAMPLES_PER_PERIOD + 64, seed)
    front = FrontEnd(data, 0, FE_THRESHOLD)
    periods = [front.period(q) for q in range(4)]
    position = (-delay) % len(code)
    lane_phase = int(math.floor(position + 0.5)) % len(code)
    result, powers = search(code, periods, lane_phase - 8, 3, 8, POWER_SHIFT, 0)
    return result, powers, lane_phase


def test_quarter_chip_delays():
    peaks = []
    for k in range(4):
        delay = 1500 + k / 4
        result, powers, lane_phase = quarter_chip_search(delay)
        expected = (4 * (int(round((-delay) % 4092 + k / 4)) % 4092) - k) % (4 * 4092)
        assert result.code_phase == expected, (k, result.code_phase, expected)
        assert result.phase == k
        assert result.bin == 2
        peaks.append(result.power / result.noise)
    spread_db = 10 * math.log10(max(peaks) / min(peaks))
    print("quarter-chip peak to noise", [round(p, 1) for p in peaks], "spread %.2f dB" % spread_db)
    assert spread_db < 1.0

    # Straddle loss half way between two phases
    result, _, _ = quarter_chip_search(1500.125)
    loss_db = 10 * math.log10(np.mean(peaks) / (result.power / result.noise))
    print("eighth-chip straddle loss %.2f dB" % loss_db)
    assert 2.5 < loss_db < 6.0


def test_phases_not_negatives():
    code = CodeDescriptor(E1, 1).chips()
    satellite = Satellite(code, 321.3, -750.0, 50.0)
    data = sample_stream([satellite], SAMPLES_PER_PERIOD + 64, 5)
    acc_i, acc_q = chip_accumulators(data)
    for low in (0, 1):
        negated = np.mean((acc_i[:, low + 2] == -acc_i[:, low]) & (acc_q[:, low + 2] == -acc_q[:, low]))
        assert negated < 0.01


# TRACKING ACCUMULATORS

def strongest_epoch(shift, scale=1.0, rounding="nearest"):
    descriptor = CodeDescriptor(L1C, weil_index=1234, point=100)
    satellite = Satellite(descriptor.chips(), 30.0, 1000.0, STRONGEST_CN0)
    start = 64
    count = start + 10230 * 64 + 4096
    data = sample_stream([satellite], count, 9, scale=scale)
    carrier_rate, code_offset = true_rates(satellite.doppler)
    chip, fraction = true_position(satellite, start)
    tracking = Tracking(rounding=rounding)
    tracking.setup(0, descriptor, carrier_rate, code_offset, chip, fraction, start, 0, shift)
    return tracking.run(data)


def full_epoch(dumps):
    full = [dump for dump in dumps if dump.sample - dumps[0].sample > 600000]
    assert full, "no full 10 ms epoch"
    return full[0]


@pytest.mark.parametrize("rounding", ["floor", "nearest"])
def test_accumulator_width_at_strongest_signal(rounding):
    dump = full_epoch(strongest_epoch(4, rounding=rounding))
    peak = max(abs(value) for value in dump.correlators)
    print("10 ms epoch at %.0f dB-Hz, shift 4, %s: largest correlator %d of %d, prompt %s"
          % (STRONGEST_CN0, rounding, peak, ACCUMULATOR_HIGH, dump.correlators[4:6]))
    assert not dump.saturated
    assert peak < ACCUMULATOR_HIGH


def test_floor_shift_bias():
    # Floor of each cycle's sum adds close to -1/2 LSB a cycle, 163680 cycles
    # in 10 ms, which swamps the prompt at the shift that the strongest
    # signal needs.
    floor = full_epoch(strongest_epoch(4, rounding="floor"))
    nearest = full_epoch(strongest_epoch(4, rounding="nearest"))
    assert abs(nearest.correlators[4]) > 50000 and abs(nearest.correlators[5]) < 10000
    assert abs(floor.correlators[5]) > 50000


def test_saturation_at_full_scale():
    dump = full_epoch(strongest_epoch(0, scale=400.0))
    assert dump.saturated
    assert all(ACCUMULATOR_LOW <= value <= ACCUMULATOR_HIGH for value in dump.correlators)
    prompt = max(abs(dump.correlators[4]), abs(dump.correlators[5]))
    assert prompt in (ACCUMULATOR_HIGH, -ACCUMULATOR_LOW)


def test_shift_rounds_half_away_from_zero():
    sums = np.arange(-600, 601)
    for shift in range(8):
        half = (1 << shift) >> 1
        expected = [(value + half) >> shift if value >= 0 else -((half - value) >> shift) for value in sums]
        assert shift_down(sums, shift, "nearest").tolist() == expected
    assert shift_down(np.array([-6, -5, 5, 6]), 2, "nearest").tolist() == [-2, -1, 1, 2]


def boundary_dumps(monkeypatch, chunk_blocks):
    # Zero code rate offset and fraction 0 put every prompt transition on a block boundary, and
    # the loop filter results are dropped to keep it there
    monkeypatch.setattr(tracking, "CHUNK_BLOCKS", chunk_blocks)
    descriptor = CodeDescriptor(E1, 2)
    satellite = Satellite(descriptor.chips(), 500.0, 0.0, 50.0)
    data = sample_stream([satellite], 64 * 40, 4)
    model = Tracking()
    monkeypatch.setattr(model, "apply_rates", lambda state: None)
    model.setup(0, descriptor, 0, 0, 4080, 0, 64, 3, 0)
    model.setup(1, descriptor, 0, 0, 4080, 0, 64 * 9, 0, 2)
    return model.run(data)


def test_epochs_on_block_boundaries(monkeypatch):
    dumps = boundary_dumps(monkeypatch, 256)
    counted = [dump for dump in dumps if dump.channel == 0]
    periods = [dump for dump in dumps if dump.channel == 1]

    # The set-up transition at sample 64 is not counted, and every later one closes the block before
    assert [dump.sample for dump in counted[:3]] == [64 * 4, 64 * 7, 64 * 10]
    assert all(dump.block == dump.sample // 64 - 1 for dump in dumps)
    assert [dump.sample for dump in periods] == [64 * 21]

    # Splitting the run at every block boundary loses no transition
    split = boundary_dumps(monkeypatch, 1)
    assert [(d.block, d.channel, d.correlators) for d in split] == \
        [(d.block, d.channel, d.correlators) for d in dumps]


# LOOP FILTER

def test_cordic_accuracy():
    for degrees in range(-89, 90, 7):
        angle = math.radians(degrees)
        for radius in (40, 3000, 100000, 2 ** 35):
            x = int(radius * math.cos(angle))
            y = int(radius * math.sin(angle))
            expected = math.atan2(y, x) / (2 * math.pi) * 65536
            tolerance = 40 if radius == 40 else 4
            assert abs(cordic_angle(x, y) - expected) < tolerance
            folded = abs(cordic_angle(-x, -y) - cordic_angle(x, y)) % 32768
            assert min(folded, 32768 - folded) <= 2


def test_code_discriminator_unambiguous():
    def boc(offset):
        offset = abs(offset)
        return 1 - 3 * offset if offset <= 0.5 else (offset - 1 if offset <= 1 else 0.0)

    for step in range(-18, 19):
        error = step / 16
        values = []
        for offset in (-0.5, -0.25, 0.0, 0.25, 0.5):
            values += [int(50000 * boc(error + offset)), 0]
        output = code_discriminator(values)
        assert np.sign(output) == np.sign(step), (error, output)


@pytest.fixture(scope="module")
def pull_in_stream():
    descriptor = CodeDescriptor(L1C, weil_index=5111, point=3)
    satellite = Satellite(descriptor.chips(), 100.3, 1830.0, 45.0, phase=0.7)
    data = sample_stream([satellite], 64 * 1023 * 140, 5)
    return descriptor, satellite, data


def pull_in(stream, dump_chips):
    descriptor, satellite, data = stream
    carrier_rate, code_offset = true_rates(satellite.doppler)
    start = 640
    chip, fraction = true_position(satellite, start)
    tracking = Tracking()
    tracking.setup(0, descriptor, carrier_rate + int(125 / RATE_HZ), code_offset, chip, fraction,
                   start, dump_chips, 0)
    dumps = tracking.run(data)
    errors = np.array([(dump.new_carrier_rate - carrier_rate) * RATE_HZ for dump in dumps])
    return dumps, errors


def test_pull_in_with_short_dumps(pull_in_stream):
    dumps, errors = pull_in(pull_in_stream, 1023)
    last = dumps[-30:]
    phase = np.array([math.atan(d.correlators[5] / d.correlators[4]) / (2 * math.pi) for d in last])
    print("1 ms dumps: frequency error after %d dumps %.2f Hz, phase error %.3f cycle rms"
          % (len(dumps), errors[-30:].mean(), math.sqrt(np.mean(phase ** 2))))
    assert abs(errors[-30:].mean()) < 2.0
    assert math.sqrt(np.mean(phase ** 2)) < 0.06


def test_pull_in_fails_with_period_dumps(pull_in_stream):
    dumps, errors = pull_in(pull_in_stream, 0)
    print("10 ms dumps: frequency error after %d dumps %.1f Hz" % (len(dumps), errors[-5:].mean()))
    assert abs(errors[-5:].mean()) > 50.0


def test_restart_after_generation_wrap():
    # The 17th set-up has the generation of the first, whose record the loop filter still holds
    descriptor = CodeDescriptor(E1, 2)
    satellite = Satellite(descriptor.chips(), 500.0, 0.0, 50.0)
    data = sample_stream([satellite], 64 * 80, 4)
    gains = pack_gains(2, 4, 2, 0, pll_enable=1, fll_enable=1, dll_enable=0)
    model = Tracking(gains_short=gains)
    model.setup(0, descriptor, 300000, 195, 1000, 1 << 31, 64, 16, 2)
    for index in range(15):
        model.setup(0, descriptor, 300000, 195, 1000, 1 << 31, 64 * (36 + 2 * index), 40, 2)
    model.setup(0, descriptor, -300000, -195, 1000, 1 << 31, 64 * 66, 4, 2)
    dumps = model.run(data)
    assert [dump.generation for dump in dumps if dump.block < 36] == [1, 1]
    first = [dump for dump in dumps if dump.block >= 66][0]
    assert first.generation == 1
    assert abs(first.new_carrier_rate + 300000) <= (1 << 14 >> 4) + (1 << 14 >> 2)


def test_gain_registers():
    assert GAINS_SHORT != GAINS_LONG
    assert GAINS_SHORT >> 31 == 0 and GAINS_LONG >> 31 == 0


# COMMAND CHECKS

def setup_packet(channel, system, e1_slot, tag, sample=4096):
    descriptor = CodeDescriptor(system, e1_slot, 3000, 1)
    return [header(SETUP, channel, 6, tag), descriptor.setup_word1(2), descriptor.setup_word2(),
            40000, 26, 0, sample]


def search_packet(system, e1_slot, tag, index=0):
    descriptor = CodeDescriptor(system, e1_slot, 3000, 1)
    return [header(SEARCH, index, 4, tag), descriptor.setup_word1(), descriptor.setup_word2(), 0, 0]


def load_packet(macro, first, tag):
    return [header(LOAD_CODE, macro, 5, tag), first, 1, 2, 3, 4]


def register_packet(address, value, tag):
    return [header(WRITE_REG, address, 1, tag), value]


def tracking_parser():
    parser = CommandParser()
    parser.receive(setup_packet(3, E1, 5, 0x003))
    assert parser.reports == []
    return parser


@pytest.mark.parametrize("system, e1_slot, code", [
    (E1, 23, 0), (E1, 24, BAD_VALUE), (E1, 31, BAD_VALUE), (L1C, 24, 0), (B1C, 0, 0), (B1C, 31, 0),
    (3, 0, BAD_VALUE), (3, 31, BAD_VALUE)])
def test_system_and_slot_values(system, e1_slot, code):
    setup = CommandParser()
    setup.receive(setup_packet(7, system, e1_slot, 0x321))
    search = CommandParser()
    search.receive(search_packet(system, e1_slot, 0x322))
    if code:
        assert setup.reports == [(ERROR, code, 0x321)]
        assert search.reports == [(ERROR, code, 0x322)]
        assert not setup.channels[7].active and setup.channels[7].generation == 0
        assert search.search is None
    else:
        assert setup.reports == [] and search.reports == []
        assert setup.channels[7].active and setup.channels[7].generation == 1
        assert search.search == (system, e1_slot)


@pytest.mark.parametrize("address, value, code", [
    (TB_DIVIDER, 1, BAD_VALUE), (TB_DIVIDER, 2, 0), (TB_DIVIDER, 0, 0), (TB_DIVIDER, 0x80000001, 0),
    (ACQ_THRESHOLD, 1, 0), (ACQ_POWER_SHIFT, 0x11, 0)])
def test_register_values(address, value, code):
    parser = CommandParser()
    parser.receive(register_packet(TB_DIVIDER, 26000, 0x0A4))
    before = dict(parser.registers)
    parser.receive(register_packet(address, value, 0x0A5))
    if code:
        assert parser.reports == [(ERROR, code, 0x0A5)]
        assert parser.registers == before
    else:
        assert parser.reports == []
        assert parser.registers[address] == value & (0xF if address == ACQ_POWER_SHIFT else 0xFFFFFFFF)


def test_value_check_order():
    # Index and length come first, late set-up and search busy after the value
    parser = tracking_parser()
    parser.next_sample = 100000
    short_setup = setup_packet(3, 3, 0, 0x402)[:-1]
    short_setup[0] = header(SETUP, 3, 5, 0x402)
    cases = [
        ([header(0x9, 0, 0, 0x400)], BAD_TYPE),
        (setup_packet(48, 3, 0, 0x401), BAD_INDEX),
        (short_setup, BAD_LENGTH),
        (search_packet(3, 0, 0x403, index=1), BAD_INDEX),
        ([header(WRITE_REG, TB_DIVIDER, 2, 0x404), 1, 1], BAD_LENGTH),
        (setup_packet(4, 3, 0, 0x405, sample=64), BAD_VALUE),
        (setup_packet(4, E1, 24, 0x406, sample=100000 + (1 << 22)), BAD_VALUE),
        (setup_packet(4, E1, 23, 0x407, sample=64), SETUP_LATE),
        (search_packet(E1, 6, 0x408), 0),
        (search_packet(3, 0, 0x409), BAD_VALUE),
        (search_packet(E1, 31, 0x40A), BAD_VALUE),
        (search_packet(E1, 23, 0x40B), SEARCH_BUSY),
        (load_packet(0, 200, 0x40C), CODE_BUSY),
    ]
    for packet, code in cases:
        parser.reports = []
        parser.receive(packet)
        assert parser.reports == ([(ERROR, code, packet[0] & 0xFFF)] if code else []), hex(packet[0])
    assert parser.search == (E1, 6)
    assert not parser.channels[4].active


@pytest.mark.parametrize("system, e1_slot", [(3, 0), (E1, 24), (E1, 31)])
def test_rejected_setup_keeps_channel(system, e1_slot):
    parser = tracking_parser()
    before = vars(parser.channels[3]).copy()
    parser.receive(setup_packet(3, system, e1_slot, 0x501) + [header(READ_CHANNEL, 3, 0, 0x502)])
    assert parser.reports == [(ERROR, BAD_VALUE, 0x501), (CHANNEL_STATUS, 3, 0x502)]
    assert vars(parser.channels[3]) == before

    # Slot 5 stays in use, while slot 6 and the Legendre words stay free
    parser.reports = []
    parser.receive(load_packet(0, 170, 0x503) + load_packet(0, 200, 0x504) + load_packet(3, 0, 0x505))
    assert parser.reports == [(ERROR, CODE_BUSY, 0x503)]
    assert (0, 200) in parser.memory and (3, 0) in parser.memory and (0, 170) not in parser.memory


def test_rejection_consumes_whole_packet():
    # Payload words shaped as headers must go with the rejected command
    parser = CommandParser()
    packet = setup_packet(20, 3, 0, 0x601)
    packet[3:7] = [header(READ_COUNTERS, 0, 0, 0x6F0 + k) for k in range(4)]
    parser.receive(packet + [header(READ_COUNTERS, 0, 0, 0x602)])
    assert parser.reports == [(ERROR, BAD_VALUE, 0x601), (COUNTERS, 0, 0x602)]
    assert not parser.channels[20].active


def test_rejected_search_starts_nothing():
    parser = CommandParser()
    parser.receive(search_packet(E1, 31, 0x701) + search_packet(E1, 24, 0x702) + search_packet(3, 0, 0x703)
                   + search_packet(E1, 23, 0x704))
    assert parser.reports == [(ERROR, BAD_VALUE, tag) for tag in (0x701, 0x702, 0x703)]
    assert parser.search == (E1, 23)
    parser.reports = []
    parser.receive(load_packet(2, 230, 0x705) + load_packet(3, 0, 0x706))
    assert parser.reports == [(ERROR, CODE_BUSY, 0x705)]
