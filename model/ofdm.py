# ==============================================================================
# ofdm.py    OFDM modulation at the ADC rate, channel and noise
# ==============================================================================

import numpy as np

from .standards import FFT_SIZE

OVERSAMPLE = 4


def modulate(bin_values, guard, oversample=OVERSAMPLE):
    """One symbol with its cyclic prefix, sampled at oversample times the
    OFDM rate. bin_values holds the 2,048 transform bins."""
    size = FFT_SIZE * oversample
    spectrum = np.zeros(size, dtype=complex)
    frequency = np.arange(FFT_SIZE)
    frequency = np.where(frequency < FFT_SIZE // 2, frequency, frequency - FFT_SIZE)
    spectrum[frequency % size] = bin_values
    useful = np.fft.ifft(spectrum) * size / np.sqrt(FFT_SIZE)
    return np.concatenate([useful[-guard * oversample:], useful]) if guard else useful


def transmit_filter(samples, oversample=OVERSAMPLE, length=161):
    """Linear-phase low-pass at half the OFDM rate, delay removed."""
    cutoff = 0.52 / oversample
    n = np.arange(length) - (length - 1) / 2
    taps = 2 * cutoff * np.sinc(2 * cutoff * n) * np.blackman(length)
    taps /= taps.sum()
    padded = np.concatenate([samples, np.zeros(length - 1)])
    return np.convolve(padded, taps)[(length - 1) // 2:(length - 1) // 2 + len(samples)]


def noise(count, signal_power, snr_db, occupied_fraction, rng):
    """Complex white noise whose power inside the occupied band sits snr_db
    below signal_power."""
    power = signal_power / occupied_fraction * 10 ** (-snr_db / 10)
    return np.sqrt(power / 2) * (rng.standard_normal(count) + 1j * rng.standard_normal(count))


def fractional_delay(samples, delay, length=32):
    """Delay by a real number of samples with a windowed sinc."""
    whole = int(np.floor(delay))
    fraction = delay - whole
    n = np.arange(length) - length // 2 + 1
    taps = np.sinc(n - fraction) * np.blackman(length + 2)[1:-1]
    taps /= taps.sum()
    shifted = np.convolve(samples, taps)[length // 2 - 1:length // 2 - 1 + len(samples)]
    out = np.zeros_like(shifted)
    if whole < len(samples):
        out[whole:] = shifted[:len(samples) - whole]
    return out


def delay_response(frequency, delay):
    return np.exp(-2j * np.pi * frequency * delay)
