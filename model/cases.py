# ==============================================================================
# cases.py    Cases raised against the plan, worked through the model
# ==============================================================================

import argparse
import dataclasses
import time

import numpy as np

from . import closed_loop, dab, dvbt, receiver, repeat_path, signals
from .figures import DAB_BULK, mean_db, number, table, text
from .standards import dab as dab_standard
from .standards import dvbt as dvbt_standard

FEEDBACK_GAIN  = 0.3
FEEDBACK_DELAY = 2.24e-6


def _ratio_db(numerator, denominator):
    return 10 * np.log10(numerator / denominator)


def _peak_to_floor_db(correlation, lags):
    """Largest correlation among the tap lags against the RMS of the lags
    far from any echo."""
    magnitude = np.abs(correlation)
    floor = np.sqrt(np.mean(magnitude[200:1800] ** 2))
    return 20 * np.log10(magnitude[lags].max() / floor)


# ------------------------------------------------------------------------------
# (i) Does the channel estimate absorb the feedback echo?
# ------------------------------------------------------------------------------

def _static_pair(setup):
    """The same donor and noise with and without the feedback path."""
    with_feedback = closed_loop.run(setup)
    without = closed_loop.run(dataclasses.replace(setup, feedback_gain=0.0))
    return with_feedback, without


def _dvbt_residual(result, smoothing):
    grid = receiver.smooth_grid(result["grid"], smoothing)
    channel = receiver.interpolate_grid(grid)
    carriers = np.union1d(result["data"], result["pilots"])
    residual = np.zeros(dvbt.CARRIERS, dtype=complex)
    residual[carriers] = result["received"][carriers] - channel[carriers] * result["replica"][carriers]
    return residual, carriers


def _correlate(residual, received, bins):
    product = np.zeros(2048, dtype=complex)
    product[bins] = receiver.csgn(residual) * np.conj(received)
    return np.fft.ifft(product)


def echo_absorption_dvbt(feedback_delay=FEEDBACK_DELAY, bulk_delay=30, symbols=14):
    setup = closed_loop.Setup(symbols=symbols, feedback_delay=feedback_delay, bulk_delay=bulk_delay,
                              adapt=False, first_gain=0,
                              gain_step=repeat_path.GAIN_UNITY, keep_results=True)
    with_feedback, without = _static_pair(setup)
    standard = dvbt_standard(setup.guard)
    loop_delay = repeat_path.repeat_latency(standard) + feedback_delay
    lags = repeat_path.tap_lags(standard, bulk_delay, 16)
    options = [("linear interpolation", None),
               ("boxcar 9 points", ("boxcar", 9)),
               ("boxcar 17 points", ("boxcar", 17)),
               ("boxcar 33 points", ("boxcar", 33)),
               ("delay window 1 us", ("delay", 15)),
               ("delay window 2 us", ("delay", 30))]
    rows = []
    for name, smoothing in options:
        echo_in_residual = echo_in_signal = 0.0
        peaks = []
        for index in range(6, symbols - 1):
            first = with_feedback[index].get("result")
            second = without[index].get("result")
            if first is None or second is None:
                continue
            residual_1, carriers = _dvbt_residual(first, smoothing)
            residual_0, _ = _dvbt_residual(second, smoothing)
            data = first["data"]
            echo_in_residual += np.sum(np.abs(residual_1[data] - residual_0[data]) ** 2)
            echo_in_signal += np.sum(np.abs(first["received"][data] - second["received"][data]) ** 2)
            correlation = _correlate(residual_1[carriers], first["received"][carriers],
                                     dvbt.carrier_bin(carriers))
            peaks.append(_peak_to_floor_db(correlation, lags))
        rows.append((name, _ratio_db(echo_in_residual, echo_in_signal), np.mean(peaks)))
    print(f"DVB-T, loop delay {loop_delay * 1e6:.2f} us (feedback path {feedback_delay * 1e6:.2f} us), "
          f"gain {FEEDBACK_GAIN}, taps at zero")
    table(["Estimate used for the residual", "Echo kept in residual dB", "Correlation peak dB"],
          rows, [text, number(1), number(1)])
    return rows


def _previous_residual(result):
    previous = result["previous"]
    return result["received"] - previous * dab.slice_dqpsk(result["received"], previous)


def echo_absorption_dab(symbols=14):
    setup = closed_loop.Setup(standard="dab", symbols=symbols, bulk_delay=DAB_BULK, data_symbols=20,
                              adapt=False, first_gain=0, smoothing=True,
                              gain_step=repeat_path.GAIN_UNITY, keep_results=True)
    with_feedback, without = _static_pair(setup)
    standard = dab_standard()
    loop_delay = repeat_path.feedback_latency(standard) + FEEDBACK_DELAY
    lags = repeat_path.tap_lags(standard, DAB_BULK, 16) // 2
    used = receiver.dab_contributing()
    options = [("previous symbol", _previous_residual, np.arange(len(dab.CARRIERS))),
               ("rebuilt phase, 256-carrier boxcar", lambda result: result["residual"], used)]
    rows = []
    for name, residual_of, carriers in options:
        echo_in_residual = echo_in_signal = floor = signal = 0.0
        peaks = []
        for index in range(4, symbols - 1):
            first = with_feedback[index].get("result")
            second = without[index].get("result")
            if first is None or second is None or "residual" not in first:
                continue
            residual_1 = residual_of(first)[carriers]
            residual_0 = residual_of(second)[carriers]
            echo_in_residual += np.sum(np.abs(residual_1 - residual_0) ** 2)
            echo_in_signal += np.sum(np.abs(first["received"][carriers] - second["received"][carriers]) ** 2)
            floor += np.sum(np.abs(residual_0) ** 2)
            signal += np.sum(np.abs(second["received"][carriers]) ** 2)
            correlation = _correlate(residual_1, first["received"][carriers], dab.BINS[carriers])
            peaks.append(_peak_to_floor_db(correlation, lags))
        rows.append((name, _ratio_db(echo_in_residual, echo_in_signal), np.mean(peaks),
                     _ratio_db(floor, signal)))
    print(f"DAB, loop delay {loop_delay * 1e6:.2f} us (feedback path {FEEDBACK_DELAY * 1e6:.2f} us), "
          f"gain {FEEDBACK_GAIN}, taps at zero")
    table(["Reference used for the residual", "Echo kept in residual dB", "Correlation peak dB",
           "Floor without feedback dB"],
          rows, [text, number(1), number(1), number(1)])
    return rows


def case_echo_absorption():
    print("(i) Feedback echo in the residual\n")
    print("Echo kept: power of the residual's change when the feedback path is closed, against")
    print("the change in the received carriers. Correlation peak: largest |rho| at the tap lags")
    print("against the RMS of lags 200 to 1,799.\n")
    echo_absorption_dvbt()
    echo_absorption_dvbt(feedback_delay=0.03e-6, bulk_delay=14)
    echo_absorption_dab()


# ------------------------------------------------------------------------------
# (ii) Loop gain outside the band
# ------------------------------------------------------------------------------

G_MAX       = 0.45    # largest DAB feedback path gain of the specification
G_MAX_DVBT  = 0.31    # largest DVB-T feedback path gain of the specification
LOOP_MARGIN = 0.5     # largest loop gain outside the band at the largest path gain
WINDOW_STEP = 1 / 16  # loop delay step across the tap window, canceller samples
DVBT_BULK   = 21      # the chip's BULK_DELAY 19, first tap lag 22


def ensemble_frequencies():
    return dab.CARRIERS * dab_standard().carrier_spacing


def dvbt_frequencies():
    """Carriers that give a product, so the TPS carriers are left out."""
    carriers = np.setdiff1d(np.arange(dvbt.CARRIERS), dvbt.TPS_CARRIERS)
    return (carriers - dvbt.CENTRE_CARRIER) * dvbt_standard().carrier_spacing


def adapted_taps(standard, lags, target, frequency):
    """Fixed point of the update. In DAB the products correlate the residual
    with the unfiltered capture while the taps weight the filtered history,
    so the correlation of (feedback - taps) times the channel filter's
    response is zero at every tap lag. In DVB-T it is the least-squares fit."""
    basis = np.exp(-2j * np.pi * np.outer(frequency / standard.canceller_rate, lags))
    weight = np.ones(len(frequency))
    if standard.name == "dab":
        weight = repeat_path.channel_filter_response(frequency, standard.canceller_rate)
    normal = basis.conj().T @ (weight[:, None] * basis)
    return np.linalg.solve(normal, basis.conj().T @ (weight * target))


def window_delays(standard, lags, step=WINDOW_STEP):
    """Feedback path delays whose loop delay sweeps the tap window from the
    first tap lag to the last, with the loop delay in canceller samples."""
    latency = repeat_path.feedback_latency(standard)
    loops = np.arange(lags[0], lags[-1] + step / 2, step)
    return [(loop, loop / standard.canceller_rate - latency) for loop in loops]


def outside_band(standard, carriers):
    band = np.linspace(-standard.canceller_rate / 2, standard.canceller_rate / 2, 4097)
    return band[np.abs(band) > np.abs(carriers).max()]


def window_loop_gain(standard, carriers, taps, gain, bulk, step):
    """Loop gain over the tap window with the taps at the update's fixed
    point over the carriers. Each row holds the loop delay, its offset from
    the tap grid in taps, whether it lies in the first or last tap interval,
    the worst in-band mismatch and the worst loop gain outside the band
    without and with the channel filter, which DVB-T does not have."""
    outside = outside_band(standard, carriers)
    lags = repeat_path.tap_lags(standard, bulk, taps)
    spacing = lags[1] - lags[0]
    rows = []
    for loop, delay in window_delays(standard, lags, step):
        target = repeat_path.canceller_referred_feedback(standard, carriers, gain, delay)
        fitted = adapted_taps(standard, lags, target, carriers)
        inside = np.abs(target - repeat_path.taps_response(standard, fitted, lags, carriers)).max()
        plain = np.abs(repeat_path.loop_gain(standard, fitted, lags, outside, gain, delay, False)).max()
        filtered = np.abs(repeat_path.loop_gain(standard, fitted, lags, outside, gain, delay)).max()
        offset = ((loop - lags[0]) / spacing) % 1
        end = loop < lags[0] + spacing or loop > lags[-1] - spacing
        rows.append((loop, offset, end, inside, plain, filtered))
    return rows


def dab_loop_gain(taps=8, gain=1.0, bulk=DAB_BULK, step=WINDOW_STEP):
    return window_loop_gain(dab_standard(), ensemble_frequencies(), taps, gain, bulk, step)


def dvbt_loop_gain(taps=8, gain=1.0, bulk=DVBT_BULK, step=WINDOW_STEP):
    return window_loop_gain(dvbt_standard(), dvbt_frequencies(), taps, gain, bulk, step)


def dvbt_loop_gain_at(loop, taps=8, gain=1.0, bulk=DVBT_BULK, folded=False):
    """Worst DVB-T loop gain outside the band at one loop delay, and the
    frequency where it lies."""
    standard = dvbt_standard()
    carriers = dvbt_frequencies()
    outside = outside_band(standard, carriers)
    lags = repeat_path.tap_lags(standard, bulk, taps)
    delay = loop / standard.canceller_rate - repeat_path.feedback_latency(standard)
    target = repeat_path.canceller_referred_feedback(standard, carriers, gain, delay)
    fitted = adapted_taps(standard, lags, target, carriers)
    loop_gain = np.abs(repeat_path.loop_gain(standard, fitted, lags, outside, gain, delay, folded=folded))
    return loop_gain.max(), outside[np.argmax(loop_gain)]


def worst_by_offset(rows):
    """Worst loop gains at the quarter-tap offsets, in the inner intervals
    and in the first and last ones."""
    worst = {}
    for _, offset, end, inside, plain, filtered in rows:
        if abs(4 * offset - round(4 * offset)) > 1e-9:
            continue
        key = (round(4 * offset) % 4 / 4, end)
        before = worst.get(key, (0.0, 0.0, 0.0))
        worst[key] = (max(before[0], inside), max(before[1], plain), max(before[2], filtered))
    return worst


def worst_loop_gain(rows):
    """Largest loop gain with the filter over every loop delay, and where."""
    row = max(rows, key=lambda values: values[5])
    return row[5], row[0]


def case_dab_out_of_band():
    print("(ii) DAB loop gain outside the ensemble, taps 0.488 us apart\n")
    rows = []
    summary = []
    for taps in (8, 16):
        swept = dab_loop_gain(taps)
        worst = worst_by_offset(swept)
        for offset in (0.0, 0.25, 0.5, 0.75):
            inner = worst[(offset, False)]
            ends = worst[(offset, True)]
            rows.append((taps, offset, inner[1], inner[2], ends[1], ends[2]))
        largest, loop = worst_loop_gain(swept)
        summary.append((taps, max(row[4] for row in swept), largest, loop, 1 / largest,
                        LOOP_MARGIN / largest))
    print(f"Feedback path gain 1.0, BULK_DELAY {DAB_BULK} (model numbering); taps at the update's fixed point")
    print("over the 1,536 carriers for every loop delay from the first tap lag to the last, in steps of")
    print("1/16 canceller sample. Worst loop gain outside the ensemble without and with the channel filter,")
    print("in the inner tap intervals and in the first and last ones.")
    table(["Taps", "Off grid", "Inner, no filter", "Inner, filter", "Ends, no filter", "Ends, filter"],
          rows, [text, number(2), number(3), number(3), number(3), number(3)])
    print("Worst over every loop delay in the window, the loop delay in canceller samples, and the path")
    print(f"gains for a loop gain of 1 and of {LOOP_MARGIN}")
    table(["Taps", "No filter", "Filter", "Loop delay", "Gain for 1", f"Gain for {LOOP_MARGIN}"],
          summary, [text, number(3), number(3), number(3), number(2), number(3)])
    loop = summary[0][3]
    _filter_figures()
    delay = loop / dab_standard().canceller_rate - repeat_path.feedback_latency(dab_standard())
    _check_noise_gain(dab_standard(), ensemble_frequencies(), DAB_BULK, G_MAX, delay)
    return rows


def _filter_figures():
    frequency = np.array([0.0, 384e3, 768e3, 900e3, 1.024e6, 1.1e6, 1.5e6, 2.0e6])
    response = 20 * np.log10(np.abs(repeat_path.channel_filter_response(frequency)))
    delay = repeat_path.channel_filter_group_delay(frequency) / 4.096
    rows = [(f"{value / 1e6:.3f}", level, lag) for value, level, lag in zip(frequency, response, delay)]
    print("Channel filter", ", ".join(str(value) for value in repeat_path.CHANNEL_FILTER),
          "/ 256 at 4.096 MS/s")
    table(["Frequency MHz", "Response dB", "Group delay us"], rows, [text, number(2), number(3)])
    print(f"  mean group delay over the ensemble {repeat_path.channel_filter_delay() / 4.096:.3f} us\n")


def _check_noise_gain(standard, carriers, bulk, path_gain, delay, taps=8, seconds=40e-3, seed=21):
    """Time-domain check: white noise through the closed loop with the fitted
    taps, output against input power near the peak of the loop gain outside
    the band."""
    rng = np.random.default_rng(seed)
    count = int(seconds * standard.adc_rate) // 4096 * 4096
    noise = 300 * (rng.standard_normal(count) + 1j * rng.standard_normal(count)) / np.sqrt(2)
    lags = repeat_path.tap_lags(standard, bulk, taps)
    target = repeat_path.canceller_referred_feedback(standard, carriers, path_gain, delay)
    fitted = adapted_taps(standard, lags, target, carriers)
    outputs = []
    for gain in (0.0, path_gain):
        path = repeat_path.RepeatPath(standard, lags, dc_enable=False)
        path.canceller.gain = repeat_path.GAIN_UNITY
        path.canceller.set_taps(fitted if gain else np.zeros(taps, dtype=complex))
        loop = repeat_path.Loop(standard, path, noise, gain, delay)
        loop.run(count)
        outputs.append(loop.dac[:count])
    frequency = np.fft.fftfreq(4096, 1 / standard.adc_rate)
    spectra = [np.mean(np.abs(np.fft.fft(out[4096:].reshape(-1, 4096), axis=1)) ** 2, axis=0)
               for out in outputs]
    wide = outside_band(standard, carriers)
    wide = wide[wide >= np.abs(carriers).max() + 32e3]
    peak = wide[np.argmax(np.abs(repeat_path.loop_gain(standard, fitted, lags, wide, path_gain, delay)))]
    near = np.abs(np.abs(frequency) - peak) < 20e3
    measured = 10 * np.log10(spectra[1][near].mean() / spectra[0][near].mean())

    # DAC frequencies above the canceller's Nyquist frequency are its images
    rate = standard.canceller_rate
    folded = (frequency[near] + rate / 2) % rate - rate / 2
    predicted = []
    for option in (False, True):
        loop_gain = repeat_path.loop_gain(standard, fitted, lags, folded, path_gain, delay, folded=option)
        predicted.append(10 * np.log10(np.mean(1 / np.abs(1 - loop_gain) ** 2)))
    print(f"  time-domain check at the worst loop delay, path gain {path_gain}: output noise near "
          f"{peak / 1e3:.0f} kHz {measured:+.1f} dB against the open loop, {predicted[0]:+.1f} dB predicted, "
          f"{predicted[1]:+.1f} dB with the images folded back\n")
    return measured, predicted


def case_dvbt_out_of_band():
    print("(ii) DVB-T loop gain outside the band, taps 0.109 us apart\n")
    standard = dvbt_standard()
    carriers = dvbt_frequencies()
    rows = []
    summary = []
    for taps in (8, 16):
        swept = dvbt_loop_gain(taps)
        worst = worst_by_offset(swept)
        for offset in (0.0, 0.25, 0.5, 0.75):
            inner = worst[(offset, False)]
            ends = worst[(offset, True)]
            rows.append((taps, offset, inner[0], inner[1], ends[0], ends[1]))
        largest, loop = worst_loop_gain(swept)
        folded = max(dvbt_loop_gain_at(row[0], taps, folded=True)[0] for row in swept)
        summary.append((taps, max(row[3] for row in swept), largest, loop, folded, 1 / largest,
                        LOOP_MARGIN / largest))
    lags = repeat_path.tap_lags(standard, DVBT_BULK, 8)
    print(f"Feedback path gain 1.0, BULK_DELAY {DVBT_BULK} (model numbering, tap lags from {lags[0]}); taps at")
    print("the update's fixed point over the 1,688 carriers that give a product, for every loop delay")
    print("from the first tap lag to the last, in steps of 1/16 canceller sample. Worst mismatch in band")
    print("and worst loop gain outside it, in the inner tap intervals and in the first and last ones.")
    table(["Taps", "Off grid", "Inner, in band", "Inner, outside", "Ends, in band", "Ends, outside"],
          rows, [text, number(2), number(3), number(3), number(3), number(3)])
    print("Worst over every loop delay in the window, the loop delay in canceller samples, the worst")
    print("with the images folded back, and the path gains for a loop gain of 1 and of "
          f"{LOOP_MARGIN}")
    table(["Taps", "In band", "Outside", "Loop delay", "Folded", "Gain for 1", f"Gain for {LOOP_MARGIN}"],
          summary, [text, number(3), number(3), number(3), number(3), number(2), number(3)])
    loop = summary[0][3]
    largest, frequency = dvbt_loop_gain_at(loop, gain=G_MAX_DVBT)
    print(f"  worst frequency {frequency / 1e6:+.3f} MHz, loop gain {largest:.3f} at the path gain {G_MAX_DVBT}\n")
    delay = loop / standard.canceller_rate - repeat_path.feedback_latency(standard)
    _check_noise_gain(standard, carriers, DVBT_BULK, G_MAX_DVBT, delay)
    return rows, summary


# ------------------------------------------------------------------------------
# (v) Two-path donor
# ------------------------------------------------------------------------------

TWO_PATHS = ((0.7, 0.0), (1.0, 5e-6))


def donor_echo_correlation(standard_name, paths, symbols=9):
    """Largest correlation at the tap lags against the floor, with the
    feedback path open, for a donor of the given paths."""
    if standard_name == "dvbt":
        setup = closed_loop.Setup(symbols=symbols, guard="1/4", advance=64, smoothing=("boxcar", 17),
                                  adapt=False, feedback_gain=0.0, keep_results=True, donor_paths=paths)
        rx = receiver.DvbtReceiver(setup.constellation, setup.rate, residual_smoothing=setup.smoothing)
        lags = repeat_path.tap_lags(dvbt_standard(setup.guard), setup.bulk_delay, setup.taps)
    else:
        setup = closed_loop.Setup(standard="dab", symbols=symbols, data_symbols=20, bulk_delay=DAB_BULK,
                                  smoothing=True, adapt=False, feedback_gain=0.0, keep_results=True,
                                  donor_paths=paths)
        rx = receiver.DabReceiver()
        lags = repeat_path.tap_lags(dab_standard(), DAB_BULK, setup.taps) // 2
    peaks = []
    residual = []
    for record in closed_loop.run(setup):
        if "correlation" in record:
            peaks.append(_peak_to_floor_db(record["correlation"], lags))
            residual.append(record["residual_db"])
    return float(np.mean(peaks)), mean_db(residual)


def case_two_path():
    print("(v) Two-path donor, 0.7 at 0 us and 1.0 at 5 us\n")
    rows = []
    for name in ("dvbt", "dab"):
        for paths, label in ((((1.0, 0.0),), "one path"), (((0.7, 0.0), (1.0, 0.5e-6)), "1.0 at 0.5 us"),
                             (TWO_PATHS, "1.0 at 5 us")):
            peak, residual = donor_echo_correlation(name, paths)
            rows.append((name, label, residual, peak))
    print("Feedback path open, taps at zero: residual power, and largest correlation at the 16 tap")
    print("lags against the floor")
    table(["Standard", "Second donor path", "Residual dB", "Correlation peak dB"], rows,
          [text, text, number(1), number(1)])
    records = {}
    for name in ("dvbt", "dab"):
        for paths, label in ((((1.0, 0.0),), "one path"), (((0.7, 0.0), (1.0, 0.5e-6)), "1.0 at 0.5 us"),
                             (TWO_PATHS, "1.0 at 5 us")):
            if name == "dvbt":
                setup = closed_loop.Setup(symbols=120, guard="1/4", advance=64, smoothing=("boxcar", 17),
                                          step_code=1, donor_paths=paths)
            else:
                setup = closed_loop.Setup(standard="dab", symbols=160, frames=3, bulk_delay=DAB_BULK,
                                          smoothing=True, step_code=1, donor_paths=paths)
            records[(name, label)] = closed_loop.run(setup)
    rows = []
    for (name, label), run in records.items():
        for first in (20, 60, len(run) - 20):
            near = run[first:first + 10]
            rows.append((name, label, f"{first} to {first + 9}",
                         mean_db([record["echo_db"] for record in near]),
                         mean_db([record["residual_db"] for record in near if "residual_db" in record])))
    print("Closed loop with adaptation, feedback 0.3 at 2.24 us, MU 1, DVB-T at guard 1/4 with the")
    print("window 64 samples inside the guard (G/8), so that the earlier path stays inside it")
    table(["Standard", "Donor", "Symbols", "Echo dB", "Residual dB"], rows,
          [text, text, text, number(1), number(1)])
    return rows


def second_path_label_errors(constellation, rate, level, delay=0.5e-6, symbols=11):
    """DVB-T label error rate with the feedback path open, on a donor of a
    first path and a second one of the given relative amplitude. A level
    above 1 stands for a first path of 0.7 and a second one of 1.0."""
    paths = ((1.0, 0.0), (level, delay)) if abs(level) <= 1 else ((0.7, 0.0), (1.0, delay))
    setup = closed_loop.Setup(symbols=symbols, guard="1/4", advance=64, smoothing=("boxcar", 17),
                              constellation=constellation, rate=rate, adapt=False, feedback_gain=0.0,
                              donor_paths=paths, seed=11)
    errors = [record["label_errors"] for record in closed_loop.run(setup)
              if record.get("label_errors") is not None][5:]
    return np.mean(errors) / dvbt.DATA_CARRIERS


def dab_second_path_errors(level, delay=0.5e-6):
    """DAB decision errors per symbol, carriers turned by the frame's last
    symbol and mean residual, with the feedback path open."""
    paths = ((1.0, 0.0), (level, delay))
    setup = closed_loop.Setup(standard="dab", symbols=80, data_symbols=75, bulk_delay=DAB_BULK,
                              smoothing=True, adapt=False, feedback_gain=0.0, keep_results=True,
                              donor_paths=paths, seed=11)
    records = closed_loop.run(setup)
    turned = [record["result"]["phase_errors"] for record in records
              if "phase_errors" in record.get("result", {})]
    errors = [record["label_errors"] for record in records if record.get("label_errors") is not None]
    return np.mean(errors), turned[-1], mean_db([record["residual_db"] for record in records
                                                 if "residual_db" in record])


def dab_echo_by_band(taps=8, advance=None, edges=True, symbols=160):
    """Settled DAB echo (symbols 150 to 159) over the ensemble, over
    +-640 kHz and on the 128 carriers at each edge, with the feedback path
    of 0.3 at 2.24 us. edges=False leaves the edge carriers out."""
    saved = receiver.dab_contributing
    if not edges:
        receiver.dab_contributing = lambda: np.arange(128, 1408)
    try:
        setup = closed_loop.Setup(standard="dab", symbols=symbols, frames=3, bulk_delay=DAB_BULK,
                                  taps=taps, smoothing=True, step_code=1, advance=advance)
        records = closed_loop.run(setup)
    finally:
        receiver.dab_contributing = saved
    standard = dab_standard()
    lags = repeat_path.tap_lags(standard, DAB_BULK, taps)
    frequency = ensemble_frequencies()
    inner = np.abs(frequency) <= 640e3
    feedback = repeat_path.canceller_referred_feedback(standard, frequency, FEEDBACK_GAIN, FEEDBACK_DELAY)
    powers = []
    for record in records[symbols - 10:]:
        mismatch = feedback - repeat_path.taps_response(standard, record["taps"], lags, frequency)
        power = np.abs(mismatch * record["gain"] / repeat_path.GAIN_UNITY) ** 2
        powers.append((power.mean(), power[inner].mean(), power[~inner].mean()))
    return tuple(10 * np.log10(np.mean(powers, axis=0)))


def case_dab_edges():
    print("(vii) DAB echo by band against the window start\n")
    nominal = closed_loop.window_advance(dab_standard())
    rows = []
    for taps, shift in ((8, -2), (8, -1), (8, 0), (8, 1), (8, 2), (16, 0)):
        every = dab_echo_by_band(taps, nominal + shift)
        without = dab_echo_by_band(taps, nominal + shift, edges=False)
        rows.append((taps, shift - 0.5, *every, *without))
    print("Feedback 0.3 at 2.24 us, MU 1, symbols 150 to 159. Window start in samples earlier than the")
    print("derotated G/8; the model's own window is half a sample late. Echo over the ensemble, over")
    print("+-640 kHz and on the edge carriers, with every carrier and with carriers 128 to 1,407 alone.")
    table(["Taps", "Start", "Every", "+-640", "Edges", "128-1407", "+-640", "Edges"], rows,
          [text, number(1), number(1), number(1), number(1), number(1), number(1), number(1)])
    return rows


def case_second_path():
    print("(vi) Strength of a second donor path at 0.5 us, feedback path open\n")
    levels = (0.3, 0.5, 0.7, 1.0, 1.43)
    rows = []
    for constellation in ("qpsk", "16qam", "64qam"):
        for rate in ("1/2", "2/3", "3/4", "5/6", "7/8"):
            rates = [second_path_label_errors(constellation, rate, level) for level in levels]
            rows.append((constellation, rate, *rates))
    print("DVB-T label error rate over symbols 5 to 10, guard 1/4, 30 dB; second path of amplitude")
    print("0.3, 0.5, 0.7 and 1.0 against a first of 1.0, and 1.0 against a first of 0.7")
    table(["Constellation", "Rate", "0.3", "0.5", "0.7", "1.0", "0.7 first"], rows,
          [text, text, number(4), number(4), number(4), number(4), number(4)])
    dab_rows = [(level, *dab_second_path_errors(level)) for level in (-0.7, -1.0)]
    print("DAB, one frame, second path in antiphase (notch at the centre)")
    table(["Second path", "Decision errors per symbol", "Turned carriers at the end", "Residual dB"],
          dab_rows, [number(1), number(2), text, number(1)])
    return rows, dab_rows


# ------------------------------------------------------------------------------
# (iii) Sequencer count off by one to three symbols
# ------------------------------------------------------------------------------

def _pilot_phase_metrics(received):
    """Boosted-pilot energy and a differential pilot correlation at each of
    the four scattered-pilot phases."""
    energy = []
    coherent = []
    continual = set(dvbt.CONTINUAL_PILOTS.tolist())
    for phase in range(4):
        carriers = np.array([k for k in dvbt.scattered_pilots(phase) if k not in continual])
        energy.append(np.mean(np.abs(received[carriers]) ** 2))
        carriers = dvbt.scattered_pilots(phase)
        left, right = carriers[:-1], carriers[1:]
        product = received[left] * np.conj(received[right]) * dvbt.PILOT_VALUE[left] * dvbt.PILOT_VALUE[right]
        coherent.append(np.abs(np.sum(product)) / np.sum(np.abs(product)))
    return np.array(energy), np.array(coherent)


def case_sequencer_offset(symbols=12, snr_db=30.0):
    print("(iii) Sequencer counting the first received symbol as 0\n")
    standard = dvbt_standard("1/8")
    rows = []
    detection = []
    for first in range(4):
        rng = np.random.default_rng(30 + first)
        donor, records = signals.dvbt_donor(standard, "64qam", "7/8", symbols + 1, rng, first_symbol=first)
        donor = signals.add_noise(donor, standard, snr_db, rng)
        path = repeat_path.RepeatPath(standard, repeat_path.tap_lags(standard, 30, 16))
        loop = repeat_path.Loop(standard, path, donor, 0.0, 0.0)
        loop.run(len(donor))
        capture = loop.take_capture()
        timing, _ = receiver.find_timing(capture, standard.guard, standard.symbol_samples, symbols)
        rx = receiver.DvbtReceiver("64qam", "7/8", ideal=True)
        errors = 0
        correct_energy = correct_coherent = 0
        margin_energy = margin_coherent = np.inf
        counted = 0
        for index in range(symbols):
            start = timing + index * standard.symbol_samples + standard.guard - closed_loop.BACKOFF
            result = rx.demodulate(capture[start:start + 2048], index, records[index])
            truth = (first + index) % 4
            energy, coherent = _pilot_phase_metrics(result["received"])
            others = [phase for phase in range(4) if phase != truth]
            correct_energy += int(np.argmax(energy) == truth)
            correct_coherent += int(np.argmax(coherent) == truth)
            margin_energy = min(margin_energy, 10 * np.log10(energy[truth] / energy[others].max()))
            margin_coherent = min(margin_coherent, coherent[truth] / coherent[others].max())
            if index >= 4:
                errors += result["label_errors"]
                counted += 1
        rows.append((first, first % 4, "swapped" if first % 2 else "right",
                     errors / (counted * dvbt.DATA_CARRIERS)))
        detection.append((first, f"{correct_energy}/{symbols}", margin_energy,
                          f"{correct_coherent}/{symbols}", margin_coherent))
    print(f"64-QAM rate 7/8, guard 1/8, {snr_db:.0f} dB; label error rate over symbols 4 to {symbols - 1}")
    table(["First received symbol", "Pilot phase error", "Even and odd", "Label error rate"],
          rows, [text, text, text, number(4)])
    print("Pilot phase found from the captured carriers, every symbol")
    table(["First received symbol", "Energy: right", "Worst margin dB",
           "Differential: right", "Worst ratio"],
          detection, [text, text, number(1), text, number(1)])
    return rows, detection


# ------------------------------------------------------------------------------
# (iv) FIFO restart moves the loop delay by one conv_clk period
# ------------------------------------------------------------------------------

def case_fifo_restart():
    print("(iv) Loop delay moved by one conv_clk period, old taps, transmit gain at unity\n")
    rows = []
    for standard, bulk in ((dvbt_standard("1/8"), 30), (dab_standard(), DAB_BULK)):
        step = 1 / standard.conv_clock
        band = closed_loop.band_frequencies(standard)
        lags = repeat_path.tap_lags(standard, bulk, 16)
        target = repeat_path.canceller_referred_feedback(standard, band, FEEDBACK_GAIN, FEEDBACK_DELAY)
        taps = repeat_path.fit_taps(standard, lags, target, band)
        wide = np.linspace(-standard.canceller_rate / 2, standard.canceller_rate / 2, 4001)
        for moved in (0.0, step):
            inside = repeat_path.canceller_referred_feedback(standard, band, FEEDBACK_GAIN,
                                                             FEEDBACK_DELAY, moved)
            mismatch = inside - repeat_path.taps_response(standard, taps, lags, band)
            everywhere = repeat_path.canceller_referred_feedback(standard, wide, FEEDBACK_GAIN,
                                                                 FEEDBACK_DELAY, moved)
            loop_gain = np.abs(everywhere - repeat_path.taps_response(standard, taps, lags, wide))
            echo = 10 * np.log10(np.mean(np.abs(mismatch) ** 2))
            rows.append((standard.name, step * 1e9 if moved else 0.0, echo,
                         np.abs(mismatch).max(), loop_gain.max(),
                         FEEDBACK_GAIN / max(loop_gain.max(), 1e-9)))
    table(["Standard", "Delay moved ns", "Echo dB", "Worst in band", "Worst loop gain",
           "Path gain for 1"],
          rows, [text, number(2), number(1), number(3), number(3), number(1)])
    _restart_run(adapt=False, step_code=3)
    _restart_run(adapt=True, step_code=3)
    return rows


def _restart_run(adapt, step_code, symbols=70, moved_at=20):
    """DVB-T loop started from fitted taps at unity gain, with the delay
    moved at one symbol boundary."""
    standard = dvbt_standard("1/8")
    band = closed_loop.band_frequencies(standard)
    lags = repeat_path.tap_lags(standard, 30, 16)
    target = repeat_path.canceller_referred_feedback(standard, band, FEEDBACK_GAIN, FEEDBACK_DELAY)
    taps = repeat_path.fit_taps(standard, lags, target, band)
    setup = closed_loop.Setup(symbols=symbols, smoothing=("boxcar", 17), step_code=step_code,
                              first_gain=0, gain_step=repeat_path.GAIN_UNITY, adapt=adapt,
                              extra_delay_at=moved_at, extra_delay=1 / standard.conv_clock,
                              start_taps=taps)
    records = closed_loop.run(setup)
    rows = []
    for first in range(moved_at - 10, symbols - 4, 5):
        near = records[first:first + 5]
        echo = [record["echo_db"] for record in near if record.get("echo_db") is not None]
        residual = [record["residual_db"] for record in near if "residual_db" in record]
        errors = [record.get("label_errors") for record in near if record.get("label_errors") is not None]
        rows.append((f"{first} to {first + 4}", mean_db(echo), mean_db(residual), sum(errors)))
    update = f"adaptation on a 17-point boxcar residual, MU {step_code}" if adapt else "taps held"
    print(f"DVB-T 64-QAM rate 7/8, fitted taps, {update}; delay moved at symbol {moved_at}")
    table(["Symbols", "Echo dB", "Residual dB", "Label errors"], rows,
          [text, number(1), number(1), text])


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

CASES = {
    "absorption":   case_echo_absorption,
    "outside":      case_dab_out_of_band,
    "outside_dvbt": case_dvbt_out_of_band,
    "sequencer":    case_sequencer_offset,
    "restart":      case_fifo_restart,
    "twopath":      case_two_path,
    "spread":       case_second_path,
    "edges":        case_dab_edges,
}


def main():
    parser = argparse.ArgumentParser(description="Cases worked through the reference model")
    parser.add_argument("cases", nargs="*", help=", ".join(CASES))
    arguments = parser.parse_args()
    unknown = set(arguments.cases) - set(CASES)
    if unknown:
        parser.error("unknown case " + ", ".join(sorted(unknown)))
    for name in arguments.cases or CASES:
        start = time.time()
        CASES[name]()
        print(f"[{name}: {time.time() - start:.1f} s]\n")


if __name__ == "__main__":
    main()
