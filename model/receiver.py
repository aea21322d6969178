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

GRID_POINTS     = dvbt.CARRIERS // GRID_SPACING + 1
LEVEL_THRESHOLD = 3 << 12     # phase sum at which e steps up, 1.5 x 2^13
EXPONENT_LIMIT  = 7
ENTRY_RANGE     = (-512, 511)
EQUALIZER_LIMIT = 127
MEAN_RANGE      = (-1024, 1023)
SOFT_WIDE_LIMIT = 15          # demapper output, 5 bits
SOFT_SHIFT      = {2: 7, 4: 6, 6: 5}
BOXCAR          = 17
SUM_START       = 24
TABLE_GAIN      = {2: 0, 4: 1, 6: 2}

# Pilot value 4/3 sqrt(L) in integer units as shifted copies of H3 (left
# shift positive): QPSK 2 - 1/8 + 1/128, 16-QAM 4 + 1/4 - 1/32, 64-QAM 8 + 1/2 + 1/8
PILOT_TERMS = {2: ((1, 1), (-1, -3), (1, -7)),
               4: ((1, 2), (1, -2), (-1, -5)),
               6: ((1, 3), (1, -1), (1, -3))}


def chip_words(received):
    """Carriers as 13-bit spectrum words on the chip's scale, I and Q."""
    limit = (1 << (transform.WORD_BITS - 1)) - 1
    chip = CHIP_SPECTRUM_SCALE * received
    real = np.clip(np.round(chip.real), -limit - 1, limit).astype(np.int64)
    imag = np.clip(np.round(chip.imag), -limit - 1, limit).astype(np.int64)
    return real, imag


def gain_exponent(real, imag):
    """Phase search: the level max + min/2 of the grid carriers outside the
    continual pilots, summed by grid phase. e brings the largest sum to
    1.5 x 2^12 up to 1.5 x 2^13."""
    carriers = np.setdiff1d(np.arange(0, dvbt.CARRIERS, GRID_SPACING), dvbt.CONTINUAL_PILOTS)
    size_i = np.abs(real[carriers])
    size_q = np.abs(imag[carriers])
    level = np.maximum(size_i, size_q) + (np.minimum(size_i, size_q) >> 1)
    phase = (carriers // GRID_SPACING) % 4
    largest = max(int(level[phase == p].sum()) for p in range(4))
    exponent = 0
    while exponent < EXPONENT_LIMIT and largest >= LEVEL_THRESHOLD << exponent:
        exponent += 1
    return exponent


def pilot_entries(real, imag, pilots, exponent):
    """Channel memory entries 4H = 3 (1 - 2 w_k) C >> e, saturated to 10 bits."""
    sign = 1 - 2 * dvbt.REFERENCE[pilots].astype(np.int64)
    entry_real = np.clip((3 * sign * real[pilots]) >> exponent, *ENTRY_RANGE)
    entry_imag = np.clip((3 * sign * imag[pilots]) >> exponent, *ENTRY_RANGE)
    return entry_real, entry_imag


def _rounded_operand(values, shift):
    """sat127(floor(values / 2^shift + 1/2))."""
    return np.clip((values + (1 << (shift - 1))) >> shift, -EQUALIZER_LIMIT, EQUALIZER_LIMIT)


def soft_values(real, imag, entries, carriers, exponent, bits_per_cell):
    """Soft bits of the data pass, shape (cells, v): equalizer operands,
    max-log metric in units of |H|^2, the demapper's shift and saturation
    to 5 bits, then the depuncturer's halving to -7..+7."""
    grid = carriers // GRID_SPACING
    fraction = carriers % GRID_SPACING
    upper = np.minimum(grid + 1, GRID_POINTS - 1)
    reference_real = (3 - fraction) * entries[0][grid] + fraction * entries[0][upper]
    reference_imag = (3 - fraction) * entries[1][grid] + fraction * entries[1][upper]

    # Operands and carrier products
    carrier_real = _rounded_operand(3 * real[carriers], exponent + 2)
    carrier_imag = _rounded_operand(3 * imag[carriers], exponent + 2)
    channel_real = _rounded_operand(reference_real, 4)
    channel_imag = _rounded_operand(reference_imag, 4)
    product_real = carrier_real * channel_real + carrier_imag * channel_imag
    product_imag = carrier_imag * channel_real - carrier_real * channel_imag
    power = channel_real ** 2 + channel_imag ** 2

    # Thresholds, 0.6325 and 0.6172 of |H|^2
    if bits_per_cell == 4:
        threshold = (power >> 1) + (power >> 3) + (power >> 7)
    else:
        threshold = (power >> 1) + (power >> 3) - (power >> 7)

    soft = np.empty((len(carriers), bits_per_cell), dtype=np.int64)
    for index in range(bits_per_cell):
        component = product_real if index % 2 == 0 else product_imag
        if index < 2:
            metric = component
        elif index < 4:
            metric = np.abs(component) - threshold
        else:
            metric = np.abs(np.abs(component) - threshold) - (threshold >> 1)
        wide = np.clip(metric >> SOFT_SHIFT[bits_per_cell], -SOFT_WIDE_LIMIT, SOFT_WIDE_LIMIT)
        soft[:, index] = np.clip(wide >> 1, -SOFT_LIMIT, SOFT_LIMIT)
    return soft


def _table_cosine(table, angle):
    angle = np.asarray(angle) & 255
    offset = angle & 127
    value = np.where(offset <= 64, table[np.minimum(offset, 64)], -table[np.clip(128 - offset, 0, 64)])
    return np.where(angle & 128, -value, value)


def rotation_table(bits_per_cell):
    """Quarter-wave table of A cos(2 pi o / 256), A^2 = 2^(18+G) / (17 sqrt(L))."""
    amplitude = np.sqrt(2.0 ** (18 + TABLE_GAIN[bits_per_cell])
                        / (BOXCAR * dvbt.NORMALISATION[bits_per_cell]))
    return np.round(amplitude * np.cos(2 * np.pi * np.arange(65) / 256)).astype(np.int64)


def smoothed_estimate(entries, guard, exponent, bits_per_cell):
    """T of every grid point, in LSB of C with four fractional bits: each
    entry derotated by the ramp of the G/8 advance, a 17-point boxcar
    clamped at the band edges, and the rotation back at the point itself."""
    table = rotation_table(bits_per_cell)
    angle = ((GRID_SPACING * np.arange(GRID_POINTS)) << dvbt.GUARD_CODE[guard]) & 255
    cosine = _table_cosine(table, angle)
    sine = _table_cosine(table, angle - 64)
    entry_real, entry_imag = entries
    derotated_real = (entry_real * cosine - entry_imag * sine) >> 5
    derotated_imag = (entry_imag * cosine + entry_real * sine) >> 5

    # Window sums
    first = np.clip(np.arange(GRID_POINTS) - BOXCAR // 2, 0, GRID_POINTS - BOXCAR)
    sums = []
    for part in (derotated_real, derotated_imag):
        running = np.concatenate([[0], np.cumsum(part)])
        sums.append(SUM_START + running[first + BOXCAR] - running[first])
    mean_real = np.clip(sums[0] >> 5, *MEAN_RANGE)
    mean_imag = np.clip(sums[1] >> 5, *MEAN_RANGE)

    # Rotation back
    shift = 7 + TABLE_GAIN[bits_per_cell] - exponent
    real = (2 * (mean_real * cosine + mean_imag * sine)) >> shift
    imag = (2 * (mean_imag * cosine - mean_real * sine)) >> shift
    return real, imag


def raised_residual(real, imag, estimate, carriers, levels, pilots, bits_per_cell):
    """E' = 2^4 3C - H3 X = 48 E on the chip's scale. levels holds the
    integer constellation point of each data carrier, 0 on pilots."""
    grid = carriers // GRID_SPACING
    fraction = carriers % GRID_SPACING
    upper = np.minimum(grid + 1, GRID_POINTS - 1)
    interpolated = []
    for part in estimate:
        interpolated.append((3 - fraction) * part[grid] + fraction * part[upper])
    raised_real = (3 * real[carriers]) << 4
    raised_imag = (3 * imag[carriers]) << 4

    # Data carriers
    error_real = raised_real - (interpolated[0] * levels.real.astype(np.int64)
                                - interpolated[1] * levels.imag.astype(np.int64))
    error_imag = raised_imag - (interpolated[1] * levels.real.astype(np.int64)
                                + interpolated[0] * levels.imag.astype(np.int64))

    # Pilots
    is_pilot = np.isin(carriers, pilots)
    sign = 1 - 2 * dvbt.REFERENCE[carriers].astype(np.int64)
    for part, raised, error in ((interpolated[0], raised_real, error_real),
                                (interpolated[1], raised_imag, error_imag)):
        value = np.zeros(len(carriers), dtype=np.int64)
        for term_sign, shift in PILOT_TERMS[bits_per_cell]:
            value += term_sign * (part << shift if shift >= 0 else part >> -shift)
        error[is_pilot] = (raised - sign * value)[is_pilot]
    return error_real, error_imag


def raised_register(error_real, error_imag):
    """RESIDUAL_POWER from E': power input min(255, |E'| >> 9) with a
    negative part taken as its bit inverse, and the sum of p^2 + p over
    both parts, shifted right by 4."""
    total = 0
    for part in (error_real, error_imag):
        power_input = np.minimum(255, np.where(part < 0, ~part, part) >> 9)
        total += int(np.sum(power_input * power_input + power_input))
    return total >> 4


class DvbtReceiver:
    """Demodulates, decodes and regenerates one DVB-T stream, and forms the
    per-lag correlation of every adaptation symbol. As in the chip, only
    even symbols are decoded and labelled, and the decoder's path metrics
    run on from the even symbol before. The pilot grid, the soft values and,
    when guard is given, the residual follow the chip's fixed point, with the
    transform window G/8 samples inside the guard. Without guard the residual
    is smoothed in floating point after removing the measured phase slope,
    for windows at other positions. ideal decodes every symbol with the study
    decoder (IDEAL_DEPTH, regular passes from the best state)."""

    def __init__(self, constellation, rate, residual_smoothing=None, encoder_restart=False,
                 ideal=False, guard=None):
        self.constellation = constellation
        self.rate          = rate
        self.bits_per_cell = dvbt.BITS_PER_CELL[constellation]
        self.ideal         = ideal
        if ideal:
            self.decoder = fec.Viterbi(1, fec.IDEAL_DEPTH, fec.BLOCK, best_start=True)
        else:
            self.decoder = fec.Viterbi(1)
        self.entries       = (np.zeros(GRID_POINTS, dtype=np.int64), np.zeros(GRID_POINTS, dtype=np.int64))
        self.exponent      = None
        self.smoothing     = residual_smoothing
        self.restart       = encoder_restart
        self.guard         = guard

    @property
    def grid(self):
        """Channel memory in LSB of the model's spectrum."""
        scale = 2.0 ** self.exponent / (4 * CHIP_SPECTRUM_SCALE)
        return (self.entries[0] + 1j * self.entries[1]) * scale

    def demodulate(self, window, symbol, transmitted=None):
        """window: 2,048 captured 13-bit samples. symbol: the sequencer's
        count of the symbol within the frame."""
        real, imag = transform.quantize(window)
        out_real, out_imag, overflow = transform.fixed_fft(real, imag)
        spectrum = out_real + 1j * out_imag
        received = spectrum[dvbt.carrier_bin(np.arange(dvbt.CARRIERS))]
        chip = chip_words(received)
        if self.exponent is None:
            self.exponent = gain_exponent(*chip)

        # Pilot pass
        pilots = dvbt.pilot_carriers(symbol)
        entry_real, entry_imag = pilot_entries(*chip, pilots, self.exponent)
        self.entries[0][pilots // GRID_SPACING] = entry_real
        self.entries[1][pilots // GRID_SPACING] = entry_imag
        grid = self.grid
        channel = interpolate_grid(grid)
        data = dvbt.data_carriers(symbol)
        result = {"symbol": symbol, "received": received, "chip": chip, "channel": channel,
                  "grid": grid, "entries": (self.entries[0].copy(), self.entries[1].copy()),
                  "exponent": self.exponent, "data": data, "pilots": pilots, "overflow": overflow}
        if symbol % 2 and not self.ideal:
            return result

        # Data pass
        soft = soft_values(*chip, self.entries, data, self.exponent, self.bits_per_cell)
        cells = dvbt.symbol_deinterleave(soft, symbol)
        coded_soft = dvbt.bit_deinterleave(cells, self.bits_per_cell)
        soft_x, soft_y = fec.depuncture(coded_soft, self.rate)
        bits = self.decoder.decode(soft_x, soft_y)[0]

        # Regeneration. The re-encoder starts from the state in which the
        # decoded path enters the symbol, or from the zero state with
        # encoder_restart.
        history = self.decoder.entry_history()[0]
        if self.restart:
            history = np.zeros(6, dtype=np.uint8)
        x_bits, y_bits, _ = fec.encode(bits, history)
        coded = fec.puncture(x_bits, y_bits, self.rate)
        words = dvbt.symbol_interleave(dvbt.bit_interleave(coded, self.bits_per_cell), symbol)
        replica = np.zeros(dvbt.CARRIERS, dtype=complex)
        replica[data] = dvbt.map_words(words)
        replica[pilots] = dvbt.PILOT_VALUE[pilots]

        result |= {"replica": replica, "words": words, "soft": soft, "bits": bits,
                   "history": history, "coded": coded}
        if transmitted is not None:
            result["label_errors"] = int(np.count_nonzero(np.any(words != transmitted["words"], axis=1)))
            result["bit_errors"] = bits != transmitted["bits"]
        return result

    def raised_residual(self, result):
        """E' of the pilots and data carriers as the residual pass forms it."""
        carriers = np.union1d(result["data"], result["pilots"])
        levels = np.zeros(len(carriers), dtype=complex)
        is_data = ~np.isin(carriers, result["pilots"])
        normalisation = dvbt.NORMALISATION[self.bits_per_cell]
        levels[is_data] = np.round(result["replica"][carriers[is_data]] * normalisation)
        estimate = smoothed_estimate(result["entries"], self.guard, result["exponent"], self.bits_per_cell)
        error = raised_residual(*result["chip"], estimate, carriers, levels, result["pilots"],
                                self.bits_per_cell)
        return error, carriers

    def residual(self, result):
        """Residual against the channel-weighted replica, on the data carriers
        and pilots, in LSB of the model's spectrum. TPS carriers contribute
        nothing."""
        carriers = np.union1d(result["data"], result["pilots"])
        residual = np.zeros(dvbt.CARRIERS, dtype=complex)
        if self.guard is not None:
            (error_real, error_imag), _ = self.raised_residual(result)
            residual[carriers] = (error_real + 1j * error_imag) / (48 * CHIP_SPECTRUM_SCALE)
            return residual, carriers
        channel = result["channel"]
        if self.smoothing is not None:
            channel = interpolate_grid(smooth_grid(result["grid"], self.smoothing))
        residual[carriers] = result["received"][carriers] - channel[carriers] * result["replica"][carriers]
        return residual, carriers

    def register(self, result):
        """RESIDUAL_POWER of the symbol."""
        if self.guard is not None:
            return raised_register(*self.raised_residual(result)[0])
        residual, carriers = self.residual(result)
        return residual_register(residual[carriers])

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

DAB_EXPONENT  = 5       # gain exponent e for a donor at -12 dBFS
DAB_WINDOW    = 256     # carriers in the smoothing window
DAB_ADVANCE   = 63      # transform window start inside the guard, G/8
ENTRY_LIMIT   = (1 << (GRID_BITS - 1)) - 1
OPERAND_LIMIT = 127
MEAN_LIMIT    = 1023
ESTIMATE_BITS = 20

# Quarter-wave table of 64 sqrt(2) cos(2 pi o / 256), o = 0 to 64. The square
# of the amplitude, 2^13, gives the smoothed estimate its scale with shifts alone.
DAB_ROTATION = np.round(64 * np.sqrt(2) * np.cos(2 * np.pi * np.arange(65) / 256)).astype(np.int64)


def _saturate_integer(values, bits):
    limit = (1 << (bits - 1)) - 1
    return np.clip(values, -limit - 1, limit)


def dab_contributing():
    """Every carrier gives a product, the 128 at each band edge against
    their clamped window, because a carrier left out keeps its echo."""
    return np.arange(len(dab.CARRIERS))


def dab_angles():
    """Ramp of the advanced window in 1/256 of a cycle at each carrier."""
    return ((DAB_ADVANCE * dab.CARRIERS + 4) >> 3) & 255


def _cosine(angle):
    angle = np.asarray(angle) & 255
    offset = angle & 127
    value = np.where(offset <= 64, DAB_ROTATION[np.minimum(offset, 64)],
                     -DAB_ROTATION[np.clip(128 - offset, 0, 64)])
    return np.where(angle & 128, -value, value)


def dab_rotation(angle):
    """Table value W = A exp(j 2 pi angle / 256), I and Q."""
    return _cosine(angle), _cosine(np.asarray(angle) - 64)


def dab_smoothed_estimate(entry_real, entry_imag, exponent):
    """Smoothed channel T of every carrier, in LSB of the spectrum word with
    four fractional bits, as the residual pass forms it from the channel
    memory entries."""
    w_real, w_imag = dab_rotation(dab_angles())
    derotated_real = (entry_real * w_real - entry_imag * w_imag) >> 6
    derotated_imag = (entry_real * w_imag + entry_imag * w_real) >> 6

    # Window sums, clamped at the band edges
    count = len(entry_real)
    half = DAB_WINDOW // 2
    first = np.clip(np.arange(count) - half, 0, count - DAB_WINDOW)
    sums = []
    for part in (derotated_real, derotated_imag):
        running = np.concatenate([[0], np.cumsum(part)])
        sums.append(running[first + DAB_WINDOW] - running[first])
    mean_real = np.clip((sums[0] + 128) >> 8, -MEAN_LIMIT - 1, MEAN_LIMIT)
    mean_imag = np.clip((sums[1] + 128) >> 8, -MEAN_LIMIT - 1, MEAN_LIMIT)

    # Rotation back
    back_real = mean_real * w_real + mean_imag * w_imag
    back_imag = mean_imag * w_real - mean_real * w_imag
    real = _saturate_integer((back_real << exponent) >> 3, ESTIMATE_BITS)
    imag = _saturate_integer((back_imag << exponent) >> 3, ESTIMATE_BITS)
    return real, imag


def _chip_carriers(received):
    limit = (1 << (transform.WORD_BITS - 1)) - 1
    chip = CHIP_SPECTRUM_SCALE * received
    real = np.clip(np.round(chip.real), -limit - 1, limit).astype(np.int64)
    imag = np.clip(np.round(chip.imag), -limit - 1, limit).astype(np.int64)
    return real, imag


def _operand(values, shift):
    """sat127(floor(values / 2^shift + 1/2)), ties rounded up."""
    return np.clip(np.floor(values / float(1 << shift) + 0.5), -OPERAND_LIMIT, OPERAND_LIMIT)


class DabReceiver:
    """Absolute phase of every carrier rebuilt from the phase reference and
    the quarter-turn decisions after it. The channel memory holds each
    carrier's channel C (-j)^q >> e, against which the next symbol is
    sliced, and the residual is formed against its smoothed value."""

    def __init__(self, residual_smoothing=True, exponent=DAB_EXPONENT):
        self.exponent  = exponent
        self.smoothing = residual_smoothing
        self.entries   = None
        self.parity    = 0
        self.valid     = False
        self.previous  = None
        self.turns     = None

    def demodulate(self, window, kind, transmitted=None):
        real, imag = transform.quantize(window)
        out_real, out_imag, overflow = transform.fixed_fft(real, imag)
        received = (out_real + 1j * out_imag)[dab.BINS]
        result = {"kind": kind, "received": received, "overflow": overflow}
        if kind == "null":
            self.previous = None
            return result
        chip_real, chip_imag = _chip_carriers(received)
        entry_real = np.clip(chip_real >> self.exponent, -ENTRY_LIMIT - 1, ENTRY_LIMIT)
        entry_imag = np.clip(chip_imag >> self.exponent, -ENTRY_LIMIT - 1, ENTRY_LIMIT)

        # Quarter turns of the carriers
        if kind == "reference":
            turns = dab.reference_quarter_turns()
            parity = 0
            self.valid = True
        elif self.entries is not None:
            operand = (_operand(3 * chip_real, self.exponent + 2)
                       + 1j * _operand(3 * chip_imag, self.exponent + 2))
            stored = _operand(3 * self.entries[0], 2) + 1j * _operand(3 * self.entries[1], 2)
            turns = (dab.quadrant(operand * np.conj(stored)) + self.parity) % 4
            parity = 1 - self.parity
        else:
            turns = np.zeros(len(dab.CARRIERS), dtype=int)
            parity = 0

        # Channel memory write-back
        previous_turns, previous_parity, previous = self.turns, self.parity, self.previous
        self.entries = dab.turn_back(entry_real, entry_imag, turns, ENTRY_LIMIT)
        self.turns = turns
        self.parity = parity
        self.previous = _channel_word(received, 4.0)

        # Labels, decision errors and the residual of a data symbol
        if kind != "data" or not self.valid or previous_turns is None:
            return result
        result["turns"] = turns
        result["previous"] = previous
        if self.smoothing:
            result["residual"] = self.residual(chip_real, chip_imag, turns)
        else:
            result["residual"] = received - previous * dab.slice_dqpsk(received, previous)
        if transmitted is not None:
            phase = 2 * turns + parity
            step = (phase - 2 * previous_turns - previous_parity) % 8
            octant = np.round(np.angle(transmitted["carriers"]) / (np.pi / 4)).astype(int) % 8
            differential = np.round(np.angle(transmitted["symbols"]) / (np.pi / 4)).astype(int) % 8
            result["label_errors"] = int(np.count_nonzero(step != differential))
            result["phase_errors"] = int(np.count_nonzero(phase != octant))
        return result

    def residual(self, chip_real, chip_imag, turns):
        """E' = 48 C - 3 T j^q against the smoothed entries just written,
        returned as E' / 96 on the model's spectrum scale."""
        estimate_real, estimate_imag = dab_smoothed_estimate(self.entries[0], self.entries[1],
                                                             self.exponent)
        replica_real, replica_imag = dab.turn_back(3 * estimate_real, 3 * estimate_imag,
                                                   -np.asarray(turns), 1 << 40)
        raised_real = (3 * chip_real) << 4
        raised_imag = (3 * chip_imag) << 4
        return ((raised_real - replica_real) + 1j * (raised_imag - replica_imag)) / (48 * CHIP_SPECTRUM_SCALE)

    def correlation(self, result):
        used = dab_contributing() if self.smoothing else np.arange(len(dab.CARRIERS))
        product = np.zeros(FFT_SIZE, dtype=complex)
        product[dab.BINS[used]] = sign_product(result["residual"][used], result["received"][used])
        out_real, out_imag, _ = transform.fixed_fft(product.real, product.imag, inverse=True,
                                                    shifts=transform.INVERSE_SHIFTS)
        power = np.mean(np.abs(result["residual"][used]) ** 2)
        return out_real + 1j * out_imag, power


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
