# ==============================================================================
# selftest.py    Self-checks of the reference model
# ==============================================================================

import dataclasses
import pathlib
import sys
import tempfile
import time
import traceback

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model import (cases, closed_loop, dab, dvbt, fec, make_vectors,  # noqa: E402
                   receiver, repeat_path, signals, transform)
from model.figures import schedule  # noqa: E402
from model.standards import dab as dab_standard  # noqa: E402
from model.standards import dvbt as dvbt_standard  # noqa: E402


# ------------------------------------------------------------------------------
# Frame structure
# ------------------------------------------------------------------------------

def test_symbol_permutation():
    permutation = dvbt.SYMBOL_PERMUTATION
    assert len(permutation) == dvbt.DATA_CARRIERS
    assert len(set(permutation.tolist())) == dvbt.DATA_CARRIERS
    words = np.arange(dvbt.DATA_CARRIERS)
    for symbol in (0, 1):
        assert np.array_equal(dvbt.symbol_deinterleave(dvbt.symbol_interleave(words, symbol), symbol), words)


def test_data_carriers_every_phase():
    for symbol in range(4):
        assert len(dvbt.data_carriers(symbol)) == dvbt.DATA_CARRIERS


def test_pilot_sequence_start():
    assert dvbt.REFERENCE[:11].tolist() == [1] * 11
    assert dvbt.REFERENCE[11:20].tolist() == [0] * 9


def test_tps_codewords():
    for frame in range(4):
        bits = dvbt.tps_bits(frame, "64qam", "7/8", "1/8")
        value = int("".join(str(bit) for bit in bits[1:]), 2)
        for shift in range(value.bit_length() - 15, -1, -1):
            if value >> (shift + 14) & 1:
                value ^= dvbt.BCH_GENERATOR << shift
        assert value == 0


def test_bit_interleaver_round_trip():
    rng = np.random.default_rng(1)
    for bits_per_cell in (2, 4, 6):
        coded = rng.integers(0, 2, dvbt.DATA_CARRIERS * bits_per_cell)
        words = dvbt.bit_interleave(coded, bits_per_cell)
        assert np.array_equal(dvbt.bit_deinterleave(words, bits_per_cell), coded)


def test_mapping_and_soft_decisions():
    rng = np.random.default_rng(2)
    for bits_per_cell in (2, 4, 6):
        words = rng.integers(0, 2, (4000, bits_per_cell)).astype(np.uint8)
        cells = dvbt.map_words(words)
        assert abs(np.mean(np.abs(cells) ** 2) - 1) < 0.05
        soft = dvbt.soft_demap(cells, np.ones(len(cells)), bits_per_cell)
        assert np.array_equal((soft < 0).astype(np.uint8), words)


def test_dab_reference_table():
    for row in dab.H_TABLE:
        assert np.array_equal(row[:16], row[16:])
        assert dab.row_correlation(row).round(6).tolist() == [16.0] + [4.0, 0.0] * 7 + [4.0]
    rows = [row for _, row, _ in dab.MODE_I_SEGMENTS]
    assert rows == [s % 4 for s in range(24)] + [-s % 4 for s in range(24)]
    assert [k for k, _, _ in dab.MODE_I_SEGMENTS] == list(range(-768, 0, 32)) + list(range(1, 769, 32))

    # The typed offsets n give a lower peak than every one of 40 random
    # choices of them
    table_peak = dab.peak_to_average_db(dab.reference_phases())
    assert table_peak < 9.0 and dab.largest_time_sidelobe_db(dab.reference_phases()) < -20
    rng = np.random.default_rng(12)
    for _ in range(40):
        segments = [(k, row, int(rng.integers(0, 4))) for k, row, _ in dab.MODE_I_SEGMENTS]
        turns = dab.reference_quarter_turns(segments=segments)
        assert dab.peak_to_average_db(1j ** turns) > table_peak



def test_viterbi_noiseless():
    rng = np.random.default_rng(3)
    for rate in fec.PUNCTURE:
        period = len(fec.PUNCTURE[rate][0])
        bits = rng.integers(0, 2, period * 300).astype(np.uint8)
        x, y, _ = fec.encode(bits, np.zeros(6, dtype=np.uint8))
        stream = fec.puncture(x, y, rate)
        soft_x, soft_y = fec.depuncture(1.0 - 2.0 * stream, rate)
        decoded = fec.Viterbi(1).decode(soft_x, soft_y)[0]
        assert np.array_equal(decoded, bits), rate


def test_viterbi_corrects_errors():
    rng = np.random.default_rng(4)
    bits = rng.integers(0, 2, 7 * 600).astype(np.uint8)
    x, y, _ = fec.encode(bits, np.zeros(6, dtype=np.uint8))
    stream = fec.puncture(x, y, "1/2")
    soft = 1.0 - 2.0 * stream + rng.normal(0, 0.5, len(stream))
    assert np.mean((soft < 0) != stream) > 0.02
    soft_x, soft_y = fec.depuncture(soft, "1/2")
    decoded = fec.Viterbi(1).decode(soft_x, soft_y)[0]
    assert np.mean(decoded != bits) < 1e-3


def test_decoded_start_state():
    rng = np.random.default_rng(10)
    for constellation, rate in (("qpsk", "1/2"), ("64qam", "7/8")):
        transmitter = dvbt.Transmitter(constellation, rate, "1/8", rng)
        decoder = fec.Viterbi(1)
        for symbol in range(4):
            _, record = transmitter.next_symbol()
            soft = 1.0 - 2.0 * record["coded"] + rng.normal(0, 0.3, len(record["coded"]))
            soft_x, soft_y = fec.depuncture(soft, rate)
            bits = decoder.decode(soft_x, soft_y)[0]
            history = decoder.entry_history()[0]

            # The first call has no path behind it
            if symbol == 0:
                continue
            assert np.array_equal(history, record["history"]), (rate, symbol)
            x, y, _ = fec.encode(bits, history)
            assert np.array_equal(fec.puncture(x, y, rate)[:24], record["coded"][:24]), (rate, symbol)


# ------------------------------------------------------------------------------
# Transform
# ------------------------------------------------------------------------------

def test_transform_matches_float():
    rng = np.random.default_rng(5)
    values = 500 * (rng.standard_normal(2048) + 1j * rng.standard_normal(2048)) / np.sqrt(2)
    real, imag = transform.quantize(values)
    sqnr, overflow = transform.sqnr_db(real, imag)
    assert overflow == 0 and sqnr > 45
    sqnr, overflow = transform.sqnr_db(real, imag, inverse=True, shifts=transform.FORWARD_SHIFTS)
    assert overflow == 0 and sqnr > 45


def test_transform_impulse():
    real = np.zeros(2048, dtype=np.int64)
    real[7] = 2048
    out_real, out_imag, _ = transform.fixed_fft(real, np.zeros(2048, dtype=np.int64),
                                                shifts=transform.EVERY_STAGE)
    expected = np.exp(-2j * np.pi * 7 * np.arange(2048) / 2048)
    assert np.max(np.abs(out_real + 1j * out_imag - expected)) < 1.5


# ------------------------------------------------------------------------------
# Repeat path
# ------------------------------------------------------------------------------

def test_model_delay():
    for standard in (dvbt_standard("1/8"), dab_standard()):
        measured = repeat_path.measure_filter_delay(standard, seconds=1e-3)
        assert abs(measured - repeat_path.model_delay_samples(standard)) < 0.01


def test_latency_budget():
    for standard in (dvbt_standard("1/8"), dab_standard()):
        assert repeat_path.repeat_latency(standard) < 3e-6


def test_fitted_taps_cancel_feedback():
    standard = dvbt_standard("1/8")
    rng = np.random.default_rng(6)
    count = 64 * 512
    spectrum = rng.standard_normal(count) + 1j * rng.standard_normal(count)
    frequency = np.fft.fftfreq(count, 1 / standard.adc_rate)
    spectrum[np.abs(frequency) > 3.8e6] = 0
    donor = np.fft.ifft(spectrum)
    donor *= 400 / np.sqrt(np.mean(np.abs(donor) ** 2))
    lags = repeat_path.tap_lags(standard, 30, 16)
    band = closed_loop.band_frequencies(standard)
    target = repeat_path.canceller_referred_feedback(standard, band, 0.3, 2.24e-6)
    taps = repeat_path.fit_taps(standard, lags, target, band)
    captures = []
    for gain, setting in ((0.3, taps), (0.0, np.zeros(16))):
        path = repeat_path.RepeatPath(standard, lags, dc_enable=False)
        path.canceller.gain = repeat_path.GAIN_UNITY
        path.canceller.set_taps(setting)
        loop = repeat_path.Loop(standard, path, donor, gain, 2.24e-6)
        loop.run(count)
        captures.append(loop.take_capture()[500:])
    echo = np.mean(np.abs(captures[0] - captures[1]) ** 2) / np.mean(np.abs(captures[1]) ** 2)
    assert 10 * np.log10(echo) < -40


# ------------------------------------------------------------------------------
# Receivers
# ------------------------------------------------------------------------------

def test_guard_correlator_frequency_error():
    standard = dvbt_standard("1/4")
    rng = np.random.default_rng(7)
    donor, _ = signals.dvbt_donor(standard, "qpsk", "1/2", 4, rng)
    samples = donor[::4]
    offset = 0.1
    samples = samples * np.exp(2j * np.pi * offset * np.arange(len(samples)) / 2048)
    start, error = receiver.find_timing(samples, standard.guard, standard.symbol_samples, 3)
    position = start % standard.symbol_samples
    assert min(position, standard.symbol_samples - position) <= 1
    assert abs(error - offset) < 0.01


def test_dvbt_chain_clean():
    standard = dvbt_standard("1/8")
    rng = np.random.default_rng(8)
    donor, records = signals.dvbt_donor(standard, "64qam", "7/8", 7, rng)
    adc = repeat_path.saturate(signals.add_noise(donor, standard, 30.0, rng), repeat_path.ADC_BITS)
    errors = make_vectors.dvbt_label_errors(standard, {"symbols": 7, "constellation": "64qam",
                                                       "rate": "7/8", "guard": "1/8"},
                                            adc, records, ideal=True)
    assert len(errors) == 7 and errors[5:] == [0, 0], errors


def test_fixed_point_soft_values():
    carriers = dvbt.data_carriers(0)
    entries = (np.full(receiver.GRID_POINTS, 200), np.full(receiver.GRID_POINTS, -40))
    channel = (200 - 40j) * 2.0 ** 5 / 4
    rng = np.random.default_rng(12)
    for bits_per_cell in (2, 4, 6):
        words = rng.integers(0, 2, (len(carriers), bits_per_cell)).astype(np.uint8)
        received = np.zeros(dvbt.CARRIERS, dtype=complex)
        received[carriers] = channel * dvbt.map_words(words)
        real = np.round(received.real).astype(np.int64)
        imag = np.round(received.imag).astype(np.int64)
        soft = receiver.soft_values(real, imag, entries, carriers, 5, bits_per_cell)
        assert np.all((soft < 0) == (words == 1)) and np.all(soft != 0), bits_per_cell
        if bits_per_cell == 2:
            values = np.unique(soft)
            assert np.array_equal(values[values < 0], -values[values > 0][::-1] - 1), values


def test_smoothed_estimate_follows_ramp():
    exponent = 5
    points = np.arange(receiver.GRID_POINTS)
    for guard in ("1/32", "1/8", "1/4"):
        advance = 2048 // int(guard.split("/")[1]) // 8
        entry = 180 * np.exp(1j * (0.7 - 2 * np.pi * 3 * points * advance / 2048))
        entries = (np.round(entry.real).astype(np.int64), np.round(entry.imag).astype(np.int64))
        for bits_per_cell in (2, 4, 6):
            real, imag = receiver.smoothed_estimate(entries, guard, exponent, bits_per_cell)
            expected = 2.0 ** (2 + exponent) * entry / dvbt.NORMALISATION[bits_per_cell]
            error = np.abs(real + 1j * imag - expected) / np.abs(expected)
            assert error.max() < 0.02, (guard, bits_per_cell, error.max())


def test_dab_chain_clean():
    standard = dab_standard()
    rng = np.random.default_rng(9)
    donor, records = signals.dab_donor(standard, 3, rng)
    adc = repeat_path.saturate(signals.add_noise(donor, standard, 30.0, rng), repeat_path.ADC_BITS)
    errors = make_vectors.dab_decision_errors(standard, adc, records)
    assert len(errors) == 3 and sum(errors) == 0, errors


def test_dab_residual_holds_feedback():
    kept = {}
    for smoothing in (None, True):
        setup = closed_loop.Setup(standard="dab", symbols=8, data_symbols=20, bulk_delay=5, adapt=False,
                                  first_gain=0, gain_step=repeat_path.GAIN_UNITY, keep_results=True,
                                  smoothing=smoothing)
        with_feedback = closed_loop.run(setup)
        without = closed_loop.run(dataclasses.replace(setup, feedback_gain=0.0))
        residual = signal = 0.0
        for first, second in zip(with_feedback, without):
            if "residual" not in first.get("result", {}):
                continue
            used = receiver.dab_contributing()
            residual += np.sum(np.abs(first["result"]["residual"][used] - second["result"]["residual"][used]) ** 2)
            signal += np.sum(np.abs(first["result"]["received"][used] - second["result"]["received"][used]) ** 2)
        kept[smoothing] = 10 * np.log10(residual / signal)
    assert kept[None] < -15 and abs(kept[True]) < 3, kept


def test_dab_first_phases_after_reference():
    standard = dab_standard()
    rng = np.random.default_rng(13)
    donor, records = signals.dab_donor(standard, 3, rng)
    adc = repeat_path.saturate(signals.add_noise(donor, standard, 30.0, rng), repeat_path.ADC_BITS)
    capture = make_vectors._capture(standard, adc)
    timing = closed_loop.dab_timing(capture, standard, records)
    rx = receiver.DabReceiver()
    for record in records:
        if record["kind"] == "null":
            rx.demodulate(np.zeros(2048, dtype=complex), "null")
            continue
        start = timing + record["start"] + standard.guard - closed_loop.window_advance(standard)
        result = rx.demodulate(capture[start:start + 2048], record["kind"], record)
        if record["kind"] == "data":
            assert result["phase_errors"] == 0 and result["label_errors"] == 0


def test_channel_filter_fixed_point():
    impulse = np.zeros(16, dtype=complex)
    impulse[0] = 4096 - 2048j
    out = repeat_path.ChannelFilter().process(impulse)
    expected = (repeat_path.CHANNEL_FILTER * (4096 - 2048j)) / 256
    assert np.array_equal(out[:9], expected) and np.all(out[9:] == 0)
    assert repeat_path.CHANNEL_FILTER.sum() == 256
    band = np.linspace(-768e3, 768e3, 769)
    level = 20 * np.log10(np.abs(repeat_path.channel_filter_response(band)))
    assert level.max() - level.min() < 0.8


def test_dab_loop_gain():
    rows = cases.dab_loop_gain(taps=8)
    lags = repeat_path.tap_lags(dab_standard(), cases.DAB_BULK, 8)
    assert rows[0][0] == lags[0] and rows[-1][0] == lags[-1]
    largest, _ = cases.worst_loop_gain(rows)
    assert largest * cases.G_MAX <= cases.LOOP_MARGIN, largest
    for (offset, _), (_, plain, _) in cases.worst_by_offset(rows).items():
        if offset >= 0.25:
            assert plain > 1.0, (offset, plain)


def test_dvbt_loop_gain():
    rows = cases.dvbt_loop_gain(taps=8)
    lags = repeat_path.tap_lags(dvbt_standard(), cases.DVBT_BULK, 8)
    assert lags[0] == 22 and rows[0][0] == lags[0] and rows[-1][0] == lags[-1]
    largest, _ = cases.worst_loop_gain(rows)
    assert largest * cases.G_MAX_DVBT <= cases.LOOP_MARGIN < largest * (cases.G_MAX_DVBT + 0.01), largest

    # Every window from BULK_DELAY 19 on gives the same loop gains, and the
    # folded images keep below the worst
    later, _ = cases.worst_loop_gain(cases.dvbt_loop_gain(taps=8, bulk=32))
    assert abs(later - largest) < 1e-6, (later, largest)
    folded = max(cases.dvbt_loop_gain_at(row[0], folded=True)[0] for row in rows)
    assert folded <= largest, (folded, largest)


def test_dab_capture_unfiltered():
    lags = repeat_path.tap_lags(dab_standard(), cases.DAB_BULK, 8)
    canceller = repeat_path.Canceller(lags, channel_filter=True)
    canceller.gain = repeat_path.GAIN_UNITY
    rng = np.random.default_rng(14)
    block = np.round(900 * (rng.standard_normal(48) + 1j * rng.standard_normal(48)))
    cancelled, transmitted = canceller.process(block)
    assert np.array_equal(cancelled, block)
    assert np.array_equal(transmitted, repeat_path.ChannelFilter().process(block))


def test_dab_operand_ties():
    exponent = receiver.DAB_EXPONENT
    carriers = np.array([64, -64, 21, -21, 20000, -20000])
    operand = receiver._operand(3 * carriers, exponent + 2)
    assert operand.tolist() == [2, -1, 0, 0, 127, -127], operand
    entries = np.array([2, -2, 6, -6, 511, -512])
    assert receiver._operand(3 * entries, 2).tolist() == [2, -1, 5, -4, 127, -127]
    assert len(receiver.dab_contributing()) == len(dab.CARRIERS)


def test_dab_latency_with_filter():
    standard = dab_standard()
    assert repeat_path.repeat_latency(standard) < 2.7e-6
    assert repeat_path.channel_filter_delay() / standard.canceller_rate < 0.3e-6


def test_two_path_donor():
    for name in ("dvbt", "dab"):
        _, near = cases.donor_echo_correlation(name, ((0.7, 0.0), (1.0, 0.5e-6)), symbols=7)
        _, far = cases.donor_echo_correlation(name, cases.TWO_PATHS, symbols=7)
        assert far > near + 8, (name, near, far)


def test_tap_update_rounding():
    scale = 1 << repeat_path.TAP_FRACTION
    cases = [(0, 556, 0, 278), (0, 3, 0, 2), (0, -3, 0, -2), (0, -1, 0, -1),
             (0, 4095, 12, 0), (0, -4096, 12, -1), (0, -4096, 13, 0),
             (32700, 2047, 0, 32767), (-32700, -4096, 0, -32768)]
    for tap, correlation, step_code, expected in cases:
        taps = np.array([tap + 1j * tap]) / scale
        value = np.array([correlation + 1j * correlation])
        updated = receiver.tap_update(taps, value, [0], step_code)[0] * scale
        assert updated == expected + 1j * expected, (tap, correlation, step_code, updated)


def test_busiest_symbol_fits():
    _, busiest, period = schedule("64qam", "7/8", "1/32")
    assert busiest <= int(period)


# ------------------------------------------------------------------------------
# Stimulus files
# ------------------------------------------------------------------------------

def test_vectors_match_generator():
    committed = make_vectors.CASES_DIRECTORY
    with tempfile.TemporaryDirectory() as directory:
        for case in make_vectors.CASES:
            size = make_vectors.write_case(case, pathlib.Path(directory))
            assert size < make_vectors.SIZE_LIMIT
            for suffix in (".hex", ".txt"):
                fresh = (pathlib.Path(directory) / (case["name"] + suffix)).read_text()
                assert fresh == (committed / (case["name"] + suffix)).read_text(), case["name"] + suffix
            lines = (pathlib.Path(directory) / (case["name"] + ".hex")).read_text().splitlines()
            words = [line for line in lines if not line.startswith("//")]
            assert all(len(word) == 6 for word in words)


# ------------------------------------------------------------------------------
# Runner
# ------------------------------------------------------------------------------

def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, test in tests:
        start = time.time()
        try:
            test()
            passed += 1
            print(f"PASS  {name}  {time.time() - start:.1f} s")
        except Exception:
            failed += 1
            print(f"FAIL  {name}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
