import numpy as np

from dpd import join_sample

FULL_LOW = -32768
FULL_HIGH = 32767


def multitone(rng, length, tones, bandwidth, peak):
    """(2, N) complex multitone at full scale 1, scaled so that the largest component reaches peak."""
    n = np.arange(length)
    data = np.zeros((2, length), dtype=complex)
    for c in range(2):
        frequencies = rng.uniform(-bandwidth / 2, bandwidth / 2, tones)
        phases = rng.uniform(0, 2 * np.pi, tones)
        amplitudes = rng.uniform(0.5, 1.0, tones)
        for frequency, phase, amplitude in zip(frequencies, phases, amplitudes):
            data[c] += amplitude * np.exp(1j * (2 * np.pi * frequency * n + phase))
    largest = max(np.abs(data.real).max(), np.abs(data.imag).max())
    return data * (peak / largest)


def to_words(data):
    real = np.clip(np.round(data.real * 32768), FULL_LOW, FULL_HIGH).astype(int)
    imag = np.clip(np.round(data.imag * 32768), FULL_LOW, FULL_HIGH).astype(int)
    return [join_sample([int(real[0, n]), int(imag[0, n]), int(real[1, n]), int(imag[1, n])])
            for n in range(data.shape[1])]


def crest_factor_db(data):
    power = np.mean(np.abs(data) ** 2)
    return 10 * np.log10(np.max(np.abs(data) ** 2) / power)


def constant_run(values, length):
    return [join_sample(values)] * length


def corner_runs(run):
    words = []
    words += constant_run([FULL_LOW] * 4, run)
    words += constant_run([FULL_HIGH] * 4, run)
    words += constant_run([FULL_HIGH, FULL_LOW, FULL_HIGH, FULL_LOW], run)
    words += constant_run([FULL_LOW, FULL_HIGH, FULL_LOW, FULL_HIGH], run)
    words += constant_run([FULL_HIGH, FULL_LOW, FULL_LOW, FULL_HIGH], run)
    words += constant_run([FULL_LOW, FULL_LOW, 0, 0], run)
    words += constant_run([0, 0, FULL_HIGH, FULL_HIGH], run)
    words += constant_run([FULL_LOW, FULL_LOW, FULL_HIGH, FULL_HIGH], run)
    return words


def random_corners(rng, length):
    choices = rng.integers(0, 2, (length, 4))
    return [join_sample([FULL_HIGH if bit else FULL_LOW for bit in row]) for row in choices]


def random_full_range(rng, length):
    values = rng.integers(FULL_LOW, FULL_HIGH + 1, (length, 4))
    return [join_sample([int(v) for v in row]) for row in values]


def ramps(length):
    words = []
    for n in range(length):
        value = FULL_LOW + (n * 65535) // (length - 1)
        words.append(join_sample([value, -1 - value, value // 2, FULL_HIGH - (value - FULL_LOW)]))
    return words
