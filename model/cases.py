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


def _dab_residual(result, smoothing):
    previous = result["previous"]
    if smoothing is None:
        reference = previous
    else:
        channel = previous * np.conj(result["reference_phase"])
        reference = receiver._smooth_carriers(channel, smoothing) * result["reference_phase"]
    return result["received"] - reference * result["decision"]


def echo_absorption_dab(symbols=14):
    setup = closed_loop.Setup(standard="dab", symbols=symbols, bulk_delay=DAB_BULK, data_symbols=20,
                              adapt=False, first_gain=0,
                              gain_step=repeat_path.GAIN_UNITY, keep_results=True)
    with_feedback, without = _static_pair(setup)
    standard = dab_standard()
    loop_delay = repeat_path.repeat_latency(standard) + FEEDBACK_DELAY
    lags = repeat_path.tap_lags(standard, DAB_BULK, 16) // 2
    options = [("previous symbol", None),
               ("delay window 0.65 us", ("delay", 1)),
               ("delay window 2 us", ("delay", 3)),
               ("boxcar 219 carriers", ("boxcar", 219))]
    rows = []
    for name, smoothing in options:
        echo_in_residual = echo_in_signal = 0.0
        peaks = []
        for index in range(4, symbols - 1):
            first = with_feedback[index].get("result")
            second = without[index].get("result")
            if first is None or second is None or "residual" not in first:
                continue
            residual_1 = _dab_residual(first, smoothing)
            residual_0 = _dab_residual(second, smoothing)
            echo_in_residual += np.sum(np.abs(residual_1 - residual_0) ** 2)
            echo_in_signal += np.sum(np.abs(first["received"] - second["received"]) ** 2)
            correlation = _correlate(residual_1, first["received"], dab.BINS)
            peaks.append(_peak_to_floor_db(correlation, lags))
        rows.append((name, _ratio_db(echo_in_residual, echo_in_signal), np.mean(peaks)))
    print(f"DAB, loop delay {loop_delay * 1e6:.2f} us (feedback path {FEEDBACK_DELAY * 1e6:.2f} us), "
          f"gain {FEEDBACK_GAIN}, taps at zero")
    table(["Reference used for the residual", "Echo kept in residual dB", "Correlation peak dB"],
          rows, [text, number(1), number(1)])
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
# (ii) DAB loop gain outside the ensemble
# ------------------------------------------------------------------------------

def case_dab_out_of_band():
    print("(ii) DAB loop gain outside the ensemble, 7-tap halfbands only, taps 0.488 us apart\n")
    standard = dab_standard()
    ensemble = np.linspace(-768e3, 768e3, 769)
    outside = np.linspace(-2.048e6, 2.048e6, 4097)
    outside = outside[np.abs(outside) > 800e3]
    latency = repeat_path.repeat_latency(standard)
    spacing = 2 / standard.canceller_rate
    on_grid = np.ceil((latency + FEEDBACK_DELAY) / spacing) * spacing
    cases = [("stated path, 2.24 us", FEEDBACK_DELAY),
             ("loop delay on the tap grid", on_grid - latency),
             ("loop delay half a tap off the grid", on_grid + spacing / 2 - latency)]
    rows = []
    for name, delay in cases:
        loop_delay = latency + delay
        lags = repeat_path.tap_lags(standard, DAB_BULK, 16)
        target = repeat_path.canceller_referred_feedback(standard, ensemble, FEEDBACK_GAIN, delay)
        taps = repeat_path.fit_taps(standard, lags, target, ensemble)
        inside = np.abs(target - repeat_path.taps_response(standard, taps, lags, ensemble))
        feedback = repeat_path.canceller_referred_feedback(standard, outside, FEEDBACK_GAIN, delay)
        residual = np.abs(feedback - repeat_path.taps_response(standard, taps, lags, outside))
        near = np.abs(np.abs(outside) - 1.3e6) < 20e3
        offset = (loop_delay / spacing) % 1
        rows.append((name, loop_delay * 1e6, offset, 20 * np.log10(inside.max()),
                     np.abs(feedback[near]).max(), residual[near].max(), residual.max(),
                     FEEDBACK_GAIN / residual.max()))
    print(f"Feedback path gain {FEEDBACK_GAIN}; taps fitted over the ensemble (+-768 kHz), where")
    print("In-band is the worst remaining loop gain. Outside the ensemble, loop gain without")
    print("a canceller and with the fitted taps, and the path gain that takes it to 1.")
    table(["Feedback delay", "Loop us", "Off grid", "In-band dB", "1.3 MHz, no taps",
           "1.3 MHz, taps", "Worst outside", "Path gain for 1"],
          rows, [text, number(3), number(2), number(1), number(3), number(3), number(3), number(2)])
    _check_noise_gain(cases[2][1])
    return rows


def _check_noise_gain(delay, seconds=40e-3, seed=21):
    """Time-domain check: white noise through the closed loop with the fitted
    taps, output against input power near 1.3 MHz."""
    standard = dab_standard()
    rng = np.random.default_rng(seed)
    count = int(seconds * standard.adc_rate) // 64 * 64
    noise = 300 * (rng.standard_normal(count) + 1j * rng.standard_normal(count)) / np.sqrt(2)
    latency = repeat_path.repeat_latency(standard)
    lags = repeat_path.tap_lags(standard, DAB_BULK, 16)
    ensemble = np.linspace(-768e3, 768e3, 769)
    target = repeat_path.canceller_referred_feedback(standard, ensemble, FEEDBACK_GAIN, delay)
    taps = repeat_path.fit_taps(standard, lags, target, ensemble)
    outputs = []
    for gain in (0.0, FEEDBACK_GAIN):
        path = repeat_path.RepeatPath(standard, lags, dc_enable=False)
        path.canceller.gain = repeat_path.GAIN_UNITY
        path.canceller.set_taps(taps if gain else np.zeros(16, dtype=complex))
        loop = repeat_path.Loop(standard, path, noise, gain, delay)
        loop.run(count)
        outputs.append(loop.dac[:count])
    frequency = np.fft.fftfreq(4096, 1 / standard.adc_rate)
    spectra = [np.mean(np.abs(np.fft.fft(out[4096:].reshape(-1, 4096), axis=1)) ** 2, axis=0)
               for out in outputs]
    near = np.abs(np.abs(frequency) - 1.3e6) < 20e3
    measured = 10 * np.log10(spectra[1][near].mean() / spectra[0][near].mean())
    feedback = repeat_path.canceller_referred_feedback(standard, frequency[near], FEEDBACK_GAIN, delay)
    loop_gain = feedback - repeat_path.taps_response(standard, taps, lags, frequency[near])
    predicted = 10 * np.log10(np.mean(1 / np.abs(1 - loop_gain) ** 2))
    print(f"  time-domain check, half a tap off the grid: output noise near 1.3 MHz "
          f"{measured:+.1f} dB against the open loop, {predicted:+.1f} dB predicted\n")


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
        rx = receiver.DvbtReceiver("64qam", "7/8")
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
    "absorption": case_echo_absorption,
    "outside":    case_dab_out_of_band,
    "sequencer":  case_sequencer_offset,
    "restart":    case_fifo_restart,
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
