# ==============================================================================
# repeat_path.py    Repeat path from ADC pins to DAC pins
# ==============================================================================

import numpy as np

from . import halfband, ofdm
from .standards import CORE_CLOCK_HZ

ADC_BITS     = 12
SAMPLE_BITS  = 14
CAPTURE_BITS = 13
TAP_FRACTION = 14
GAIN_UNITY   = 256
DC_SHIFT     = 12

# DAB channel filter, unity 2^8, newest sample first
CHANNEL_FILTER = np.array([81, 108, 80, 10, -32, -19, 14, 29, -15])
CHANNEL_FILTER_BITS = 8


def _coefficients(count, input_rate, scale_bits):
    edge = halfband.OCCUPIED_HALF_WIDTH / input_rate
    integers = halfband.quantize(halfband.design(count, edge), scale_bits)
    return integers / float(1 << scale_bits)


SHORT = _coefficients(halfband.SHORT_TAPS, halfband.SHORT_INPUT_RATE, halfband.SHORT_SCALE_BITS)
LONG  = _coefficients(halfband.LONG_TAPS, halfband.LONG_INPUT_RATE, halfband.LONG_SCALE_BITS)


def short_taps():
    return SHORT


def long_taps():
    return LONG


def saturate(values, bits):
    limit = (1 << (bits - 1)) - 1
    real = np.clip(np.round(values.real), -limit - 1, limit)
    imag = np.clip(np.round(values.imag), -limit - 1, limit)
    return real + 1j * imag


def tap_lags(standard, bulk_delay, taps):
    """Lag of each tap in canceller samples, counted from the sample being
    cancelled. DAB taps sit on every second 4.096 MS/s sample."""
    first = bulk_delay + 1 + np.arange(taps)
    return first if standard.name == "dvbt" else 2 * first


# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

class DcRemoval:
    """First-order DC estimate with a step of 2^-12, subtracted."""

    def __init__(self, shift=DC_SHIFT, enable=True):
        self.step     = 2.0 ** -shift
        self.enable   = enable
        self.estimate = 0j

    def process(self, block):
        if not self.enable:
            return block
        count = len(block)
        keep = 1.0 - self.step
        powers = keep ** np.arange(count)
        weighted = np.cumsum(block * keep ** -(np.arange(count) + 1.0))
        running = np.concatenate([[0], weighted[:-1]])
        estimate = powers * (self.estimate + self.step * running)
        self.estimate = keep ** count * (self.estimate + self.step * weighted[-1])
        return block - np.round(estimate.real) - 1j * np.round(estimate.imag)


class Fir:
    def __init__(self, taps):
        self.taps    = taps
        self.history = np.zeros(len(taps) - 1, dtype=complex)

    def filter(self, block):
        extended = np.concatenate([self.history, block])
        self.history = extended[len(extended) - len(self.history):]
        return np.convolve(extended, self.taps)[len(self.taps) - 1:len(extended)]


class Decimator(Fir):
    """Keeps every second output, on the odd inputs of each even block."""

    def process(self, block):
        return saturate(self.filter(block)[1::2], SAMPLE_BITS)


class Interpolator(Fir):
    def process(self, block):
        stuffed = np.zeros(2 * len(block), dtype=complex)
        stuffed[::2] = block
        return saturate(2 * self.filter(stuffed), SAMPLE_BITS)


class ChannelFilter:
    """Each product rounded to a quarter of the output LSB, as the
    canceller's multiply-accumulate unit rounds it, then the sum rounded and
    saturated to 14 bits."""

    def __init__(self, coefficients=CHANNEL_FILTER):
        self.coefficients = np.asarray(coefficients, dtype=np.int64)
        self.history = np.zeros(len(coefficients) - 1, dtype=complex)

    def _part(self, values):
        values = np.asarray(values).astype(np.int64)
        size = len(values) - len(self.coefficients) + 1
        total = np.zeros(size, dtype=np.int64)
        for index, coefficient in enumerate(self.coefficients):
            window = values[len(self.coefficients) - 1 - index:][:size]
            total += (coefficient * window + 32) >> 6
        return (total + 2) >> 2

    def process(self, block):
        extended = np.concatenate([self.history, block])
        self.history = extended[len(extended) - len(self.history):]
        out = self._part(extended.real) + 1j * self._part(extended.imag)
        return saturate(out, SAMPLE_BITS)


class Canceller:
    """Taps on the transmitted-signal history; channel filter (DAB) and
    transmit gain ahead of it. The cancelled output, which the capture
    takes, is never filtered."""

    def __init__(self, lags, taps=None, channel_filter=False):
        self.lags    = np.asarray(lags)
        self.taps    = np.zeros(len(lags), dtype=complex) if taps is None else taps
        self.gain    = 0
        self.history = np.zeros(self.lags.max() + 1, dtype=complex)
        self.filter  = ChannelFilter() if channel_filter else None

    def set_taps(self, taps):
        scale = 1 << TAP_FRACTION
        self.taps = np.round(taps.real * scale) / scale + 1j * np.round(taps.imag * scale) / scale

    def process(self, block):
        outputs = []
        shortest = int(self.lags.min())
        for start in range(0, len(block), shortest):
            part = block[start:start + shortest]
            size = len(part)
            length = len(self.history)
            index = length + np.arange(size)[:, None] - self.lags[None, :]
            estimate = self.history[index] @ self.taps
            cancelled = saturate(part - estimate, SAMPLE_BITS)
            filtered = cancelled if self.filter is None else self.filter.process(cancelled)
            scaled = filtered * self.gain / GAIN_UNITY
            transmitted = np.round(scaled.real) + 1j * np.round(scaled.imag)
            self.history = np.concatenate([self.history[size:], transmitted])
            outputs.append((cancelled, transmitted))
        cancelled = np.concatenate([pair[0] for pair in outputs])
        transmitted = np.concatenate([pair[1] for pair in outputs])
        return cancelled, transmitted


# ------------------------------------------------------------------------------
# Path
# ------------------------------------------------------------------------------

class RepeatPath:
    """Sample-rate model of the datapath. Register, FIFO and pad delays are
    not in it; latency_table() adds them."""

    def __init__(self, standard, lags, dc_enable=True, channel_filter=True):
        self.standard    = standard
        self.dc          = DcRemoval(enable=dc_enable)
        self.decimator_1 = Decimator(short_taps())
        self.decimator_2 = Decimator(long_taps())
        self.canceller   = Canceller(lags, channel_filter=channel_filter and standard.name == "dab")
        self.interpolator_2 = Interpolator(long_taps())
        self.interpolator_1 = Interpolator(short_taps())

    def process(self, adc):
        """adc: complex ADC words of a block whose length is a multiple of 4.
        Returns the DAC words and the captured words at the OFDM rate."""
        samples = self.dc.process(adc)
        samples = self.decimator_1.process(samples)
        if self.standard.name == "dvbt":
            samples = self.decimator_2.process(samples)
            cancelled, transmitted = self.canceller.process(samples)
            capture = saturate(cancelled, CAPTURE_BITS)
            output = self.interpolator_2.process(transmitted)
        else:
            cancelled, transmitted = self.canceller.process(samples)
            capture = saturate(self.decimator_2.process(cancelled), CAPTURE_BITS)
            output = transmitted
        output = self.interpolator_1.process(output)
        return saturate(output, ADC_BITS), capture


def dac_words(samples):
    """I and Q words interleaved, one per conv_clk cycle, I first."""
    words = np.empty(2 * len(samples), dtype=np.int64)
    words[0::2] = np.round(samples.real)
    words[1::2] = np.round(samples.imag)
    return words


def filter_delay_samples(standard):
    """Group delay of the halfband stages in ADC samples."""
    short = (len(short_taps()) - 1) / 2
    long = (len(long_taps()) - 1) / 2
    if standard.name == "dvbt":
        return short + 2 * long + 2 * long + short
    return short + short


# ------------------------------------------------------------------------------
# Latency budget
# ------------------------------------------------------------------------------

LONG_STAGE_CYCLES  = 8       # one multiplier over seven coefficient pairs and the centre
CANCELLER_OVERHEAD = 4       # sum, subtract, gain and output register
FILTER_CYCLES      = 2       # newest product and rounding ahead of the gain
PAD_DELAY          = 5e-9    # input pad, and output pad into 10 pF
FILTER_ROW         = "DAB channel filter"


def latency_table(standard, taps=16):
    """Stage latencies in seconds as (stage, exact part, estimated part)."""
    adc_period = 1 / standard.adc_rate
    conv_period = 1 / standard.conv_clock
    core_period = 1 / CORE_CLOCK_HZ
    short = (len(short_taps()) - 1) / 2
    long = (len(long_taps()) - 1) / 2
    double_rate_period = 1 / (2 * standard.ofdm_rate)
    canceller_cycles = int(np.ceil(taps / np.ceil(taps / 8))) + CANCELLER_OVERHEAD
    rows = [("DDR capture and DC removal", 0.0, 3 * adc_period),
            ("7-tap decimator", short * adc_period, adc_period),
            ("Input FIFO", 0.0, adc_period + 3 * core_period)]
    if standard.name == "dvbt":
        rows.append(("27-tap decimator", long * double_rate_period, LONG_STAGE_CYCLES * core_period))
    rows.append(("Canceller", 0.0, canceller_cycles * core_period))
    if standard.name == "dab":
        rows.append((FILTER_ROW, channel_filter_delay() / standard.canceller_rate,
                     FILTER_CYCLES * core_period))
    if standard.name == "dvbt":
        rows.append(("27-tap interpolator", long * double_rate_period, LONG_STAGE_CYCLES * core_period))
        fifo_period = double_rate_period
    else:
        fifo_period = 1 / standard.canceller_rate
    rows += [("Output FIFO, 2 samples held", 2 * fifo_period, 2 * conv_period),
             ("7-tap interpolator", short * adc_period, 2 * conv_period),
             ("Interleave, launch and pads", 0.0, 2 * conv_period + PAD_DELAY)]
    return rows


def repeat_latency(standard, taps=16):
    return sum(exact + estimate for _, exact, estimate in latency_table(standard, taps))


def feedback_latency(standard, taps=16):
    """Repeat latency less the channel filter, which lies ahead of the
    transmitted-signal history and so outside the loop that the taps see."""
    return sum(exact + estimate for stage, exact, estimate in latency_table(standard, taps)
               if stage != FILTER_ROW)


def channel_filter_response(frequency, rate=4.096e6):
    return fir_response(CHANNEL_FILTER / float(1 << CHANNEL_FILTER_BITS), frequency, rate)


def channel_filter_group_delay(frequency, rate=4.096e6):
    """Group delay in samples of the canceller rate."""
    n = np.arange(len(CHANNEL_FILTER))
    basis = np.exp(-2j * np.pi * np.outer(frequency / rate, n))
    return np.real((basis @ (CHANNEL_FILTER * n)) / (basis @ CHANNEL_FILTER))


def channel_filter_delay():
    """Mean group delay over the ensemble, in canceller samples."""
    return float(np.mean(channel_filter_group_delay(np.linspace(-768e3, 768e3, 1537))))


def model_delay_samples(standard):
    """Delay of the sample-rate model in ADC samples. A decimated sample is
    indexed at its even input, one input sample before it is computed."""
    early = 3 if standard.name == "dvbt" else 1
    return filter_delay_samples(standard) - early


def latency_outside_model(standard, taps=16):
    """Part of the loop delay that the sample-rate model does not hold. The
    channel filter is modelled at the sample rate."""
    return feedback_latency(standard, taps) - model_delay_samples(standard) / standard.adc_rate


# ------------------------------------------------------------------------------
# Closed loop
# ------------------------------------------------------------------------------

class Loop:
    """Donor plus the repeater's own output, fed back from the DAC pins to
    the ADC pins with a gain and a delay."""

    def __init__(self, standard, path, donor, feedback_gain, feedback_delay,
                 noise=None, dc_offset=0j):
        self.standard   = standard
        self.path       = path
        self.donor      = donor
        self.noise      = np.zeros(len(donor), dtype=complex) if noise is None else noise
        self.gain       = feedback_gain
        self.dc_offset  = dc_offset
        self.set_delay((feedback_delay + latency_outside_model(standard)) * standard.adc_rate)
        self.dac = np.zeros(len(donor) + 64, dtype=complex)
        self.capture = []
        self.position = 0

    def set_delay(self, total):
        """Loop delay outside the sample-rate model, in ADC samples."""
        half = 8
        self.delay_total = total
        self.delay_whole = int(np.floor(total))
        fraction = total - self.delay_whole
        n = np.arange(-half + 1, half + 1)
        kernel = np.sinc(n - fraction) * np.blackman(2 * half + 2)[1:-1]
        self.kernel_offsets = n
        self.kernel = kernel / kernel.sum()
        self.block = min(64, 4 * max(1, (self.delay_whole - half) // 4))

    def run(self, count):
        """Advance count ADC samples (a multiple of 4)."""
        end = self.position + count
        while self.position < end:
            size = min(self.block, end - self.position)
            times = self.position + np.arange(size)
            source = times[:, None] - self.delay_whole - self.kernel_offsets[None, :]
            valid = source >= 0
            feedback = np.where(valid, self.dac[np.maximum(source, 0)], 0) @ self.kernel
            analog = self.donor[times] + self.noise[times] + self.gain * feedback + self.dc_offset
            adc = saturate(analog, ADC_BITS)
            dac, capture = self.path.process(adc)
            self.dac[times] = dac
            self.capture.append(capture)
            self.position += size

    def take_capture(self):
        samples = np.concatenate(self.capture) if self.capture else np.zeros(0, dtype=complex)
        self.capture = []
        return samples


# ------------------------------------------------------------------------------
# Responses
# ------------------------------------------------------------------------------

def fir_response(taps, frequency, rate):
    n = np.arange(len(taps))
    return np.exp(-2j * np.pi * np.outer(frequency / rate, n)) @ taps


def chain_response(standard, frequency):
    """Filters before and after the canceller, linear-phase delay included,
    for frequencies inside the canceller's band."""
    adc_rate = standard.adc_rate
    short = fir_response(short_taps(), frequency, adc_rate)
    response = short * short
    if standard.name == "dvbt":
        long = fir_response(long_taps(), frequency, adc_rate / 2)
        response = response * long * long
    return response


def canceller_referred_feedback(standard, frequency, gain, delay, extra_delay=0.0):
    """Response from the transmitted-signal history to the canceller input."""
    outside = feedback_latency(standard) - filter_delay_samples(standard) / standard.adc_rate
    total = delay + outside + extra_delay
    return gain * chain_response(standard, frequency) * ofdm.delay_response(frequency, total)


def folded_feedback(standard, frequency, gain, delay):
    """Feedback with the images that the interpolators leave and the
    decimators fold back onto each frequency inside the canceller's band."""
    rate = standard.canceller_rate
    total = np.zeros(len(frequency), dtype=complex)
    for image in range(-2, 3):
        shifted = frequency + image * rate
        inside = np.abs(shifted) < standard.adc_rate / 2
        total[inside] += canceller_referred_feedback(standard, shifted[inside], gain, delay)
    return total


def loop_gain(standard, taps, lags, frequency, gain, delay, channel_filter=True, folded=False):
    """Loop gain at unity transmit gain: feedback less taps, through the DAB
    channel filter, for frequencies inside the canceller's band. Folding
    matters in DVB-T near the canceller's Nyquist frequency, where the 27-tap
    stages pass their images at half amplitude."""
    if folded:
        feedback = folded_feedback(standard, frequency, gain, delay)
    else:
        feedback = canceller_referred_feedback(standard, frequency, gain, delay)
    mismatch = feedback - taps_response(standard, taps, lags, frequency)
    if channel_filter and standard.name == "dab":
        mismatch = mismatch * channel_filter_response(frequency, standard.canceller_rate)
    return mismatch


def taps_response(standard, taps, lags, frequency):
    return np.exp(-2j * np.pi * np.outer(frequency / standard.canceller_rate, lags)) @ taps


def fit_taps(standard, lags, target, frequency):
    """Least-squares taps that match a feedback response over frequency."""
    basis = np.exp(-2j * np.pi * np.outer(frequency / standard.canceller_rate, lags))
    taps, *_ = np.linalg.lstsq(basis, target, rcond=None)
    return taps


def measure_filter_delay(standard, seconds=2e-3, seed=1):
    """Delay from ADC words to DAC words of the sample-rate model, in ADC
    samples, from the phase slope of the cross spectrum over the channel."""
    rng = np.random.default_rng(seed)
    count = int(seconds * standard.adc_rate) // 256 * 256
    spectrum = rng.standard_normal(count) + 1j * rng.standard_normal(count)
    frequency = np.fft.fftfreq(count, 1 / standard.adc_rate)
    edge = 0.4 * standard.ofdm_rate
    spectrum[np.abs(frequency) > edge] = 0
    donor = np.fft.ifft(spectrum)
    donor *= 400 / np.sqrt(np.mean(np.abs(donor) ** 2))
    path = RepeatPath(standard, tap_lags(standard, 20, 16), dc_enable=False, channel_filter=False)
    path.canceller.gain = GAIN_UNITY
    out = np.zeros(count, dtype=complex)
    for start in range(0, count, 64):
        out[start:start + 64], _ = path.process(saturate(donor[start:start + 64], ADC_BITS))
    cross = np.fft.fft(out) * np.conj(np.fft.fft(donor))
    band = np.abs(frequency) < 0.9 * edge
    phase = np.unwrap(np.angle(cross[band][np.argsort(frequency[band])]))
    slope = np.polyfit(np.sort(frequency[band]), phase, 1)[0]
    return -slope / (2 * np.pi) * standard.adc_rate
