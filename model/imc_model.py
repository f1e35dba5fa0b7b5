# ============================================================================
# imc_model.py : bit-exact arithmetic of the corrector
# ============================================================================

import re
from dataclasses import dataclass, field, replace
from pathlib import Path
from typing import Optional

import numpy as np

# ----------------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------------

PHASES         = 4
ADC_W          = 12
WIN_W          = 13
OUT_W          = 14
REF_W          = 18
COEF_W         = 18
PAIR_SAMPLE_W  = 16
POINT_W        = 7
WORD_W         = 128
BLOCK_PAIRS    = 256
UNITY_TAP      = 65536
FRACTION       = 24
ACC_W          = 48

# Row p, m = -8 .. 7, Q2.16
INTERP_WEIGHTS = (
    (0,   0,   0,    0,    0,     0,    0,      0,     65536, 0,      0,    0,     0,    0,    0,   0),
    (-28, 130, -391, 937,  -1957, 3796, -7477,  19477, 58391, -10443, 4621, -2245, 1040, -424, 138, -29),
    (-40, 189, -573, 1389, -2946, 5872, -12277, 41154, 41154, -12277, 5872, -2946, 1389, -573, 189, -40),
    (-29, 138, -424, 1040, -2245, 4621, -10443, 58391, 19477, -7477,  3796, -1957, 937,  -391, 130, -28),
)
INTERP_FIRST   = -8
INTERP_POINTS  = 16
INTERP_SHIFT   = 13

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "imc_pkg.sv"


def package_taps(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"parameter\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no TAPS parameter in {path}")
    return int(match.group(1))


def center(taps):
    return (taps - 1) // 2


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap64(value):
    return wrap(value, 64)


def divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return wrap64(quotient)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Settings:
    collect_enable: int = 1
    write_enable:   int = 1
    point:          int = 0
    ref_period:     int = 100
    ref_latency:    int = 0
    input_offset:   tuple = (0, 0, 0, 0)
    hf_limit:       int = 24
    count_floor:    int = 192
    var_floor:      int = 256
    pivot_shift:    int = 6
    ridge_shift:    int = 8

    def with_changes(self, **changes):
        return replace(self, **changes)


REGISTER = {
    "ID":           0x0000,
    "CONTROL":      0x0001,
    "POINT":        0x0002,
    "REF_PERIOD":   0x0003,
    "REF_LATENCY":  0x0004,
    "INPUT_OFFSET": 0x0005,
    "HF_LIMIT":     0x0009,
    "COUNT_FLOOR":  0x000A,
    "VAR_FLOOR":    0x000B,
    "PIVOT_SHIFT":  0x000C,
    "RIDGE_SHIFT":  0x000D,
    "COMMIT":       0x0010,
    "TAP_STORE":    0x8000,
}


def settings_writes(settings):
    writes = [
        (REGISTER["CONTROL"],     settings.collect_enable | (settings.write_enable << 1)),
        (REGISTER["POINT"],       settings.point),
        (REGISTER["REF_PERIOD"],  settings.ref_period),
        (REGISTER["REF_LATENCY"], settings.ref_latency),
    ]
    for phase in range(PHASES):
        writes.append((REGISTER["INPUT_OFFSET"] + phase, to_unsigned(settings.input_offset[phase], ADC_W)))
    writes += [
        (REGISTER["HF_LIMIT"],    settings.hf_limit),
        (REGISTER["COUNT_FLOOR"], settings.count_floor),
        (REGISTER["VAR_FLOOR"],   settings.var_floor),
        (REGISTER["PIVOT_SHIFT"], settings.pivot_shift),
        (REGISTER["RIDGE_SHIFT"], settings.ridge_shift),
    ]
    return writes


def tap_store_writes(point, phase, word):
    base = REGISTER["TAP_STORE"] + (phase << 9) + (point << 2)
    return [(base + index, (word >> (32 * index)) & 0xFFFFFFFF) for index in range(4)]


# ----------------------------------------------------------------------------
# Tap sets
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class TapSet:
    taps:   tuple
    offset: int = 0


def identity_set(taps):
    row = [0] * taps
    row[center(taps)] = UNITY_TAP
    return TapSet(tuple(row), 0)


def pack_set(tap_set):
    word = 0
    for index, tap in enumerate(tap_set.taps):
        word |= to_unsigned(tap, COEF_W) << (COEF_W * index)
    word |= to_unsigned(tap_set.offset, COEF_W) << (COEF_W * len(tap_set.taps))
    return word


def unpack_set(word, taps):
    row = tuple(wrap(word >> (COEF_W * index), COEF_W) for index in range(taps))
    return TapSet(row, wrap(word >> (COEF_W * taps), COEF_W))


# ----------------------------------------------------------------------------
# Pairs
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Pair:
    samples:    tuple
    reference:  int
    point:      int = 0
    over_range: int = 0
    first:      int = 0
    last:       int = 0
    reject:     int = 0


def pair_fields(taps):
    reference = PAIR_SAMPLE_W * taps
    point = reference + REF_W
    over_range = point + POINT_W
    return {
        "reference":  reference,
        "point":      point,
        "over_range": over_range,
        "first":      over_range + 1,
        "last":       over_range + 2,
        "reject":     over_range + 3,
        "width":      over_range + 4,
    }


def pack_pair(pair):
    taps = len(pair.samples)
    fields = pair_fields(taps)
    if fields["width"] > WORD_W:
        raise ValueError(f"pair of {fields['width']} bits at TAPS {taps}")
    word = 0
    for index, sample in enumerate(pair.samples):
        if not fits(sample, PAIR_SAMPLE_W):
            raise ValueError(f"pair sample {sample} outside 16 bits")
        word |= to_unsigned(sample, PAIR_SAMPLE_W) << (PAIR_SAMPLE_W * index)
    word |= to_unsigned(pair.reference, REF_W) << fields["reference"]
    word |= (pair.point & 0x7F) << fields["point"]
    word |= (pair.over_range & 1) << fields["over_range"]
    word |= (pair.first & 1) << fields["first"]
    word |= (pair.last & 1) << fields["last"]
    word |= (pair.reject & 1) << fields["reject"]
    return word


def unpack_pair(word, taps):
    fields = pair_fields(taps)
    if word >> fields["width"]:
        raise ValueError("pair word has bits above the pair")
    samples = tuple(wrap(word >> (PAIR_SAMPLE_W * index), PAIR_SAMPLE_W) for index in range(taps))
    return Pair(
        samples=samples,
        reference=wrap(word >> fields["reference"], REF_W),
        point=(word >> fields["point"]) & 0x7F,
        over_range=(word >> fields["over_range"]) & 1,
        first=(word >> fields["first"]) & 1,
        last=(word >> fields["last"]) & 1,
        reject=(word >> fields["reject"]) & 1,
    )


# ----------------------------------------------------------------------------
# Sample path
# ----------------------------------------------------------------------------

# Rows outside the stimulus are zero inputs, so x = -input_offset there.
MARGIN = 16


def full_rate_stream(adc, input_offset):
    """adc is (rows, 4); returns x with MARGIN cycles of zero input each side."""
    rows = adc.shape[0]
    padded = np.zeros((rows + 2 * MARGIN, PHASES), dtype=np.int64)
    padded[MARGIN:MARGIN + rows] = adc
    padded -= np.asarray(input_offset, dtype=np.int64)
    return padded.reshape(-1)


def equalize(x, rows, tap_sets):
    """Outputs (rows, 4) of the equalizer for one generation of four sets."""
    taps = len(tap_sets[0].taps)
    shift = center(taps)
    base = 4 * (MARGIN + np.arange(rows, dtype=np.int64))
    out = np.zeros((rows, PHASES), dtype=np.int64)
    for phase in range(PHASES):
        tap_set = tap_sets[phase]
        total = np.full(rows, tap_set.offset * 1024, dtype=np.int64)
        for index in range(taps):
            total += tap_set.taps[index] * x[base + phase + index - shift]
        value = (total + 16384) >> 15
        out[:, phase] = np.clip(value, -8192, 8191)
    return out


def pack_output(out, ovr):
    """{out_ovr, out_data} per row as Python ints (60 bits)."""
    words = []
    for row in range(out.shape[0]):
        word = 0
        for phase in range(PHASES):
            word |= to_unsigned(int(out[row, phase]), OUT_W) << (OUT_W * phase)
            word |= int(ovr[row, phase]) << (56 + phase)
        words.append(word)
    return words


# ----------------------------------------------------------------------------
# Pair capture
# ----------------------------------------------------------------------------

def interpolate(x, cycle, taps):
    """Pair samples of the four output phases for the instant of a cycle."""
    shift = center(taps)
    instant = 4 * (MARGIN + cycle)
    samples = []
    for phase in range(PHASES):
        weights = INTERP_WEIGHTS[phase]
        row = []
        for index in range(taps):
            channel = (phase + index - shift) % 4
            k0 = (instant + index - shift - channel + phase) // 4
            value = 0
            for point in range(INTERP_POINTS):
                value += weights[point] * int(x[4 * (k0 + INTERP_FIRST + point) + channel])
            row.append(saturate((value + (1 << (INTERP_SHIFT - 1))) >> INTERP_SHIFT, PAIR_SAMPLE_W))
        samples.append(tuple(row))
    return samples


def interpolation_span(taps):
    """First and last cycle, relative to the instant's cycle, that a group reads."""
    shift = center(taps)
    cycles = []
    for phase in range(PHASES):
        for index in range(taps):
            channel = (phase + index - shift) % 4
            k0 = (index - shift - channel + phase) // 4
            cycles += [k0 + INTERP_FIRST, k0 + INTERP_FIRST + INTERP_POINTS - 1]
    return min(cycles), max(cycles)


def over_range_span(taps):
    """First and last cycle, relative to the instant's cycle, whose adc_ovr
    sets over_range."""
    # At TAPS = 4 channel 3 still reads cycle -9, but the specification
    # starts the span at -8 there, so its flag is not counted.
    first, last = interpolation_span(taps)
    if taps == 4:
        first = -8
    return first, last


def band_sums(x, cycle):
    instant = 4 * (MARGIN + cycle)
    centre = int(x[instant])
    second = int(x[instant - 1]) - 2 * centre + int(x[instant + 1])
    return second * second, centre * centre


# ----------------------------------------------------------------------------
# Accumulation
# ----------------------------------------------------------------------------

@dataclass
class NormalEquations:
    taps: int
    S:    list = field(default_factory=list)
    B:    list = field(default_factory=list)

    def __post_init__(self):
        size = self.taps + 1
        if not self.S:
            self.S = [[0] * size for _ in range(size)]
            self.B = [0] * size

    @property
    def used(self):
        return self.S[self.taps][self.taps]


def accumulate(pairs, taps):
    equations = NormalEquations(taps)
    size = taps + 1
    for pair in pairs:
        if pair.over_range:
            continue
        column = list(pair.samples) + [1]
        for i in range(size):
            for j in range(i, size):
                equations.S[i][j] = wrap(equations.S[i][j] + column[i] * column[j], ACC_W)
            equations.B[i] = wrap(equations.B[i] + column[i] * pair.reference, ACC_W)
    return equations


# ----------------------------------------------------------------------------
# Floors and solver
# ----------------------------------------------------------------------------

@dataclass
class Solution:
    tap_set:  TapSet
    computed: Optional[TapSet]
    floors:   tuple
    pivots:   tuple
    exponent: tuple

    @property
    def written(self):
        return not self.floors


def solve(equations, current, settings, reject=0):
    taps = equations.taps
    size = taps + 1
    shift = center(taps)
    S = equations.S
    count = S[taps][taps]
    floors = []

    # Count, variance and band floors
    if count < settings.count_floor:
        floors.append("count")
    spread = wrap64(wrap64(count * S[shift][shift]) - wrap64(S[shift][taps] * S[shift][taps]))
    if spread < wrap64(settings.var_floor * count * count):
        floors.append("variance")
    if reject:
        floors.append("band")

    # Equilibrate
    exponent = []
    for i in range(size):
        length = S[i][i].bit_length() if S[i][i] > 0 else 0
        exponent.append(max(0, (length - 29) // 2))
    A = [[0] * size for _ in range(size)]
    for i in range(size):
        for j in range(i, size):
            A[i][j] = wrap64(S[i][j] >> (exponent[i] + exponent[j]))
            A[j][i] = A[i][j]
    target = list(current.taps) + [current.offset]

    # Ridge toward the current set
    b = []
    diagonal = []
    for i in range(size):
        ridge = A[i][i] >> settings.ridge_shift
        scale = (13 - exponent[i]) if i < taps else 0
        b.append(wrap64((equations.B[i] >> exponent[i]) + (wrap64(ridge * target[i]) >> scale)))
        diagonal.append(wrap64(A[i][i] + ridge))

    # LDL-transpose
    D = []
    L = [[0] * size for _ in range(size)]
    G = [[0] * size for _ in range(size)]
    stopped = False
    for j in range(size):
        value = diagonal[j]
        for k in range(j):
            value = wrap64(value - (wrap64(L[j][k] * G[j][k]) >> FRACTION))
        D.append(value)
        if value <= 0 or value < (A[j][j] >> settings.pivot_shift):
            stopped = True
            break
        for i in range(j + 1, size):
            value = A[i][j]
            for k in range(j):
                value = wrap64(value - (wrap64(L[j][k] * G[i][k]) >> FRACTION))
            G[i][j] = value
            L[i][j] = divide(wrap64(value << FRACTION), D[j])

    # Pivot floor, no set formed
    if stopped:
        floors.append("pivot")
        return Solution(current, None, tuple(floors), tuple(D), tuple(exponent))

    # Substitution
    z = [0] * size
    for i in range(size):
        value = b[i]
        for k in range(i):
            value = wrap64(value - (wrap64(L[i][k] * z[k]) >> FRACTION))
        z[i] = value
    y = [divide(wrap64(z[i] << FRACTION), D[i]) for i in range(size)]
    w = [0] * size
    for i in reversed(range(size)):
        value = y[i]
        for k in range(i + 1, size):
            value = wrap64(value - (wrap64(L[k][i] * w[k]) >> FRACTION))
        w[i] = value

    # Tap units
    row = []
    for i in range(taps):
        rounding = 1 << (FRACTION - 14 + exponent[i])
        row.append(wrap64(w[i] + rounding) >> (FRACTION - 13 + exponent[i]))
    offset = wrap64(w[taps] + (1 << (FRACTION - 1))) >> FRACTION
    if not all(fits(value, COEF_W) for value in row + [offset]):
        floors.append("saturation")

    computed = TapSet(tuple(row), offset)
    tap_set = current if floors else computed
    return Solution(tap_set, computed, tuple(floors), tuple(D), tuple(exponent))
