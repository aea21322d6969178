# ==============================================================================
# closed_loop.py    Repeater with its feedback path and adaptation
# ==============================================================================

from dataclasses import dataclass

import numpy as np

from . import dvbt, ofdm, receiver, repeat_path, signals
from .standards import dab as dab_standard
from .standards import dvbt as dvbt_standard

BACKOFF = 3    # DVB-T window starts this many samples inside the guard


def window_advance(standard):
    """Samples by which the transform window starts inside the guard. DAB
    uses the chip's G/8, which its smoothed estimate derotates."""
    return BACKOFF if standard.name == "dvbt" else standard.guard // 8


@dataclass
class Setup:
    standard:       str   = "dvbt"
    guard:          str   = "1/8"
    constellation:  str   = "64qam"
    rate:           str   = "7/8"
    symbols:        int   = 120
    snr_db:         float = 30.0
    feedback_gain:  float = 0.3
    feedback_delay: float = 2.24e-6
    bulk_delay:     int   = 30
    taps:           int   = 16
    step_code:      int   = 2          # CANCEL.MU
    gain_step:      int   = 16         # TX_GAIN raised by this every symbol
    first_gain:     int   = 4          # symbols held at mute while timing locks
    adapt_from:     int   = 4
    smoothing:      tuple = None
    seed:           int   = 7
    start_taps:     object = None
    adapt:          bool  = True
    frames:         int   = 1
    data_symbols:   int   = 75
    extra_delay_at: int   = -1         # symbol at which the loop delay moves
    extra_delay:    float = 0.0
    keep_results:   bool  = False
    encoder_restart: bool = False
    donor_paths:    tuple = ()         # (gain, delay in seconds) of each donor path
    advance:        int   = None       # window start inside the guard, if not the default


def _standard(setup):
    return dvbt_standard(setup.guard) if setup.standard == "dvbt" else dab_standard()


def band_frequencies(standard):
    edge = (dvbt.CARRIERS if standard.name == "dvbt" else 1536) / 2 * standard.carrier_spacing
    return np.linspace(-edge, edge, 801)


def echo_level_db(standard, setup, taps, lags, gain, extra_delay=0.0):
    """Power of the uncancelled feedback relative to the signal, from the
    known feedback path, the taps and the transmit gain."""
    frequency = band_frequencies(standard)
    feedback = repeat_path.canceller_referred_feedback(standard, frequency, setup.feedback_gain,
                                                       setup.feedback_delay, extra_delay)
    mismatch = feedback - repeat_path.taps_response(standard, taps, lags, frequency)
    power = np.mean(np.abs(gain / repeat_path.GAIN_UNITY * mismatch) ** 2)
    return 10 * np.log10(max(power, 1e-12))


def run(setup):
    """Runs the loop symbol by symbol. Each record holds the transmit gain,
    the echo level, the label errors and, on adapting symbols, the residual
    power and the correlation."""
    standard = _standard(setup)
    rng = np.random.default_rng(setup.seed)
    lags = repeat_path.tap_lags(standard, setup.bulk_delay, setup.taps)
    if setup.standard == "dvbt":
        donor, transmitted = signals.dvbt_donor(standard, setup.constellation, setup.rate,
                                                setup.symbols + 2, rng)
        kinds = ["data"] * len(transmitted)
        starts = np.arange(len(transmitted)) * standard.symbol_samples
        rx = receiver.DvbtReceiver(setup.constellation, setup.rate, residual_smoothing=setup.smoothing,
                                   encoder_restart=setup.encoder_restart)
        correlation_lags = lags
    else:
        donor, transmitted = signals.dab_donor(standard, setup.data_symbols, rng, setup.frames)
        kinds = [record["kind"] for record in transmitted]
        starts = np.array([record["start"] for record in transmitted])
        rx = receiver.DabReceiver(residual_smoothing=setup.smoothing is not None)
        correlation_lags = lags // 2
    if setup.donor_paths:
        donor = multipath(donor, standard, setup.donor_paths)
    noise = signals.add_noise(np.zeros(len(donor), dtype=complex), standard, setup.snr_db, rng)
    path = repeat_path.RepeatPath(standard, lags)
    loop = repeat_path.Loop(standard, path, donor, setup.feedback_gain, setup.feedback_delay,
                            noise=noise, dc_offset=3 + 2j)
    taps = np.zeros(setup.taps, dtype=complex) if setup.start_taps is None else setup.start_taps
    path.canceller.set_taps(taps)
    pending = {}
    capture = np.zeros(0, dtype=complex)
    timing = None
    demodulated = 0
    gain = 0
    extra = 0.0
    count = min(setup.symbols, len(transmitted) - 1)
    records = []

    for index in range(count):
        # Symbol boundary: tap bank, transmit gain, loop delay
        if index in pending:
            taps = pending.pop(index)
            path.canceller.set_taps(taps)
        if index >= setup.first_gain:
            gain = min(repeat_path.GAIN_UNITY, gain + setup.gain_step)
        path.canceller.gain = gain
        if index == setup.extra_delay_at:
            loop.set_delay(loop.delay_total + setup.extra_delay * standard.adc_rate)
            extra = setup.extra_delay
        length = (starts[index + 1] - starts[index]) * 4
        loop.run(int(length))
        capture = np.concatenate([capture, loop.take_capture()])

        record = {"symbol": index, "gain": gain, "taps": path.canceller.taps.copy(),
                  "echo_db": echo_level_db(standard, setup, path.canceller.taps, lags, gain, extra)}
        records.append(record)

        # Timing from the first symbols, as the correlator locks while muted
        if timing is None:
            if index < 3:
                continue
            if setup.standard == "dvbt":
                timing, _ = receiver.find_timing(capture, standard.guard, standard.symbol_samples, 3)
            else:
                timing = dab_timing(capture, standard, transmitted)

        # Demodulate every symbol whose window is complete
        while demodulated <= index:
            symbol = demodulated
            advance = window_advance(standard) if setup.advance is None else setup.advance
            window_start = timing + starts[symbol] + standard.guard - advance
            if window_start + 2048 > len(capture):
                break
            demodulated += 1
            if kinds[symbol] == "null":
                rx.demodulate(np.zeros(2048, dtype=complex), "null")
                continue
            window = capture[window_start:window_start + 2048]
            if setup.standard == "dvbt":
                result = rx.demodulate(window, symbol % dvbt.FRAME_SYMBOLS, transmitted[symbol])
                adapt = symbol >= setup.adapt_from and symbol % 2 == 0
            else:
                result = rx.demodulate(window, kinds[symbol], transmitted[symbol])
                adapt = symbol >= setup.adapt_from and "residual" in result
            records[symbol]["label_errors"] = result.get("label_errors")
            if setup.keep_results:
                records[symbol]["result"] = result

            # Adaptation: the update lands at the boundary that ends symbol n+2
            if adapt:
                correlation, power = rx.correlation(result)
                level = np.mean(np.abs(result["received"]) ** 2)
                records[symbol]["residual_db"] = 10 * np.log10(power / level)
                records[symbol]["correlation"] = correlation
                if setup.adapt:
                    base = pending[max(pending)] if pending else taps
                    pending[symbol + 3] = receiver.tap_update(base, correlation, correlation_lags,
                                                              setup.step_code)
    return records


def multipath(donor, standard, paths):
    """Sum of delayed copies at the ADC rate, scaled back to the donor's power."""
    out = np.zeros(len(donor), dtype=complex)
    for gain, delay in paths:
        out += gain * (ofdm.fractional_delay(donor, delay * standard.adc_rate) if delay else donor)
    return out / np.sqrt(sum(gain ** 2 for gain, _ in paths))


def dab_timing(capture, standard, records):
    """Frame start known, as from the null symbol; the guard correlation of
    the phase reference and the next symbol gives the sample offset."""
    correlation, power = receiver.guard_correlation(capture, standard.guard)
    starts = [record["start"] for record in records if record["kind"] in ("reference", "data")][:2]
    offsets = np.arange(64)
    metric = np.zeros(len(offsets))
    for start in starts:
        metric += np.abs(correlation[start + offsets]) - 0.5 * power[start + offsets]
    return int(offsets[np.argmax(metric)])
