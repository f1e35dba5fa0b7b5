# ============================================================================
# scenarios.py : analog inputs, converter mismatch and reference words
# ============================================================================

from dataclasses import dataclass

import numpy as np

from imc_model import ADC_W, PHASES, REF_W

CYCLE_NS       = 1.0
FULL_SCALE     = 2048.0
SINE_RMS_3DBFS = FULL_SCALE / np.sqrt(2.0) * 10 ** (-3.0 / 20.0)

# ----------------------------------------------------------------------------
# Converter
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Converter:
    gain:      tuple = (0.007, -0.005, 0.009, -0.008)
    offset:    tuple = (3.0, -2.0, 4.0, -1.5)
    skew_ps:   tuple = (2.0, -1.5, 3.0, -2.5)
    noise:     float = 0.5
    ref_noise: float = 1.0


WORKLOAD_CONVERTER = Converter()


# ----------------------------------------------------------------------------
# Analog signals, in converter LSB against time in ns
# ----------------------------------------------------------------------------

class Multitone:
    def __init__(self, frequencies_mhz, amplitudes, phases):
        self.frequencies = np.asarray(frequencies_mhz, dtype=float) * 1e-3
        self.amplitudes = np.asarray(amplitudes, dtype=float)
        self.phases = np.asarray(phases, dtype=float)

    def __call__(self, time_ns):
        time_ns = np.asarray(time_ns, dtype=float)
        angle = 2 * np.pi * np.outer(time_ns.reshape(-1), self.frequencies) + self.phases
        return (np.cos(angle) @ self.amplitudes).reshape(time_ns.shape)

    def uniform(self, start_ns, step_ns, count, chunk=2048):
        """Samples at start + step * n, in chunks of one complex matrix product."""
        rotation = np.exp(2j * np.pi * np.outer(np.arange(chunk) * step_ns, self.frequencies))
        value = np.empty(count)
        for first in range(0, count, chunk):
            size = min(chunk, count - first)
            time_ns = start_ns + first * step_ns
            weight = self.amplitudes * np.exp(1j * (2 * np.pi * self.frequencies * time_ns + self.phases))
            value[first:first + size] = (rotation[:size] @ weight).real
        return value


def band(low_mhz, high_mhz, rms, spacing_mhz=2.9297, seed=0):
    """Equally spaced tones with Newman phases, which keep the crest factor near 1.7."""
    start = np.ceil(low_mhz / spacing_mhz)
    frequencies = np.arange(start, np.floor(high_mhz / spacing_mhz) + 1) * spacing_mhz
    count = frequencies.size
    index = np.arange(count)
    phases = np.pi * index ** 2 / count + np.random.default_rng(seed).uniform(0, 2 * np.pi)
    amplitudes = np.full(count, rms * np.sqrt(2.0 / count))
    return Multitone(frequencies, amplitudes, phases)


def tone(frequency_mhz, amplitude, phase=0.3):
    return Multitone([frequency_mhz], [amplitude], [phase])


# ----------------------------------------------------------------------------
# Sampling
# ----------------------------------------------------------------------------

class Program:
    """A piecewise input: segment i holds from its start row up to the next one."""

    def __init__(self, segments):
        self.segments = sorted(segments, key=lambda segment: segment[0])

    def spans(self, rows):
        starts = [segment[0] for segment in self.segments] + [rows]
        for index, (_, signal) in enumerate(self.segments):
            low, high = min(starts[index], rows), min(starts[index + 1], rows)
            if high > low:
                yield low, high, signal

    def __call__(self, rows, time_ns):
        value = np.zeros(np.shape(time_ns))
        starts = [segment[0] for segment in self.segments] + [np.inf]
        for index, (_, signal) in enumerate(self.segments):
            mask = (rows >= starts[index]) & (rows < starts[index + 1])
            if mask.any():
                value[mask] = signal(time_ns[mask])
        return value

    def uniform(self, rows, delay_ns):
        """One phase: every row at row * 1 ns + delay."""
        value = np.zeros(rows)
        for low, high, signal in self.spans(rows):
            value[low:high] = signal.uniform(low * CYCLE_NS + delay_ns, CYCLE_NS, high - low)
        return value


def sample(program, rows, converter, seed, gain_steps=()):
    """12-bit words and over-range flags of the four phases, (rows, 4) each.

    gain_steps holds (row, gains) pairs, and each gain tuple replaces the
    converter's own from its row on.
    """
    rng = np.random.default_rng(seed)
    value = np.zeros((rows, PHASES))
    for phase in range(PHASES):
        delay = phase * CYCLE_NS / PHASES + converter.skew_ps[phase] * 1e-3
        value[:, phase] = program.uniform(rows, delay)
    gain = np.tile(np.asarray(converter.gain, dtype=float), (rows, 1))
    for row, gains in gain_steps:
        gain[row:] = gains
    value = value * (1 + gain) + np.asarray(converter.offset)
    value += rng.normal(0.0, converter.noise, value.shape)
    code = np.rint(value).astype(np.int64)
    limit = 1 << (ADC_W - 1)
    ovr = ((code < -limit) | (code > limit - 1)).astype(np.int64)
    return np.clip(code, -limit, limit - 1), ovr


def reference(program, strobe_rows, latencies, converter, seed):
    """18-bit words at the exact phase-0 instants, 64 words per converter LSB."""
    rng = np.random.default_rng(seed)
    rows = np.asarray(strobe_rows) - np.asarray(latencies)
    time_ns = rows * CYCLE_NS
    value = program(rows, time_ns.astype(float)) * 64.0
    value += rng.normal(0.0, converter.ref_noise, value.shape)
    limit = 1 << (REF_W - 1)
    return np.clip(np.rint(value).astype(np.int64), -limit, limit - 1)
