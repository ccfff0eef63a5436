import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from xtc_arith import NUM_CHANNELS, SHOT_BINS, SHOT_SPACING  # noqa: E402
from xtc_stimulus import Builder  # noqa: E402

RING_START_PS = 20625
RESET_LINES = 4
RING_RESET_LINES = 4
# first ring line after the ring release edge
FIRST_LINE = RING_RESET_LINES + 2


def new_builder(core_cycles, ring_start_ps=RING_START_PS):
    builder = Builder(core_cycles, ring_start_ps)
    builder.core_reset(0, RESET_LINES)
    builder.ring_reset(0, RING_RESET_LINES)
    return builder


def configure(builder, start, lags=None, cancel=(), adapt=None, commit=True, energy_min=None):
    return builder.configure(start, lags, cancel, adapt, commit, energy_min)


def sparse_code(rng, length=SHOT_BINS, per_zone=2, low=600, high=1900):
    # a few pulses of random sign in every zone
    stream = [0] * length
    for zone in range(length // 16):
        for _ in range(per_zone):
            stream[16 * zone + rng.randrange(16)] = rng.choice((-1, 1)) * rng.randint(low, high)
    return stream


def leakage_rows(source, victim, source_channel, leak, lag=0):
    # source_channel carries `source`, victim channel sees leak * source(n + lag)
    rows = []
    for n in range(len(source)):
        row = [0] * NUM_CHANNELS
        row[source_channel] = source[n]
        ahead = n + lag
        if 0 <= ahead < len(source):
            row[victim] = max(-2048, min(2047, int(round(leak * source[ahead]))))
        rows.append(row)
    return rows


def first_shot_edge(builder, header, margin=8):
    return max(builder.clocks.apply_edge(header) + 16 + margin, 300)


def leakage_case(shots, step, leak, seed=1, lag=0, cancel=True, shot_adapt=1, pairs=(5,),
                 strobe_edges=None, rows_for=None, extra_lags=None):
    # channel 3 leaks into channel 2 (pair 5 is channel 2's high pair)
    rng = random.Random(seed)
    first = 400
    cycles = first + SHOT_SPACING * shots + 64
    builder = new_builder(cycles)
    lags = {q: [lag] for q in pairs}
    lags.update(extra_lags or {})
    line, header = configure(builder, FIRST_LINE, lags=lags, cancel=pairs if cancel else (),
                             adapt={q: step for q in pairs})
    first = max(first, first_shot_edge(builder, header))
    edges = strobe_edges or [first + SHOT_SPACING * k for k in range(shots)]
    source = sparse_code(rng)
    for k, t0 in enumerate(edges):
        if t0 + SHOT_BINS >= cycles:
            break
        builder.shot_strobe(t0 - 1, shot_adapt)
        rows = rows_for(k, source) if rows_for else leakage_rows(source, 2, 3, leak, lag)
        builder.samples(t0, rows)
    return builder.build(), edges
