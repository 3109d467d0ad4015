import numpy as np

from frontend import join_samples

SAMPLE_RATE = 65.472e6
CHIP_RATE = 1.023e6
CARRIER_TO_CODE = 1540

# Strongest specified signal: C/N0 55 dB-Hz against a noise level of
# 2.5 LSB rms per component of the 4-bit samples.
NOISE_RMS = 2.5
STRONGEST_CN0 = 55.0


def amplitude_for_cn0(cn0_dbhz, noise_rms=NOISE_RMS):
    noise_density = 2 * noise_rms ** 2 / SAMPLE_RATE
    return np.sqrt(noise_density * 10 ** (cn0_dbhz / 10))


class Satellite:
    # delay: chips by which the code lags the sample grid at sample 0
    def __init__(self, chips, delay, doppler, cn0, phase=0.0):
        self.chips = np.asarray(chips)
        self.delay = delay
        self.doppler = doppler
        self.cn0 = cn0
        self.phase = phase

    def code_rate(self):
        return (CHIP_RATE + self.doppler / CARRIER_TO_CODE) / SAMPLE_RATE

    def position(self, first, count):
        numbers = np.arange(first, first + count, dtype=np.float64)
        return numbers * self.code_rate() - self.delay

    def baseband(self, first, count):
        position = self.position(first, count)
        chip = np.floor(position)
        fraction = position - chip
        code = self.chips[chip.astype(np.int64) % len(self.chips)]
        subcarrier = np.where(fraction < 0.5, 1.0, -1.0)
        numbers = np.arange(first, first + count, dtype=np.float64)
        carrier = np.exp(1j * (2 * np.pi * self.doppler * numbers / SAMPLE_RATE + self.phase))
        return amplitude_for_cn0(self.cn0) * code * subcarrier * carrier


def sample_stream(satellites, count, seed, noise_rms=NOISE_RMS, scale=1.0, block=1 << 16):
    generator = np.random.default_rng(seed)
    data = np.empty(count, dtype=np.uint8)
    for first in range(0, count, block):
        size = min(block, count - first)
        signal = np.zeros(size, dtype=np.complex128)
        for satellite in satellites:
            signal += satellite.baseband(first, size)
        signal *= scale
        signal += noise_rms * (generator.standard_normal(size) + 1j * generator.standard_normal(size))
        i = np.clip(np.floor(signal.real + 0.5), -8, 7).astype(np.int64)
        q = np.clip(np.floor(signal.imag + 0.5), -8, 7).astype(np.int64)
        data[first:first + size] = join_samples(i, q)
    return data


def true_rates(doppler):
    carrier_rate = int(np.floor(doppler / SAMPLE_RATE * 2 ** 32 + 0.5))
    code_offset = int(np.floor(doppler / CARRIER_TO_CODE / SAMPLE_RATE * 2 ** 32 + 0.5))
    return carrier_rate, code_offset


def true_position(satellite, sample):
    position = sample * satellite.code_rate() - satellite.delay
    length = len(satellite.chips)
    position %= length
    chip = int(np.floor(position))
    fraction = int(np.floor((position - chip) * 2 ** 32))
    return chip % length, fraction
