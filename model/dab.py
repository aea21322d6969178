# ==============================================================================
# dab.py    DAB Mode I symbols and DQPSK slicing
# ==============================================================================

import numpy as np

CARRIERS = np.concatenate([np.arange(-768, 0), np.arange(1, 769)])
BINS     = CARRIERS % 2048

QPSK = np.array([1 + 1j, -1 + 1j, 1 - 1j, -1 - 1j]) / np.sqrt(2)


def reference_phases(seed=0x0DAB):
    # Stand-in for the standard's phase-reference table: quarter-turn phases
    # from a fixed seed. The chip never reads the reference values.
    rng = np.random.default_rng(seed)
    return np.exp(0.5j * np.pi * rng.integers(0, 4, len(CARRIERS)))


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
