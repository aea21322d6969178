# ==============================================================================
# dab.py    DAB Mode I symbols, phase reference and DQPSK slicing
# ==============================================================================

import numpy as np

CARRIERS = np.concatenate([np.arange(-768, 0), np.arange(1, 769)])
BINS     = CARRIERS % 2048

QPSK = np.array([1 + 1j, -1 + 1j, 1 - 1j, -1 - 1j]) / np.sqrt(2)

# ------------------------------------------------------------------------------
# Phase reference symbol
# ------------------------------------------------------------------------------

# ETSI EN 300 401, "Radio Broadcasting Systems; Digital Audio Broadcasting (DAB)
# to mobile, portable and fixed receivers", section 14.3.2: the phase of
# carrier k is (pi/2) (h[i][k - k'] + n), with h from the table of h values and
# k', i and n from the table for transmission mode I.
H_TABLE = np.array([
    [0, 2, 0, 0, 0, 0, 1, 1, 2, 0, 0, 0, 2, 2, 1, 1, 0, 2, 0, 0, 0, 0, 1, 1, 2, 0, 0, 0, 2, 2, 1, 1],
    [0, 3, 2, 3, 0, 1, 3, 0, 2, 1, 2, 3, 2, 3, 3, 0, 0, 3, 2, 3, 0, 1, 3, 0, 2, 1, 2, 3, 2, 3, 3, 0],
    [0, 0, 0, 2, 0, 2, 1, 3, 2, 2, 0, 2, 2, 0, 1, 3, 0, 0, 0, 2, 0, 2, 1, 3, 2, 2, 0, 2, 2, 0, 1, 3],
    [0, 1, 2, 1, 0, 3, 3, 2, 2, 3, 2, 1, 2, 1, 3, 2, 0, 1, 2, 1, 0, 3, 3, 2, 2, 3, 2, 1, 2, 1, 3, 2],
])

# First carrier k' of each run of 32, then i and n
MODE_I_SEGMENTS = [
    (-768, 0, 1), (-736, 1, 2), (-704, 2, 0), (-672, 3, 1),
    (-640, 0, 3), (-608, 1, 2), (-576, 2, 2), (-544, 3, 3),
    (-512, 0, 2), (-480, 1, 1), (-448, 2, 2), (-416, 3, 3),
    (-384, 0, 1), (-352, 1, 2), (-320, 2, 3), (-288, 3, 3),
    (-256, 0, 2), (-224, 1, 2), (-192, 2, 2), (-160, 3, 1),
    (-128, 0, 1), (-96,  1, 3), (-64,  2, 1), (-32,  3, 2),
    (1,    0, 3), (33,   3, 1), (65,   2, 1), (97,   1, 1),
    (129,  0, 2), (161,  3, 2), (193,  2, 1), (225,  1, 0),
    (257,  0, 2), (289,  3, 2), (321,  2, 3), (353,  1, 3),
    (385,  0, 0), (417,  3, 2), (449,  2, 1), (481,  1, 3),
    (513,  0, 3), (545,  3, 3), (577,  2, 3), (609,  1, 0),
    (641,  0, 3), (673,  3, 0), (705,  2, 1), (737,  1, 1),
]


def reference_quarter_turns(table=H_TABLE, segments=MODE_I_SEGMENTS):
    """Phase of each carrier, low to high, in quarter turns."""
    turns = []
    for _, row, offset in segments:
        turns += [(int(value) + offset) % 4 for value in table[row]]
    return np.array(turns)


def reference_phases():
    return 1j ** reference_quarter_turns()


def time_symbol(carriers, oversample=1):
    size = 2048 * oversample
    bins = np.zeros(size, dtype=complex)
    bins[CARRIERS % size] = carriers
    return np.fft.ifft(bins)


def peak_to_average_db(carriers, oversample=4):
    power = np.abs(time_symbol(carriers, oversample)) ** 2
    return 10 * np.log10(power.max() / power.mean())


def row_correlation(row):
    """Periodic autocorrelation magnitude of one 16-value half of an h row."""
    values = 1j ** np.asarray(row[:16])
    return np.array([abs(np.sum(values * np.conj(np.roll(values, shift)))) for shift in range(16)])


def largest_time_sidelobe_db(carriers, first_lag=8):
    """Largest aperiodic autocorrelation of the useful part at lags from
    first_lag, against the peak."""
    samples = time_symbol(carriers)
    correlation = np.abs(np.correlate(samples, samples, "full")[len(samples) - 1:])
    return 20 * np.log10(correlation[first_lag:].max() / correlation[0])


# ------------------------------------------------------------------------------
# Transmitter
# ------------------------------------------------------------------------------

class Transmitter:
    """Null symbol, phase reference and differentially coded data symbols."""

    def __init__(self, rng):
        self.rng      = rng
        self.previous = None

    def null_symbol(self):
        self.previous = None
        return np.zeros(len(CARRIERS), dtype=complex), {"kind": "null"}

    def reference_symbol(self):
        self.previous = reference_phases()
        return self.previous.copy(), {"kind": "reference", "carriers": self.previous.copy()}

    def data_symbol(self):
        symbols = QPSK[self.rng.integers(0, 4, len(CARRIERS))]
        self.previous = self.previous * symbols
        return self.previous.copy(), {"kind": "data", "symbols": symbols,
                                      "carriers": self.previous.copy()}


def slice_dqpsk(current, previous):
    """Nearest differential QPSK symbol of each carrier."""
    product = current * np.conj(previous)
    return (np.sign(product.real) + 1j * np.sign(product.imag)) / np.sqrt(2)


# ------------------------------------------------------------------------------
# Quarter turns
# ------------------------------------------------------------------------------

def quadrant(values):
    """0 to 3 for the quadrant of each value from the signs of its parts,
    a zero part counting as positive."""
    negative_real = (np.real(values) < 0).astype(int)
    negative_imag = (np.imag(values) < 0).astype(int)
    return np.array([0, 3, 1, 2])[2 * negative_real + negative_imag]


def turn_back(real, imag, turns, limit):
    """(real + j imag) (-j)^turns on integer parts, with a negated -limit-1
    saturated to limit."""
    turns = np.asarray(turns) % 4
    negative_real = np.minimum(-real, limit)
    negative_imag = np.minimum(-imag, limit)
    out_real = np.choose(turns, [real, imag, negative_real, negative_imag])
    out_imag = np.choose(turns, [imag, negative_real, negative_imag, real])
    return out_real, out_imag
