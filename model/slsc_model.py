"""Bit-exact reference model of the SLSC engine."""

from math import isqrt

CHANNELS = 32
LAGS = 6
K_LAG = [None] + [((1 << 21) // (32 - m) + 1) // 2 for m in range(1, LAGS + 1)]


def _mantissa_table():
    base = [0] * 129
    for k in range(32, 128):
        base[k] = min(65535, (isqrt((1 << 39) // k) + 1) // 2)
    base[128] = 32768
    slope = [0] * 128
    for k in range(32, 128):
        slope[k] = base[k] - base[k + 1]
    return base, slope


BASE, SLOPE = _mantissa_table()


def rsqrt(energy):
    """Mantissa and even-shift exponent of 1/sqrt(energy)."""
    if energy == 0:
        return 0, 0
    shift = 9
    while (energy << (2 * shift)) >= (1 << 20):
        shift -= 1
    normalized = energy << (2 * shift)
    index = normalized >> 13
    fraction = (normalized >> 4) & 0x1FF
    return BASE[index] - ((SLOPE[index] * fraction) >> 9), shift


def saturate(value, low, high):
    return min(max(value, low), high)


def align(pair, shift, rounding=False):
    """Pair sum shifted by p_i + p_j - 4, truncated or rounded to nearest."""
    if shift >= 0:
        return pair << shift
    if rounding:
        # ties round up, and the top value holds instead of wrapping
        return min((pair + (1 << (-shift - 1))) >> -shift, (1 << 16) - 1)
    return pair >> -shift


def accumulate(lag, pair_sums, recips, rounding=False):
    """Accumulated mean of one lag and the steps at which it clipped."""
    acc = 0
    clipped = []
    for step in range(lag, CHANNELS):
        mant_i, exp_i = recips[step - lag]
        mant_j, exp_j = recips[step]
        pair = pair_sums[(step - lag, step)]
        aligned = align(pair, exp_i + exp_j - 4, rounding)
        weight = (mant_i * mant_j + (1 << 15)) >> 16
        weight = (weight * K_LAG[lag] + (1 << 15)) >> 16
        term = (aligned * weight + (1 << 13)) >> 14
        total = term if step == lag else acc + term
        acc = saturate(total, -(1 << 20), (1 << 20) - 1)
        if acc != total:
            clipped.append(step)
    return acc, clipped


def lag_mean(lag, pair_sums, recips, rounding=False):
    """Accumulated mean of one lag; returns (mean, number of clips)."""
    mean, clipped = accumulate(lag, pair_sums, recips, rounding)
    return mean, len(clipped)


def clip_steps(energies, pair_sums, rounding=False):
    """Steps at which any of the six accumulators clipped."""
    recips = [rsqrt(e) for e in energies]
    steps = set()
    for lag in range(1, LAGS + 1):
        steps.update(accumulate(lag, pair_sums, recips, rounding)[1])
    return sorted(steps)


def effective_max_lag(max_lag):
    return min(max(max_lag, 1), LAGS)


def pixel_of(energies, pair_sums, max_lag, rounding=False):
    recips = [rsqrt(e) for e in energies]
    means = [lag_mean(m, pair_sums, recips, rounding) for m in range(1, LAGS + 1)]
    total = sum(mean for mean, _ in means[:effective_max_lag(max_lag)])
    pixel = saturate(total >> 8, -32768, 32767)
    return pixel, means


class Line:
    def __init__(self):
        self.restart = True
        self.active = False
        self.window = 16
        self.rows = []


class Engine:
    """Row-level behaviour: lines, windows, activity and pixels."""

    def __init__(self, rounding=False):
        self.rounding = rounding
        self.max_lag = 6
        # the ECO C revision's CTRL bit 4, which turns rounding off
        self.truncate = 0
        # the ECO D revision's CTRL bit 5, which sends a negative pixel as 0
        self.clamp = 0
        self.window_16 = 1
        self.lines_active = 0xFF
        self.lines = [Line() for _ in range(8)]
        self.clips = []

    def core_reset(self):
        for line in self.lines:
            line.restart = True

    def restart_line(self, number):
        self.lines[number].restart = True

    def row(self, number, first, samples, max_lag=None, truncate=None, clamp=None):
        """One whole row; returns the pixel or None for an inactive line.
        The steps at which the row clipped an accumulator are left in clips.
        max_lag, truncate and clamp replace the register values for this row."""
        line = self.lines[number]
        self.clips = []
        if first or line.restart:
            line.restart = False
            line.active = bool((self.lines_active >> number) & 1)
            line.window = 16 if self.window_16 else 8
            line.rows = []
        if not line.active:
            return None
        line.rows.append(list(samples))
        line.rows = line.rows[-line.window:]
        energies = [sum(r[c] * r[c] for r in line.rows) for c in range(CHANNELS)]
        pair_sums = {}
        for lag in range(1, LAGS + 1):
            for i in range(CHANNELS - lag):
                pair_sums[(i, i + lag)] = sum(r[i] * r[i + lag] for r in line.rows)
        lag_setting = self.max_lag if max_lag is None else max_lag
        truncate_setting = self.truncate if truncate is None else truncate
        rounding = self.rounding and not truncate_setting
        clamp_setting = self.clamp if clamp is None else clamp
        pixel, _ = pixel_of(energies, pair_sums, lag_setting, rounding)
        self.clips = clip_steps(energies, pair_sums, rounding)
        if clamp_setting and pixel < 0:
            return 0
        return pixel
