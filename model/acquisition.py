# ==============================================================================
# acquisition.py    Capture search and its transform window error
# ==============================================================================

import argparse
import multiprocessing

import numpy as np

from . import dab, dvbt, ofdm, repeat_path, signals
from .standards import DAB_NULL_SAMPLES, FFT_SIZE
from .standards import dab as dab_standard
from .standards import dvbt as dvbt_standard

SNR_DB       = 30.0
BLOCK        = 256
DAB_WINDOWS  = 8
DVBT_SYMBOLS = 16
CASES = [
    ("DVB-T 64-QAM 7/8, guard 1/8", "dvbt", "64qam", "7/8", "1/8"),
    ("DVB-T 64-QAM 5/6, guard 1/8", "dvbt", "64qam", "5/6", "1/8"),
    ("DVB-T QPSK 1/2, guard 1/32",  "dvbt", "qpsk",  "1/2", "1/32"),
    ("DAB Mode I",                  "dab",  None,    None,  None),
]


# ------------------------------------------------------------------------------
# Capture stream
# ------------------------------------------------------------------------------

def capture(standard, adc, phase):
    """Capture words at the OFDM rate, the ADC stream delayed by phase ADC
    samples so that each of the four decimation phases can be taken."""
    samples = np.concatenate([np.zeros(phase, dtype=complex), adc])
    samples = samples[:len(samples) // 64 * 64]
    path = repeat_path.RepeatPath(standard, repeat_path.tap_lags(standard, 30, 16))
    blocks = [path.process(samples[start:start + 64])[1] for start in range(0, len(samples), 64)]
    return np.concatenate(blocks)


def carrier_frequencies(standard):
    if standard.name == "dab":
        return dab.CARRIERS
    return np.arange(dvbt.CARRIERS) - dvbt.CENTRE_CARRIER


def capture_delay(standard, phase):
    """Delay of the capture against the donor in OFDM samples, from the phase
    slope of the transform of a noiseless symbol against its carriers."""
    rng = np.random.default_rng(1)
    if standard.name == "dab":
        donor, records = signals.dab_donor(standard, 3, rng)
        record = records[3]
    else:
        donor, records = signals.dvbt_donor(standard, "qpsk", "1/2", 3, rng)
        record = records[1]
        record["start"] = standard.symbol_samples
    stream = capture(standard, donor, phase)
    start = record["start"] + standard.guard
    frequency = carrier_frequencies(standard)
    received = np.fft.fft(stream[start:start + FFT_SIZE])[frequency % FFT_SIZE]
    slope = np.polyfit(frequency, np.unwrap(np.angle(received * np.conj(record["carriers"]))), 1)[0]
    return -slope * FFT_SIZE / (2 * np.pi)


# ------------------------------------------------------------------------------
# Search, as the capture writer runs it
# ------------------------------------------------------------------------------

def sign_products(stream):
    negative_i = stream.real < 0
    negative_q = stream.imag < 0
    old_i = np.roll(negative_i, FFT_SIZE)
    old_q = np.roll(negative_q, FFT_SIZE)
    product_i = np.where((negative_i == old_i) & (negative_q == old_q), 1,
                         np.where((negative_i != old_i) & (negative_q != old_q), -1, 0))
    product_q = np.where((negative_q == old_i) & (negative_i != old_q), 1,
                         np.where((negative_q != old_i) & (negative_i == old_q), -1, 0))
    return product_i, product_q


def metric_of(stream, guard):
    product_i, product_q = sign_products(stream)
    product_i[:FFT_SIZE] = 0
    product_q[:FFT_SIZE] = 0
    sum_i = np.cumsum(product_i)
    sum_q = np.cumsum(product_q)
    window_i = sum_i - np.concatenate([np.zeros(guard, dtype=int), sum_i[:-guard]])
    window_q = sum_q - np.concatenate([np.zeros(guard, dtype=int), sum_q[:-guard]])
    return np.abs(window_i) + np.abs(window_q)


def single_windows(stream, standard, symbol_starts, delay):
    """Window start error that the first maximum of one window gives, for
    each symbol whose metric peak lies in the stream."""
    guard = standard.guard
    length = standard.symbol_samples
    advance = guard // 8 + (standard.name != "dab")
    metric = metric_of(stream, guard)
    starts = list(symbol_starts) + [symbol_starts[-1] + length * (count + 1) for count in range(3)]
    errors = []
    for start in symbol_starts:
        low = start + length // 2
        if low < FFT_SIZE + guard or low + length > len(stream):
            continue
        maximum = low + int(np.argmax(metric[low:low + length]))
        errors.append(window_error(maximum + 2 - advance + length + guard, starts, standard, delay))
    return errors


def search(stream, standard, start, block_phase, windows):
    """Runs the acquisition on stream[start:] and returns the stream index of
    the first sample of the tracked transform window, or None. windows is the
    number of DAB windows whose peak positions are averaged."""
    guard = standard.guard
    length = standard.symbol_samples
    stream = stream[start:]
    metric = metric_of(stream, guard)
    energy = np.abs(stream.real) + np.abs(stream.imag)

    state = "fill"
    block_count = block_phase
    block_energy = previous_energy = reference_energy = null_energy = 0
    window_position = peak_position = peak_metric = 0
    first_position = first_metric = 0
    window_count = position_sum = 0
    sync_position = None
    for index in range(len(stream)):
        seen = metric[index - 1]
        block_done = block_count == BLOCK - 1
        if state == "fill":
            if index == FFT_SIZE - 1:
                state = "warm"
        elif state == "warm":
            if index == FFT_SIZE + guard - 1:
                state = "null_start" if standard.name == "dab" else "first"
                window_position = peak_metric = 0
        elif state == "null_start":
            if block_done and block_energy < reference_energy // 8:
                state = "null_end"
                null_energy = block_energy
        elif state == "null_end":
            if block_done and block_energy > 4 * null_energy:
                state = "first"
                window_position = peak_metric = 0
                window_count = position_sum = 0
        elif state in ("first", "second"):
            window_end = window_position == length - 1
            if window_end:
                position = window_position if seen > peak_metric else peak_position
                largest = max(seen, peak_metric)
                strong = peak_metric >= guard // 2
                difference = (peak_position - first_position) % 4096
                agree = difference <= 1 or difference >= 4095 or difference in (length - 1, (1 - length) % 4096)
                later = difference == 4095 or difference == length - 1
                if standard.name == "dab":
                    if not strong:
                        state = "null_start"
                    elif window_count == windows - 1:
                        first_position = (position_sum + position + windows // 2) // windows
                        state = "sync"
                    else:
                        window_count += 1
                        position_sum += position
                else:
                    agreed = state == "second" and agree and strong and first_metric >= guard // 2
                    if not (state == "second" and later):
                        first_position, first_metric = position, largest
                    if agreed:
                        state = "sync"
                    else:
                        state = "second"
                peak_metric = 0
                if state == "sync":
                    advance = guard // 8 + (standard.name != "dab")
                    sync_position = (first_position - advance) % length
                window_position = 0
            else:
                if seen > peak_metric:
                    peak_metric, peak_position = seen, window_position
                window_position += 1
        elif state == "sync":
            if window_position == sync_position:
                found = start + index + 1 + guard
                return found if found + FFT_SIZE <= start + len(stream) else None
            window_position = 0 if window_position == length - 1 else window_position + 1
        block_count = (block_count + 1) % BLOCK
        if block_done:
            reference_energy = max(block_energy, previous_energy)
            previous_energy = block_energy
            block_energy = 0
        else:
            block_energy += int(energy[index])
    return None


def window_error(window_start, symbol_starts, standard, delay):
    """Error in samples of a window start against the start exactly G/8
    inside the guard of the symbol it falls in. Positive is late."""
    exact = np.asarray(symbol_starts) + delay + standard.guard - standard.guard // 8
    return window_start - exact[np.argmin(np.abs(window_start - exact))]


# ------------------------------------------------------------------------------
# Window error over noise draws
# ------------------------------------------------------------------------------

def draw(case, seed):
    """One noise draw of a case, with the starts of its symbols."""
    _, standard_name, constellation, rate, guard = case
    rng = np.random.default_rng(seed)
    if standard_name == "dab":
        standard = dab_standard()
        donor, records = signals.dab_donor(standard, DAB_WINDOWS + 3, rng, lead_in=2)
        starts = [record["start"] for record in records if record["kind"] in ("reference", "data")]
    else:
        standard = dvbt_standard(guard)
        donor, _ = signals.dvbt_donor(standard, constellation, rate, DVBT_SYMBOLS, rng)
        starts = list(np.arange(DVBT_SYMBOLS) * standard.symbol_samples)
    adc = repeat_path.saturate(signals.add_noise(donor, standard, SNR_DB, rng), repeat_path.ADC_BITS)
    return standard, adc, starts, rng


def case_errors(arguments):
    case, seed, delays, windows = arguments
    standard, adc, starts, rng = draw(case, seed)
    errors = []
    singles = []
    for phase in range(4):
        stream = capture(standard, adc, phase)
        singles += single_windows(stream, standard, starts, delays[phase])
        # A DAB search that starts within two blocks of the null waits for
        # the next frame, which the draw does not hold.
        latest = standard.symbol_samples - (2 * BLOCK if standard.name == "dab" else 0)
        start = int(rng.integers(0, latest))
        found = search(stream, standard, start, int(rng.integers(0, BLOCK)), windows)
        errors.append(None if found is None else window_error(found, starts, standard, delays[phase]))
    return errors, singles


def table(draws, windows, processes):
    print(f"Transform window start error, {draws} noise draws at {SNR_DB:.0f} dB SNR and four "
          f"decimation phases each, DAB averaging {windows} windows (samples, positive is late)\n")
    print(f"{'Case':30s}  {'Kind':11s}  {'Count':>6s}  {'Mean':>6s}  {'RMS':>6s}  {'Range':>16s}  Missed")
    with multiprocessing.Pool(processes) as pool:
        for case in CASES:
            standard = dab_standard() if case[1] == "dab" else dvbt_standard(case[4])
            delays = [capture_delay(standard, phase) for phase in range(4)]
            jobs = [(case, 7000 + seed, delays, windows) for seed in range(draws)]
            outcomes = pool.map(case_errors, jobs)
            results = [error for errors, _ in outcomes for error in errors]
            found = np.array([error for error in results if error is not None])
            singles = np.array([error for _, errors in outcomes for error in errors])
            for kind, values, missed in (("search", found, len(results) - len(found)),
                                         ("one window", singles, 0)):
                print(f"{case[0]:30s}  {kind:11s}  {len(values):6d}  {values.mean():+6.2f}  "
                      f"{np.sqrt(np.mean(values ** 2)):6.2f}  {values.min():+7.2f} to {values.max():+5.2f}  {missed}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--draws", type=int, default=250)
    parser.add_argument("--windows", type=int, default=DAB_WINDOWS)
    parser.add_argument("--processes", type=int, default=5)
    arguments = parser.parse_args()
    table(arguments.draws, arguments.windows, arguments.processes)


if __name__ == "__main__":
    main()
