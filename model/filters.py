# Filter tables and start values

from fractions import Fraction

import numpy as np

TAPS = 256
SLICES = 32
TABLES = 16
PHASES = 64
PHASE_TAPS = 32
PROTOTYPE_TAPS = PHASES * PHASE_TAPS

DECIMATION = {0: 4, 1: 8, 2: 16}
RATIOS = [(147, 160), (160, 147), (160, 160)]
PHASE_STEP = {147: 28533, 160: 26214}

# FIR cutoff as a fraction of the 16 fs output rate, and tap sum
FIR_CUTOFF = {0: 0.125, 1: 0.125, 2: 0.25}
FIR_GAIN_BITS = {0: 16, 1: 17, 2: 17}
FIR_BETA = 10.0

# Resampler cutoff as a fraction of the input 16 fs rate (0.45 of the lower family's rate)
PROTOTYPE_CUTOFF = 0.45 * 147 / 160
PROTOTYPE_BETA = 8.0
PROTOTYPE_GAIN = 1 << 15


def kaiser(length, beta):
    k = np.arange(length)
    return np.i0(beta * np.sqrt(1 - (2 * k / (length - 1) - 1) ** 2)) / np.i0(beta)


def fir_gain(mode):
    return 1 << FIR_GAIN_BITS[mode]


def resampler_shift(mode):
    return FIR_GAIN_BITS[mode] - 8


def fir_taps(mode):
    """Integer 256-tap prototype, symmetric, summing exactly to fir_gain(mode)."""
    rate = DECIMATION[mode]
    n = np.arange(TAPS) - (TAPS - 1) / 2
    cutoff = FIR_CUTOFF[mode] / rate
    ideal = 2 * cutoff * np.sinc(2 * cutoff * n) * kaiser(TAPS, FIR_BETA)
    ideal *= fir_gain(mode) / ideal.sum()

    # Round the first half and mirror it
    half = np.rint(ideal[:TAPS // 2]).astype(np.int64)

    # Put the rounding residue on the centre pair to keep the gain exact
    residue = fir_gain(mode) - 2 * int(half.sum())
    assert residue % 2 == 0
    half[-1] += residue // 2
    taps = np.concatenate([half, half[::-1]])
    assert int(taps.sum()) == fir_gain(mode)
    return taps


def fir_tables(taps):
    """M_t[idx] for t = 0..15, idx = 0..127."""
    tables = np.zeros((TABLES, 128), np.int64)
    for t in range(TABLES):
        for idx in range(128):
            total = 0
            for i in range(8):
                bit = (idx >> (7 - i)) & 1
                total += int(taps[8 * t + i]) if bit else -int(taps[8 * t + i])
            tables[t, idx] = total
    assert np.abs(tables).max() <= 32767
    return tables


def prototype():
    """Resampler prototype G[0..2047], each phase summing to exactly 2**15."""
    n = np.arange(PROTOTYPE_TAPS) - (PROTOTYPE_TAPS - 1) / 2
    cutoff = PROTOTYPE_CUTOFF / PHASES
    ideal = 2 * cutoff * np.sinc(2 * cutoff * n) * kaiser(PROTOTYPE_TAPS, PROTOTYPE_BETA)
    ideal *= PHASES * PROTOTYPE_GAIN / ideal.sum()
    taps = np.rint(ideal).astype(np.int64)

    # Correct every phase sum on its largest tap, and the mirror tap with it
    for phase in range(PHASES // 2):
        error = PROTOTYPE_GAIN - int(taps[phase::PHASES].sum())
        q = int(np.argmax(taps[phase::PHASES]))
        taps[PHASES * q + phase] += error
        taps[PROTOTYPE_TAPS - 1 - (PHASES * q + phase)] += error
    for phase in range(PHASES):
        assert int(taps[phase::PHASES].sum()) == PROTOTYPE_GAIN
    assert np.array_equal(taps, taps[::-1])
    assert np.abs(taps).max() <= 32767
    return taps


def centre_delay(mode, ratio):
    """Delay in output bits of the filter centres for start values (0, 0)."""
    n, d = ratio
    fir_centre = Fraction(TAPS - 1, 2) + 1
    resampler_centre = Fraction(PROTOTYPE_TAPS - 1, 2 * PHASES) - 1
    cic_centre = Fraction(49, 2)
    return cic_centre + 16 * Fraction(d, n) * (resampler_centre + fir_centre / DECIMATION[mode])


def start_values(mode, ratio):
    """Start position (I0, R0) that gives every ratio the delay of 147/160."""
    n, d = ratio
    longest = centre_delay(mode, (147, 160))
    position = (centre_delay(mode, ratio) - longest) * Fraction(n, d) / 16
    steps = round(position * d)
    return steps // d, steps % d


def table_image(mode):
    """2048 FIR table words, line = macro * 256 + address."""
    tables = fir_tables(fir_taps(mode))
    image = [0] * 2048
    for t in range(TABLES):
        for idx in range(128):
            image[(t % 8) * 256 + (t // 8) * 128 + idx] = int(tables[t, idx]) & 0xFFFF
    return image


def coefficient_image():
    """512 resampler words, line = memory * 256 + address (0 coef_even, 1 coef_odd)."""
    taps = prototype()
    image = [0] * 512
    for phase in range(PHASES):
        memory = phase & 1
        for q in range(PHASE_TAPS):
            address = (phase >> 1) * 8 + q // 4
            lane = q % 4
            image[memory * 256 + address] |= (int(taps[PHASES * q + phase]) & 0xFFFF) << (16 * lane)
    return image
