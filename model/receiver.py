# ==============================================================================
# receiver.py    Decision loop: demodulation, regeneration and adaptation
# ==============================================================================

import numpy as np

from . import dab, dvbt, fec, repeat_path, transform
from .standards import FFT_SIZE

SOFT_LIMIT   = 7       # 4-bit soft decisions
SOFT_SCALE   = 2.0     # soft steps per constellation level unit
GRID_BITS    = 10      # channel memory I and Q
GRID_SPACING = 3
TAP_LIMIT    = 32767   # 16-bit tap words

# The chip's capture words are in path LSB, two to an ADC LSB, so its spectrum
# words are twice the model's. The residual product is formed on that scale
# to give the correlation, and with it the tap step, the chip's size.
CHIP_SPECTRUM_SCALE = 2


def csgn(values):
    return np.sign(values.real) + 1j * np.sign(values.imag)


def sign_product(residual, received):
    """csgn(E) conj(3C) / 8 as the residual pass writes it, with C taken to
    the chip's 13-bit spectrum word. Each part is floor((3Ci +- 3Cq) / 8), a
    negated part is its bit inverse (one LSB low) and csgn(0) is +1."""
    limit = (1 << (transform.WORD_BITS - 1)) - 1
    chip = CHIP_SPECTRUM_SCALE * received
    triple_i = 3 * np.clip(np.round(chip.real), -limit - 1, limit).astype(np.int64)
    triple_q = 3 * np.clip(np.round(chip.imag), -limit - 1, limit).astype(np.int64)
    total = (triple_i + triple_q) >> 3
    difference = (triple_i - triple_q) >> 3
    negative_i = residual.real < 0
    negative_q = residual.imag < 0
    agree = negative_i == negative_q
    real = np.where(agree, total, difference)
    imag = np.where(agree, difference, total)
    real = np.where(negative_i, ~real, real)
    imag = np.where(np.where(agree, negative_i, negative_q), ~imag, imag)
    return real + 1j * imag


def _channel_word(values, scale):
    """Value as the channel memory keeps it, 10-bit I and Q in steps of scale."""
    limit = (1 << (GRID_BITS - 1)) - 1
    real = np.clip(np.round(values.real / scale), -limit - 1, limit)
    imag = np.clip(np.round(values.imag / scale), -limit - 1, limit)
    return (real + 1j * imag) * scale


# ------------------------------------------------------------------------------
# Guard-interval correlator
# ------------------------------------------------------------------------------

def guard_correlation(samples, guard, size=FFT_SIZE):
    """Sum of r[n] conj(r[n + size]) over a guard-long window starting at
    each n, and the energy of both windows."""
    product = samples[:-size] * np.conj(samples[size:])
    energy = np.abs(samples[:-size]) ** 2 + np.abs(samples[size:]) ** 2
    window = np.ones(guard)
    correlation = np.convolve(product, window)[guard - 1:]
    power = np.convolve(energy, window)[guard - 1:]
    return correlation, power


def find_timing(samples, guard, symbol_samples, symbols, size=FFT_SIZE):
    """Start of the guard interval, modulo the symbol length, and the
    frequency error in carrier spacings, averaged over the given symbols."""
    correlation, power = guard_correlation(samples, guard, size)
    usable = symbols * symbol_samples
    metric = np.abs(correlation[:usable]) - 0.5 * power[:usable]
    folded = metric[:usable].reshape(symbols, symbol_samples).sum(axis=0)
    start = int(np.argmax(folded))
    picks = start + symbol_samples * np.arange(symbols)
    picks = picks[picks < len(correlation)]
    frequency_error = -np.angle(np.sum(correlation[picks])) / (2 * np.pi)
    return start, frequency_error


# ------------------------------------------------------------------------------
# Channel estimate smoothing
# ------------------------------------------------------------------------------

def smooth_grid(grid, smoothing):
    """Smooths pilot-grid estimates across frequency. smoothing is None,
    ("boxcar", points) or ("delay", longest delay in bins of the mirrored
    grid). The mean phase slope, which the timing offset leaves, is taken
    out first and put back after."""
    if smoothing is None:
        return grid
    kind, value = smoothing
    slope = np.angle(np.sum(grid[1:] * np.conj(grid[:-1])))
    ramp = np.exp(1j * slope * np.arange(len(grid)))
    flat = grid * np.conj(ramp)
    if kind == "boxcar":
        half = value // 2
        padded = np.concatenate([np.zeros(half), flat, np.zeros(half)])
        counts = np.concatenate([np.zeros(half), np.ones(len(flat)), np.zeros(half)])
        window = np.ones(2 * half + 1)
        smooth = np.convolve(padded, window, "valid") / np.convolve(counts, window, "valid")
    elif kind == "delay":
        size = 2 * len(flat)
        spectrum = np.fft.fft(np.concatenate([flat, flat[::-1]]))
        delay = np.fft.fftfreq(size) * size
        spectrum[np.abs(delay) > value] = 0
        smooth = np.fft.ifft(spectrum)[:len(flat)]
    else:
        raise ValueError(kind)
    return smooth * ramp


def interpolate_grid(grid):
    """Linear interpolation of the every-third-carrier grid to 1,705 carriers."""
    carriers = np.arange(dvbt.CARRIERS)
    lower = np.minimum(carriers // GRID_SPACING, len(grid) - 2)
    fraction = (carriers - GRID_SPACING * lower) / GRID_SPACING
    return grid[lower] * (1 - fraction) + grid[lower + 1] * fraction


# ------------------------------------------------------------------------------
# DVB-T
# ------------------------------------------------------------------------------

class DvbtReceiver:
    """Demodulates, decodes and regenerates one DVB-T stream, and forms the
    per-lag correlation of every adaptation symbol."""

    def __init__(self, constellation, rate, depth=fec.DEPTH, block=fec.BLOCK,
                 residual_smoothing=None, grid_scale=4.0, encoder_restart=False):
        self.constellation = constellation
        self.rate          = rate
        self.bits_per_cell = dvbt.BITS_PER_CELL[constellation]
        self.decoder       = fec.Viterbi(1, depth, block)
        self.history       = np.zeros(6, dtype=np.uint8)
        self.grid          = np.zeros(dvbt.CARRIERS // GRID_SPACING + 1, dtype=complex)
        self.grid_scale    = grid_scale
        self.smoothing     = residual_smoothing
        self.restart       = encoder_restart

    def _store_grid(self, carriers, estimates):
        self.grid[carriers // GRID_SPACING] = _channel_word(estimates, self.grid_scale)

    def demodulate(self, window, symbol, transmitted=None):
        """window: 2,048 captured 13-bit samples. symbol: the sequencer's
        count of the symbol within the frame."""
        real, imag = transform.quantize(window)
        out_real, out_imag, overflow = transform.fixed_fft(real, imag)
        spectrum = out_real + 1j * out_imag
        received = spectrum[dvbt.carrier_bin(np.arange(dvbt.CARRIERS))]

        # Pilot pass
        pilots = dvbt.pilot_carriers(symbol)
        self._store_grid(pilots, received[pilots] / dvbt.PILOT_VALUE[pilots])
        channel = interpolate_grid(self.grid)

        # Data pass
        data = dvbt.data_carriers(symbol)
        weight = np.abs(channel[data]) ** 2
        equalised = received[data] / np.where(weight > 0, channel[data], 1)
        soft = dvbt.soft_demap(equalised, weight, self.bits_per_cell)
        soft = np.clip(np.round(SOFT_SCALE * soft / max(weight.mean(), 1e-9)), -SOFT_LIMIT, SOFT_LIMIT)
        cells = dvbt.symbol_deinterleave(soft, symbol)
        coded_soft = dvbt.bit_deinterleave(cells, self.bits_per_cell)
        soft_x, soft_y = fec.depuncture(coded_soft, self.rate)
        bits = self.decoder.decode(soft_x, soft_y)[0]

        # Regeneration. The chip's re-encoder starts every symbol from the zero
        # state, which encoder_restart copies.
        if self.restart:
            self.history = np.zeros(6, dtype=np.uint8)
        x_bits, y_bits, self.history = fec.encode(bits, self.history)
        coded = fec.puncture(x_bits, y_bits, self.rate)
        words = dvbt.symbol_interleave(dvbt.bit_interleave(coded, self.bits_per_cell), symbol)
        replica = np.zeros(dvbt.CARRIERS, dtype=complex)
        replica[data] = dvbt.map_words(words)
        replica[pilots] = dvbt.PILOT_VALUE[pilots]

        result = {"symbol": symbol, "received": received, "channel": channel,
                  "grid": self.grid.copy(), "replica": replica, "words": words,
                  "bits": bits, "coded": coded, "data": data, "pilots": pilots,
                  "overflow": overflow}
        if transmitted is not None:
            result["label_errors"] = int(np.count_nonzero(np.any(words != transmitted["words"], axis=1)))
            result["bit_errors"] = bits != transmitted["bits"]
        return result

    def residual(self, result):
        """Residual against the channel-weighted replica, on the data carriers
        and pilots. TPS carriers contribute nothing."""
        carriers = np.union1d(result["data"], result["pilots"])
        channel = result["channel"]
        if self.smoothing is not None:
            channel = interpolate_grid(smooth_grid(result["grid"], self.smoothing))
        residual = np.zeros(dvbt.CARRIERS, dtype=complex)
        residual[carriers] = result["received"][carriers] - channel[carriers] * result["replica"][carriers]
        return residual, carriers

    def correlation(self, result):
        residual, carriers = self.residual(result)
        product = np.zeros(FFT_SIZE, dtype=complex)
        bins = dvbt.carrier_bin(carriers)
        product[bins] = sign_product(residual[carriers], result["received"][carriers])
        out_real, out_imag, _ = transform.fixed_fft(product.real, product.imag, inverse=True,
                                                    shifts=transform.INVERSE_SHIFTS)
        power = np.mean(np.abs(residual[result["data"]]) ** 2)
        return out_real + 1j * out_imag, power


def residual_register(residual):
    """RESIDUAL_POWER as the residual pass sums it: each part of the residual,
    on the chip's spectrum scale, gives the power input p = min(255,
    floor(3 abs(E) / 32)), and the register holds the sum of p^2 + p over
    both parts of the counted carriers, shifted right by 4."""
    chip = CHIP_SPECTRUM_SCALE * np.asarray(residual)
    total = 0
    for part in (chip.real, chip.imag):
        power_input = np.minimum(255, np.floor(3 * np.abs(part) / 32)).astype(np.int64)
        total += int(np.sum(power_input * power_input + power_input))
    return total >> 4


# ------------------------------------------------------------------------------
# DAB
# ------------------------------------------------------------------------------

class DabReceiver:
    """DQPSK slicing against the previous symbol and the residual there."""

    def __init__(self, residual_smoothing=None):
        self.previous  = None
        self.reference = None
        self.smoothing = residual_smoothing

    def demodulate(self, window, kind, transmitted=None):
        real, imag = transform.quantize(window)
        out_real, out_imag, overflow = transform.fixed_fft(real, imag)
        received = (out_real + 1j * out_imag)[dab.BINS]
        result = {"kind": kind, "received": received, "overflow": overflow}
        if kind == "data" and self.previous is not None:
            decision = dab.slice_dqpsk(received, self.previous)
            reference = self.previous
            if self.smoothing is not None:
                channel = self.previous * np.conj(self.reference)
                reference = _smooth_carriers(channel, self.smoothing) * self.reference
            result["residual"] = received - reference * decision
            result["decision"] = decision
            result["previous"] = self.previous
            result["reference_phase"] = self.reference
            if transmitted is not None:
                result["label_errors"] = int(np.count_nonzero(
                    np.abs(decision - transmitted["symbols"]) > 1e-6))
            self.reference = self.reference * decision
        elif kind == "reference":
            self.reference = dab.reference_phases()
        self.previous = _channel_word(received, 4.0) if kind != "null" else None
        return result

    def correlation(self, result):
        product = np.zeros(FFT_SIZE, dtype=complex)
        product[dab.BINS] = sign_product(result["residual"], result["received"])
        out_real, out_imag, _ = transform.fixed_fft(product.real, product.imag, inverse=True,
                                                    shifts=transform.INVERSE_SHIFTS)
        power = np.mean(np.abs(result["residual"]) ** 2)
        return out_real + 1j * out_imag, power


def _smooth_carriers(channel, smoothing):
    """Smooths DAB carriers across frequency, each half of the band alone."""
    half = len(channel) // 2
    return np.concatenate([smooth_grid(channel[:half], smoothing),
                           smooth_grid(channel[half:], smoothing)])


# ------------------------------------------------------------------------------
# Tap update
# ------------------------------------------------------------------------------

def tap_update(taps, correlation, correlation_lags, step_code):
    """Sign-error update on the 16-bit tap words. Each part moves by its lag's
    correlation part times 2^-(MU+1), rounded half away from zero, and
    saturates."""
    scale = 1 << repeat_path.TAP_FRACTION
    words = np.round(np.asarray(taps) * scale)
    value = correlation[correlation_lags]
    real = _saturate_tap(words.real + _scaled_step(value.real, step_code))
    imag = _saturate_tap(words.imag + _scaled_step(value.imag, step_code))
    return (real + 1j * imag) / scale


def _scaled_step(correlation, step_code):
    value = np.asarray(correlation).astype(np.int64)
    return (value + (1 << step_code) - (value < 0)) >> (step_code + 1)


def _saturate_tap(words):
    return np.clip(words, -TAP_LIMIT - 1, TAP_LIMIT)
