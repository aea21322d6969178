#!/usr/bin/env python3
# ==============================================================================
# halfband.py    Halfband filter design and coefficient package writer
# ==============================================================================

"""Design the 7-tap and 27-tap halfband filters of the repeat path.

Each filter is a minimax halfband fitted on its stopband by Lawson's
iteratively reweighted least squares, then rounded to integer coefficients.
Run as a script to print the responses and rewrite the SystemVerilog package.
"""

import argparse
import pathlib

import numpy as np

# ------------------------------------------------------------------------------
# Rates and band edges
# ------------------------------------------------------------------------------

OFDM_RATE_DVBT = 64e6 / 7          # 9.142857 MS/s
OCCUPIED_HALF_WIDTH = 3.805e6      # 1,705 carriers of 4.464 kHz, half width

SHORT_TAPS = 7                     # adc_port and dac_port, 36.571 MS/s side
LONG_TAPS = 27                     # core_clk stages, 18.286 MS/s side
SHORT_INPUT_RATE = 4 * OFDM_RATE_DVBT
LONG_INPUT_RATE = 2 * OFDM_RATE_DVBT

SHORT_SCALE_BITS = 9               # unity is 2**9
LONG_SCALE_BITS = 14               # unity is 2**14

GRID_POINTS = 4096
LAWSON_ITERATIONS = 400

PACKAGE_PATH = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "halfband_coefficients_pkg.sv"


# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

def design(taps, passband_edge):
    """Return the float impulse response of a minimax halfband filter.

    passband_edge is in cycles per input sample; the stopband starts at
    0.5 - passband_edge, as every halfband requires.
    """
    if (taps + 1) % 4 != 0:
        raise ValueError("a halfband length must be 4k - 1")
    count = (taps + 1) // 4
    odd = 2 * np.arange(1, count + 1) - 1
    stop = np.linspace(0.5 - passband_edge, 0.5, GRID_POINTS)
    basis = np.cos(2 * np.pi * np.outer(stop, odd))
    target = -0.5 * np.ones_like(stop)

    weights = np.ones_like(stop) / len(stop)
    for _ in range(LAWSON_ITERATIONS):
        root = np.sqrt(weights)
        amplitudes, *_ = np.linalg.lstsq(basis * root[:, None], target * root, rcond=None)
        error = np.abs(basis @ amplitudes - target)
        weights = weights * error
        weights = weights / weights.sum()

    response = np.zeros(taps)
    centre = taps // 2
    response[centre] = 0.5
    response[centre - odd] = amplitudes / 2
    response[centre + odd] = amplitudes / 2
    return response


def quantize(response, scale_bits):
    """Round to integers with unity at 2**scale_bits."""
    return np.round(response * 2 ** scale_bits).astype(int)


def distinct(integers):
    """Non-zero coefficients left of the centre, outermost first."""
    centre = len(integers) // 2
    return [int(value) for value in integers[0:centre:2]]


# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

def amplitude(response, frequencies):
    """Zero-phase amplitude of a symmetric response."""
    centre = len(response) // 2
    offsets = np.arange(len(response)) - centre
    return np.cos(2 * np.pi * np.outer(frequencies, offsets)) @ response


def band_figures(response, passband_edge):
    passband = np.linspace(0.0, passband_edge, 2048)
    stopband = np.linspace(0.5 - passband_edge, 0.5, 2048)
    ripple = np.max(np.abs(amplitude(response, passband) - 1.0))
    leakage = np.max(np.abs(amplitude(response, stopband)))
    return 20 * np.log10(1 + ripple) - 20 * np.log10(1 - ripple), 20 * np.log10(leakage)


def report(name, taps, input_rate, scale_bits):
    edge = OCCUPIED_HALF_WIDTH / input_rate
    response = design(taps, edge)
    integers = quantize(response, scale_bits)
    ripple, leakage = band_figures(response, edge)
    ripple_q, leakage_q = band_figures(integers / 2 ** scale_bits, edge)
    delay_ns = (taps // 2) / input_rate * 1e9
    print(f"{name}: {taps} taps, input {input_rate / 1e6:.6f} MS/s, passband edge {edge:.4f}")
    print(f"  float      ripple {ripple:.4f} dB  stopband {leakage:7.2f} dB")
    print(f"  quantized  ripple {ripple_q:.4f} dB  stopband {leakage_q:7.2f} dB  (unity 2^{scale_bits})")
    print(f"  group delay {taps // 2} input samples, {delay_ns:.1f} ns at DVB-T rates")
    print(f"  coefficients {distinct(integers)} and centre {2 ** (scale_bits - 1)}")
    return integers


# ------------------------------------------------------------------------------
# Package writer
# ------------------------------------------------------------------------------

def package_text(short, long):
    short_values = distinct(short)
    long_values = distinct(long)
    long_list = ",\n".join(f"    {value:6d}" for value in reversed(long_values))
    return f"""// =============================================================================
// halfband_coefficients_pkg.sv    Halfband coefficients, generated by model/halfband.py
// =============================================================================

package halfband_coefficients_pkg;

  // ---------------------------------------------------------------------------
  // 7-tap stages, unity at 2^{SHORT_SCALE_BITS}
  // ---------------------------------------------------------------------------
  localparam int SHORT_SCALE_BITS = {SHORT_SCALE_BITS};
  localparam int SHORT_OUTER      = {short_values[0]};
  localparam int SHORT_INNER      = {short_values[1]};

  // ---------------------------------------------------------------------------
  // 27-tap stages, unity at 2^{LONG_SCALE_BITS}, innermost pair first
  // ---------------------------------------------------------------------------
  localparam int LONG_SCALE_BITS = {LONG_SCALE_BITS};
  localparam int LONG_PAIRS      = {len(long_values)};

  localparam logic signed [13:0] LONG_COEFFICIENTS [LONG_PAIRS] = '{{
{long_list}
  }};

endpackage
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--no-write", action="store_true", help="print the responses only")
    arguments = parser.parse_args()

    short = report("short halfband", SHORT_TAPS, SHORT_INPUT_RATE, SHORT_SCALE_BITS)
    long = report("long halfband", LONG_TAPS, LONG_INPUT_RATE, LONG_SCALE_BITS)

    if not arguments.no_write:
        PACKAGE_PATH.write_text(package_text(short, long))
        print(f"wrote {PACKAGE_PATH}")


if __name__ == "__main__":
    main()
