import numpy as np

from dpd import split_sample

# Memory polynomial of the PA, coefficient [order index][tap] for odd orders 1, 3, 5.
PA_COEFFICIENTS = np.array([
    [1.0513 + 0.0904j, -0.0680 - 0.0023j, 0.0289 - 0.0054j],
    [-0.0542 - 0.2900j, 0.2234 + 0.2317j, -0.0621 - 0.0932j],
    [-0.9657 - 0.7028j, -0.2451 - 0.3735j, 0.1229 + 0.1508j],
])

# I/Q modulator gain and phase imbalance, LO leakage and coupling, per chain
IQ_MU = [1.0, 1.0]
IQ_NU = [0.03 - 0.02j, -0.025 + 0.015j]
LO_LEAKAGE = [0.008 + 0.005j, -0.006 + 0.009j]
COUPLING = 0.03 * np.exp(0.7j)


def words_to_complex(words):
    """Sample words to a (2, N) array of complex values at full scale 1."""
    data = np.zeros((2, len(words)), dtype=complex)
    for n, word in enumerate(words):
        (i0, q0), (i1, q1) = split_sample(word)
        data[0, n] = complex(i0, q0) / 32768
        data[1, n] = complex(i1, q1) / 32768
    return data


def memory_polynomial(x):
    y = np.zeros_like(x)
    for order_index, coefficients in enumerate(PA_COEFFICIENTS):
        power = 2 * order_index
        for tap, coefficient in enumerate(coefficients):
            delayed = np.concatenate([np.zeros(tap, dtype=complex), x[:len(x) - tap]])
            y += coefficient * delayed * np.abs(delayed) ** power
    return y


def small_signal_gain():
    return PA_COEFFICIENTS[0].sum()


def transmitter(x, drive):
    """PA outputs of both chains for a (2, N) input at full scale 1, normalized to unit small-signal gain."""
    modulated = np.zeros_like(x)
    for c in range(2):
        modulated[c] = IQ_MU[c] * x[c] + IQ_NU[c] * np.conj(x[c]) + LO_LEAKAGE[c]
    coupled = np.array([modulated[0] + COUPLING * modulated[1], modulated[1] + COUPLING * modulated[0]])
    gain = small_signal_gain()
    return np.array([memory_polynomial(drive * coupled[c]) / (drive * gain) for c in range(2)])


def observe(words, drive=0.7):
    """Observation pairs (chain 0 word, chain 1 word) in {Q, I} for each output sample word."""
    y = transmitter(words_to_complex(words), drive)
    real = np.clip(np.round(y.real * 32768), -32768, 32767).astype(int)
    imag = np.clip(np.round(y.imag * 32768), -32768, 32767).astype(int)
    result = []
    for n in range(y.shape[1]):
        chain_words = []
        for c in range(2):
            chain_words.append(((int(imag[c, n]) & 0xFFFF) << 16) | (int(real[c, n]) & 0xFFFF))
        result.append(tuple(chain_words))
    return result
