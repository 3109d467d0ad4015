import numpy as np

from frontend import mix, split_samples
from loop_filter import LoopFilter, GAINS_LONG, GAINS_SHORT, saturate

BLOCK_SAMPLES = 64
CYCLE_SAMPLES = 4
CHANNELS = 48
ACCUMULATOR_BITS = 18
ACCUMULATOR_HIGH = (1 << (ACCUMULATOR_BITS - 1)) - 1
ACCUMULATOR_LOW = -ACCUMULATOR_HIGH - 1
NOMINAL_CODE_RATE = 1 << 26
FRACTION_ONE = 1 << 32
QUARTER_CHIP = 1 << 30

# VE, E, P, L, VL in quarter chips
REPLICA_OFFSETS = (-2, -1, 0, 1, 2)

# Longest stretch processed in one numpy pass when no epoch interrupts it
CHUNK_BLOCKS = 256


def shift_down(sums, shift, rounding):
    if rounding == "floor" or shift == 0:
        return sums >> shift

    # Round half away from zero, free of the -1/2 LSB a cycle that floor adds
    half = 1 << (shift - 1)
    return np.where(sums < 0, -((half - sums) >> shift), (sums + half) >> shift)


def saturating_sum(start, contributions):
    running = np.asarray(start)[:, None] + np.cumsum(contributions, axis=-1)
    if running.shape[-1] == 0:
        return np.array(start, dtype=np.int64), False
    if running.max() <= ACCUMULATOR_HIGH and running.min() >= ACCUMULATOR_LOW:
        return running[..., -1], False

    # Rare path: step through the cycles once a bound has been reached
    result = np.array(start, dtype=np.int64)
    for index in range(contributions.shape[-1]):
        result = np.clip(result + contributions[..., index], ACCUMULATOR_LOW, ACCUMULATOR_HIGH)
    return result, True


class Channel:
    def __init__(self, number):
        self.number = number
        self.active = False
        self.generation = 0
        self.descriptor = None
        self.chips = None
        self.shift = 0
        self.dump_chips = 0
        self.carrier_phase = 0
        self.carrier_rate = 0
        self.carrier_cycles = 0
        self.position = 0            # chip * 2^32 + fraction
        self.code_offset = 0
        self.accumulators = np.zeros(10, dtype=np.int64)
        self.dump_counter = 0
        self.saturated = False
        self.pending_rates = None

    def length(self):
        return len(self.chips)

    def code_rate(self):
        return NOMINAL_CODE_RATE + self.code_offset

    def chip(self):
        return self.position >> 32

    def fraction(self):
        return self.position & (FRACTION_ONE - 1)


class Dump:
    def __init__(self, **fields):
        self.__dict__.update(fields)


class Tracking:
    def __init__(self, e1_codes=None, gains_short=GAINS_SHORT, gains_long=GAINS_LONG,
                 rounding="nearest"):
        self.e1_codes = e1_codes
        self.rounding = rounding
        self.gains_short = gains_short
        self.gains_long = gains_long
        self.channels = [Channel(number) for number in range(CHANNELS)]
        self.loop_filter = LoopFilter()
        self.setups = {}
        self.dumps = []

    # SET-UP

    def setup(self, channel, descriptor, carrier_rate, code_offset, chip, fraction, sample,
              dump_chips=0, shift=0):
        assert sample % BLOCK_SAMPLES == 0
        self.setups.setdefault(channel, []).append(dict(
            descriptor=descriptor, carrier_rate=carrier_rate, code_offset=code_offset, chip=chip,
            fraction=fraction, block=sample // BLOCK_SAMPLES, dump_chips=dump_chips, shift=shift))
        self.setups[channel].sort(key=lambda entry: entry["block"])

    def apply_setup(self, state, entry):
        state.active = True
        state.generation = (state.generation + 1) & 15
        state.descriptor = entry["descriptor"]
        state.chips = entry["descriptor"].chips(self.e1_codes)
        state.shift = entry["shift"]
        state.dump_chips = entry["dump_chips"]
        state.carrier_phase = 0
        state.carrier_cycles = 0
        state.carrier_rate = saturate(entry["carrier_rate"], 24)
        state.code_offset = saturate(entry["code_offset"], 18)
        state.position = (entry["chip"] << 32) | (entry["fraction"] & (FRACTION_ONE - 1))
        state.accumulators = np.zeros(10, dtype=np.int64)
        state.dump_counter = 0
        state.saturated = False
        state.pending_rates = None
        self.loop_filter.restart(state.number)

    # PROCESSING

    def run(self, data):
        blocks = len(data) // BLOCK_SAMPLES
        sample_i, sample_q = split_samples(data[:blocks * BLOCK_SAMPLES])
        for state in self.channels:
            pending = list(self.setups.get(state.number, []))
            block = 0
            while block < blocks:
                if pending and pending[0]["block"] <= block:
                    self.apply_setup(state, pending.pop(0))
                if not state.active:
                    block = pending[0]["block"] if pending else blocks
                    continue
                stop = blocks
                if pending:
                    stop = min(stop, pending[0]["block"])
                stop = min(stop, block + CHUNK_BLOCKS)
                block = self.run_chunk(state, sample_i, sample_q, block, stop)
        self.dumps.sort(key=lambda dump: (dump.block, dump.channel))
        return self.dumps

    def run_chunk(self, state, sample_i, sample_q, first_block, stop_block):
        first = first_block * BLOCK_SAMPLES
        count = (stop_block - first_block) * BLOCK_SAMPLES
        steps = np.arange(count + 1, dtype=np.int64)

        # Carrier wipe-off
        phase = (state.carrier_phase + steps[:count] * state.carrier_rate) & 0xFFFFFFFF
        mixed_i, mixed_q = mix(sample_i[first:first + count], sample_q[first:first + count], phase >> 28)

        # Prompt chip transitions at samples 1 to count
        # A transition at sample 64 of a block lies between its last sample and the next block's
        # first, and belongs to the block that ends there. Sample 0 of the chunk is the set-up
        # position or was counted by the previous chunk, so it never holds a transition.
        length = state.length()
        period = length << 32
        position = state.position + steps * state.code_rate()
        prompt_chip = (position >> 32) % length
        transitions = np.flatnonzero((position[1:] >> 32) != (position[:-1] >> 32)) + 1

        epoch = None
        counter = state.dump_counter
        for sample in transitions:
            counter += 1
            if prompt_chip[sample] == 0 or (state.dump_chips and counter == state.dump_chips):
                epoch = int(sample)
                break
        if epoch is None:
            counter_after = state.dump_counter + len(transitions)
            end = count
        else:
            end = ((epoch - 1) // BLOCK_SAMPLES + 1) * BLOCK_SAMPLES
            counter_after = 0
            for sample in transitions[(transitions > epoch) & (transitions <= end)]:
                counter_after += 1
                if prompt_chip[sample] == 0 or counter_after == state.dump_chips:
                    raise ValueError("two epochs in one block on channel %d" % state.number)

        # Correlator products
        products = np.empty((10, end), dtype=np.int64)
        for index, offset in enumerate(REPLICA_OFFSETS):
            replica_position = (position[:end] + offset * QUARTER_CHIP) % period
            chips = state.chips[replica_position >> 32]
            subcarrier = 1 - 2 * ((replica_position >> 31) & 1)
            replica = chips * subcarrier
            products[2 * index] = replica * mixed_i[:end]
            products[2 * index + 1] = replica * mixed_q[:end]

        # Per-cycle sums, split at the epoch sample
        if epoch is None:
            contributions = shift_down(products.reshape(10, -1, CYCLE_SAMPLES).sum(axis=2),
                                       state.shift, self.rounding)
            state.accumulators, saturated = saturating_sum(state.accumulators, contributions)
            state.saturated |= saturated
        else:
            before = products.copy()
            before[:, epoch:] = 0
            after = products - before

            # An epoch inside a cycle gives that cycle a closing and an opening part
            closing_cycles = -(-epoch // CYCLE_SAMPLES)
            closing = before[:, :closing_cycles * CYCLE_SAMPLES]
            closing = shift_down(closing.reshape(10, -1, CYCLE_SAMPLES).sum(axis=2),
                                 state.shift, self.rounding)
            opening = after[:, (epoch // CYCLE_SAMPLES) * CYCLE_SAMPLES:]
            opening = shift_down(opening.reshape(10, -1, CYCLE_SAMPLES).sum(axis=2),
                                 state.shift, self.rounding)
            dumped, saturated = saturating_sum(state.accumulators, closing)
            state.saturated |= saturated
            self.dump(state, first_block + end // BLOCK_SAMPLES - 1, first + epoch, dumped)
            state.accumulators, state.saturated = saturating_sum(np.zeros(10, dtype=np.int64), opening)

        # Advance the oscillators over the processed samples
        unwrapped = state.carrier_phase + end * state.carrier_rate
        state.carrier_cycles = (state.carrier_cycles + (unwrapped >> 32)) & 255
        state.carrier_phase = unwrapped & 0xFFFFFFFF
        state.position = (state.position + end * state.code_rate()) % period
        state.dump_counter = counter_after & 0xFFF
        self.apply_rates(state)
        return first_block + end // BLOCK_SAMPLES

    def dump(self, state, block, sample, correlators):
        short = state.dump_chips != 0
        carrier, code = self.loop_filter.update(
            state.number, state.generation, short, [int(value) for value in correlators],
            state.carrier_rate, state.code_offset, self.gains_short, self.gains_long)
        record = Dump(block=block, sample=sample, channel=state.number, generation=state.generation,
                      short=short, system=state.descriptor.system,
                      correlators=[int(value) for value in correlators],
                      carrier_rate=state.carrier_rate, code_rate=state.code_offset,
                      new_carrier_rate=carrier, new_code_rate=code, saturated=state.saturated)
        self.dumps.append(record)
        state.pending_rates = (state.generation, carrier, code)

    def apply_rates(self, state):
        # The loop filter returns a rate about five slots after the dump, well before the
        # channel's fetch for the next block 45 slots later, so the rate takes effect from the
        # block after the dump.
        pending = state.pending_rates
        if pending is None:
            return
        generation, carrier, code = pending
        if generation == state.generation:
            state.carrier_rate = carrier
            state.code_offset = code
        state.pending_rates = None
