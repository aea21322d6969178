# ==============================================================================
# make_vectors.py    Writes the testbench stimulus files in tests/cases
# ==============================================================================

import argparse
import pathlib

import numpy as np

from . import cases, closed_loop, dvbt, fec, figures, receiver, repeat_path, signals
from .standards import CORE_CLOCK_HZ, DAB_NULL_SAMPLES
from .standards import dab as dab_standard
from .standards import dvbt as dvbt_standard

CASES_DIRECTORY   = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
SIZE_LIMIT        = 1 << 20
SNR_DB            = 30.0
TAIL              = 256     # zero words after the file, in ADC samples
LOOP_GROUP        = 4       # the testbench loops whole groups of four symbols
FIRST_DATA_SYMBOL = 6       # first data pass of the testbench's runs after lock
RESIDUAL_BOXCAR   = ("boxcar", 17)
FEEDBACK_CASE     = "dvbt_64qam_r78_g8"
FEEDBACK_TAPS     = 8

CASES = [
    {"name": "dvbt_64qam_r78_g8",  "standard": "dvbt", "constellation": "64qam",
     "rate": "7/8", "guard": "1/8",  "symbols": 8, "seed": 101},
    {"name": "dvbt_qpsk_r12_g32",  "standard": "dvbt", "constellation": "qpsk",
     "rate": "1/2", "guard": "1/32", "symbols": 6, "seed": 102},
    {"name": "dvbt_64qam_r56_g8",  "standard": "dvbt", "constellation": "64qam",
     "rate": "5/6", "guard": "1/8",  "symbols": 8, "seed": 104},
    {"name": "dab_mode1",          "standard": "dab",  "data_symbols": 4, "lead_in": 1,
     "seed": 103},
    {"name": "dab_mode1_late",     "standard": "dab",  "data_symbols": 4, "lead_in": 1,
     "seed": 406},
]


def banner(name, description, comment):
    rule = comment + " " + "=" * (79 - len(comment))
    return [rule, f"{comment} {name}    {description}", rule]


def hex_lines(samples):
    real = np.clip(np.round(samples.real), -2048, 2047).astype(np.int64) & 0xFFF
    imag = np.clip(np.round(samples.imag), -2048, 2047).astype(np.int64) & 0xFFF
    return [f"{i:03x}{q:03x}" for i, q in zip(real, imag)]


def mode_register(case):
    if case["standard"] == "dab":
        return 1 | 1 << 8
    guard = dvbt.GUARD_CODE[case["guard"]]
    constellation = dvbt.CONSTELLATION_CODE[case["constellation"]]
    rate = dvbt.RATE_CODE[case["rate"]]
    return guard << 1 | constellation << 3 | rate << 5 | 1 << 8


# ------------------------------------------------------------------------------
# Expected decisions
# ------------------------------------------------------------------------------

def _capture(standard, adc):
    """Capture buffer stream, with zero words driven after the last line."""
    padded = np.concatenate([adc, np.zeros(TAIL, dtype=complex)])
    path = repeat_path.RepeatPath(standard, repeat_path.tap_lags(standard, 30, 16))
    loop = repeat_path.Loop(standard, path, padded, 0.0, 0.0)
    loop.run(len(padded) // 64 * 64)
    return loop.take_capture()


def dvbt_label_errors(standard, case, adc, records, ideal=False):
    """Label errors of every decoded symbol, the even ones unless ideal."""
    capture = _capture(standard, adc)
    symbols = case["symbols"]
    timing, _ = receiver.find_timing(capture, standard.guard, standard.symbol_samples, symbols - 1)
    rx = receiver.DvbtReceiver(case["constellation"], case["rate"], ideal=ideal, guard=case["guard"])
    errors = []
    for index in range(symbols):
        start = timing + index * standard.symbol_samples + standard.guard - standard.guard // 8
        if start + 2048 > len(capture):
            break
        result = rx.demodulate(capture[start:start + 2048], index, records[index])
        if "label_errors" in result:
            errors.append(result["label_errors"])
    return errors


def dvbt_loop_results(standard, case, adc):
    """Demodulates the testbench's loop with the transform window G/8
    samples inside the guard. A first pass through the loop fills the pilot
    grid. The chip's decoder holds zero path metrics until its first data
    pass, so the model starts a new decoder at that symbol and carries the
    path metrics on from there through one more pass. Returns the receiver
    and the result of each loop symbol."""
    loop = case["symbols"] // LOOP_GROUP * LOOP_GROUP
    first = loop + FIRST_DATA_SYMBOL % loop
    looped = np.tile(adc[:loop * 4 * standard.symbol_samples], 3)
    capture = _capture(standard, looped)
    timing, _ = receiver.find_timing(capture, standard.guard, standard.symbol_samples, 2 * loop - 1)
    rx = receiver.DvbtReceiver(case["constellation"], case["rate"], guard=case["guard"])
    results = {}
    for index in range(first + loop):
        start = timing + index * standard.symbol_samples + standard.guard - standard.guard // 8
        if index == first:
            rx.decoder = fec.Viterbi(1)
        result = rx.demodulate(capture[start:start + 2048], index % loop)
        if index >= first:
            results[index % loop] = result
    return rx, [results[symbol] for symbol in range(loop)]


def dvbt_residual_power(standard, case, adc):
    """RESIDUAL_POWER of each symbol of the testbench's loop, formed as the
    residual pass forms it. Odd symbols are not labelled and get 0."""
    rx, results = dvbt_loop_results(standard, case, adc)
    return [rx.register(result) if "replica" in result else 0 for result in results]


def dvbt_transmitted_residual_power(standard, case, adc, records):
    """RESIDUAL_POWER of each symbol of the testbench's loop with the
    transmitted labels in the replica, so that every label, the first coded
    bits of a symbol included, is the one that the transmitter's coder sent
    while running on across symbols."""
    rx, results = dvbt_loop_results(standard, case, adc)
    values = []
    for symbol, result in enumerate(results):
        replica = np.zeros(dvbt.CARRIERS, dtype=complex)
        replica[result["data"]] = dvbt.map_words(records[symbol]["words"])
        replica[result["pilots"]] = dvbt.PILOT_VALUE[result["pilots"]]
        values.append(rx.register(result | {"replica": replica}))
    return values


def feedback_residual_power(case, gain=cases.FEEDBACK_GAIN, loop_delay=figures.STEP_LOOP_DELAY):
    """RESIDUAL_POWER of the testbench's feedback run while the taps are
    held at zero: the largest value while TX_GAIN rises and the mean once
    it has settled. The chip locks about 4.5 symbols into the case, and the
    testbench raises TX_GAIN by 128 one and two symbol periods later, in
    the middle of a symbol. The model steps the gain at a symbol boundary,
    so it is run with the steps one boundary early and one boundary late."""
    standard = dvbt_standard(case["guard"])
    delay = loop_delay / standard.canceller_rate - repeat_path.repeat_latency(standard)
    rx = receiver.DvbtReceiver(case["constellation"], case["rate"], residual_smoothing=RESIDUAL_BOXCAR)
    rising = []
    settled = []
    for first_gain in (5, 6):
        setup = closed_loop.Setup(symbols=20, taps=FEEDBACK_TAPS, bulk_delay=figures.STEP_FIRST_LAG - 1,
                                  feedback_gain=gain, feedback_delay=delay,
                                  smoothing=RESIDUAL_BOXCAR, gain_step=128,
                                  first_gain=first_gain, adapt=False, keep_results=True,
                                  seed=case["seed"], constellation=case["constellation"],
                                  rate=case["rate"])
        for record in closed_loop.run(setup):
            if "correlation" not in record or record["gain"] == 0:
                continue
            residual, carriers = rx.residual(record["result"])
            value = receiver.residual_register(residual[carriers])
            if record["symbol"] < first_gain + 4:
                rising.append(value)
            else:
                settled.append(value)
    return max(rising), int(round(np.mean(settled)))


def dab_decision_errors(standard, adc, records):
    capture = _capture(standard, adc)
    timing = closed_loop.dab_timing(capture, standard, records)
    rx = receiver.DabReceiver()
    errors = []
    for record in records:
        start = timing + record["start"] + standard.guard - closed_loop.window_advance(standard)
        if record["kind"] == "null":
            rx.demodulate(np.zeros(2048, dtype=complex), "null")
            continue
        if start + 2048 > len(capture):
            break
        result = rx.demodulate(capture[start:start + 2048], record["kind"], record)
        if "label_errors" in result:
            errors.append(result["label_errors"])
    return errors


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def write_case(case, directory):
    rng = np.random.default_rng(case["seed"])
    if case["standard"] == "dvbt":
        standard = dvbt_standard(case["guard"])
        donor, records = signals.dvbt_donor(standard, case["constellation"], case["rate"],
                                            case["symbols"], rng)
    else:
        standard = dab_standard()
        donor, records = signals.dab_donor(standard, case["data_symbols"], rng, lead_in=case["lead_in"])
    adc = repeat_path.saturate(signals.add_noise(donor, standard, SNR_DB, rng), repeat_path.ADC_BITS)

    lines = banner(f"{case['name']}.hex", "ADC words IIIQQQ, generated by model/make_vectors.py", "//")
    lines += hex_lines(adc)
    text = "\n".join(lines) + "\n"
    if len(text) > SIZE_LIMIT:
        raise SystemExit(f"{case['name']}.hex would be {len(text)} bytes; cut the symbol count")
    (directory / f"{case['name']}.hex").write_text(text)

    # Parameters and expected figures
    latency = repeat_path.repeat_latency(standard)
    rows = [("standard", standard.name)]
    if standard.name == "dvbt":
        _, busiest, _ = figures.schedule(case["constellation"], case["rate"], case["guard"])
        errors = dvbt_label_errors(standard, case, adc, records)
        residual = dvbt_residual_power(standard, case, adc)
        transmitted = dvbt_transmitted_residual_power(standard, case, adc, records)
        rows += [("constellation", case["constellation"]),
                 ("code_rate", case["rate"]),
                 ("guard", case["guard"]),
                 ("first_symbol", 0),
                 ("frame", 0),
                 ("symbols", case["symbols"])]
        symbol_rows = [("symbol_samples_ofdm", standard.symbol_samples),
                       ("symbol_samples_adc", 4 * standard.symbol_samples),
                       ("symbol_cycles", f"{standard.symbol_cycles:.1f}"),
                       ("busiest_symbol_cycles", busiest)]
        error_name = "model_label_errors"
    else:
        _, busiest, _ = figures.dab_schedule()
        errors = dab_decision_errors(standard, adc, records)
        rows += [("lead_in_symbols", case["lead_in"]),
                 ("symbols", f"null, reference, {case['data_symbols']} data")]
        symbol_rows = [("null_samples_ofdm", DAB_NULL_SAMPLES),
                       ("null_samples_adc", 4 * DAB_NULL_SAMPLES),
                       ("null_cycles", f"{DAB_NULL_SAMPLES / standard.ofdm_rate * CORE_CLOCK_HZ:.1f}"),
                       ("symbol_samples_ofdm", standard.symbol_samples),
                       ("symbol_samples_adc", 4 * standard.symbol_samples),
                       ("symbol_cycles", f"{standard.symbol_cycles:.1f}"),
                       ("busiest_symbol_cycles", busiest)]
        error_name = "model_dqpsk_errors"
    rows += [("mode_register", f"0x{mode_register(case):03x}"),
             ("adc_rate_hz", f"{standard.adc_rate:.3f}"),
             ("conv_clock_hz", f"{standard.conv_clock:.3f}"),
             ("samples", len(adc)),
             ("level_dbfs", f"{-signals.BACKOFF_DB:.1f}"),
             ("snr_db", f"{SNR_DB:.1f}"),
             ("seed", case["seed"])]
    rows += symbol_rows
    rows += [("repeat_latency_ns", f"{latency * 1e9:.1f}"),
             (error_name, " ".join(str(value) for value in errors))]
    if standard.name == "dvbt":
        rows += [("model_residual_power", " ".join(str(value) for value in residual)),
                 ("model_residual_transmitted", " ".join(str(value) for value in transmitted))]
    if case["name"] == FEEDBACK_CASE:
        rising, settled = feedback_residual_power(case)
        rows += [("model_feedback_rising", rising),
                 ("model_feedback_settled", settled)]
        rising, settled = feedback_residual_power(case, cases.G_MAX_DVBT, figures.LARGEST_LOOP_DELAY)
        rows += [("largest_feedback_gain", cases.G_MAX_DVBT),
                 ("model_largest_rising", rising),
                 ("model_largest_settled", settled)]
    width = max(len(key) for key, _ in rows) + 2
    lines = banner(f"{case['name']}.txt", "Case parameters, generated by model/make_vectors.py", "#")
    lines += [f"{key.ljust(width)}{value}" for key, value in rows]
    (directory / f"{case['name']}.txt").write_text("\n".join(lines) + "\n")
    return len(text)


def main():
    parser = argparse.ArgumentParser(description="Writes the stimulus files")
    parser.add_argument("--directory", type=pathlib.Path, default=CASES_DIRECTORY)
    arguments = parser.parse_args()
    arguments.directory.mkdir(parents=True, exist_ok=True)
    for case in CASES:
        size = write_case(case, arguments.directory)
        print(f"{case['name']}: {size} bytes")


if __name__ == "__main__":
    main()
