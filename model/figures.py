#!/usr/bin/env python3
# ============================================================================
# figures.py : correction results of the workload sets
# ============================================================================

import argparse
import os
import sys
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from block_flow import settle
from gen_cases import BROADBAND_MHZ, LATENCY, broadband, case_workload, uniform
from imc_model import (
    PAIR_SAMPLE_W, PHASES, center, equalize, full_rate_stream, package_taps,
    saturate,
)
from scenarios import (
    CYCLE_NS, SINE_RMS_3DBFS, WORKLOAD_CONVERTER, Program, band, sample, tone,
)

RECORD_ROWS   = 8192
TONE_BIN      = 797
TONE_MHZ      = TONE_BIN * 4000.0 / (PHASES * RECORD_ROWS)
TONE_PEAK     = SINE_RMS_3DBFS * np.sqrt(2.0)
SETTLE_ROWS   = 16


# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------

def corrected(program, sets, seed, rows=RECORD_ROWS + 2 * SETTLE_ROWS):
    adc, _ = sample(program, rows, WORKLOAD_CONVERTER, seed)
    x = full_rate_stream(adc, (0, 0, 0, 0))
    out = equalize(x, rows, sets)[SETTLE_ROWS:-SETTLE_ROWS]
    ideal = np.stack([2 * program.uniform(rows, phase * CYCLE_NS / PHASES)
                      for phase in range(PHASES)], axis=1)[SETTLE_ROWS:-SETTLE_ROWS]
    return out.astype(float), ideal


def sndr(out, ideal):
    per_phase = [10 * np.log10(np.mean(ideal[:, phase] ** 2) / np.mean((out[:, phase] - ideal[:, phase]) ** 2))
                 for phase in range(PHASES)]
    total = 10 * np.log10(np.mean(ideal ** 2) / np.mean((out - ideal) ** 2))
    return per_phase, total


def phase_errors(out, ideal):
    """Gain error, offset and skew of each output phase against the ideal tone."""
    omega = 2 * np.pi * TONE_MHZ * 1e-3
    results = []
    for phase in range(PHASES):
        time_ns = np.arange(out.shape[0]) * CYCLE_NS + phase * CYCLE_NS / PHASES
        basis = np.stack([np.cos(omega * time_ns), np.sin(omega * time_ns), np.ones_like(time_ns)], axis=1)
        fit = np.linalg.lstsq(basis, out[:, phase], rcond=None)[0]
        reference = np.linalg.lstsq(basis, ideal[:, phase], rcond=None)[0]
        amplitude = np.hypot(fit[0], fit[1])
        angle = np.angle(fit[0] - 1j * fit[1]) - np.angle(reference[0] - 1j * reference[1])
        angle = (angle + np.pi) % (2 * np.pi) - np.pi
        results.append((100 * (amplitude / np.hypot(reference[0], reference[1]) - 1),
                        fit[2] / 2, angle / omega * 1e3))
    return results


def worst_spur(out):
    """Largest interleave image or offset spur of the tone record, in dBc."""
    stream = out.reshape(-1)
    spectrum = np.abs(np.fft.rfft(stream)) ** 2
    size = stream.size
    carrier = spectrum[TONE_BIN]
    spurs = []
    for multiple in range(0, PHASES + 1):
        for sign in (-1, 1):
            index = abs(multiple * size // PHASES + sign * TONE_BIN) % size
            index = min(index, size - index)
            if index != TONE_BIN:
                spurs.append(spectrum[index])
        index = multiple * size // PHASES
        index = min(index % size, size - index % size)
        if 0 < index <= size // 2:
            spurs.append(spectrum[index])
    return 10 * np.log10(max(spurs) / carrier)


# ----------------------------------------------------------------------------
# Ideal pairs, for the interpolation check
# ----------------------------------------------------------------------------

def exact_interpolator(program):
    converter = WORKLOAD_CONVERTER

    def interpolate(x, cycle, taps):
        shift = center(taps)
        samples = []
        for phase in range(PHASES):
            row = []
            for index in range(taps):
                channel = (phase + index - shift) % 4
                time_ns = (4 * cycle + index - shift) * CYCLE_NS / PHASES + converter.skew_ps[channel] * 1e-3
                value = program(np.array([cycle]), np.array([time_ns]))[0]
                value = value * (1 + converter.gain[channel]) + converter.offset[channel]
                row.append(saturate(int(np.rint(8 * value)), PAIR_SAMPLE_W))
            samples.append(tuple(row))
        return samples

    return interpolate


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(label, sets):
    print(f"{label}")
    for name, program in (
        ("broadband 1-300 MHz", Program([(0, band(*BROADBAND_MHZ, SINE_RMS_3DBFS, seed=99))])),
        ("broadband 1-450 MHz", Program([(0, band(1.0, 450.0, SINE_RMS_3DBFS, seed=98))])),
    ):
        per_phase, total = sndr(*corrected(program, sets, 7))
        print(f"  SNDR {name:<20} {total:6.1f} dB   per phase "
              + " ".join(f"{value:6.1f}" for value in per_phase))
    out, ideal = corrected(Program([(0, tone(TONE_MHZ, TONE_PEAK))]), sets, 8)
    print(f"  tone {TONE_MHZ:.2f} MHz worst spur {worst_spur(out):6.1f} dBc, SNDR {sndr(out, ideal)[1]:5.1f} dB")
    for phase, (gain, offset, skew) in enumerate(phase_errors(out, ideal)):
        print(f"    phase {phase}  gain {gain:+7.3f} %  offset {offset:+6.2f} LSB  skew {skew:+6.2f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--exact-pairs", action="store_true",
                        help="also solve from pairs of exact channel values")
    arguments = parser.parse_args()

    taps = package_taps()
    flow, _ = settle(case_workload(taps))
    report("identity (before)", flow.generations[0][1])
    for generation in range(1, len(flow.generations)):
        report(f"workload generation {generation} (after)", flow.generations[generation][1])

    if arguments.exact_pairs:
        program = Program([(0, broadband(11))])
        case = uniform("workload", taps, 3, program, LATENCY, 100)
        exact, _ = settle(case, exact_interpolator(program))
        report("generation 2 from exact pairs", exact.generations[2][1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
