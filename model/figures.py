# ==============================================================================
# figures.py    Figures of the specification from the model
# ==============================================================================

import argparse
import time

import numpy as np

from . import closed_loop, dvbt, fec, receiver, repeat_path, signals, transform
from .standards import dab
from .standards import dvbt as dvbt_standard


def table(header, rows, formats):
    widths = [max(len(header[column]), *(len(format_(row[column])) for row in rows))
              for column, format_ in enumerate(formats)]
    print("  ".join(name.ljust(width) for name, width in zip(header, widths)))
    print("  ".join("-" * width for width in widths))
    for row in rows:
        cells = [format_(row[column]) for column, format_ in enumerate(formats)]
        print("  ".join(cell.rjust(width) if column else cell.ljust(width)
                        for column, (cell, width) in enumerate(zip(cells, widths))))
    print()


def text(value):
    return str(value)


def mean_db(values):
    """Mean of powers given in dB, in dB."""
    if not values:
        return None
    return 10 * np.log10(np.mean(10 ** (np.asarray(values) / 10)))


def number(digits):
    return lambda value: "-" if value is None else f"{value:.{digits}f}"


# ------------------------------------------------------------------------------
# Repeat latency
# ------------------------------------------------------------------------------

def latency():
    print("Repeat latency, ADC pins to DAC pins (ns)\n")
    for standard in (dvbt_standard("1/8"), dab()):
        rows = [(stage, exact * 1e9, estimate * 1e9, (exact + estimate) * 1e9)
                for stage, exact, estimate in repeat_path.latency_table(standard)]
        total = repeat_path.repeat_latency(standard)
        rows.append(("Total, against 3,000", sum(row[1] for row in rows),
                     sum(row[2] for row in rows), total * 1e9))
        print(f"{standard.name}: filter parts exact, register and pad parts estimated")
        table(["Stage", "Exact", "Estimate", "Stage total"], rows,
              [text, number(1), number(1), number(1)])
        measured = repeat_path.measure_filter_delay(standard)
        print(f"  sample-rate model delay {measured:.3f} ADC samples, expected "
              f"{repeat_path.model_delay_samples(standard):.1f}\n")
    return {standard.name: repeat_path.repeat_latency(standard) for standard in (dvbt_standard("1/8"), dab())}


# ------------------------------------------------------------------------------
# Transform SQNR
# ------------------------------------------------------------------------------

def captured_symbols(count=8, level_db=0.0, seed=3):
    """DVB-T 64-QAM symbols as the capture buffer holds them, taken through
    the repeat path at the ADC level of the donor."""
    standard = dvbt_standard("1/8")
    rng = np.random.default_rng(seed)
    donor, _ = signals.dvbt_donor(standard, "64qam", "7/8", count + 1, rng)
    donor = donor * 10 ** (level_db / 20)
    path = repeat_path.RepeatPath(standard, repeat_path.tap_lags(standard, 30, 16))
    loop = repeat_path.Loop(standard, path, donor, 0.0, 0.0)
    loop.run(len(donor))
    capture = loop.take_capture()
    timing, _ = receiver.find_timing(capture, standard.guard, standard.symbol_samples, count)
    windows = [capture[timing + m * standard.symbol_samples + standard.guard:][:2048] for m in range(count)]
    return np.array(windows)


def transform_sqnr():
    print("Transform SQNR, 13-bit words in and out, 16-bit twiddles\n")
    schedules = [("one shift per stage", transform.EVERY_STAGE),
                 ("shifts on stages 0,2,4,6,8", transform.FORWARD_SHIFTS),
                 ("shifts on stages 0,2,4,6,8,10", (1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1)),
                 ("shifts on stages 0,2,4,6", (1, 0, 1, 0, 1, 0, 1, 0, 0, 0, 0))]
    active = dvbt.carrier_bin(np.arange(dvbt.CARRIERS))
    rows = []
    results = {}
    for level_db in (0.0, 6.0):
        windows = captured_symbols(level_db=level_db)
        real, imag = transform.quantize(windows)
        for name, shifts in schedules:
            sqnr, overflow = transform.sqnr_db(real, imag, shifts=shifts, bins=active)
            peaks = []
            transform.fixed_fft(real, imag, shifts=shifts, stage_peaks=peaks)
            rows.append((name, level_db, sqnr, overflow, max(peaks)))
            results[(name, level_db)] = sqnr
    print("Input: captured DVB-T 64-QAM symbols, donor at -12 dBFS (0 dB) and 6 dB above")
    table(["Forward schedule", "Level dB", "SQNR dB", "Saturated", "Peak word"], rows,
          [text, number(0), number(1), text, text])

    # Inverse transform on the residual products
    windows = captured_symbols(count=4)
    real, imag = transform.quantize(windows)
    out_real, out_imag, _ = transform.fixed_fft(real, imag)
    spectrum = out_real + 1j * out_imag
    rng = np.random.default_rng(4)
    signs = np.sign(rng.standard_normal(spectrum.shape)) + 1j * np.sign(rng.standard_normal(spectrum.shape))
    product = np.zeros_like(spectrum)
    product[:, active] = receiver.sign_product(signs[:, active], spectrum[:, active])
    real, imag = product.real, product.imag
    rows = []
    for name, shifts in [("one shift per stage", transform.INVERSE_SHIFTS),
                         ("shifts on stages 0,2,4,6,8", transform.FORWARD_SHIFTS)]:
        sqnr, overflow = transform.sqnr_db(real, imag, inverse=True, shifts=shifts)
        rows.append((name, sqnr, overflow))
    print("Inverse transform of csgn(E) conj(3C) / 8, all lags")
    table(["Inverse schedule", "SQNR dB", "Saturated"], rows, [text, number(1), text])
    return results


# ------------------------------------------------------------------------------
# Decoder: traceback depth and label errors by position
# ------------------------------------------------------------------------------

def _coded_streams(constellation, rate, snr_db, streams, symbols, seed):
    """Soft decisions of independent streams over an AWGN channel, flat."""
    rng = np.random.default_rng(seed)
    transmitters = [dvbt.Transmitter(constellation, rate, "1/8", np.random.default_rng(seed + stream))
                    for stream in range(streams)]
    bits_per_cell = dvbt.BITS_PER_CELL[constellation]
    soft_x = []
    soft_y = []
    records = []
    for symbol in range(symbols):
        row_x, row_y, row_records = [], [], []
        for transmitter in transmitters:
            carriers, record = transmitter.next_symbol()
            data = dvbt.data_carriers(record["symbol"])
            sigma = np.sqrt(10 ** (-snr_db / 10) / 2)
            cells = carriers[data] + sigma * (rng.standard_normal(len(data)) + 1j * rng.standard_normal(len(data)))
            soft = dvbt.soft_demap(cells, np.ones(len(data)), bits_per_cell)
            soft = np.clip(np.round(receiver.SOFT_SCALE * soft), -receiver.SOFT_LIMIT, receiver.SOFT_LIMIT)
            coded = dvbt.bit_deinterleave(dvbt.symbol_deinterleave(soft, record["symbol"]), bits_per_cell)
            x, y = fec.depuncture(coded, rate)
            row_x.append(x)
            row_y.append(y)
            row_records.append(record)
        soft_x.append(np.array(row_x))
        soft_y.append(np.array(row_y))
        records.append(row_records)
    return soft_x, soft_y, records


def _decode(soft_x, soft_y, depth, block, truncate):
    streams = soft_x[0].shape[0]
    decoder = fec.Viterbi(streams, depth, block)
    if truncate:
        return [decoder.decode(x, y) for x, y in zip(soft_x, soft_y)]
    whole = decoder.decode(np.concatenate(soft_x, axis=1), np.concatenate(soft_y, axis=1))
    steps = soft_x[0].shape[1]
    return [whole[:, index * steps:(index + 1) * steps] for index in range(len(soft_x))]


def _label_errors(decoded, records, constellation, rate, histories=None):
    """Carriers whose regenerated label differs from the transmitted one. The
    re-encoder runs on from the previous symbol, or starts from the given
    histories."""
    bits_per_cell = dvbt.BITS_PER_CELL[constellation]
    streams = decoded[0].shape[0]
    counts = np.zeros((len(decoded), streams), dtype=int)
    for stream in range(streams):
        history = np.zeros(6, dtype=np.uint8)
        for symbol, bits in enumerate(decoded):
            if histories is not None:
                history = histories[symbol][stream]
            x, y, history = fec.encode(bits[stream], history)
            coded = fec.puncture(x, y, rate)
            record = records[symbol][stream]
            words = dvbt.symbol_interleave(dvbt.bit_interleave(coded, bits_per_cell), record["symbol"])
            counts[symbol, stream] = np.count_nonzero(np.any(words != record["words"], axis=1))
    return counts


def _decode_even_only(soft_x, soft_y, depth, block):
    """Decoder fed with even symbols only, its path metrics running on from
    the symbol two periods earlier."""
    decoder = fec.Viterbi(soft_x[0].shape[0], depth, block)
    decoded = []
    histories = []
    for index in range(0, len(soft_x), 2):
        decoded.append(decoder.decode(soft_x[index], soft_y[index]))
        histories.append(decoder.entry_history())
    return decoded, histories


def _bit_errors(decoded, records):
    return np.array([[bits[stream] != records[symbol][stream]["bits"]
                      for stream in range(bits.shape[0])] for symbol, bits in enumerate(decoded)])


def traceback_depth(snr_db=19.0, streams=24, symbols=5, seed=11):
    print(f"Traceback depth, 64-QAM rate 7/8 at {snr_db:.0f} dB, {streams * (symbols - 1)} symbols\n")
    soft_x, soft_y, records = _coded_streams("64qam", "7/8", snr_db, streams, symbols, seed)
    steps = soft_x[0].shape[1]
    reference = _bit_errors(_decode(soft_x, soft_y, 480, 16, False), records)[1:]
    rows = []
    for depth, block in ((64, 224), (96, 192), (96, 208), (128, 192), (160, 176)):
        errors = _bit_errors(_decode(soft_x, soft_y, depth, block, False), records)[1:]
        middle = slice(0, steps - 512)
        reads = fec.Viterbi(1, depth, block).traceback_reads(steps)
        cycles = int(np.ceil((steps + reads) / 2))
        rows.append((depth, block, errors[..., middle].mean(), reference[..., middle].mean(), cycles))
    table(["Depth", "Block", "Bit error rate", "Depth 480", "Decision-memory bound, cycles"], rows,
          [text, text, number(6), number(6), text])
    return rows


def label_errors_by_position(snr_db=19.0, streams=24, symbols=10, depth=fec.DEPTH, seed=12,
                             constellation="64qam", rate="7/8"):
    block = (512 - depth) // 2
    print(f"Errors against position, {constellation} rate {rate} at {snr_db:.0f} dB, "
          f"depth {depth}, block {block}, {streams * (symbols - 2)} symbols\n")
    soft_x, soft_y, records = _coded_streams(constellation, rate, snr_db, streams, symbols, seed)
    steps = soft_x[0].shape[1]
    truncated = _decode(soft_x, soft_y, depth, block, True)
    continuous = _decode(soft_x, soft_y, depth, block, False)
    errors_truncated = _bit_errors(truncated, records)[1:-1]
    errors_continuous = _bit_errors(continuous, records)[1:-1]
    even_decoded, even_histories = _decode_even_only(soft_x, soft_y, depth, block)
    even_records = records[0::2]
    errors_even = _bit_errors(even_decoded, even_records)[1:]
    edges = [0, 32, 64, 128, 256, steps // 4, steps // 2, 3 * steps // 4, steps - 512,
             steps - 256, steps - 128, steps - 64, steps - 32, steps]
    rows = []
    for first, last in zip(edges[:-1], edges[1:]):
        rows.append((f"{first} to {last - 1}", errors_truncated[..., first:last].mean(),
                     errors_continuous[..., first:last].mean(), errors_even[..., first:last].mean()))
    print("Decoded bit error rate. Truncated: every symbol decoded, traceback cut at its end.")
    print("Continuous: traceback runs on into the next symbol. Even only: the decoder sees")
    print("every second symbol, its path metrics left from two periods earlier.")
    table(["Trellis steps", "Truncated", "Continuous", "Even only"], rows,
          [text, number(5), number(5), number(5)])
    labels = {
        "truncated": _label_errors(truncated, records, constellation, rate)[1:-1],
        "continuous": _label_errors(continuous, records, constellation, rate)[1:-1],
        "even only": _label_errors(even_decoded, even_records, constellation, rate, even_histories)[1:],
    }
    rates = {name: counts.mean() / dvbt.DATA_CARRIERS for name, counts in labels.items()}
    table(["Decoding", "Label error rate per data carrier"],
          list(rates.items()), [text, number(5)])
    return rows, rates


# ------------------------------------------------------------------------------
# Busiest-symbol schedule
# ------------------------------------------------------------------------------

TRANSFORM_DRAIN    = 21
RESIDUAL_PIPELINE  = 52
PILOT_PIPELINE     = 21
LABEL_PIPELINE     = 20
LAG_STEP_CYCLES    = 100


def transform_cycles():
    return transform.STAGES * (transform.SIZE // 2 + TRANSFORM_DRAIN)


def data_pass_cycles(constellation, rate, depth=fec.DEPTH, block=fec.BLOCK):
    """Demapper at one coded bit per cycle, against the two decision macros,
    which take one access each per cycle for writes and traceback reads."""
    coded = dvbt.DATA_CARRIERS * dvbt.BITS_PER_CELL[constellation]
    steps = fec.steps_for_bits(coded, rate)
    decoder = fec.Viterbi(1, depth, block)
    reads = decoder.traceback_reads(steps)
    span = depth + block
    regular = max(0, (steps - span) // block + 1)
    final = steps - regular * block
    memory_bound = int(np.ceil((steps + reads - final) / 2)) + final
    return max(coded, memory_bound), final, steps


def schedule(constellation, rate, guard, depth=fec.DEPTH, block=fec.BLOCK):
    """Start and end cycles of each step of an adapting DVB-T symbol."""
    standard = dvbt_standard(guard)
    forward = transform_cycles()
    pilots = len(np.union1d(dvbt.scattered_pilots(0), dvbt.CONTINUAL_PILOTS))
    pilot_end = forward + pilots + PILOT_PIPELINE
    data_cycles, final, steps = data_pass_cycles(constellation, rate, depth, block)
    data_end = pilot_end + data_cycles
    numerator, denominator = fec.rate_fraction(rate)
    label_end = data_end + int(np.ceil(final * denominator / numerator)) + LABEL_PIPELINE
    inverse_end = forward + transform_cycles()
    lag_end = inverse_end + LAG_STEP_CYCLES
    steps_table = [("Forward transform", 0, forward),
                   ("Residual pass", 0, transform.SIZE + RESIDUAL_PIPELINE),
                   ("Pilot pass", forward, pilot_end),
                   ("Data pass", pilot_end, data_end),
                   ("Label writes, last block", data_end, label_end),
                   ("Inverse transform", forward, inverse_end),
                   ("Lag reads and tap update", inverse_end, lag_end)]
    busiest = max(end for _, _, end in steps_table)
    return steps_table, busiest, standard.symbol_cycles


DAB_RESIDUAL_CYCLES = 256 + 3 * 1536 + RESIDUAL_PIPELINE     # warm-up, three operations a carrier
DAB_CARRIER_CYCLES  = 3083


def dab_schedule():
    """DAB has no decoder: the residual pass smooths the channel memory
    while the forward transform runs, then the carrier pass and the
    inverse transform."""
    forward = transform_cycles()
    residual_end = DAB_RESIDUAL_CYCLES
    carrier_end = max(forward, residual_end) + DAB_CARRIER_CYCLES
    inverse_end = max(forward, residual_end) + transform_cycles()
    lag_end = inverse_end + LAG_STEP_CYCLES
    steps_table = [("Forward transform", 0, forward),
                   ("Residual pass", 0, residual_end),
                   ("Carrier pass (quarter turns, channel)", forward, carrier_end),
                   ("Inverse transform", forward, inverse_end),
                   ("Lag reads and tap update", inverse_end, lag_end)]
    return steps_table, lag_end, dab().symbol_cycles


def cycle_budget():
    results = {}
    for guard in ("1/8", "1/32"):
        steps_table, busiest, period = schedule("64qam", "7/8", guard)
        print(f"Busiest DVB-T symbol, 64-QAM rate 7/8, guard {guard}: {period:.0f} cycles")
        table(["Step", "Start", "End"], steps_table, [text, text, text])
        print(f"  last step ends at {busiest}, margin {period - busiest:.0f} cycles\n")
        results[guard] = (busiest, period)
    return results


# ------------------------------------------------------------------------------
# Canceller convergence
# ------------------------------------------------------------------------------

# Every DAB tap lag must lie beyond the delays that the smoothing passes, or
# the residual cannot see that tap and it drifts: lags from 2.9 us, where the
# 256-carrier boxcar keeps 70% of an echo.
DAB_BULK = 5


def convergence(symbols=160, step_code=1):
    print("Canceller convergence: feedback gain 0.3, 2.24 us from DAC pins to ADC pins,")
    print(f"transmit gain muted for 4 symbols then raised by 16/256 a symbol, MU {step_code}\n")
    runs = [("dvbt", None, "linear interpolation"),
            ("dvbt", ("boxcar", 17), "17-point boxcar"),
            ("dab", None, "previous symbol"),
            ("dab", True, "rebuilt phase")]
    records = {}
    for standard, smoothing, name in runs:
        start = time.time()
        if standard == "dvbt":
            setup = closed_loop.Setup(symbols=symbols, smoothing=smoothing, step_code=step_code)
        else:
            setup = closed_loop.Setup(standard="dab", symbols=symbols, frames=3, bulk_delay=DAB_BULK,
                                      smoothing=smoothing, step_code=step_code)
        records[(standard, name)] = closed_loop.run(setup)
        print(f"  {standard} {name}: {time.time() - start:.0f} s")
    print()
    for standard in ("dvbt", "dab"):
        names = [name for key, name in records if key == standard]
        rows = []
        for index in range(0, symbols, 10):
            row = [index, records[(standard, names[0])][index]["gain"]]
            for name in names:
                near = records[(standard, name)][index:index + 10]
                echo = [record["echo_db"] for record in near if record.get("echo_db") is not None]
                residual = [record["residual_db"] for record in near if "residual_db" in record]
                row += [mean_db(echo), mean_db(residual)]
            rows.append(tuple(row))
        header = ["Symbol", "TX_GAIN"]
        for name in names:
            header += [f"Echo dB, {name}", "Residual dB"]
        print(f"{standard}: echo is the uncancelled feedback against the signal, residual is")
        print("the mean residual power against the carrier power, both as power means over ten symbols")
        table(header, rows, [text, text] + [number(1)] * (2 * len(names)))
    return records


# ------------------------------------------------------------------------------
# Step size against the residual floor
# ------------------------------------------------------------------------------

# The testbench's feedback case: eight taps on lags 33 to 40 and the loop delay
# at 37.2 samples, on tap 4.
STEP_LOOP_DELAY = 37.2
STEP_FIRST_LAG  = 33

# The same case at the largest DVB-T path gain, with the loop delay half a tap
# past tap 6, where the loop gain outside the band is worst.
LARGEST_LOOP_DELAY = 39.5


def step_size(symbols=120, settled=70):
    standard = dvbt_standard("1/8")
    feedback_delay = STEP_LOOP_DELAY / standard.canceller_rate - repeat_path.repeat_latency(standard)
    runs = [(30.0, 0), (45.0, 0), (45.0, 1)]
    print("Step size: feedback gain 0.3, loop delay 37.2 samples on tap 4 of 8, 17-point boxcar,")
    print("transmit gain raised by 128/256 a symbol, adaptation from symbol 8\n")
    records = {}
    for snr_db, step_code in runs:
        setup = closed_loop.Setup(symbols=symbols, taps=8, bulk_delay=STEP_FIRST_LAG - 1,
                                  feedback_delay=feedback_delay, smoothing=("boxcar", 17),
                                  gain_step=128, adapt_from=8, snr_db=snr_db, step_code=step_code)
        records[(snr_db, step_code)] = closed_loop.run(setup)
    rows = []
    for first in range(10, symbols, 10):
        row = [first]
        for key in runs:
            near = records[key][first:first + 10]
            row.append(mean_db([record["echo_db"] for record in near]))
        rows.append(tuple(row))
    header = ["Symbol"] + [f"Echo dB, {snr:.0f} dB SNR, MU {code}" for snr, code in runs]
    print("Echo as a power mean over ten symbols")
    table(header, rows, [text] + [number(1)] * len(runs))
    rows = []
    for key in runs:
        late = [record for record in records[key][settled:] if "correlation" in record]
        peak = [record["correlation"][int(STEP_LOOP_DELAY)].real for record in late]
        floor = mean_db([record["residual_db"] for record in late])
        rows.append((f"{key[0]:.0f} dB SNR, MU {key[1]}", floor, float(np.sqrt(np.mean(np.square(peak))))))
    print(f"From symbol {settled} on")
    table(["Run", "Residual dB", "RMS correlation at the loop delay (LSB)"], rows,
          [text, number(1), number(0)])
    return records


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

FIGURES = {
    "latency":   latency,
    "transform": transform_sqnr,
    "depth":     traceback_depth,
    "position":  label_errors_by_position,
    "cycles":    cycle_budget,
    "convergence": convergence,
    "step":        step_size,
}


def main():
    parser = argparse.ArgumentParser(description="Figures of the reference model")
    parser.add_argument("figures", nargs="*", help=", ".join(FIGURES))
    arguments = parser.parse_args()
    unknown = set(arguments.figures) - set(FIGURES)
    if unknown:
        parser.error("unknown figure " + ", ".join(sorted(unknown)))
    for name in arguments.figures or FIGURES:
        start = time.time()
        FIGURES[name]()
        print(f"[{name}: {time.time() - start:.1f} s]\n")


if __name__ == "__main__":
    main()
