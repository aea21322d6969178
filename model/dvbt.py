# ==============================================================================
# dvbt.py    DVB-T 2k frame structure, interleavers and mapping
# ==============================================================================

import numpy as np

from . import fec

CARRIERS        = 1705
DATA_CARRIERS   = 1512
FRAME_SYMBOLS   = 68
CENTRE_CARRIER  = 852
PILOT_BOOST     = 4.0 / 3.0

CONTINUAL_PILOTS = np.array([
    0, 48, 54, 87, 141, 156, 192, 201, 255, 279, 282, 333, 432, 450, 483,
    525, 531, 618, 636, 714, 759, 765, 780, 804, 873, 888, 918, 939, 942,
    969, 984, 1050, 1101, 1107, 1110, 1137, 1140, 1146, 1206, 1269, 1323,
    1377, 1491, 1683, 1704])

TPS_CARRIERS = np.array([
    34, 50, 209, 346, 413, 569, 595, 688, 790, 901, 1073, 1219, 1262, 1286,
    1469, 1594, 1687])

BITS_PER_CELL = {"qpsk": 2, "16qam": 4, "64qam": 6}
CONSTELLATION_CODE = {"qpsk": 0, "16qam": 1, "64qam": 2}
RATE_CODE = {"1/2": 0, "2/3": 1, "3/4": 2, "5/6": 3, "7/8": 4}
GUARD_CODE = {"1/32": 0, "1/16": 1, "1/8": 2, "1/4": 3}

BIT_INTERLEAVER_OFFSETS = np.array([0, 63, 105, 42, 21, 84])
BIT_INTERLEAVER_SIZE    = 126

# Source position, within each group of v coded bits, of sub-stream e
DEMULTIPLEX = {2: [0, 1], 4: [0, 2, 1, 3], 6: [0, 3, 1, 4, 2, 5]}


def carrier_bin(carriers):
    return (np.asarray(carriers) - CENTRE_CARRIER) % 2048


# ------------------------------------------------------------------------------
# Pilots
# ------------------------------------------------------------------------------

def _reference_sequence():
    # PRBS x^11 + x^2 + 1 from all ones, first bit on carrier 0
    bits = np.ones(CARRIERS + 11, dtype=np.uint8)
    for index in range(11, len(bits)):
        bits[index] = bits[index - 9] ^ bits[index - 11]
    return bits[:CARRIERS]


REFERENCE = _reference_sequence()
PILOT_VALUE = PILOT_BOOST * (1.0 - 2.0 * REFERENCE)


def scattered_pilots(symbol):
    return np.arange(3 * (symbol % 4), CARRIERS, 12)


def pilot_carriers(symbol):
    return np.union1d(scattered_pilots(symbol), CONTINUAL_PILOTS)


def data_carriers(symbol):
    used = np.zeros(CARRIERS, dtype=bool)
    used[pilot_carriers(symbol)] = True
    used[TPS_CARRIERS] = True
    return np.flatnonzero(~used)


# ------------------------------------------------------------------------------
# TPS
# ------------------------------------------------------------------------------

SYNC_ODD  = "0011010111101110"
SYNC_EVEN = "1100101000010001"
BCH_GENERATOR = (1 << 14) | (1 << 9) | (1 << 8) | (1 << 6) | (1 << 5) | (1 << 4) | (1 << 2) | 2 | 1


def _bch_parity(bits):
    register = 0
    for bit in bits:
        feedback = ((register >> 13) & 1) ^ bit
        register = (register << 1) & 0x3FFF
        if feedback:
            register ^= BCH_GENERATOR & 0x3FFF
    return [(register >> (13 - index)) & 1 for index in range(14)]


def tps_bits(frame, constellation, rate, guard):
    bits = [0]
    bits += [int(c) for c in (SYNC_ODD if frame % 2 == 0 else SYNC_EVEN)]
    bits += [0, 1, 0, 1, 1, 1]
    bits += [(frame >> 1) & 1, frame & 1]
    code = CONSTELLATION_CODE[constellation]
    bits += [(code >> 1) & 1, code & 1]
    bits += [0, 0, 0]
    code = RATE_CODE[rate]
    bits += [(code >> 2) & 1, (code >> 1) & 1, code & 1]
    bits += [0, 0, 0]
    code = GUARD_CODE[guard]
    bits += [(code >> 1) & 1, code & 1]
    bits += [0, 0]
    bits += [0] * 14
    bits += _bch_parity(bits[1:54])
    return np.array(bits, dtype=np.uint8)


# ------------------------------------------------------------------------------
# Interleavers
# ------------------------------------------------------------------------------

def _symbol_permutation():
    permutation = []
    register = np.zeros(10, dtype=np.uint8)
    order = [9, 6, 4, 1, 0, 7, 3, 8, 5, 2]   # R bit j takes R' bit order[j]
    for index in range(2048):
        if index < 2:
            register[:] = 0
        elif index == 2:
            register[:] = 0
            register[0] = 1
        else:
            feedback = register[0] ^ register[3]
            register[:9] = register[1:]
            register[9] = feedback
        value = (index % 2) << 10
        for bit in range(10):
            value |= int(register[order[bit]]) << bit
        if value < DATA_CARRIERS:
            permutation.append(value)
    return np.array(permutation)


SYMBOL_PERMUTATION = _symbol_permutation()


def symbol_interleave(words, symbol):
    out = np.empty_like(words)
    if symbol % 2 == 0:
        out[SYMBOL_PERMUTATION] = words
    else:
        out[:] = words[SYMBOL_PERMUTATION]
    return out


def symbol_deinterleave(cells, symbol):
    out = np.empty_like(cells)
    if symbol % 2 == 0:
        out[:] = cells[SYMBOL_PERMUTATION]
    else:
        out[SYMBOL_PERMUTATION] = cells
    return out


def _bit_positions(bits_per_cell):
    """Coded-bit index of word bit e of word w, shape (1512, v)."""
    source = DEMULTIPLEX[bits_per_cell]
    words = np.arange(DATA_CARRIERS)
    block = words // BIT_INTERLEAVER_SIZE
    offset = words % BIT_INTERLEAVER_SIZE
    positions = np.empty((DATA_CARRIERS, bits_per_cell), dtype=np.int64)
    for stream in range(bits_per_cell):
        shifted = (offset + BIT_INTERLEAVER_OFFSETS[stream]) % BIT_INTERLEAVER_SIZE
        cell = block * BIT_INTERLEAVER_SIZE + shifted
        positions[:, stream] = cell * bits_per_cell + source[stream]
    return positions


BIT_POSITIONS = {v: _bit_positions(v) for v in BITS_PER_CELL.values()}


def bit_interleave(coded_bits, bits_per_cell):
    return coded_bits[BIT_POSITIONS[bits_per_cell]]


def bit_deinterleave(word_soft, bits_per_cell):
    out = np.empty(DATA_CARRIERS * bits_per_cell, dtype=word_soft.dtype)
    out[BIT_POSITIONS[bits_per_cell]] = word_soft
    return out


# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

NORMALISATION = {2: np.sqrt(2.0), 4: np.sqrt(10.0), 6: np.sqrt(42.0)}


def _axis_level(bits):
    """Gray level of one axis from its bits, sign bit first."""
    sign = 1 - 2 * bits[0].astype(np.int64)
    if len(bits) == 1:
        return sign
    if len(bits) == 2:
        return sign * (3 - 2 * bits[1].astype(np.int64))
    return sign * (4 + (1 - 2 * bits[1].astype(np.int64)) * (3 - 2 * bits[2].astype(np.int64)))


def map_words(words):
    bits_per_cell = words.shape[-1]
    level_i = _axis_level([words[..., e] for e in range(0, bits_per_cell, 2)])
    level_q = _axis_level([words[..., e] for e in range(1, bits_per_cell, 2)])
    return (level_i + 1j * level_q) / NORMALISATION[bits_per_cell]


def _axis_soft(value, count):
    """Max-log metrics of one axis in level units, positive favours 0."""
    if count == 1:
        return [value]
    if count == 2:
        return [value, np.abs(value) - 2]
    return [value, np.abs(value) - 4, np.abs(np.abs(value) - 4) - 2]


def soft_demap(equalised, weight, bits_per_cell):
    """Soft bits of each cell, shape (cells, v), scaled by the channel power."""
    scaled = equalised * NORMALISATION[bits_per_cell]
    count = bits_per_cell // 2
    metric_i = _axis_soft(scaled.real, count)
    metric_q = _axis_soft(scaled.imag, count)
    soft = np.empty(scaled.shape + (bits_per_cell,))
    for index in range(count):
        soft[..., 2 * index] = metric_i[index] * weight
        soft[..., 2 * index + 1] = metric_q[index] * weight
    return soft


# ------------------------------------------------------------------------------
# Symbols
# ------------------------------------------------------------------------------

class Transmitter:
    """Inner coder, interleavers and frame builder of one DVB-T stream. The
    coder runs on across symbols, and each record keeps the six input bits
    ahead of its symbol's first step (history, oldest first)."""

    def __init__(self, constellation, rate, guard, rng, first_symbol=0):
        self.constellation = constellation
        self.rate          = rate
        self.guard         = guard
        self.bits_per_cell = BITS_PER_CELL[constellation]
        self.rng           = rng
        self.symbol        = first_symbol
        self.history       = rng.integers(0, 2, 6).astype(np.uint8)
        self.tps_previous  = None

    @property
    def coded_bits(self):
        return DATA_CARRIERS * self.bits_per_cell

    @property
    def info_bits(self):
        return fec.steps_for_bits(self.coded_bits, self.rate)

    def next_symbol(self):
        """Returns the 1,705 carrier values and the symbol's record."""
        index = self.symbol % FRAME_SYMBOLS
        frame = (self.symbol // FRAME_SYMBOLS) % 4
        bits = self.rng.integers(0, 2, self.info_bits).astype(np.uint8)
        history = self.history
        x_bits, y_bits, self.history = fec.encode(bits, history)
        coded = fec.puncture(x_bits, y_bits, self.rate)
        words = symbol_interleave(bit_interleave(coded, self.bits_per_cell), index)
        carriers = np.zeros(CARRIERS, dtype=complex)
        data = data_carriers(index)
        carriers[data] = map_words(words)
        pilots = pilot_carriers(index)
        carriers[pilots] = PILOT_VALUE[pilots]
        tps = tps_bits(frame, self.constellation, self.rate, self.guard)
        if index == 0 or self.tps_previous is None:
            value = 1.0 - 2.0 * REFERENCE[TPS_CARRIERS]
            if index:
                value = value * np.prod(1 - 2.0 * tps[1:index + 1])
        else:
            value = self.tps_previous * (1 - 2.0 * tps[index])
        self.tps_previous = value
        carriers[TPS_CARRIERS] = value
        record = {"symbol": index, "frame": frame, "bits": bits, "history": history,
                  "coded": coded, "words": words, "carriers": carriers}
        self.symbol += 1
        return carriers, record
