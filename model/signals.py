# ==============================================================================
# signals.py    Donor signals at the ADC rate
# ==============================================================================

import numpy as np

from . import dab, dvbt, ofdm
from .standards import DAB_NULL_SAMPLES, FFT_SIZE

FULL_SCALE   = 2048
BACKOFF_DB   = 12.0
DONOR_LEVEL  = FULL_SCALE * 10 ** (-BACKOFF_DB / 20)    # complex RMS in ADC LSB


def _scale(samples, active):
    power = np.mean(np.abs(samples[active]) ** 2)
    return samples * DONOR_LEVEL / np.sqrt(power)


def dvbt_donor(standard, constellation, rate, symbols, rng, first_symbol=0):
    """DVB-T symbols at the ADC rate and the record of each symbol."""
    transmitter = dvbt.Transmitter(constellation, rate, _guard_name(standard.guard), rng, first_symbol)
    pieces = []
    records = []
    for _ in range(symbols):
        carriers, record = transmitter.next_symbol()
        bins = np.zeros(FFT_SIZE, dtype=complex)
        bins[dvbt.carrier_bin(np.arange(dvbt.CARRIERS))] = carriers
        pieces.append(ofdm.modulate(bins, standard.guard))
        records.append(record)
    samples = ofdm.transmit_filter(np.concatenate(pieces))
    return _scale(samples, slice(None)), records


def dab_donor(standard, data_symbols, rng, frames=1, lead_in=0):
    """Frames of a null symbol, the phase reference and data symbols, after
    lead_in data symbols that end the frame before."""
    transmitter = dab.Transmitter(rng)
    pieces = []
    records = []
    active = []
    position = 0
    if lead_in:
        transmitter.reference_symbol()
    for _ in range(lead_in):
        carriers, record = transmitter.data_symbol()
        record["kind"] = "lead"
        bins = np.zeros(FFT_SIZE, dtype=complex)
        bins[dab.BINS] = carriers
        piece = ofdm.modulate(bins, standard.guard)
        active.append(np.arange(position, position + len(piece)))
        record["start"] = position // ofdm.OVERSAMPLE
        pieces.append(piece)
        records.append(record)
        position += len(piece)
    for _ in range(frames):
        for index in range(data_symbols + 2):
            if index == 0:
                carriers, record = transmitter.null_symbol()
            elif index == 1:
                carriers, record = transmitter.reference_symbol()
            else:
                carriers, record = transmitter.data_symbol()
            bins = np.zeros(FFT_SIZE, dtype=complex)
            bins[dab.BINS] = carriers
            if index == 0:
                piece = np.zeros(DAB_NULL_SAMPLES * ofdm.OVERSAMPLE, dtype=complex)
            else:
                piece = ofdm.modulate(bins, standard.guard)
                active.append(np.arange(position, position + len(piece)))
            record["start"] = position // ofdm.OVERSAMPLE
            pieces.append(piece)
            records.append(record)
            position += len(piece)
    samples = ofdm.transmit_filter(np.concatenate(pieces))
    return _scale(samples, np.concatenate(active)), records


def occupied_fraction(standard):
    carriers = dvbt.CARRIERS if standard.name == "dvbt" else len(dab.CARRIERS)
    return carriers * standard.carrier_spacing / standard.adc_rate


def add_noise(samples, standard, snr_db, rng):
    return samples + ofdm.noise(len(samples), DONOR_LEVEL ** 2, snr_db,
                                occupied_fraction(standard), rng)


def _guard_name(guard):
    return {512: "1/4", 256: "1/8", 128: "1/16", 64: "1/32"}[guard]
