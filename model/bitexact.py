# Bit-exact sample path: radio gain, DC removal, AGC arithmetic, half-band decimator, metrics, Barker gate
import math

import numpy as np

GAIN_UNITY = 64
ADC_MAX = 511
DEC_MAX = 2047


def saturate(value, limit):
    return max(-limit - 1, min(limit, value))


def round_away(value):
    # Ties go away from zero, as a SystemVerilog real-to-int cast does.
    return int(np.sign(value) * np.floor(abs(value) + 0.5))


def radio_code(antenna, gain):
    """ADC code of one antenna-level word at a given agc_gain (0.5 dB per code)."""
    scaled = antenna * 2.0 ** ((gain - GAIN_UNITY) / 12.0) / 16.0
    return saturate(round_away(scaled), ADC_MAX)


class DcRemover:
    """First-order DC removal of one rail, with an 18-bit Q10.8 accumulator."""

    def __init__(self):
        self.acc = 0

    def step(self, x):
        y = saturate(x - ((self.acc + 128) >> 8), ADC_MAX)
        self.acc += ((x << 8) - self.acc + 512) >> 10
        return y


def dc_remove(codes):
    remover = DcRemover()
    return [remover.step(int(x)) for x in codes]


# round(8 log2(1 + (m + 0.5) / 16)), with log2 1.25 added for a 32-sample window
LOG2_FRACTION = [round(8 * math.log2(1 + (m + 0.5) / 16)) for m in range(16)]
LOG2_FRACTION_SHORT = [round(8 * math.log2(1 + (m + 0.5) / 16) + 8 * math.log2(1.25)) for m in range(16)]


def window_log2(power, short=False):
    """Window power as log2 in Q5.3, normalised to 40 samples; a zero window reads 0."""
    if power <= 0:
        return 0
    leading = max(0, power.bit_length() - 1)
    mantissa = ((power << 4) >> leading) & 0xF
    table = LOG2_FRACTION_SHORT if short else LOG2_FRACTION
    return 8 * leading + table[mantissa]


def gain_update(gain, target, level, fine):
    """New gain word: old plus round(e * 193/256), or 193/512 in fine and tracking."""
    error = target - level
    if fine:
        step = (error * 193 + 256) >> 9
    else:
        step = (error * 193 + 128) >> 8
    return max(0, min(127, gain + step))


def decimate_at(history, n):
    """Half-band output for even history index n; indices below 0 read as 0."""
    def tap(k):
        return history[k] if k >= 0 else 0

    total = -tap(n - 6) + 9 * tap(n - 4) + 16 * tap(n - 3) + 9 * tap(n - 2) - tap(n)
    return saturate(total >> 3, DEC_MAX)


def magnitude(re, im):
    """max + min/2 estimate of |re + j im|, with the half rounded down."""
    big = max(abs(re), abs(im))
    small = min(abs(re), abs(im))
    return big + (small >> 1)


def ofdm_metric(corr_re, corr_im, power):
    if power == 0:
        return 0
    return min(0xFFFF, (256 * magnitude(corr_re, corr_im)) // power)


def dsss_metric(peak_sum, lag_total):
    if lag_total == 0:
        return 0
    return min(0xFFFF, (256 * 11 * peak_sum) // lag_total)


# Barker gate of the frozen timing loop. The level is the early plus late
# power at the peak lag, dropped by 7 bits to 24 bits. The reference follows
# the level of the tracked symbols with a gain of 1/16, starting from the
# first. A frozen symbol is tracked when its level and that of the symbol
# before it reach three quarters of the reference.
GATE_LEVEL_SHIFT = 7
GATE_AVERAGE_SHIFT = 4


def gate_level(late_power, early_power):
    return (late_power + early_power) >> GATE_LEVEL_SHIFT


def gate_reference(reference, level, first):
    if first:
        return level
    return reference + ((level - reference) >> GATE_AVERAGE_SHIFT)


def gate_pass(level, reference, drop=2):
    return level >= reference - (reference >> drop)
