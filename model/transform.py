# ==============================================================================
# transform.py    Fixed-point in-place radix-2 FFT of the transform engine
# ==============================================================================

import numpy as np

SIZE          = 2048
STAGES        = 11
WORD_BITS     = 13
TWIDDLE_BITS  = 16

# Stages that halve their outputs. The forward transform shifts on alternate
# stages, which keeps every stage inside 13 bits at the capture level.
FORWARD_SHIFTS = (1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 0)
INVERSE_SHIFTS = (1,) * STAGES
EVERY_STAGE    = (1,) * STAGES


def _twiddles(inverse):
    fraction = TWIDDLE_BITS - 1
    angle = 2 * np.pi * np.arange(SIZE // 2) / SIZE
    sign = 1 if inverse else -1
    real = np.round(np.cos(angle) * (1 << fraction))
    imag = np.round(sign * np.sin(angle) * (1 << fraction))
    limit = (1 << fraction) - 1
    return np.clip(real, -limit - 1, limit).astype(np.int64), np.clip(imag, -limit - 1, limit).astype(np.int64)


TWIDDLES = {False: _twiddles(False), True: _twiddles(True)}
BIT_REVERSE = np.array([int(format(index, "011b")[::-1], 2) for index in range(SIZE)])


def _round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def _saturate(value, bits, overflow):
    limit = (1 << (bits - 1)) - 1
    overflow[0] += int(np.count_nonzero((value > limit) | (value < -limit - 1)))
    return np.clip(value, -limit - 1, limit)


def quantize(values, bits=WORD_BITS):
    limit = (1 << (bits - 1)) - 1
    real = np.clip(np.round(values.real), -limit - 1, limit).astype(np.int64)
    imag = np.clip(np.round(values.imag), -limit - 1, limit).astype(np.int64)
    return real, imag


def fixed_fft(real, imag, inverse=False, shifts=FORWARD_SHIFTS, stage_peaks=None):
    """Decimation in frequency on 13-bit words, natural order in and out.
    Returns real, imag and the count of saturated words."""
    real = np.array(real, dtype=np.int64).reshape(-1, SIZE)
    imag = np.array(imag, dtype=np.int64).reshape(-1, SIZE)
    twiddle_real, twiddle_imag = TWIDDLES[inverse]
    fraction = TWIDDLE_BITS - 1
    overflow = [0]
    rows = real.shape[0]
    for stage in range(STAGES):
        groups = 1 << stage
        half = SIZE >> (stage + 1)
        shape = (rows, groups, 2, half)
        real = real.reshape(shape)
        imag = imag.reshape(shape)
        top_real, bottom_real = real[:, :, 0], real[:, :, 1]
        top_imag, bottom_imag = imag[:, :, 0], imag[:, :, 1]
        shift = shifts[stage]

        # Butterfly
        sum_real = _round_shift(top_real + bottom_real, shift)
        sum_imag = _round_shift(top_imag + bottom_imag, shift)
        difference_real = top_real - bottom_real
        difference_imag = top_imag - bottom_imag
        index = np.arange(half) * groups
        w_real = twiddle_real[index]
        w_imag = twiddle_imag[index]
        product_real = difference_real * w_real - difference_imag * w_imag
        product_imag = difference_real * w_imag + difference_imag * w_real
        product_real = _round_shift(product_real, fraction + shift)
        product_imag = _round_shift(product_imag, fraction + shift)

        # Write back in place
        real = np.stack([_saturate(sum_real, WORD_BITS, overflow),
                         _saturate(product_real, WORD_BITS, overflow)], axis=2)
        imag = np.stack([_saturate(sum_imag, WORD_BITS, overflow),
                         _saturate(product_imag, WORD_BITS, overflow)], axis=2)
        if stage_peaks is not None:
            stage_peaks.append(int(max(np.abs(real).max(), np.abs(imag).max())))
    real = real.reshape(rows, SIZE)[:, BIT_REVERSE]
    imag = imag.reshape(rows, SIZE)[:, BIT_REVERSE]
    return real.squeeze(), imag.squeeze(), overflow[0]


def reference_fft(real, imag, inverse=False, shifts=FORWARD_SHIFTS):
    values = np.asarray(real, dtype=float) + 1j * np.asarray(imag, dtype=float)
    scale = 2.0 ** -sum(shifts)
    if inverse:
        return np.fft.ifft(values, axis=-1) * SIZE * scale
    return np.fft.fft(values, axis=-1) * scale


def sqnr_db(real, imag, inverse=False, shifts=FORWARD_SHIFTS, bins=None):
    """Signal to quantization noise of the fixed-point transform, against the
    exact transform of the same 13-bit input."""
    out_real, out_imag, overflow = fixed_fft(real, imag, inverse, shifts)
    exact = reference_fft(real, imag, inverse, shifts)
    error = out_real + 1j * out_imag - exact
    if bins is not None:
        exact = exact[..., bins]
        error = error[..., bins]
    ratio = np.sum(np.abs(exact) ** 2) / np.sum(np.abs(error) ** 2)
    return 10 * np.log10(ratio), overflow
