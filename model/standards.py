# ==============================================================================
# standards.py    Rates and frame sizes of DVB-T 2k and DAB
# ==============================================================================

from dataclasses import dataclass

CORE_CLOCK_HZ = 106.4e6
FFT_SIZE      = 2048

DVBT_GUARDS = {"1/4": 512, "1/8": 256, "1/16": 128, "1/32": 64}

DAB_GUARD         = 504
DAB_NULL_SAMPLES  = 2656
DAB_FRAME_SYMBOLS = 76


@dataclass(frozen=True)
class Standard:
    name:      str
    ofdm_rate: float
    guard:     int

    @property
    def adc_rate(self):
        return 4 * self.ofdm_rate

    @property
    def conv_clock(self):
        return 8 * self.ofdm_rate

    @property
    def canceller_rate(self):
        return self.ofdm_rate if self.name == "dvbt" else 2 * self.ofdm_rate

    @property
    def symbol_samples(self):
        return FFT_SIZE + self.guard

    @property
    def symbol_seconds(self):
        return self.symbol_samples / self.ofdm_rate

    @property
    def symbol_cycles(self):
        return self.symbol_seconds * CORE_CLOCK_HZ

    @property
    def canceller_cycles(self):
        return CORE_CLOCK_HZ / self.canceller_rate

    @property
    def carrier_spacing(self):
        return self.ofdm_rate / FFT_SIZE


def dvbt(guard="1/8"):
    return Standard("dvbt", 64e6 / 7, DVBT_GUARDS[guard])


def dab():
    return Standard("dab", 2.048e6, DAB_GUARD)
