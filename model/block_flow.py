# ============================================================================
# block_flow.py : pair groups, blocks, solves and tap-set generations
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from imc_model import (
    BLOCK_PAIRS, PHASES, Pair, accumulate, band_sums, full_rate_stream,
    identity_set, interpolate, over_range_span, solve,
)

# ----------------------------------------------------------------------------
# Control timing bounds, in clk_dp cycles
# ----------------------------------------------------------------------------

COMMIT_WINDOW  = 2000
SOLVE_EARLY    = (400, 800, 1200, 1600)
SOLVE_LATE     = (4000, 8000, 12000, 16000)


@dataclass
class Case:
    name:          str
    taps:          int
    adc:           np.ndarray
    ovr:           np.ndarray
    strobes:       list
    commits:       list
    initial_store: dict = field(default_factory=dict)
    extra_writes:  list = field(default_factory=list)

    @property
    def rows(self):
        return self.adc.shape[0]

    @property
    def settings(self):
        return self.commits[0][1]


@dataclass
class Block:
    first_row: int
    last_row:  int
    point:     int
    pairs:     list
    current:   tuple
    reject:    int
    band:      tuple
    solutions: list = field(default_factory=list)
    status:    int = 0


@dataclass
class Flow:
    generations: list
    store:       dict
    blocks:      list
    dropped:     int
    groups:      int
    final_point: int


def stream(case):
    offsets = {commit[1].input_offset for commit in case.commits}
    if len(offsets) != 1:
        raise ValueError(f"{case.name}: input_offset changes within the run")
    return full_rate_stream(case.adc, case.settings.input_offset)


def over_range(ovr, cycle, taps):
    first, last = over_range_span(taps)
    low = max(cycle + first, 0)
    high = min(cycle + last, ovr.shape[0] - 1)
    if high < low:
        return 0
    return int(ovr[low:high + 1].any())


def run_flow(case, commit_delay, solve_delays, x=None, interpolator=interpolate):
    if x is None:
        x = stream(case)

    # Events in row order
    events = []
    for row, word in case.strobes:
        events.append((row, 1, "strobe", word))
    for row, settings in case.commits[1:]:
        events.append((row + commit_delay, 0, "commit", settings))
    events.sort(key=lambda event: (event[0], event[1]))

    settings = case.settings
    store = dict(case.initial_store)
    active = [store.get((settings.point, phase), identity_set(case.taps)) for phase in range(PHASES)]
    shadow = list(active)
    shadow_new = [False] * PHASES
    generations = [(0, tuple(active))]
    blocks = []
    groups = []
    band = [0, 0]
    current = None
    previous_strobe = None
    previous_latency = None
    held = settings
    group_cycles = 13 * case.taps + 11
    busy_until = -1
    dropped = 0
    sent = 0
    pending = []

    def take_generation(row):
        if tuple(active) != generations[-1][1]:
            generations.append((row, tuple(active)))

    def apply_writes(until):
        nonlocal pending
        due = [write for write in pending if write[0] <= until]
        pending = [write for write in pending if write[0] > until]
        for _, point, phase, tap_set in sorted(due, key=lambda write: write[0]):
            store[(point, phase)] = tap_set
            if point == settings.point:
                shadow[phase] = tap_set
                shadow_new[phase] = True

    for row, _, kind, payload in events:
        apply_writes(row)

        # Point change and new settings
        if kind == "commit":
            if payload.point != settings.point:
                groups = []
                for phase in range(PHASES):
                    active[phase] = store.get((payload.point, phase), identity_set(case.taps))
                    shadow[phase] = active[phase]
                    shadow_new[phase] = False
                take_generation(row)
            settings = payload
            continue

        # Strobe lock, by the settings held at the previous strobe. A snapshot
        # that would fall while the previous group is still held makes its
        # strobe out of lock.
        locked = previous_strobe is not None and row - previous_strobe == held.ref_period
        if locked and previous_latency is not None:
            locked = held.ref_latency - previous_latency <= held.ref_period - group_cycles
        latency = held.ref_latency
        previous_strobe = row
        held = settings
        previous_latency = latency if locked else None
        if not locked:
            groups = []
            continue

        # Pair group
        cycle = row - latency
        samples = interpolator(x, cycle, case.taps)
        flag = over_range(case.ovr, cycle, case.taps)
        if not groups:
            band = [0, 0]
        second, centre = band_sums(x, cycle)
        band[0] += second
        band[1] += centre
        groups.append([Pair(samples[phase], payload, settings.point, flag) for phase in range(PHASES)])
        sent += 1
        if len(groups) == 1:
            current = tuple(active)
            first_row = row
        if len(groups) < BLOCK_PAIRS:
            continue

        # Block boundary
        reject = int(band[0] * 256 > band[1] * settings.hf_limit)
        pairs = [[] for _ in range(PHASES)]
        for index, group in enumerate(groups):
            for phase in range(PHASES):
                pair = group[phase]
                pairs[phase].append(Pair(
                    pair.samples, pair.reference, pair.point, pair.over_range,
                    first=int(index == 0),
                    last=int(index == BLOCK_PAIRS - 1),
                    reject=reject if index == BLOCK_PAIRS - 1 else 0,
                ))
        groups = []
        for phase in range(PHASES):
            if shadow_new[phase]:
                active[phase] = shadow[phase]
                shadow_new[phase] = False
        take_generation(row)
        if not settings.collect_enable:
            continue
        if row < busy_until:
            dropped += 1
            continue

        # Solve
        block = Block(first_row, row, pairs[0][0].point, pairs, current, reject, tuple(band))
        for phase in range(PHASES):
            equations = accumulate(pairs[phase], case.taps)
            solution = solve(equations, current[phase], settings, reject)
            block.solutions.append(solution)
            if solution.floors:
                block.status |= 1 << phase
            elif settings.write_enable:
                block.status |= 1 << (4 + phase)
                pending.append((row + solve_delays[phase], block.point, phase, solution.tap_set))
        busy_until = row + max(solve_delays)
        blocks.append(block)

    apply_writes(float("inf"))
    return Flow(generations, store, blocks, dropped, sent, settings.point)


def flow_signature(flow):
    return (
        [sets for _, sets in flow.generations],
        sorted(flow.store.items()),
        [(block.first_row, block.last_row, block.point, block.status,
          [solution.tap_set for solution in block.solutions]) for block in flow.blocks],
        flow.dropped,
        flow.final_point,
    )


def settle(case, interpolator=interpolate):
    """Runs the flow at both ends of the control timing and requires one outcome."""
    x = stream(case)
    early = run_flow(case, 0, SOLVE_EARLY, x, interpolator)
    late = run_flow(case, COMMIT_WINDOW, SOLVE_LATE, x, interpolator)
    if flow_signature(early) != flow_signature(late):
        raise ValueError(f"{case.name}: outcome depends on commit or solve timing")
    for row, _ in case.commits[1:]:
        if case.name == "point":
            continue
        near = [strobe for strobe, _ in case.strobes if row <= strobe <= row + COMMIT_WINDOW]
        if near:
            raise ValueError(f"{case.name}: strobe at row {near[0]} within the commit window of row {row}")
    return early, x
