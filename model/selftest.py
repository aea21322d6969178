# ==============================================================================
# selftest.py    Self-checks of the reference model
# ==============================================================================

import pathlib
import sys
import tempfile
import time
import traceback

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model import (closed_loop, dvbt, fec, make_vectors, receiver,  # noqa: E402
                   repeat_path, signals, transform)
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


# ------------------------------------------------------------------------------
# Code
# ------------------------------------------------------------------------------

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
                                                       "rate": "7/8"}, adc, records)
    assert errors[5:] == [0] * (len(errors) - 5), errors


def test_dab_chain_clean():
    standard = dab_standard()
    rng = np.random.default_rng(9)
    donor, records = signals.dab_donor(standard, 3, rng)
    adc = repeat_path.saturate(signals.add_noise(donor, standard, 30.0, rng), repeat_path.ADC_BITS)
    errors = make_vectors.dab_decision_errors(standard, adc, records)
    assert len(errors) == 3 and sum(errors) == 0, errors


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
