#!/usr/bin/env python3
import argparse
import inspect
import random
import sys
from dataclasses import dataclass, replace
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from xtc_arith import (CLIPPED_CODES, COPY_EDGES, DEFAULT_NUM_LAGS as NUM_LAGS,  # noqa: E402
                       LAG_MAX, LAG_MIN, LATENCY, NUM_CHANNELS, NUM_ZONES, SHOT_BINS,
                       SHOT_SPACING, cleaned_sample, pair_neighbour, replica8, residual8,
                       unpack_readback)
from xtc_model import (STAGING_RESET_EDGE, AmbiguityError, Group, Simulator, Trace,  # noqa: E402
                       expected)
from xtc_stimulus import (CLK_PERIOD_PS, CMD_COMMIT, CMD_NONE, CMD_READ, CMD_WRITE,  # noqa: E402
                          RING_PERIOD_PS, TOP, Builder, Clocks)

CASES_DIR = Path(__file__).resolve().parent
FOLDERS = {CLK_PERIOD_PS: CASES_DIR, 6667: CASES_DIR.parent / "cases_fast"}
# clk period of the cases being written, set from --period-ps
PERIOD_PS = CLK_PERIOD_PS
RING_RESET_LINES = 4
# first ring line after the release edge of the opening ring reset
FIRST_LINE = RING_RESET_LINES + 2


class CaseError(Exception):
    pass


def require(condition, text):
    if not condition:
        raise CaseError(text)


# stimulus pieces

def start(core_cycles, ring_start_ps, random_start=False):
    builder = Builder(core_cycles, ring_start_ps, PERIOD_PS, random_start=random_start)
    if not random_start:
        builder.core_reset(0, 4)
        builder.ring_reset(0, RING_RESET_LINES)
    return builder


def reserved(cycles):
    # clk cycles that hold as many ring lines as `cycles` do at the standard
    # period, for a part that is cut to its length later
    return -(-cycles * CLK_PERIOD_PS // PERIOD_PS)


def pulse_code(rng):
    return sorted([0] + rng.sample(range(1, 8), 2))


def own_stream(rng, code, length, targets, low=500, high=1700):
    # correlator output of a few returns: a peak at each range and sidelobes
    # where the code's pulses coincide
    stream = [0] * length
    for _ in range(targets):
        where = rng.randrange(16, length - 16)
        height = rng.randint(low, high)
        stream[where] += height
        for first in code:
            for second in code:
                if first != second:
                    stream[where + first - second] += height // (2 * len(code))
    return stream


def code_lags(aggressor, victim, count):
    # differences at which two codes line up, most frequent first
    tally = {}
    for a in aggressor:
        for b in victim:
            tally[a - b] = tally.get(a - b, 0) + 1
    ordered = sorted(tally, key=lambda d: (-tally[d], abs(d), d))
    return [d for d in ordered if -8 <= d <= 8][:count]


def clip12(value):
    return max(-2048, min(2047, value))


def mixed_rows(streams, leaks, lags, pad=8):
    # streams hold pad samples on either side; row n mixes in each neighbour
    # at the pair's lags, scaled by its leakage
    length = len(streams[0]) - 2 * pad
    rows = []
    for n in range(length):
        row = []
        for channel in range(NUM_CHANNELS):
            value = streams[channel][n + pad]
            for side, neighbour in ((0, channel - 1), (1, channel + 1)):
                q = 2 * channel + side
                if 0 <= neighbour < NUM_CHANNELS and leaks.get(q):
                    total = sum(streams[neighbour][n + pad + lag] for lag in lags[q])
                    value += int(round(leaks[q] * total))
            row.append(clip12(value))
        rows.append(row)
    return rows


def burst_rows(rng, length):
    # noise over much of the sample range, and in every zone a burst of one
    # sign on one channel, so that six slots carry a replica past either y8
    # limit
    rows = [[rng.randint(-700, 700) for _ in range(NUM_CHANNELS)] for _ in range(length)]
    for start in range(0, length, 16):
        channel = rng.randrange(NUM_CHANNELS)
        sign = rng.choice((-1, 1))
        for n in range(start + rng.randrange(4), min(length, start + rng.randrange(10, 16))):
            rows[n][channel] = sign * rng.randint(1400, 2047)
    return rows


def after_ring(builder, line, extra=0):
    # first clk edge after ring edge `line`, plus extra
    return builder.clocks.core_edge_after(builder.clocks.ring_edge(line)) + extra


def after_core(builder, edge, extra=0):
    # first ring edge after clk edge `edge`, plus extra
    return builder.clocks.ring_edge_after(builder.clocks.core_edge(edge)) + extra


def apply_shot(builder, header, margin=4):
    return builder.clocks.apply_edge(header) + 16 + margin


def leakage_plan(rng, codes):
    # one direction of leakage across each channel boundary, so that no
    # replica carries the victim's own returns
    lags = {}
    leaks = {}
    for channel in range(NUM_CHANNELS):
        for side, neighbour in ((0, channel - 1), (1, channel + 1)):
            if 0 <= neighbour < NUM_CHANNELS:
                q = 2 * channel + side
                lags[q] = code_lags(codes[neighbour], codes[channel], rng.choice((1, 2, 3)))
    for boundary in range(NUM_CHANNELS - 1):
        victim = boundary + rng.randrange(2)
        q = 2 * victim + (1 if victim == boundary else 0)
        leaks[q] = rng.choice((0.03, 0.05, 0.08, 0.12, 0.16, 0.2))
    return lags, leaks


class Scene:
    # pulse codes, lags and leakage of one case, and the shots drawn from them
    def __init__(self, rng):
        self.rng = rng
        self.codes = [pulse_code(rng) for _ in range(NUM_CHANNELS)]
        self.lags, self.leaks = leakage_plan(rng, self.codes)

    def rows(self, bins=SHOT_BINS, targets=(10, 16)):
        length = max(bins, 48) + 16
        streams = [own_stream(self.rng, self.codes[c], length, self.rng.randint(*targets))
                   for c in range(NUM_CHANNELS)]
        return mixed_rows(streams, self.leaks, self.lags)[:bins]

    def shot(self, builder, t0, adapt=1, bins=SHOT_BINS):
        builder.shot_strobe(t0 - 1, adapt)
        builder.samples(t0, self.rows(bins))


def ring_free(builder, line, length=3):
    if line < 0 or line + length > builder.ring_cycles:
        return False
    return not any(builder.ring_valid[line - 1:line + length + 1])


def poll(builder, first, last, reads, spacing=9):
    # reads in turn, one frame every `spacing` ring lines where the ring is free
    line = first
    turn = 0
    placed = []
    while line + 3 <= last:
        if ring_free(builder, line):
            node, address = reads[turn % len(reads)]
            builder.read(line, node, address)
            placed.append(line)
            turn += 1
            line += spacing
        else:
            line += 1
    return placed


STATUS_READS = [(0, 0x23), (TOP, 0x26), (TOP, 0x20), (2, 0x22), (3, 0x23), (TOP, 0x25),
                (TOP, 0x21), (1, 0x23), (TOP, 0x24)]


def commit_headers_checked(ring, builder):
    # every commit header that enters the ring leaves it checked
    lines = []
    m = 0
    while m < builder.ring_cycles:
        if builder.ring_valid[m]:
            if builder.ring_data[m] >> 6 == CMD_COMMIT:
                lines.append(m)
            m += 3
        else:
            m += 1
    return lines, [line for line in lines if line + 5 < len(ring) and not ring[line + 5][0]]


# parts

def workload(ring_start_ps=20625):
    rng = random.Random(101)
    shots = 8
    scene = Scene(rng)
    first = 1000
    cycles = first + SHOT_SPACING * shots + 40
    builder = start(cycles, ring_start_ps)
    line, header = builder.configure(FIRST_LINE, lags=scene.lags, cancel=list(scene.leaks),
                                     adapt={q: 2 for q in range(16)})
    require(apply_shot(builder, header) <= first, "workload configuration runs past its first shot")
    for k in range(shots):
        scene.shot(builder, first + SHOT_SPACING * k)
    poll(builder, line + 20, builder.ring_cycles - 8, STATUS_READS, spacing=40)

    def verify(trace, core, ring):
        require(len(trace.shots) == shots, "workload shot count")
        require(trace.shots[0].apply and trace.shots[0].copied == (TOP, 0, 1, 2, 3),
                "workload configuration applies at the first shot")
        for q, leak in scene.leaks.items():
            last = [c for c in trace.shots[-1].coef[q] if c]
            require(len(last) > 32, "pair %d hardly moves" % q)
            mean = sum(last) / len(last)
            require(0 < mean < 3 * leak * 2048, "pair %d strays from its leakage" % q)
        require(all(line[0] for line in core), "workload leaves clk cycles unchecked")
    return builder, verify


def reset_core(ring_start_ps=21875):
    rng = random.Random(202)
    scene = Scene(rng)
    first = 1000
    reset_bin = 520
    cycles = first + 4 * SHOT_SPACING + 2 * SHOT_SPACING + 64
    builder = start(cycles, ring_start_ps)
    line, header = builder.configure(FIRST_LINE, lags=scene.lags, cancel=list(scene.leaks),
                                     adapt={q: 1 for q in range(16)})
    require(apply_shot(builder, header) <= first, "reset_core configuration is late")
    for k in range(4):
        scene.shot(builder, first + SHOT_SPACING * k)

    # a commit that would apply at the fifth shot, pending when the core resets
    fourth_shot = first + 3 * SHOT_SPACING
    line = after_core(builder, fourth_shot + 40)
    line = builder.write(line, 0, 0x20, 0xF)
    line = builder.write(line, TOP, 0, 0x83)
    pending = line
    line = builder.commit(line)
    status = poll(builder, line, line + 40, [(0, 0x23), (TOP, 0x26)], spacing=4)

    reset_at = fourth_shot + reset_bin
    builder.core_reset(reset_at, 40)
    accepted = reset_at + 40 + 2
    seen = Simulator(builder.build()).core_seen
    refused = next(m for m in range(after_core(builder, reset_at - 20), builder.ring_cycles)
                   if not any(seen[m + 1:m + 6]))
    require(ring_free(builder, refused), "reset_core ring busy at the refused commit")
    builder.commit(refused)
    poll(builder, refused + 3, refused + 60, STATUS_READS, spacing=4)

    # a shot strobed on the first accepted edge, then the staging committed again
    builder.shot_strobe(accepted, 1)
    builder.samples(accepted + 1, scene.rows())
    line = max(after_core(builder, accepted + 200), refused + 64)
    line = poll(builder, line, line + 12, [(0, 0x20), (TOP, 0)], spacing=3)[-1] + 3
    recommit = line
    line = builder.commit(line)
    fifth = accepted + 1 + SHOT_SPACING
    scene.shot(builder, fifth)
    poll(builder, line + 10, builder.ring_cycles - 8, STATUS_READS, spacing=30)

    def verify(trace, core, ring):
        shots = trace.shots
        require(len(shots) == 6, "reset_core shot count")
        require(shots[3].end == "reset", "the fourth shot is cut by the reset")
        zero = shots[4]
        require(zero.t0 == accepted + 1 and zero.zero_coef, "shot after the reset is zero-coefficient")
        require(not zero.apply and zero.cancel == [0] * 16, "active registers return to defaults")
        require(shots[5].apply and shots[5].cancel[:4] == [1] * 4 and shots[5].step[0] == 3,
                "the staging kept over the reset applies again")
        require(all(c == 0 for row in shots[5].coef for c in row), "coefficients cleared")
        require(any(shots[3].coef[q][z] for q in scene.leaks for z in range(NUM_ZONES)),
                "coefficients had moved before the reset")
        commits = [(kind, node) for kind, m, node in trace.commits
                   if kind in ("accept", "refuse", "pass") and m >= refused]
        require(commits[:5] == [("refuse", 0), ("pass", 1), ("pass", 2), ("pass", 3),
                                ("refuse", TOP)], "commit refused while the core is in reset")
        require(ring[pending + 5][0] and ring[recommit + 5][0] and ring[refused + 5][0],
                "commit headers checked")
        require(any(ring[line + 7][0] for line in status), "status reads checked")
    return builder, verify


def reset_ring(ring_start_ps=23125):
    rng = random.Random(303)
    scene = Scene(rng)
    first = 1000
    shots = 5
    cycles = first + shots * SHOT_SPACING + 40
    builder = start(cycles, ring_start_ps)
    line, header = builder.configure(FIRST_LINE, lags=scene.lags, cancel=list(scene.leaks),
                                     adapt={q: 1 for q in range(16)})
    require(apply_shot(builder, header) <= first, "reset_ring configuration is late")
    for k in range(shots):
        scene.shot(builder, first + SHOT_SPACING * k)

    # pending commit of cancellation off, with traffic in flight at the reset
    third_shot = first + 2 * SHOT_SPACING
    line = after_core(builder, third_shot + SHOT_SPACING - 400)
    for partition in range(4):
        line = builder.write(line, partition, 0x20, 0x0)
    pending = line
    line = builder.commit(line)
    line = builder.read(line, 1, 0x23)
    refused_write = line
    line = builder.write(line, 2, 0x20, 0xF)
    for node, address in ((TOP, 0x26), (0, 0x23), (TOP, 0x25), (1, 0x08)):
        line = builder.read(line, node, address)
    # the reset meets the last two reads in flight, and bytes offered during
    # it, up to and including its release edge, are dropped
    reset_line = line - 4
    builder.ring_reset(reset_line, RING_RESET_LINES)
    resumed = reset_line + RING_RESET_LINES + 2
    builder.ring_bytes(reset_line, [0x55] * (resumed - reset_line))
    line = builder.write(resumed, TOP, 5, 0x82)
    checks = []
    slots = [(q // 4, 8 * (q % 4)) for q in (1, 6, 11, 12)]
    for node, address in ([(TOP, q) for q in range(16)] + [(0, 0x20), (2, 0x22), (1, 0x23),
                          (TOP, 0x26), (TOP, 0x25)] + slots + [(TOP, 0x10)]):
        checks.append((line, node, address))
        line = builder.read(line, node, address)
    poll(builder, line + 5, after_core(builder, third_shot + 2 * SHOT_SPACING - 750), STATUS_READS,
         spacing=20)

    # a fresh commit after the reset applies at the fifth shot
    line = after_core(builder, third_shot + 2 * SHOT_SPACING - 700)
    line, header = builder.configure(line, lags={q: [0] for q in range(16)},
                                     cancel=list(scene.leaks)[:3])
    poll(builder, line + 10, builder.ring_cycles - 8, STATUS_READS, spacing=30)

    def verify(trace, core, ring):
        shots_seen = trace.shots
        require(len(shots_seen) == shots, "reset_ring shot count")
        require(shots_seen[0].apply and not shots_seen[3].apply and shots_seen[4].apply,
                "apply shots")
        require(shots_seen[3].cancel == shots_seen[2].cancel and any(shots_seen[3].cancel),
                "the active configuration survives the ring reset")
        require(shots_seen[4].lags == [(0,)] * 16, "the commit after the reset applies")
        require(ring[pending + 5][0] and ring[pending + 5][2] & 4, "pending commit accepted")
        require(ring[refused_write + 5][0] and ring[refused_write + 5][2] & 2, "write refused")
        require(ring[resumed + 5][0] and ring[resumed + 5][2] & 4,
                "frame on the first accepted ring edge")
        values = [ring[m + 7] for m, _, _ in checks]
        require(all(check for check, _, _ in values), "reads after the ring reset checked")
        require([value for _, _, value in values]
                == [0x82 if q == 5 else 0x04 for q in range(16)] + [0] * 9 + [0x04],
                "ring reset returns staging and counts to defaults")
        require(all(scene.lags[q] for q in (1, 6, 11, 12)), "slots read after the reset were set")
        require(all(line[0] for line in core), "reset_ring leaves clk cycles unchecked")
    return builder, verify


def reset_min(ring_start_ps=24375, offsets=range(-32, 61), first_to_refuse=(0, 1, 2, 3, TOP)):
    rng = random.Random(404)
    builder = Builder(reserved(30000), ring_start_ps, PERIOD_PS, random_start=True)
    clocks = builder.clocks
    # both resets together at their minimum length, from a random start
    builder.core_reset(40, 2)
    ring_first = clocks.ring_line_holding(clocks.core_input(40)) + 1
    builder.ring_reset(ring_first - 1, RING_RESET_LINES)
    line = ring_first + RING_RESET_LINES + 3
    line = builder.write(line, 1, 0x08, 0x81)
    line = builder.read(line, 1, 0x08)
    line = builder.commit(line)
    edge = apply_shot(builder, line - 3)
    builder.shot_strobe(edge, 1)
    builder.samples(edge + 1, [[rng.randint(-2048, 2047) for _ in range(8)] for _ in range(40)])

    # core reset alone, ring reset alone, both together, each with traffic
    core_alone = edge + 120
    builder.samples(core_alone - 10, [[rng.randint(-300, 300) for _ in range(8)] for _ in range(30)])
    builder.core_reset(core_alone, 2)
    line = after_core(builder, core_alone) - 4
    line = builder.read(line, TOP, 0x26)
    line = builder.read(line + 1, 0, 0x23)
    ring_alone = line + 3
    line = builder.read(ring_alone - 2, 2, 0x21)
    builder.ring_reset(ring_alone, RING_RESET_LINES)
    line = builder.read(ring_alone + RING_RESET_LINES + 2, 2, 0x21)
    line = builder.read(line, 1, 0x08)
    both = after_ring(builder, line + 6)
    builder.samples(both - 10, [[rng.randint(-300, 300) for _ in range(8)] for _ in range(30)])
    builder.core_reset(both, 2)
    builder.ring_reset(clocks.ring_line_holding(clocks.core_input(both)), RING_RESET_LINES)
    line = after_core(builder, both) + 4
    line = builder.read(line, 1, 0x08)
    line = builder.read(line, TOP, 0x26)

    # a core reset in every clk cycle of a commit transfer, from the header's
    # first ring edge on, so that each node in turn is the first to refuse.
    # The next header waits for the top's abort of a refused commit.
    sweep = []
    for offset in offsets:
        header = line + 2
        apply_edge = clocks.apply_edge(header)
        reset_at = apply_edge + offset
        if clocks.core_input(reset_at) < clocks.ring_edge(header):
            continue
        line = builder.commit(header)
        t0 = apply_edge + 16
        builder.shot_strobe(t0 - 1, 1)
        builder.samples(t0, [[rng.randint(-64, 64) for _ in range(8)] for _ in range(6)])
        builder.core_reset(reset_at, 2)
        sweep.append((header, apply_edge, reset_at, t0))
        line = max(line, after_core(builder, reset_at + 3) + 3)
        line = builder.read(line, TOP, 0x26)
        line = builder.read(line, 2, 0x23)
        line = max(line, after_core(builder, reset_at + 120))
    counts = []
    for node in (0, 1, 2, 3, TOP):
        counts.append(line)
        line = builder.read(line, node, 0x22 if node != TOP else 0x25)
    end = after_ring(builder, line) + 40
    require(end < builder.core_cycles, "reset_min runs out of cycles")
    builder.truncate(end)

    def verify(trace, core, ring):
        lines, unchecked = commit_headers_checked(ring, builder)
        require(len(lines) == len(sweep) + 1, "reset_min commit count")
        require(not unchecked, "reset_min leaves commit headers unchecked: %s" % unchecked)
        applied = {shot.t0 for shot in trace.shots if shot.apply}
        clocks = builder.clocks
        kinds = {(m, node): kind for kind, m, node in trace.commits}
        first_refusals = set()
        for header, apply_edge, reset_at, t0 in sweep:
            passes = [(header + 1 + node, node) for node in range(4)] + [(header + 5, TOP)]
            refusing = [node for m, node in passes if kinds.get((m, node)) == "refuse"]
            if refusing:
                first_refusals.add(refusing[0])
                require(all(kinds.get(item) == "pass" for item in passes[refusing[0] + 1:4]),
                        "commit at ring line %d passed on after its refusal" % header)
            # the top refuses when rst_n falls before its return stage holds the
            # header, since some node then saw the reset
            refused = clocks.core_input(reset_at) < clocks.ring_edge(header + 5)
            require(ring[header + 5][2] & 6 == (2 if refused else 4),
                    "commit at ring line %d outcome" % header)
            # the commit applies only when the reset comes after its copy edge
            require((t0 in applied) == (reset_at > t0 + COPY_EDGES),
                    "commit at ring line %d with the reset on edge %d" % (header, reset_at))
        require(first_refusals == set(first_to_refuse), "nodes first to refuse %s" % first_refusals)
        require(all(ring[m + 7][:2] == (1, 1) for m in counts), "refused counts checked")
        require(sum(1 for line in core if line[0] and line[1]) > 100, "reset_min checks samples")
    return builder, verify


def transfer_resets(ring_start_ps=20625, resets=("core", "ring", "both"),
                    offsets=range(-32, 61), applied_outcomes=(True, False)):
    # resets at their minimum length across a ring-to-core transfer. The
    # abort of a frame that enters refused meets a core reset, a ring reset
    # or both in every clk cycle from its request's rise to past the drop of
    # its acknowledge; the ring reset, which starts only between ring edges,
    # in every ring cycle at each of its three phases against clk. A commit
    # meets both resets together in every clk cycle from its header to past
    # the drop of its acknowledge. The nodes are read after every reset, and
    # the next frame finds every node free.
    rng = random.Random(1919)
    builder = start(reserved(90000), ring_start_ps)
    clocks = builder.clocks
    line = FIRST_LINE
    aborts = []
    applies = []

    def reads_after(line):
        status = []
        for node, address in ((TOP, 0x26), (0, 0x23), (3, 0x23), (TOP, 0x25), (2, 0x22),
                              (TOP, 0x10)):
            status.append(line)
            line = builder.read(line, node, address)
        return line + 4, status

    positions = []
    for kind in resets:
        if kind == "ring":
            positions += [(kind, offset, phase) for offset in range(-1, 12) for phase in range(3)]
        else:
            positions += [(kind, offset, 0) for offset in range(-4, 57)]
    for kind, offset, phase in positions:
        header = line + (phase - line) % 3
        builder.frame(header, CMD_COMMIT, 0, 0, 0, low_bits=2)
        # the top refuses the header at ring edge header + 5 and raises its
        # abort request at the next
        rise = header + 6
        resumed = header + 3
        if kind == "ring":
            reset_line = rise + offset
            builder.ring_reset(reset_line, RING_RESET_LINES)
            resumed = reset_line + RING_RESET_LINES + 2
            reset_at = after_ring(builder, reset_line)
        else:
            reset_at = after_ring(builder, rise) + offset
            builder.core_reset(reset_at, 2)
            resumed = max(resumed, after_core(builder, reset_at + 2) + 3)
            if kind == "both":
                reset_line = clocks.ring_line_holding(clocks.core_input(reset_at))
                builder.ring_reset(reset_line, RING_RESET_LINES)
                resumed = max(resumed, reset_line + RING_RESET_LINES + 2)
        line, status = reads_after(resumed)
        aborts.append((kind, offset, phase, header, reset_at, status))

    for offset in offsets:
        header = line + 2
        apply_edge = clocks.apply_edge(header)
        reset_at = apply_edge + offset
        if clocks.core_input(reset_at) < clocks.ring_edge(header):
            continue
        line = builder.commit(header)
        t0 = apply_edge + 16
        builder.shot_strobe(t0 - 1, 1)
        builder.samples(t0, [[rng.randint(-64, 64) for _ in range(8)] for _ in range(6)])
        builder.core_reset(reset_at, 2)
        reset_line = clocks.ring_line_holding(clocks.core_input(reset_at))
        builder.ring_reset(reset_line, RING_RESET_LINES)
        resumed = max(line, reset_line + RING_RESET_LINES + 2,
                      after_core(builder, reset_at + 3) + 3)
        line, status = reads_after(resumed)
        applies.append((offset, header, apply_edge, reset_at, t0, status))
        line = max(line, after_core(builder, reset_at + 120))
    end = after_ring(builder, line) + 40
    require(end < builder.core_cycles, "transfer_resets runs out of cycles")
    builder.truncate(end)

    def verify(trace, core, ring):
        events = {}
        for kind, edge, nodes in trace.commits:
            events.setdefault(kind, []).append((edge, nodes))
        outcomes = set()
        for kind, offset, phase, header, reset_at, status in aborts:
            where = "%s reset %+d (phase %d) against the abort of ring line %d" % (
                kind, offset, phase, header)
            values = [ring[m + 7][2] for m in status]
            require(values[0] == 0 and values[1:3] == [0, 0] and values[5] == 4,
                    "%s: nodes released %s" % (where, values))
            span = (clocks.ring_edge(header), clocks.core_edge(reset_at + 60))
            done = [edge for edge, _ in events.get("abort", [])
                    if span[0] < clocks.core_edge(edge) < span[1]]
            outcomes.add((kind, bool(done)))
        require(outcomes == {(kind, done) for kind in resets for done in (0, 1)},
                "aborts both completed and dropped under each reset %s" % outcomes)
        by_t0 = {shot.t0: shot for shot in trace.shots}
        applied = set()
        for offset, header, apply_edge, reset_at, t0, status in applies:
            where = "both resets on edge %+d of the commit of ring line %d" % (offset, header)
            shot = by_t0.get(t0)
            if shot is not None:
                require(shot.copied in ((), (TOP, 0, 1, 2, 3)), "%s: all or none" % where)
                applied.add(shot.apply)
                require(not shot.apply or reset_at > t0 + COPY_EDGES,
                        "%s: applied before the reset" % where)
            values = [ring[m + 7][2] for m in status]
            require(values[:3] == [0, 0, 0] and values[3] == 0 and values[5] == 4,
                    "%s: nodes released and counts cleared %s" % (where, values))
        require(applied == set(applied_outcomes), "commits applied and dropped %s" % applied)
        lines, unchecked = commit_headers_checked(ring, builder)
        require(not unchecked, "transfer_resets leaves commit headers unchecked")
    return builder, verify


def framing(ring_start_ps=25625):
    rng = random.Random(505)
    scene = Scene(rng)
    first = reserved(1000)
    cycles = first + 7 * SHOT_SPACING + 600
    builder = start(cycles, ring_start_ps)
    line, header = builder.configure(FIRST_LINE, lags=scene.lags, cancel=list(scene.leaks),
                                     adapt={q: 1 for q in range(16)})
    require(apply_shot(builder, header) <= first, "framing configuration is late")
    garbage = [[rng.randint(-2048, 2047) for _ in range(8)] for _ in range(first)]
    builder.invalid(0, first - 1, garbage)

    edges = []
    t0 = first
    scene.shot(builder, t0)
    edges.append(t0)
    # strobe while armed replaces the flag; a strobe on bin 0 is ignored
    t0 += SHOT_SPACING + 5
    builder.shot_strobe(t0 - 6, 0)
    builder.invalid(t0 - 5, 5, garbage[:5])
    builder.shot_strobe(t0 - 3, 1)
    builder.shot_strobe(t0, 0)
    builder.samples(t0, scene.rows())
    builder.shot_strobe(t0 + 300, 0)
    edges.append(t0)
    # valid gap at bin 500, samples after it lie outside any shot
    t0 += SHOT_SPACING
    rows = scene.rows()
    rows[500] = None
    builder.shot_strobe(t0 - 1, 1)
    builder.samples(t0, rows)
    builder.shot_strobe(t0 + 700, 1)
    edges.append(t0)
    # at the minimum spacing again, a long shot
    t0 += SHOT_SPACING
    builder.shot_strobe(t0 - 1, 1)
    builder.samples(t0, scene.rows(SHOT_BINS + 40))
    builder.shot_strobe(t0 + SHOT_BINS + 10, 1)
    builder.shot_strobe(t0 + SHOT_SPACING - 2, 1)
    edges.append(t0)
    # one edge too early is refused, the next strobe on time is taken
    t0 += SHOT_SPACING + 1
    builder.shot_strobe(t0 - 1, 1)
    builder.samples(t0, scene.rows())
    edges.append(t0)
    # a shot whose valid drops at bin 1 and one whose valid drops at bin 1023
    t0 += SHOT_SPACING
    builder.shot_strobe(t0 - 1, 1)
    builder.samples(t0, scene.rows(1))
    edges.append(t0)
    t0 += SHOT_SPACING
    builder.shot_strobe(t0 - 1, 1)
    builder.samples(t0, scene.rows(SHOT_BINS - 1))
    edges.append(t0)
    builder.samples(t0 + SHOT_BINS, scene.rows(30))
    settle = after_core(builder, t0 + SHOT_BINS + 30) + 30
    reads = []
    line = settle
    for address in range(0x20, 0x25):
        reads.append(line)
        line = builder.read(line, TOP, address)
    poll(builder, header + 10, settle - 30, STATUS_READS[2:], spacing=12)

    # a long core reset clears the counters, and the ring copy reads zero
    # while it lasts
    held = after_ring(builder, line + 2)
    line = after_core(builder, held) + 26
    cleared = []
    for address in range(0x20, 0x25):
        cleared.append(line)
        line = builder.read(line, TOP, address)
    release = after_ring(builder, line + 2)
    builder.core_reset(held, release - held)
    builder.truncate(after_ring(builder, line + 10))

    def verify(trace, core, ring):
        shots = trace.shots
        require([s.t0 for s in shots] == edges, "framing bin 0 edges %s" % [s.t0 for s in shots])
        require([ring[m + 7] for m in cleared] == [(1, 1, 0)] * 5, "counters read during the reset")
        require(shots[1].adapt == 1, "re-armed flag")
        require(shots[2].end == "cut" and shots[2].cut_bin == 500, "valid gap")
        require(shots[3].long and shots[3].end == "complete", "long shot")
        require(shots[5].cut_bin == 1 and shots[6].cut_bin == SHOT_BINS - 1, "short shots")
        values = [ring[m + 7] for m in reads]
        require(all(check for check, _, _ in values), "counter reads checked")
        counts = [value for _, _, value in values]
        require(counts == [7, 3, 1, 2, 3], "counters read %s" % counts)
        require(all(line[0] for line in core), "framing leaves clk cycles unchecked")
    return builder, verify


def commit_sweep(ring_start_ps=26875):
    rng = random.Random(606)
    scene = Scene(rng)
    victims = sorted(scene.leaks)
    first = 1000
    offsets = [-3, -2, -1, 0, 1, 2, 3]
    shots = 2 + len(offsets) + sum(1 for j in offsets if j < 0)
    cycles = first + SHOT_SPACING * shots + 80
    builder = start(cycles, ring_start_ps)
    line, header = builder.configure(FIRST_LINE, lags=scene.lags, cancel=victims,
                                     adapt={q: 2 for q in range(16)})
    require(apply_shot(builder, header) <= first, "commit_sweep configuration is late")
    edges = [first, first + SHOT_SPACING]
    for t0 in edges:
        scene.shot(builder, t0)

    # each commit toggles the cancellation of half the victims, moves one
    # victim's lags and changes step codes, so its shot shows where it applied
    plan = []
    cancel = set(victims)
    for index, offset in enumerate(offsets):
        previous = edges[-1]
        line = after_core(builder, previous + 150)
        flipped = victims[index % 2::2]
        cancel ^= set(flipped)
        for partition in range(4):
            mask = sum(1 << (q % 4) for q in cancel if q // 4 == partition)
            line = builder.write(line, partition, 0x20, mask)
        moved = victims[index % len(victims)]
        partition, pair = divmod(moved, 4)
        lags = scene.lags[moved]
        shifted = [max(-8, min(8, lag + (1 if index % 2 else -1))) for lag in lags]
        for slot, lag in enumerate(shifted):
            line = builder.write(line, partition, 8 * pair + slot, 0x80 | (lag & 0x1F))
        scene.lags[moved] = shifted
        step = 2 + index % 3
        for q in victims:
            line = builder.write(line, TOP, q, 0x80 | step)
        # the commit goes as late as the shot allows
        header = line
        while builder.clocks.apply_edge(header) + 16 + offset < previous + SHOT_SPACING:
            header += 1
        builder.commit(header)
        t0 = builder.clocks.apply_edge(header) + 16 + offset
        require(t0 >= previous + SHOT_SPACING, "sweep shot too close")
        scene.shot(builder, t0)
        edges.append(t0)
        applied = t0
        if offset < 0:
            applied = t0 + SHOT_SPACING
            scene.shot(builder, applied)
            edges.append(applied)
        plan.append((offset, header, t0, applied, set(cancel), moved, tuple(shifted), step))
    poll(builder, after_core(builder, edges[-1] + 100), builder.ring_cycles - 8,
         STATUS_READS, spacing=30)

    def verify(trace, core, ring):
        by_t0 = {shot.t0: shot for shot in trace.shots}
        require(sorted(by_t0) == edges, "commit_sweep bin 0 edges")
        for offset, header, t0, applied, cancel_set, moved, shifted, step in plan:
            shot = by_t0[applied]
            require(shot.apply and shot.copied == (TOP, 0, 1, 2, 3),
                    "offset %d applies at edge %d" % (offset, applied))
            if applied != t0:
                require(not by_t0[t0].apply, "offset %d applies too early" % offset)
            require(shot.cancel == [int(q in cancel_set) for q in range(16)],
                    "offset %d cancel enables" % offset)
            require(shot.lags[moved] == shifted and shot.step[victims[0]] == step,
                    "offset %d lags and steps" % offset)
            require(any(shot.coef[q][z] for q in victims for z in range(NUM_ZONES)),
                    "offset %d shot has coefficients to show" % offset)
        require(all(line[0] for line in core), "commit_sweep leaves clk cycles unchecked")
    return builder, verify


def cancel_off_adapt(ring_start_ps=20625):
    rng = random.Random(707)
    scene = Scene(rng)
    first = 1000
    shots = 7
    cycles = first + SHOT_SPACING * shots + 40
    builder = start(cycles, ring_start_ps)
    line, header = builder.configure(FIRST_LINE, lags=scene.lags, adapt={q: 1 for q in range(16)})
    require(apply_shot(builder, header) <= first, "cancel_off_adapt configuration is late")
    edges = [first + SHOT_SPACING * k for k in range(shots)]
    for t0 in edges:
        scene.shot(builder, t0)
    # cancellation on from the last shot shows the coefficients it inherits
    line = after_core(builder, edges[-2] + 200)
    line, header = builder.configure(line, cancel=list(range(16)))
    poll(builder, line + 10, builder.ring_cycles - 8, STATUS_READS, spacing=30)

    def verify(trace, core, ring):
        shots_seen = trace.shots
        require([s.t0 for s in shots_seen] == edges, "cancel_off_adapt shots")
        require(shots_seen[-1].apply and shots_seen[-1].cancel == [1] * 16, "cancellation turns on")
        for shot in shots_seen:
            require(all(c == 0 for row in shot.coef for c in row), "a coefficient moved")
        moving = [r for shot in shots_seen[1:] for r in shot.readbacks
                  if (r[3] & 0xFFFFF) and (r[3] >> 20) & 0x7FFFF]
        require(len(moving) > 100, "statistics that would move the coefficients")
    return builder, verify


def step_zero(ring_start_ps=21875):
    rng = random.Random(808)
    scene = Scene(rng)
    victims = sorted(scene.leaks)
    first = 1500
    shots = 5
    cycles = first + SHOT_SPACING * shots + 40
    builder = start(cycles, ring_start_ps)
    line, header = builder.configure(FIRST_LINE, lags=scene.lags, cancel=victims, commit=False)
    # step codes 0 and 1, written in turn, with and without adaptation
    reads = []
    for q in range(16):
        line = builder.write(line, TOP, q, (0x80 if q in victims else 0x00) | q % 2)
        reads.append(line)
        line = builder.read(line, TOP, q)
    header = line
    line = builder.commit(line)
    require(apply_shot(builder, header) <= first, "step_zero configuration is late")
    edges = [first + SHOT_SPACING * k for k in range(shots)]
    for t0 in edges:
        scene.shot(builder, t0)
    poll(builder, line + 10, builder.ring_cycles - 8, STATUS_READS, spacing=30)

    def written(code):
        stimulus = builder.build()
        data = list(stimulus.ring_data)
        for line in reads:
            data[line - 1] = data[line - 1] & 0xF0 | code
        return replace(stimulus, ring_data=data)

    def verify(trace, core, ring):
        values = [ring[m + 7] for m in reads]
        require(all(check for check, _, _ in values), "step reads checked")
        require([value for _, _, value in values] == [0x82 if q in victims else 0x02
                                                       for q in range(16)],
                "step codes 0 and 1 read 2")
        require(all(trace.shots[-1].step[q] == 2 for q in range(16)), "active step 2")
        moved = [q for q in victims if any(trace.shots[-1].coef[q])]
        require(moved == victims, "every victim adapts")
        paths = [s.coef for s in trace.shots]
        require([s.coef for s in expected(written(2))[2].shots] == paths,
                "step codes 0 and 1 adapt exactly as step code 2")
        require([s.coef for s in expected(written(3))[2].shots] != paths,
                "step code 3 adapts otherwise")
    return builder, verify


def lag_edges(ring_start_ps=23125, shots=4, configs=range(LAG_MAX - LAG_MIN + 1)):
    rng = random.Random(909)
    slots = {
        1: [-8, 8, -8, 8], 2: [8, 8, 8, 8], 3: [-8, -8, -8, -8], 4: [0, 0, -8, 8],
        5: [12, -13, 3, -3], 6: [-8, -7, 7, 8], 7: [1, 1, 1, -8], 8: [8, -8, 0, 0],
        9: [2, -2, 2, -2], 10: [-8, -8, 8, 8], 11: [5, -6, 8, -8], 12: [8, 0, 8, 0],
        13: [-1, -1, -8, -8], 14: [6, 7, 8, -8],
    }
    lags = {q: [max(-8, min(8, lag)) for lag in values] for q, values in slots.items()}
    victims = [1, 4, 5, 8, 9, 12, 14]
    leaks = {q: 0.04 for q in victims}
    codes = [pulse_code(rng) for _ in range(NUM_CHANNELS)]
    first = reserved(1200)
    margin = 12
    cycles = first + SHOT_SPACING * shots + 1800 * (len(configs) + 1)
    builder = start(cycles, ring_start_ps)
    line = FIRST_LINE
    reads = []
    edges = []
    if shots:
        for q, values in slots.items():
            partition, pair = divmod(q, 4)
            for slot, lag in enumerate(values):
                line = builder.write(line, partition, 8 * pair + slot, 0x80 | (lag & 0x1F))
        line, header = builder.configure(line, cancel=victims, adapt={q: 1 for q in victims})
        for q in (5, 6):
            partition, pair = divmod(q, 4)
            for slot in range(8):
                reads.append((line, q, slot))
                line = builder.read(line, partition, 8 * pair + slot)
        require(apply_shot(builder, header) <= first - margin, "lag_edges configuration is late")
        edges = [first + SHOT_SPACING * k for k in range(shots)]
    for t0 in edges:
        length = SHOT_BINS + 2 * margin + 16
        streams = [own_stream(rng, codes[c], length, rng.randint(14, 20))
                   for c in range(NUM_CHANNELS)]
        builder.samples(t0 - margin, mixed_rows(streams, leaks, lags))
        # valid low on the edge after bin 1,023 alone, so that no shot is long
        builder.invalid(t0 + SHOT_BINS, 1)
        builder.shot_strobe(t0 - 1, 1)

    # then every slot of every pair, with cancellation and adaptation on
    # everywhere. Each commit moves every slot on by one lag, so each slot
    # takes all 17 lags in turn and no two slots of a pair share one.
    lag_count = LAG_MAX - LAG_MIN + 1
    sweep = []
    if edges:
        line = after_core(builder, edges[-1] + 20)
    for config in configs:
        slot_lags = {q: [(config + 3 * slot + 5 * q) % lag_count + LAG_MIN
                         for slot in range(NUM_LAGS)] for q in range(16)}
        opening = config == configs[0]
        line, header = builder.configure(line, lags=slot_lags,
                                         cancel=range(16) if opening else (),
                                         adapt={q: 1 for q in range(16)} if opening else None)
        t0 = apply_shot(builder, header)
        if edges:
            t0 = max(edges[-1] + SHOT_SPACING, t0)
        builder.samples(t0 - margin, burst_rows(rng, SHOT_BINS + 2 * margin + 16))
        builder.invalid(t0 + SHOT_BINS, 1)
        builder.shot_strobe(t0 - 1, 1)
        edges.append(t0)
        sweep.append(slot_lags)
        line = after_core(builder, t0 + 40)
    builder.truncate(edges[-1] + SHOT_BINS + 2 * margin + 40)
    if reads:
        poll(builder, reads[-1][0] + 10, builder.ring_cycles - 8, STATUS_READS, spacing=30)

    def verify(trace, core, ring):
        shots_seen = trace.shots
        require([s.t0 for s in shots_seen] == edges, "lag_edges shots")
        require(not any(s.long for s in shots_seen)
                and all(builder.valid[t0 + SHOT_BINS + 1] for t0 in edges),
                "samples resume one edge after every shot")
        if shots:
            for q, values in lags.items():
                require(shots_seen[0].lags[q] == tuple(values), "pair %d lags" % q)
            values = [ring[m + 7] for m, _, _ in reads]
            require(all(check for check, _, _ in values), "slot reads checked")
            expected_values = [0x80 | (lags[q][slot] & 0x1F) if slot < 4 else 0
                               for _, q, slot in reads]
            require([value for _, _, value in values] == expected_values, "slot read values")
            require(all(any(shots_seen[shots - 1].coef[q]) for q in victims), "victims adapt")
        if not configs:
            return
        taken = {(q, slot): set() for q in range(16) for slot in range(NUM_LAGS)}
        for shot, slot_lags in zip(shots_seen[shots:], sweep):
            require(shot.apply and shot.cancel == [1] * 16, "sweep shot at %d applies" % shot.t0)
            require(shot.lags == [tuple(slot_lags[q]) for q in range(16)],
                    "sweep shot at %d lags" % shot.t0)
            for (q, slot), seen in taken.items():
                seen.add(slot_lags[q][slot])
        require(all(len(seen) == len(configs) for seen in taken.values()),
                "every slot takes every lag of the sweep")
        inner = range(1, 15)
        require(all(sum(1 for shot in shots_seen[shots + 2:] if any(shot.coef[q]))
                    > len(configs) // 2 for q in inner), "inner pairs cancel with coefficients")
        for q in inner:
            neighbour = pair_neighbour(q)
            replicas = [sum(builder.data[n + lag][neighbour] for lag in slot_lags[q])
                        for t0, slot_lags in zip(edges[shots:], sweep)
                        for n in range(t0, t0 + SHOT_BINS)]
            require(min(replicas) < -4096 and max(replicas) >= 4096 + 32,
                    "pair %d replica passes both y8 limits" % q)
    return builder, verify


def saturation(ring_start_ps=24375):
    rng = random.Random(1010)
    first = 1000
    shots = 5
    cycles = first + SHOT_SPACING * shots + 40
    builder = start(cycles, ring_start_ps)
    lags = {5: [0], 8: [0], 10: [0, 0, 0, 0], 3: [1]}
    line, header = builder.configure(FIRST_LINE, lags=lags, cancel=[5, 8, 10, 3],
                                     adapt={5: 1, 8: 1, 10: 1, 3: 1})
    require(apply_shot(builder, header) <= first, "saturation configuration is late")
    edges = [first + SHOT_SPACING * k for k in range(shots)]
    for k, t0 in enumerate(edges):
        rows = []
        for n in range(SHOT_BINS):
            row = [0] * NUM_CHANNELS
            if n % 4 == 0:
                # channel 3 leaks into channel 2 at +1.3 and into 4 at -1.3;
                # channel 4 reaches channel 5 through four equal slots
                source = rng.choice((-1, 1)) * rng.randint(900, 1500)
                row[3] = source
                row[2] = clip12(int(1.3 * source))
                row[4] = clip12(int(-1.3 * source))
                row[5] = clip12(int(0.5 * row[4]))
                row[1] = rng.randint(-2048, 2047)
            if k == shots - 1 and n % 4 == 2:
                # against saturated coefficients, drive the output to its limits
                sign = rng.choice((-1, 1))
                row[3] = -2047 * sign
                row[2] = 2047 * sign
                row[4] = -2047 * sign
                row[5] = rng.randint(-2048, 2047)
            rows.append(row)
        builder.shot_strobe(t0 - 1, 1)
        builder.samples(t0, rows)
    poll(builder, line + 10, builder.ring_cycles - 8, STATUS_READS, spacing=30)

    def verify(trace, core, ring):
        last = trace.shots[-1]
        require(sum(1 for c in last.coef[5] if c == 2047) > 32, "coefficient saturates high")
        require(sum(1 for c in last.coef[8] if c == -2048) > 32, "coefficient saturates low")
        samples = [line[3] for line in core if line[1]]
        require(any(32767 in row for row in samples), "cleaned output saturates high")
        shot_lines = [n for n in range(last.t0 + 16, last.t0 + SHOT_BINS + 16)]
        low = [n for n in shot_lines if -32768 in core[n][3]
               and builder.data[n - 16][core[n][3].index(-32768)] != -2048]
        require(low, "cleaned output saturates low")
        require(any(abs(builder.data[n][4]) * 4 >= 4096 for n in range(last.t0, last.t0 + 64)),
                "replica beyond the y8 range")
    return builder, verify


class Release31(Simulator):
    residual_bits = 7


def full_scale_r8(ring_start_ps=24375):
    # Channel 3 at 2,046 against its low neighbour at 1,000 over zone 0. With
    # c = 0 the cleaned sample is 32,736, so r8 = 64, y8 = 31 and E = 15,376.
    # Shot 0 applies and its statistics set the coefficient of shot 2.
    first = 600
    shots = 3
    q = 6
    edges = [first + SHOT_SPACING * k for k in range(shots)]
    builder = start(edges[-1] + SHOT_BINS + 200, ring_start_ps)
    line, header = builder.configure(FIRST_LINE, lags={q: [0]}, cancel=[q], adapt={q: 2},
                                     energy_min=0)
    require(apply_shot(builder, header) <= first, "full_scale_r8 configuration is late")
    rows = [[0] * NUM_CHANNELS for _ in range(SHOT_BINS)]
    for row in rows[:16]:
        row[2:4] = [1000, 2046]
    for t0 in edges:
        builder.shot_strobe(t0 - 1, 1)
        builder.samples(t0, rows)
    reads = [after_core(builder, edges[-1] + SHOT_BINS + 40)]
    builder.read(reads[0], TOP, 0x20)
    builder.truncate(after_ring(builder, reads[0] + 16))

    def readback(shot, zone):
        for partition, pair, where, word, new in shot.readbacks:
            if 4 * partition + pair == q and where == zone:
                fields = unpack_readback(word)
                return fields["power"], fields["energy"], fields["coefficient"], new
        raise CaseError("no readback of pair %d zone %d" % (q, zone))

    def verify(trace, core, ring):
        shots_seen = trace.shots
        require([shot.t0 for shot in shots_seen] == edges, "full_scale_r8 bin 0 edges")
        require(shots_seen[0].apply and not shots_seen[0].zero_coef, "shot 0 applies")
        require(all(shot.complete and shot.adapt and shot.cancel[q] and shot.adapt_enable[q]
                    and shot.energy_min == 0 for shot in shots_seen), "pair 6 cancels and adapts")
        require(not any(shot.clipped for shot in shots_seen), "no clipped bin")
        require([ring[m + 7] for m in reads] == [(1, 1, 3)], "shot count")
        require(all(line[0] for line in core), "full_scale_r8 leaves clk cycles unchecked")

        bin0 = edges[2] + LATENCY - 1
        require(core[bin0][1:3] == (1, 1), "bin 0 of shot 2 at clk line %d" % bin0)
        require(core[edges[1] + LATENCY - 1][3][3] == 32736, "cleaned sample at c = 0")
        require(readback(shots_seen[1], 0) == (31744, 15376, 0, 992),
                "readback of zone 0: %s" % (readback(shots_seen[1], 0),))
        require(shots_seen[2].coef[q][0] == 992, "coefficient of shot 2")
        require(all(core[bin0 + n][3][3] == 24986 for n in range(16)), "zone 0 of shot 2")

        # with r8 held in 7 bits P is 31,248 and the write carries 977
        old = Release31(builder.build()).run()
        require(readback(old.shots[1], 0) == (31248, 15376, 0, 977),
                "release 3.1 readback of zone 0: %s" % (readback(old.shots[1], 0),))
        require(old.core[:bin0] == core[:bin0], "release 3.1 differs ahead of shot 2")
        require(old.core[bin0][3][3] == 25103, "release 3.1 at bin 0 of shot 2")
    return builder, verify


def edge_channels(ring_start_ps=25625):
    rng = random.Random(1111)
    codes = [pulse_code(rng) for _ in range(NUM_CHANNELS)]
    lags = {q: [0, 1, -1] for q in range(16)}
    leaks = {1: 0.15, 14: 0.12}
    first = 1400
    shots = 4
    cycles = first + SHOT_SPACING * shots + 40
    builder = start(cycles, ring_start_ps)
    line, header = builder.configure(FIRST_LINE, lags=lags, cancel=[0, 1, 14, 15],
                                     adapt={q: 2 for q in range(16)})
    require(apply_shot(builder, header) <= first, "edge_channels configuration is late")
    edges = [first + SHOT_SPACING * k for k in range(shots)]
    for t0 in edges:
        streams = [own_stream(rng, codes[c], SHOT_BINS + 16, rng.randint(20, 30), 800, 2000)
                   for c in range(NUM_CHANNELS)]
        builder.shot_strobe(t0 - 1, 1)
        builder.samples(t0, mixed_rows(streams, leaks, lags))
    poll(builder, line + 10, builder.ring_cycles - 8, STATUS_READS, spacing=30)

    def verify(trace, core, ring):
        for shot in trace.shots:
            require(not any(shot.coef[0]) and not any(shot.coef[15]), "outer pairs moved")
        require(any(trace.shots[-1].coef[1]) and any(trace.shots[-1].coef[14]),
                "inner pairs of the edge channels adapt")
        for shot in trace.shots[1:]:
            for partition, pair, zone, word, new in shot.readbacks:
                if 4 * partition + pair in (0, 15):
                    require((word >> 20) & 0x7FFFF == 0, "outer pair energy")
    return builder, verify


def ring_regs(ring_start_ps=26875):
    rng = random.Random(1212)
    builder = start(reserved(6400), ring_start_ps)
    reads = []
    line = FIRST_LINE

    def read(node, address):
        nonlocal line
        reads.append((line, node, address))
        line = builder.read(line, node, address)

    # defaults
    for address in (0x00, 0x07, 0x20, 0x21, 0x22, 0x23, 0x24, 0xFF):
        read(0, address)
    for address in (0x00, 0x0F, 0x10, 0x11, 0x20, 0x24, 0x25, 0x26, 0x27, 0xFF):
        read(TOP, address)

    # hop counts no node serves, a frame of no command, the reserved bit
    for command, hop, low in ((CMD_WRITE, 6, 1), (CMD_READ, 7, 0), (CMD_NONE, 0, 1),
                              (CMD_NONE, 3, 0), (CMD_WRITE, 1, 1), (CMD_READ, 4, 1)):
        line = builder.frame(line, command, hop, 0x20, 0x3C, low_bits=low)
    read(0, 0x20)
    read(3, 0x20)
    # a write cut short after its address byte is acted on by no node
    builder.ring_bytes(line, [CMD_WRITE << 6 | 2 << 3, 0x20])
    line += 3
    read(1, 0x20)

    # nor is a commit cut short after its address byte or its header: every
    # node is unlocked again once the frame has passed. The top refuses the
    # second, because its lock from the first lies within the five edges it
    # looks back on, and aborts it without counting it.
    cut_commits = [line]
    builder.ring_bytes(line, [CMD_COMMIT << 6, 0])
    line += 3
    cut_commits.append(line)
    builder.ring_bytes(line, [CMD_COMMIT << 6])
    line += 2
    abort_polls = []
    for _ in range(8):
        abort_polls.append(line)
        line = builder.read(line, TOP, 0x26)
    unlocked = len(reads)
    for node in (0, 1, 2, 3):
        read(node, 0x23)
    read(TOP, 0x26)
    read(TOP, 0x25)

    # locked: writes and a second commit are refused and counted, reads served
    line = builder.write(line, 1, 0x20, 0x9)
    commit = line
    line = builder.commit(line)
    # a commit cut short while locked is refused by u_part0 and by the top,
    # counted by neither, and marks an abort at the top
    cut_commits.append(line)
    builder.ring_bytes(line, [CMD_COMMIT << 6, 0])
    line += 3
    marked = len(reads)
    read(0, 0x23)
    read(0, 0x22)
    read(TOP, 0x26)
    read(TOP, 0x25)
    second = line
    line = builder.commit(line)
    refused = []
    for node in (0, 1, 2, 3, TOP):
        refused.append(line)
        line = builder.write(line, node, 0x20 if node != TOP else 3, 0x01)
    for node in (1, TOP):
        read(node, 0x20 if node != TOP else 3)
    counted = len(reads)
    for node in (0, 1, 2, 3):
        read(node, 0x23)
        read(node, 0x22)
    read(TOP, 0x26)
    read(TOP, 0x25)

    # the shot that unlocks the commit, and a second one, feed the counters
    unlock = after_ring(builder, line, 20)
    builder.shot_strobe(unlock, 1)
    builder.samples(unlock + 1, [[rng.randint(-2048, 2047) for _ in range(8)] for _ in range(40)])
    builder.shot_strobe(unlock + 10, 1)
    second_shot = unlock + 1 + SHOT_SPACING
    builder.shot_strobe(unlock + 500, 1)
    builder.shot_strobe(second_shot - 1, 0)
    builder.samples(second_shot, [[rng.randint(-2048, 2047) for _ in range(8)]
                                  for _ in range(SHOT_BINS + 3)])
    line = max(line, after_core(builder, unlock + 200))
    for node in (0, 1, 2, 3):
        read(node, 0x23)
    read(TOP, 0x26)
    after = []
    for node in (0, 1, 2, 3, TOP):
        after.append(line)
        line = builder.write(line, node, 0x20 if node != TOP else 3, 0x02)
    for node in (0, 1, 2, 3):
        read(node, 0x22)
        read(node, 0x20)
    read(TOP, 0x25)
    read(TOP, 3)

    # every register of every node written and read back
    for partition in range(4):
        full = partition in (0, 3)
        for pair in range(4):
            for slot in range(8 if full else 4):
                line = builder.write(line, partition, 8 * pair + slot, rng.randrange(256))
        line = builder.write(line, partition, 0x20, 0x10 | partition + 5)
        if full:
            line = builder.write(line, partition, 0x21, 0x07)
        for address in list(range(0x20)) + [0x20, 0x21, 0x28, 0x80]:
            if not full and address < 0x20 and address % 8 >= 4:
                continue
            read(partition, address)
    for q in range(16):
        line = builder.write(line, TOP, q, rng.randrange(256) & 0x8F | (0x70 if q % 3 else 0))
    for q in range(16):
        read(TOP, q)
    for value in (0x00, 0xFF, rng.randrange(256)):
        line = builder.write(line, TOP, 0x10, value)
        read(TOP, 0x10)
        read(TOP, 0x11)

    line = max(line, after_core(builder, second_shot + SHOT_BINS + 3) + 30)
    counters = []
    for address in range(0x20, 0x27):
        counters.append(line)
        read(TOP, address)

    # a last commit after the aborts is taken by every node and applied
    final = line
    line = builder.commit(line)
    third_shot = max(apply_shot(builder, final), second_shot + SHOT_SPACING)
    builder.shot_strobe(third_shot - 1, 0)
    builder.samples(third_shot, [[rng.randint(-2048, 2047) for _ in range(8)]
                                 for _ in range(40)])
    line = max(line, after_core(builder, third_shot + 60))
    released = len(reads)
    for node in (0, 1, 2, 3):
        read(node, 0x23)
    read(TOP, 0x26)
    builder.truncate(after_ring(builder, line + 10))

    def verify(trace, core, ring):
        def value(index):
            return ring[reads[index][0] + 7][2]

        for start_line, node, address in reads:
            require(ring[start_line + 5][0] and ring[start_line + 7][0],
                    "read of node %s address %02x at ring line %d unchecked"
                    % (node, address, start_line))
        require([value(index) for index in range(unlocked, unlocked + 6)] == [0] * 6,
                "nodes unlocked and nothing counted after the cut commits")
        polled = [ring[start + 7] for start in abort_polls]
        require(all(ring[start + 5][0] for start in abort_polls)
                and any(check and data & 8 for check, _, data in polled),
                "abort of the cut commit seen at the top %s" % polled)
        cuts = [(m, node) for kind, m, node in trace.commits if kind == "cut"]
        require(len(cuts) == 9 and all(m < cut_commits[2] for m, _ in cuts),
                "cut commits lock every node and only while unlocked")
        top_refusals = [m for kind, m, node in trace.commits
                        if kind == "cut_refuse" and node == TOP]
        require(top_refusals == [cut_commits[1] + 5, cut_commits[2] + 5],
                "the top refuses the second cut commit and the one while locked")
        aborts = [(m, nodes) for kind, m, nodes in trace.commits if kind == "abort"]
        require([nodes for _, nodes in aborts] == [(TOP,), (TOP,)]
                and builder.clocks.core_edge(aborts[0][0]) < builder.clocks.ring_edge(commit)
                and aborts[1][0] > trace.shots[0].t0, "aborts of the top alone %s" % aborts)
        require(ring[commit + 5][2] & 6 == 4, "commit accepted")
        taken = [(kind, node) for kind, m, node in trace.commits
                 if kind not in ("apply", "abort")
                 and m == cut_commits[2] + (5 if node == TOP else 1 + node)]
        require(taken == [("cut_refuse", 0), ("pass", 1), ("pass", 2), ("pass", 3),
                          ("cut_refuse", TOP)],
                "the cut commit while locked is passed on and not counted %s" % taken)
        require([value(index) for index in range(marked, marked + 4)] == [1, 0, 5, 0],
                "abort marked by the cut commit while locked")
        require(ring[second + 5][2] & 6 == 2, "second commit refused")
        require(all(ring[m + 5][2] & 6 == 2 for m in refused), "locked writes refused")
        require([value(index) for index in range(counted, counted + 10)]
                == [1, 2, 1, 1, 1, 1, 1, 1, 5, 2], "locked nodes and refused counts")
        require(all(ring[m + 5][2] & 6 == 4 for m in after), "writes after the unlock")
        values = [ring[m + 7][2] for m in counters]
        require(values[:5] == [2, 1, 1, 1, 1], "status counters %s" % values)
        require(ring[final + 5][2] & 6 == 4, "last commit accepted")
        require([value(index) for index in range(released, released + 5)] == [0] * 5,
                "every node released after the last commit")
        shots = trace.shots
        require(len(shots) == 3 and shots[0].apply and not shots[1].apply and shots[2].apply
                and shots[2].copied == (TOP, 0, 1, 2, 3), "ring_regs shots")
    return builder, verify


def cut_commit(ring_start_ps=21875):
    # commit frames cut short after the address byte and after the header,
    # each far from any other commit, so that every node takes the header
    # and the cut alone must take each request back
    rng = random.Random(1818)
    builder = start(reserved(4000), ring_start_ps)
    reads = []
    line = FIRST_LINE

    def read(node, address):
        nonlocal line
        reads.append((line, node, address))
        line = builder.read(line, node, address)

    cuts = []
    served = []
    for length in (2, 1):
        cuts.append(line)
        builder.ring_bytes(line, [CMD_COMMIT << 6, 0][:length])
        line += length + 2
        status = len(reads)
        for node in (0, 1, 2, 3):
            read(node, 0x23)
        read(TOP, 0x26)
        writes = []
        for node in (0, 1, 2, 3, TOP):
            address = 0x20 if node != TOP else 3 + length
            writes.append(line)
            line = builder.write(line, node, address, rng.randrange(2, 16))
            read(node, address)
        served.append((status, writes))
        line += 8
    counts = len(reads)
    for node in (0, 1, 2, 3, TOP):
        read(node, 0x22 if node != TOP else 0x25)

    # a whole commit afterwards is taken by every node and applied
    final = line
    line = builder.commit(line)
    t0 = apply_shot(builder, final)
    builder.shot_strobe(t0 - 1, 1)
    builder.samples(t0, [[rng.randint(-2048, 2047) for _ in range(8)] for _ in range(40)])
    line = max(line, after_core(builder, t0 + 60))
    released = len(reads)
    for node in (0, 1, 2, 3):
        read(node, 0x23)
    read(TOP, 0x26)
    builder.truncate(after_ring(builder, line + 10))

    def verify(trace, core, ring):
        def value(index):
            return ring[reads[index][0] + 7][2]

        written = builder.ring_data
        for start_line, node, address in reads:
            require(ring[start_line + 5][0] and ring[start_line + 7][0],
                    "read of node %s address %02x at ring line %d unchecked"
                    % (node, address, start_line))
        cut = [(m, node) for kind, m, node in trace.commits if kind == "cut"]
        require(cut == [(m + (5 if node == TOP else 1 + node), node)
                        for m in cuts for node in (0, 1, 2, 3, TOP)],
                "every node takes both cut commits %s" % cut)
        for (status, writes), m in zip(served, cuts):
            require([value(index) for index in range(status, status + 5)] == [0] * 5,
                    "nodes unlocked after the commit cut at ring line %d" % m)
            require(all(ring[w + 5][0] and ring[w + 5][2] & 6 == 4 for w in writes),
                    "writes after the commit cut at ring line %d" % m)
            require([value(index) for index in range(status + 5, status + 10)]
                    == [written[w + 2] for w in writes],
                    "values written after the commit cut at ring line %d" % m)
        require([value(index) for index in range(counts, counts + 5)] == [0] * 5,
                "cut commits are not counted")
        require(ring[final + 5][0] and ring[final + 5][2] & 6 == 4, "whole commit accepted")
        shots = trace.shots
        require(len(shots) == 1 and shots[0].apply and shots[0].copied == (TOP, 0, 1, 2, 3),
                "the whole commit applies everywhere")
        last = [written[w + 2] for w in served[-1][1]]
        require(shots[0].cancel == [(last[q // 4] >> (q % 4)) & 1 for q in range(16)],
                "cancel enables written after the cut commits")
        require([value(index) for index in range(released, released + 5)] == [0] * 5,
                "every node released after the whole commit")
    return builder, verify


def cut_refused(ring_start_ps=24375):
    # commit frames that enter with the refused flag set, as a partition
    # leaves a frame that it refuses, while every node is free: cut after
    # the header, cut after the address byte, and whole. The partitions pass
    # each on, the top refuses it and aborts it, nothing is applied, and a
    # whole commit afterwards applies everywhere. A partition refuses a frame
    # of its own only while the top is busy too (model test), so this is how
    # such a refusal reaches a top that is free.
    rng = random.Random(2020)
    builder = start(reserved(4000), ring_start_ps)
    reads = []
    line = FIRST_LINE

    def read(node, address):
        nonlocal line
        reads.append((line, node, address))
        line = builder.read(line, node, address)

    frames = []
    polled = []
    for length in (1, 2, 3):
        frames.append(line)
        builder.ring_bytes(line, [CMD_COMMIT << 6 | 2, 0, 0][:length])
        line += length + 1
        polls = []
        for _ in range(10):
            polls.append(len(reads))
            read(TOP, 0x26)
        status = len(reads)
        for node in (0, 1, 2, 3):
            read(node, 0x23)
            read(node, 0x22)
        read(TOP, 0x26)
        read(TOP, 0x25)
        polled.append((polls, status))
        line += 6

    # a whole commit afterwards is taken by every node and applied
    line = builder.write(line, 2, 0x20, 0x5)
    final = line
    line = builder.commit(line)
    t0 = apply_shot(builder, final)
    builder.shot_strobe(t0 - 1, 1)
    builder.samples(t0, [[rng.randint(-2048, 2047) for _ in range(8)] for _ in range(40)])
    line = max(line, after_core(builder, t0 + 60))
    released = len(reads)
    for node in (0, 1, 2, 3):
        read(node, 0x23)
    read(TOP, 0x26)
    builder.truncate(after_ring(builder, line + 10))

    def verify(trace, core, ring):
        def value(index):
            return ring[reads[index][0] + 7][2]

        simulator = Simulator(builder.build())
        simulator.run()
        for m, length in zip(frames, (1, 2, 3)):
            require(all(simulator.top_free[edge] for edge in range(m + 1, m + 6)),
                    "the top is free for the frame of %d bytes" % length)
            require(ring[m + 5] == (1, 1, CMD_COMMIT << 6 | 3 << 3 | 2),
                    "frame of %d bytes leaves refused and not done" % length)
            taken = [(kind, node) for kind, edge, node in trace.commits
                     if kind not in ("apply", "abort", "abort_request")
                     and edge == m + (5 if node == TOP else 1 + node)]
            top = "refuse" if length == 3 else "cut_refuse"
            require(taken == [("pass", 0), ("pass", 1), ("pass", 2), ("pass", 3), (top, TOP)],
                    "frame of %d bytes passed on and refused by the top %s" % (length, taken))
        aborts = [(edge, nodes) for kind, edge, nodes in trace.commits if kind == "abort"]
        require([nodes for _, nodes in aborts][:3] == [(TOP,)] * 3,
                "each refused frame is aborted by the top alone %s" % aborts)
        for (polls, status), count in zip(polled, (0, 0, 1)):
            require(any(value(index) & 8 for index in polls), "the abort shows in 0x26")
            require([value(index) for index in range(status, status + 10)]
                    == [0] * 8 + [0, count], "nodes released, refusal counted only when whole")
        shots = trace.shots
        require(len(shots) == 1 and shots[0].apply and shots[0].copied == (TOP, 0, 1, 2, 3)
                and shots[0].cancel[8:12] == [1, 0, 1, 0], "the whole commit applies everywhere")
        require(all(edge < shots[0].t0 for edge, _ in aborts), "nothing applied before it")
        require([value(index) for index in range(released, released + 5)] == [0] * 5,
                "every node released after the whole commit")
        require(all(line[0] for line in core), "cut_refused leaves clk cycles unchecked")
    return builder, verify


def step_joint(ring_start_ps=20625):
    # channel 3 lies between channels 2 and 4, which carry the same echo, so
    # pairs 6 and 7 adapt as one loop. Written with step code 1, which is
    # stored as 2, the summed coefficient settles on the summed leakage.
    rng = random.Random(1313)
    leak = 0.3
    first = 1000
    shots = 10
    cycles = first + SHOT_SPACING * shots + 40
    builder = start(cycles, ring_start_ps)
    line, header = builder.configure(FIRST_LINE, lags={6: [0], 7: [0]}, cancel=[6, 7],
                                     adapt={6: 1, 7: 1}, commit=False)
    reads = []
    for q in (6, 7):
        reads.append(line)
        line = builder.read(line, TOP, q)
    header = line
    line = builder.commit(line)
    require(apply_shot(builder, header) <= first, "step_joint configuration is late")
    edges = [first + SHOT_SPACING * k for k in range(shots)]
    for t0 in edges:
        rows = [[rng.randint(-40, 40) for _ in range(NUM_CHANNELS)] for _ in range(SHOT_BINS)]
        for zone in range(NUM_ZONES):
            bins = rng.sample(range(16), 6)
            for n in bins[:4]:
                echo = rng.choice((-1, 1)) * rng.randint(900, 1500)
                row = rows[16 * zone + n]
                row[2] = row[4] = echo
                row[3] = round(2 * leak * echo)
            # an own return of channel 3 where its neighbours are quiet
            rows[16 * zone + bins[4]][3] = rng.choice((-1, 1)) * rng.randint(600, 1200)
        builder.shot_strobe(t0 - 1, 1)
        builder.samples(t0, rows)
    poll(builder, line + 10, builder.ring_cycles - 8, STATUS_READS, spacing=30)

    def written(code):
        stimulus = builder.build()
        data = list(stimulus.ring_data)
        for line in reads:
            data[line - 1] = 0x80 | code
        return replace(stimulus, ring_data=data)

    def verify(trace, core, ring):
        require([ring[m + 7] for m in reads] == [(1, 1, 0x82)] * 2, "step code 1 reads 2")
        shots_seen = trace.shots
        require(len(shots_seen) == shots and shots_seen[0].apply, "step_joint shots")
        require(shots_seen[-1].step[6:8] == [2, 2], "active step 2")
        target = round(2 * leak * 2048)
        errors = [sum(abs(shot.coef[6][z] + shot.coef[7][z] - target) for z in range(NUM_ZONES))
                  / NUM_ZONES for shot in shots_seen]
        require(errors[-1] < 0.1 * target and max(errors[-3:]) < 0.15 * target,
                "summed coefficients settle: %s" % [round(e) for e in errors])
        require(all(line[0] for line in core), "step_joint leaves clk cycles unchecked")
        paths = [shot.coef for shot in shots_seen]
        require([shot.coef for shot in Simulator(written(2)).run().shots] == paths,
                "step code 1 adapts exactly as step code 2")
        require([shot.coef for shot in Simulator(written(3)).run().shots] != paths,
                "step code 3 adapts otherwise")
    return builder, verify


def commit_ring_reset(ring_start_ps=23125, chunk=slice(None), outcomes=(True, False)):
    rng = random.Random(1414)
    scene = Scene(rng)
    victims = sorted(scene.leaks)
    require(sorted({q // 4 for q in victims}) == [0, 1, 2, 3], "a victim in every partition")
    first = 1000
    warm = 2
    # ring resets fall 0.625 + 2.5k ns after the apply shot's bin 0 edge t0:
    # across edges t0-4, t0-3 (the last whose request the decision at t0
    # takes), t0-2, t0 and the copy edge t0+2, at each clk phase a ring input
    # change can take, and then in every clk cycle from 16 before t0 to 24
    # after it, past the drop of the acknowledge, at the three phases in
    # turn. The last five fall on the first ring cycles after the request
    # rises, before the decision.
    probed = [-13, -12, -11, -10, -9, -8, -7, -6, -1, 0, 5, 6]
    steps = sorted(set(probed) | {3 * (cycle - 1) + cycle % 3 for cycle in range(-16, 25)})
    entries = [("gap", step) for step in steps] + [("rise", line) for line in range(5)]
    left_out = ("gap", -9)
    # Where the phase drifts, the reset's phase against clk is the run's, and
    # each entry puts it in one clk cycle, counted from t0 as the cycle that
    # ends on edge t0 + step.
    drifts = Clocks(0, PERIOD_PS).drifts()
    if drifts:
        probed = range(-4, 4)
        entries = ([("cycle", step) for step in range(-16, 25)]
                   + [("rise", line) for line in range(5)])
        left_out = ("cycle", -2)
    entries = entries[chunk]
    require(drifts or ring_start_ps % 2500 == 625,
            "commit_ring_reset is written for a ring start of 625 ps modulo 2.5 ns")
    cycles = first + (warm + len(entries)) * SHOT_SPACING + 20 * len(entries) + 64
    builder = start(cycles, ring_start_ps)
    clocks = builder.clocks
    period_ps = clocks.period_ps

    # two configurations that differ in every partition and at the top: the
    # lags show in the apply shot, step codes and energy floor in the next
    shifted = {q: [lag - 2 if lag > 0 else lag + 2 for lag in scene.lags[q]] for q in victims}
    configs = [({q: scene.lags[q] for q in victims}, 2, 4), (shifted, 6, 1)]
    lags, code, floor = configs[0]
    line, header = builder.configure(FIRST_LINE, lags=lags, cancel=victims,
                                     adapt={q: code for q in victims}, energy_min=floor)
    require(apply_shot(builder, header) <= first, "commit_ring_reset configuration is late")
    for k in range(warm):
        scene.shot(builder, first + SHOT_SPACING * k)
    active = 0
    sweep = []
    line = after_core(builder, first + SHOT_SPACING * (warm - 1) + 100)
    t0 = first + SHOT_SPACING * warm
    for kind, step in entries:
        chosen = 1 - active
        lags, code, floor = configs[chosen]
        written = line
        line, _ = builder.configure(line, lags=lags, cancel=victims,
                                    adapt={q: code for q in victims}, energy_min=floor,
                                    commit=False)
        staged = line
        line = builder.read(line, TOP, victims[0])
        header = line
        line = builder.commit(line)
        t0 = max(t0, apply_shot(builder, header))
        if kind == "rise":
            reset_line = header + 6 + step
            gap_ps = clocks.ring_input(reset_line) - clocks.core_edge(t0)
        elif kind == "cycle":
            while True:
                reset_line = max(line + 8, -(-(clocks.core_edge(t0 + step - 1)
                                               - clocks.ring_input(0)) // RING_PERIOD_PS))
                gap_ps = clocks.ring_input(reset_line) - clocks.core_edge(t0)
                if gap_ps < period_ps * step:
                    break
                t0 += 1
        else:
            gap_ps = 625 + 2500 * step
            while ((clocks.core_edge(t0) + gap_ps - clocks.ring_input(0)) % RING_PERIOD_PS
                   or clocks.core_edge(t0) + gap_ps < clocks.ring_input(line + 8)):
                t0 += 1
            reset_line = (clocks.core_edge(t0) + gap_ps - clocks.ring_input(0)) // RING_PERIOD_PS
        require(line + 3 <= reset_line, "commit_ring_reset commit meets its reset")
        builder.ring_reset(reset_line, RING_RESET_LINES)
        scene.shot(builder, t0)
        applied = gap_ps > -3 * period_ps
        if applied:
            active = chosen
        line = reset_line + RING_RESET_LINES + 2
        checks = []
        for node, address in ((TOP, 0x26), (0, 0x23), (3, 0x20), (1, 0x08), (TOP, 0x10)):
            checks.append(line)
            line = builder.read(line, node, address)
        sweep.append((gap_ps, t0, header, reset_line, staged, chosen, applied, checks, written,
                      kind != "rise" and step in probed))
        line += 12
        t0 += SHOT_SPACING
    end = sweep[-1][1] + SHOT_BINS + 40
    require(end <= cycles, "commit_ring_reset runs out of cycles")
    builder.truncate(end)
    poll(builder, line, builder.ring_cycles - 8, STATUS_READS, spacing=30)

    def differing(stimulus, core, first_edges, channels=range(NUM_CHANNELS)):
        # det lines of the shots at first_edges that the changed stimulus moves
        other = Simulator(stimulus).run().core
        return [sum(1 for n in range(edge + LATENCY - 1, edge + LATENCY - 1 + SHOT_BINS)
                    if [other[n][3][c] for c in channels] != [core[n][3][c] for c in channels])
                for edge in first_edges]

    def verify(trace, core, ring):
        shots = trace.shots
        require(len(shots) == warm + len(entries), "commit_ring_reset shot count")
        require(all(line[0] for line in core), "commit_ring_reset leaves clk cycles unchecked")
        stimulus = builder.build()
        by_t0 = {shot.t0: shot for shot in shots}
        edges = [entry[1] for entry in sweep]
        resets = [m for kind, m, _ in trace.commits if kind == "staging_reset"]
        require(resets == [entry[3] + 2 for entry in sweep], "staging resets three edges late")
        seen_outcomes = set()
        for index, entry in enumerate(sweep):
            gap_ps, t0, header, reset_line, staged, chosen, applied, checks = entry[:8]
            shot = by_t0.get(t0)
            require(shot is not None, "commit_ring_reset shot at edge %d" % t0)
            where = "ring reset %+d ps from edge %d" % (gap_ps, t0)
            lags, code, floor = configs[chosen]
            require(ring[staged + 7] == (1, 1, 0x80 | code), "%s: staged step code" % where)
            require([ring[m + 7] for m in checks] == [(1, 1, 0)] * 4 + [(1, 1, 4)],
                    "%s: nodes unlocked and staging cleared" % where)
            require(shot.marked == applied and shot.apply == applied
                    and shot.copied == ((TOP, 0, 1, 2, 3) if applied else ()),
                    "%s: commit %s in every node" % (where, "applied" if applied else "dropped"))
            before = shots[shots.index(shot) - 1]
            config = (shot.lags, shot.cancel, shot.step, shot.adapt_enable, shot.energy_min)
            if applied:
                require(all(shot.lags[q] == tuple(lags[q]) and shot.step[q] == code
                            for q in victims) and shot.energy_min == floor,
                        "%s: committed configuration" % where)
                if gap_ps > 0:
                    margin = clocks.ring_edge(reset_line + 2) - clocks.core_edge(t0 + COPY_EDGES)
                    require(margin > 40000,
                            "%s: staging reset %d ps after the copy" % (where, margin))
            else:
                require(config == (before.lags, before.cancel, before.step, before.adapt_enable,
                                   before.energy_min), "%s: configuration kept" % where)
            seen_outcomes.add(applied)

            # the other outcome of the same commit must show at the ports
            if not entry[9]:
                continue
            if applied:
                data = list(stimulus.ring_data)
                data[header] &= 0x3F
                variant = replace(stimulus, ring_data=data)
            else:
                levels = list(stimulus.ring_rst_n)
                levels[reset_line:reset_line + RING_RESET_LINES] = [1] * RING_RESET_LINES
                variant = replace(stimulus, ring_rst_n=levels)
            changed = differing(variant, core, edges[index:index + 2])
            require(changed[0] > 0, "%s: the lags do not show" % where)
            if len(changed) > 1 and sweep[index + 1][6]:
                require(changed[1] > 0, "%s: the step codes do not show" % where)
        require(seen_outcomes == set(outcomes), "commit_ring_reset outcomes")
        if left_out not in entries:
            return

        # a commit left out in any one partition shows in its own channels
        gap_ps, t0, header = sweep[entries.index(left_out)][:3]
        written = sweep[entries.index(left_out)][8]
        for partition in range(4):
            data = list(stimulus.ring_data)
            for m in range(written, header, 3):
                if (stimulus.ring_valid[m] and data[m] >> 6 == CMD_WRITE
                        and (data[m] >> 3) & 7 == partition + 1 and data[m + 1] < 0x20):
                    data[m] &= 0x3F
            variant = replace(stimulus, ring_data=data)
            changed = differing(variant, core, [t0], (2 * partition, 2 * partition + 1))
            require(changed[0] > 0, "lags of u_part%d do not show" % partition)
    return builder, verify


def commit_core_reset(ring_start_ps=24375):
    rng = random.Random(1515)
    scene = Scene(rng)
    victims = sorted(scene.leaks)
    builder = start(reserved(20000), ring_start_ps)
    clocks = builder.clocks
    line, _ = builder.configure(FIRST_LINE, lags=scene.lags, cancel=victims,
                                adapt={q: 2 for q in victims}, energy_min=3, commit=False)

    # a core reset of two clk cycles meets a commit frame at every second clk
    # edge from before its header to past the top's return stage, so that
    # each node in turn is the first to see it. The staging is kept and each
    # commit only changes the energy floor. The top's status is polled while
    # a refused frame may be aborted.
    sweep = []
    for offset in range(-12, 40, 2):
        floor = 8 + len(sweep)
        line = builder.write(line, TOP, 0x10, floor)
        header = line
        # the polls take their data from the edge after the top's return edge
        line = builder.commit(line) + 1
        polls = []
        for _ in range(6):
            polls.append(line)
            line = builder.read(line, TOP, 0x26)
        reset_at = after_ring(builder, header, offset)
        builder.core_reset(reset_at, 2)
        t0 = max(clocks.apply_edge(header) + 20, reset_at + 4)
        builder.shot_strobe(t0 - 1, 1)
        builder.samples(t0, scene.rows(16))
        line = max(line, after_core(builder, t0 + 80))
        status = []
        for node in (0, 1, 2, 3, TOP):
            status.append(line)
            line = builder.read(line, node, 0x23 if node != TOP else 0x26)
        sweep.append((header, reset_at, t0, floor, status, polls))
        line += 4
    counts = []
    for node in (0, 1, 2, 3, TOP):
        counts.append(line)
        line = builder.read(line, node, 0x22 if node != TOP else 0x25)

    # a later commit works, and its configuration shows over three shots
    line = builder.write(line, TOP, 0x10, 4)
    final = line
    line = builder.commit(line)
    first = max(apply_shot(builder, final), sweep[-1][2] + SHOT_SPACING)
    edges = [first + SHOT_SPACING * k for k in range(3)]
    for t0 in edges:
        scene.shot(builder, t0)
    poll(builder, line + 10, after_core(builder, edges[-1] + SHOT_BINS), STATUS_READS, spacing=30)
    builder.truncate(edges[-1] + SHOT_BINS + 40)

    def verify(trace, core, ring):
        lines, unchecked = commit_headers_checked(ring, builder)
        require(len(lines) == len(sweep) + 1 and not unchecked,
                "commit_core_reset commit headers %s" % unchecked)
        kinds = {(m, node): kind for kind, m, node in trace.commits}
        by_t0 = {shot.t0: shot for shot in trace.shots}
        first_refusals = set()
        outcomes = set()
        seen_aborts = set()
        seen = Simulator(builder.build()).core_seen
        for header, reset_at, t0, floor, status, polls in sweep:
            where = "commit at ring line %d, reset on edge %d" % (header, reset_at)
            passes = [(header + 1 + node, node) for node in range(4)] + [(header + 5, TOP)]
            taken = [kinds.get(item) for item in passes]
            if "refuse" in taken:
                first = taken.index("refuse")
                first_refusals.add((0, 1, 2, 3, TOP)[first])
                require(taken[first + 1:4] == ["pass"] * len(taken[first + 1:4])
                        and taken[4] == "refuse", "%s: passed on and refused by the top" % where)
            shot = by_t0[t0]
            require(shot.copied in ((), (TOP, 0, 1, 2, 3)), "%s: all or none" % where)
            if shot.apply:
                require(taken == ["accept"] * 5 and shot.energy_min == floor, "%s: applied" % where)
            else:
                require(shot.energy_min == 4 and shot.lags == [()] * 16, "%s: defaults" % where)
            outcomes.add((taken[4], shot.apply))
            values = [ring[m + 7] for m in status]
            require(values == [(1, 1, 0)] * 5, "%s: nodes unlocked %s" % (where, values))

            # the top aborts a refused frame only if its return edge saw the core
            aborted = any(kind == "abort_request" and header + 5 < m <= header + 6
                          for kind, m, _ in trace.commits)
            core_seen = seen[header + 5]
            require(aborted == (taken[4] == "refuse" and core_seen), "%s: abort" % where)
            polled = [ring[m + 7] for m in polls if ring[m + 7][0]]
            if any(data & 8 for _, _, data in polled):
                seen_aborts.add((taken[4], core_seen, True))
            elif len(polled) >= 4 and not any(data & 12 for _, _, data in polled):
                seen_aborts.add((taken[4], core_seen, False))
        require(first_refusals == {0, 1, 2, 3, TOP}, "nodes first to refuse %s" % first_refusals)
        require({("refuse", 1, True), ("refuse", 0, False)} <= seen_aborts,
                "aborts seen at the top %s" % seen_aborts)
        require(outcomes == {("refuse", False), ("accept", False), ("accept", True)},
                "commit_core_reset outcomes %s" % outcomes)
        require(all(ring[m + 7][:2] == (1, 1) for m in counts), "refused counts checked")
        require(ring[final + 5][2] & 6 == 4, "the later commit is taken")
        shots = [by_t0[t0] for t0 in edges]
        require(shots[0].apply and shots[0].copied == (TOP, 0, 1, 2, 3)
                and shots[0].lags == [tuple(scene.lags.get(q, ())) for q in range(16)],
                "the later commit applies everywhere")
        require(any(shots[-1].coef[q][z] for q in victims for z in range(NUM_ZONES)),
                "the later configuration adapts")
    return builder, verify


def energy_floor(ring_start_ps=25625):
    rng = random.Random(1616)
    first = 1000
    shots = 7
    cycles = first + SHOT_SPACING * shots + 40
    builder = start(cycles, ring_start_ps)
    pairs = (5, 9, 13)
    line, header = builder.configure(FIRST_LINE, lags={q: [0] for q in pairs}, cancel=pairs,
                                     adapt={q: 2 for q in pairs}, commit=False)
    reads = [line]
    line = builder.read(line, TOP, 0x10)
    header = line
    line = builder.commit(line)
    require(apply_shot(builder, header) <= first, "energy_floor configuration is late")

    # zone 5: each victim (channels 2, 4, 6) has a strong own target where
    # its high neighbour carries one step (E = 1), E = 64 and E = 63. Zone 20:
    # leakage of 0.25 at E = 4,079 for pair 5 and 4,080 for pair 9. Other
    # zones hold noise below half a step on the neighbours.
    rows = [[rng.randint(-15, 15) if c % 2 else rng.randint(-300, 300) for c in range(NUM_CHANNELS)]
            for _ in range(SHOT_BINS)]
    base = 16 * 5
    rows[base + 3][2:4] = [2000, 40]
    rows[base + 7][4:6] = [1500, 256]
    rows[base + 9][6] = 1800
    for offset, replica in enumerate((224, 96, 64, 32)):
        rows[base + 9 + offset][7] = replica
    base = 16 * 20
    for offset, replica in enumerate((2016, 320, 96, 32, 32)):
        if offset < 4:
            rows[base + offset][2:4] = [replica // 4, replica]
        rows[base + 8 + offset][4:6] = [replica // 4, replica]
    edges = [first + SHOT_SPACING * k for k in range(shots)]
    for t0 in edges:
        builder.shot_strobe(t0 - 1, 1)
        builder.samples(t0, rows)

    # floor 0 applies at the fourth shot and 255 at the sixth
    floors = {}
    for shot, floor in ((3, 0), (5, 255)):
        line = after_core(builder, edges[shot - 1] + 200)
        line = builder.write(line, TOP, 0x10, floor)
        reads.append(line)
        line = builder.read(line, TOP, 0x10)
        builder.commit(line)
        floors[shot] = floor
    poll(builder, reads[-1] + 20, builder.ring_cycles - 8, STATUS_READS, spacing=30)

    def readback(shot, q, zone):
        for partition, pair, where, word, new in shot.readbacks:
            if 4 * partition + pair == q and where == zone:
                return (word >> 20) & 0x7FFFF, (word >> 39) & 0xFFF, new
        raise CaseError("no readback of pair %d zone %d" % (q, zone))

    def verify(trace, core, ring):
        require([ring[m + 7] for m in reads] == [(1, 1, 4), (1, 1, 0), (1, 1, 255)],
                "energy floor reads")
        shots_seen = trace.shots
        require([shot.energy_min for shot in shots_seen] == [4, 4, 4, 0, 0, 255, 255],
                "active energy floor")
        require([readback(shots_seen[1], q, 5)[0] for q in pairs] == [1, 64, 63],
                "zone 5 energies")
        require([readback(shots_seen[1], q, 20)[0] for q in (5, 9)] == [4079, 4080],
                "zone 20 energies")
        path = [(shot.coef[5][5], shot.coef[9][5], shot.coef[13][5]) for shot in shots_seen]
        require(all(low == 0 and high == 0 for low, _, high in path[:4]) and path[2][1] != 0,
                "the default floor passes E = 64 alone: %s" % path)
        require(path[4][0] == 2047 and path[4][2] != 0, "floor 0 passes one step: %s" % path)
        for q, moved in ((5, False), (9, True)):
            _, fetched, new = readback(shots_seen[5], q, 20)
            require((new != fetched) == moved, "floor 255 at pair %d zone 20" % q)
        require(all(line[0] for line in core), "energy_floor leaves clk cycles unchecked")
    return builder, verify


def short_shot(ring_start_ps=21875):
    # a complete shot, then one cut short at bin 320 with a strobe at its
    # bin 12; samples resume after the cut, and strobes come 12 edges after
    # their first one and twice more, within 1,100 edges of the last bin 0
    rng = random.Random(1717)
    scene = Scene(rng)
    victims = sorted(scene.leaks)
    first = 1000
    cut_bin = 320
    cycles = first + 5 * SHOT_SPACING + 400
    builder = start(cycles, ring_start_ps)
    line, header = builder.configure(FIRST_LINE, lags=scene.lags, cancel=victims,
                                     adapt={q: 2 for q in victims})
    require(apply_shot(builder, header) <= first, "short_shot configuration is late")
    edges = [first + SHOT_SPACING * k for k in range(5)]
    short = edges[1]
    for t0 in edges:
        scene.shot(builder, t0)
    builder.invalid(short + cut_bin, 10)
    resumed = short + cut_bin + 10
    strobes = [short + 12, resumed + 12, short + 1000, short + SHOT_SPACING - 2]
    for edge in strobes:
        builder.shot_strobe(edge, 1)
    settle = after_core(builder, edges[-1] + SHOT_BINS) + 30
    poll(builder, line + 10, settle - 30, STATUS_READS, spacing=30)
    reads = []
    line = settle
    for address in range(0x20, 0x25):
        reads.append(line)
        line = builder.read(line, TOP, address)
    builder.truncate(after_ring(builder, line + 10))

    def verify(trace, core, ring):
        shots = trace.shots
        require([shot.t0 for shot in shots] == edges, "short_shot bin 0 edges")
        require((shots[1].end, shots[1].cut_bin) == ("cut", cut_bin), "cut at bin 320")
        values = [ring[m + 7] for m in reads]
        require(values == [(1, 1, 5), (1, 1, 1), (1, 1, 0), (1, 1, 1), (1, 1, 3)],
                "counters %s" % values)
        fetched = sorted({zone for _, _, zone, _, _ in shots[1].readbacks})
        require(fetched == list(range(21)), "the cut shot fetches zones 0 to 20")
        moved = {zone for q in victims for zone in range(NUM_ZONES)
                 if shots[2].coef[q][zone] != shots[1].coef[q][zone]}
        require(moved and moved <= set(range(21)), "updates from the complete shot %s" % moved)
        require(shots[3].coef == shots[2].coef, "no update from the cut shot")
        require(any(shots[4].coef[q][zone] != shots[3].coef[q][zone]
                    for q in victims for zone in range(21, NUM_ZONES)), "later shots adapt")
        for n in range(resumed, short + SHOT_BINS):
            require(core[n + LATENCY - 1][1:3] == (1, 0), "samples after the cut are in no shot")
        require(all(line[0] for line in core), "short_shot leaves clk cycles unchecked")
    return builder, verify


class Release13(Simulator):
    long_shots_adapt = True


def long_shots(ring_start_ps=20625, block=14, reset=True):
    # shots 2, 6, 8, 11, 13 and 16 are long, shot 2 by one sample and shot 6
    # with strobe_adapt low. Shot 4 drops valid for the edge after its bin
    # 1,023 alone, shot 9 is cut short and shot 12 applies a commit of step
    # code 3. A core reset follows shot 13.
    rng = random.Random(2323)
    scene = Scene(rng)
    victims = sorted(scene.leaks)
    first = 1000
    cut_bin = 300
    extra = {2: 1, 6: 30, 8: 30, 11: 30, 13: 30, 16: 30}
    builder = start(first + 18 * SHOT_SPACING + 1000, ring_start_ps)
    line, header = builder.configure(FIRST_LINE, lags=scene.lags, cancel=victims,
                                     adapt={q: 2 for q in victims})
    require(apply_shot(builder, header) <= first, "long_shots configuration is late")
    edges = [first + SHOT_SPACING * k for k in range(block)]
    for k, t0 in enumerate(edges):
        bins = cut_bin if k == 9 else SHOT_BINS + extra.get(k, 0)
        scene.shot(builder, t0, adapt=int(k != 6), bins=bins)
    gap = edges[4] + SHOT_BINS
    builder.samples(gap + 1, scene.rows(30))

    # step code 3 committed during shot 11
    builder.configure(after_core(builder, edges[11] + 200), adapt={q: 3 for q in victims})

    # long-shot counter, well clear of its changes and of the reset
    reads = []
    counts = []
    for k in (2, 6, block - 1):
        reads.append(after_core(builder, edges[k] + SHOT_BINS + 120))
        builder.read(reads[-1], TOP, 0x22)
        counts.append(sum(1 for j in extra if j <= k))
    reset_at = edges[-1] + SHOT_BINS + 300
    if reset:
        builder.core_reset(reset_at, 4)
        reads.append(after_core(builder, reset_at + 140))
        builder.read(reads[-1], TOP, 0x22)
        recommit = reads[-1] + 4
        builder.commit(recommit)
        later = max(apply_shot(builder, recommit), reset_at + 400)
        for k in range(3):
            edges.append(later + SHOT_SPACING * k)
            scene.shot(builder, edges[-1], bins=SHOT_BINS + extra.get(len(edges) - 1, 0))
        reads.append(after_core(builder, edges[-1] + SHOT_BINS + 120))
        builder.read(reads[-1], TOP, 0x22)
        counts += [0, 1]
    builder.truncate(after_ring(builder, reads[-1] + 10))

    def shortened(stimulus, k):
        # long shot k ended after its bin 1,023
        valid = list(stimulus.valid)
        valid[edges[k] + SHOT_BINS:edges[k] + SHOT_BINS + extra[k]] = [0] * extra[k]
        return replace(stimulus, valid=valid)

    def moved(other, core, k):
        # det lines of shot k that another run gives otherwise
        window = range(edges[k] + LATENCY - 1, edges[k] + LATENCY - 1 + SHOT_BINS)
        return sum(1 for n in window if other.core[n] != core[n])

    def unchanged(shot):
        return all(new == unpack_readback(word)["coefficient"]
                   for _, _, _, word, new in shot.readbacks)

    def adapted(before, after):
        return sum(1 for q in victims for z in range(NUM_ZONES)
                   if before.coef[q][z] != after.coef[q][z])

    def verify(trace, core, ring):
        shots = trace.shots
        require([s.t0 for s in shots] == edges, "long_shots bin 0 edges")
        require([k for k, s in enumerate(shots) if s.long] == [k for k in sorted(extra)
                                                              if k < len(shots)], "long shots")
        require([k for k, s in enumerate(shots) if not s.complete] == [9]
                and shots[9].cut_bin == cut_bin, "every shot complete but the cut one")
        require(builder.valid[edges[2] + SHOT_BINS] and not builder.valid[edges[2] + SHOT_BINS + 1],
                "shot 2 runs one sample long")
        require(not builder.valid[gap] and builder.valid[gap + 1] and not shots[4].long,
                "shot 4 drops valid at bin 1,024 alone")
        require(shots[6].adapt == 0 and all(shots[k].adapt for k in range(len(shots)) if k != 6),
                "adaptation flags")
        require(shots[12].apply and shots[11].step[victims[0]] == 2
                and shots[12].step[victims[0]] == 3, "shot 12 applies step code 3")
        require(not reset or shots[14].apply and not shots[14].zero_coef
                and shots[14].t0 > reset_at, "shot 14 follows the reset and applies the staging again")
        require(adapted(shots[1], shots[2]) > 100 and adapted(shots[2], shots[3]) > 100,
                "coefficients move before the first long shot")

        # after a long shot every write carries c unchanged, the shot after
        # that adapts again, and a drop of valid at bin 1,024 is no long shot
        for k in (2, 6, 8, 11):
            if k + 2 >= len(shots):
                continue
            writes = shots[k + 1].readbacks
            require(writes and unchanged(shots[k + 1]),
                    "shot %d after a long shot writes" % (k + 1))
            require(all(unpack_readback(word)["complete"] for _, _, _, word, _ in writes),
                    "shot %d reads a complete bank" % (k + 1))
            require(shots[k + 2].coef == shots[k + 1].coef,
                    "shot %d coefficients after a long shot" % (k + 2))
        require(len(shots[9].readbacks) == 16 * 20, "the cut shot fetches zones 0 to 19")
        require(shots[11].coef == shots[9].coef, "no update from the cut shot")
        for k in (4, 5, 6, 8, 11, 15):
            if k + 1 < len(shots):
                require(adapted(shots[k], shots[k + 1]) > 100, "shot %d adapts" % k)

        # each long shot shows in the outputs two shots on
        stimulus = builder.build()
        base = Release13(stimulus).run()
        require(base.core[:edges[4] + LATENCY - 1] == core[:edges[4] + LATENCY - 1]
                and moved(base, core, 4) > 50, "the rule of release 1.3 shows first in shot 4")
        for k, shown in ((2, 4), (8, 10), (11, 13)):
            if shown >= len(shots):
                continue
            other = Simulator(shortened(stimulus, k)).run()
            require(moved(other, core, shown) > 50,
                    "shot %d made complete does not show in shot %d" % (k, shown))
        adapt = list(stimulus.adapt)
        adapt[edges[6] - 1] = 1
        require(moved(Release13(replace(stimulus, adapt=adapt)).run(), base.core, 8) > 50,
                "the flag of shot 6 does not show in shot 8 under release 1.3")

        # the reset clears the coefficients and both banks
        if reset:
            require(all(c == 0 for s in shots[14:16] for row in s.coef for c in row),
                    "coefficients cleared by the reset")
            require(unchanged(shots[14]) and not any(unpack_readback(word)["complete"]
                                                      for _, _, _, word, _ in shots[14].readbacks),
                    "no complete bank after the reset")

        values = [ring[m + 7] for m in reads]
        require(values == [(1, 1, count) for count in counts], "long-shot counter %s" % values)
        require(all(line[0] for line in core), "long_shots leaves clk cycles unchecked")
    return builder, verify


def long_shot_reset(ring_start_ps=20625):
    # the end of long_shots on its own: a long shot, a core reset after it,
    # and three shots from the staging committed again, the last one long
    rng = random.Random(2323)
    scene = Scene(rng)
    victims = sorted(scene.leaks)
    first = reserved(1000)
    builder = start(first + 7 * SHOT_SPACING + 1000, ring_start_ps)
    line, header = builder.configure(FIRST_LINE, lags=scene.lags, cancel=victims,
                                     adapt={q: 2 for q in victims})
    require(apply_shot(builder, header) <= first, "long_shot_reset configuration is late")
    edges = [first + SHOT_SPACING * k for k in range(4)]
    for k, t0 in enumerate(edges):
        scene.shot(builder, t0, bins=SHOT_BINS + (30 if k == 3 else 0))

    reads = [after_core(builder, edges[-1] + SHOT_BINS + 120)]
    builder.read(reads[-1], TOP, 0x22)
    reset_at = edges[-1] + SHOT_BINS + 300
    builder.core_reset(reset_at, 4)
    reads.append(after_core(builder, reset_at + 140))
    builder.read(reads[-1], TOP, 0x22)
    recommit = reads[-1] + 4
    builder.commit(recommit)
    later = max(apply_shot(builder, recommit), reset_at + 400)
    for k in range(3):
        edges.append(later + SHOT_SPACING * k)
        scene.shot(builder, edges[-1], bins=SHOT_BINS + (30 if k == 2 else 0))
    reads.append(after_core(builder, edges[-1] + SHOT_BINS + 120))
    builder.read(reads[-1], TOP, 0x22)
    builder.truncate(after_ring(builder, reads[-1] + 10))

    def unchanged(shot):
        return all(new == unpack_readback(word)["coefficient"]
                   for _, _, _, word, new in shot.readbacks)

    def adapted(before, after):
        return sum(1 for q in victims for z in range(NUM_ZONES)
                   if before.coef[q][z] != after.coef[q][z])

    def verify(trace, core, ring):
        shots = trace.shots
        require([s.t0 for s in shots] == edges, "long_shot_reset bin 0 edges")
        require([k for k, s in enumerate(shots) if s.long] == [3, 6], "long shots")
        require(adapted(shots[1], shots[2]) > 100 and adapted(shots[2], shots[3]) > 100,
                "coefficients move before the long shot")
        require(shots[4].apply and not shots[4].zero_coef and shots[4].t0 > reset_at,
                "shot 4 follows the reset and applies the staging again")
        require(all(c == 0 for s in shots[4:6] for row in s.coef for c in row),
                "coefficients cleared by the reset")
        require(unchanged(shots[4]) and not any(unpack_readback(word)["complete"]
                                                 for _, _, _, word, _ in shots[4].readbacks),
                "no complete bank after the reset")
        require(adapted(shots[5], shots[6]) > 100, "shot 5 adapts")
        values = [ring[m + 7] for m in reads]
        require(values == [(1, 1, count) for count in (1, 0, 1)], "long-shot counter %s" % values)
        require(all(line[0] for line in core), "long_shot_reset leaves clk cycles unchecked")
    return builder, verify


class Release20(Simulator):
    clipped_codes = ()


def clipped_rule(codes):
    return type("Clipped", (Simulator,), {"clipped_codes": tuple(codes)})


def clipped_bins(ring_start_ps=23125):
    # Shot 0 is a zero-coefficient shot and shot 1, which applies the
    # configuration, is cut short. Shot 2's statistics set the coefficients
    # that shot 4 uses, so each loaded zone shows there, in shot 4 alone.
    # Channels 2 to 5 are the victims, each zone loading one of them.
    rng = random.Random(2121)
    victims = (2, 3, 4, 5)
    pairs = [2 * channel + side for channel in victims for side in (0, 1)]
    builder = start(5 * SHOT_SPACING + 400, ring_start_ps)
    line, header = builder.configure(FIRST_LINE, lags={q: [0] for q in pairs}, cancel=pairs,
                                     adapt={q: 2 for q in pairs})
    edges = [200 + SHOT_SPACING * k for k in range(5)]
    require(apply_shot(builder, header) <= edges[1], "clipped_bins configuration is late")

    rows = [[0] * NUM_CHANNELS for _ in range(SHOT_BINS)]

    def load(zone, channel, offset, own, low=None, high=None):
        row = rows[16 * zone + offset]
        row[channel] = own
        for neighbour, value in ((channel - 1, low), (channel + 1, high)):
            if value is None:
                value = rng.choice((-1, 1)) * rng.randint(300, 800)
            row[neighbour] = value

    def counted(zone, channel, offsets):
        for offset in offsets:
            load(zone, channel, offset, rng.choice((-1, 1)) * rng.randint(300, 900))

    # one full-scale bin beside counted ones: each code on each victim, and
    # the codes one step inside full scale, which still count
    shown = []
    inside = []
    for number, (code, channel) in enumerate([(code, channel) for code in (2047, -2048, 2046, -2047)
                                               for channel in victims]):
        zone = 1 + 2 * number
        offset = rng.randrange(1, 15)
        counted(zone, channel, [offset - 1, offset + 1]
                + rng.sample([k for k in range(16) if abs(k - offset) > 1], 2))
        load(zone, channel, offset, code)
        (shown if code in (2047, -2048) else inside).append((zone, channel, {code}))

    # every bin of the zone clipped, one sign throughout
    for zone, channel, code in ((33, 3, 2047), (35, 4, -2048)):
        for offset in range(16):
            load(zone, channel, offset, code, rng.randint(300, 800), rng.randint(300, 800))
        shown.append((zone, channel, {code}))
    whole = [33, 35]

    # full-scale bins on the first bin, the last and both, with counted bins
    # on the far side of the zone's edge
    for zone, channel, ends in ((37, 2, {0: 2047}), (40, 5, {15: -2048}),
                                (43, 4, {0: -2048, 15: 2047})):
        counted(zone, channel, rng.sample(range(1, 15), 4))
        for offset, code in ends.items():
            load(zone, channel, offset, code)
            if offset:
                counted(zone + 1, channel, [0])
            else:
                counted(zone - 1, channel, [15])
        shown.append((zone, channel, set(ends.values())))

    # y8 = 4 on three counted bins gives E = 48, below the default floor's
    # 64, and the full-scale bin would bring it to 64
    floor = []
    for zone, channel, code in ((47, 3, 2047), (49, 4, -2048)):
        offsets = rng.sample(range(16), 4)
        for offset in offsets[:3]:
            load(zone, channel, offset, rng.choice((-1, 1)) * rng.randint(300, 900),
                 rng.choice((-128, 128)), rng.choice((-128, 128)))
        load(zone, channel, offsets[3], code, 128, -128)
        shown.append((zone, channel, {code}))
        floor.append((zone, channel))

    # zone 0 opens on counted bins of channels 3 and 4, next to full-scale
    # samples ahead of shot 2's bin 0
    counted(0, 3, [5, 11])
    counted(0, 4, [8, 14])
    rows[0][2:6] = [450, -600, 700, 350]
    ahead = [[0, 0, 500, 2047, 600, 0, 0, 0], [0, 0, -400, 2047, -2048, 400, 0, 0]]

    cut_bin = 16 * 20 + 5
    for k, t0 in enumerate(edges):
        builder.shot_strobe(t0 - 1, 1)
        builder.samples(t0, rows[:cut_bin] if k == 1 else rows)
    # outside any shot: after the cut, ahead of shot 2 and past its end
    builder.samples(edges[1] + cut_bin + 10, rows[16:64])
    builder.samples(edges[2] - len(ahead), ahead)
    builder.samples(edges[2] + SHOT_BINS + 1, rows[16 * 33:16 * 33 + 8])
    outside = [n for n in range(builder.core_cycles) if builder.valid[n]
               and not any(t0 <= n < t0 + (cut_bin if k == 1 else SHOT_BINS)
                           for k, t0 in enumerate(edges))]

    reads = []
    line = after_core(builder, edges[-1] + SHOT_BINS + 120)
    for address in (0x20, 0x21, 0x22):
        reads.append(line)
        line = builder.read(line, TOP, address)
    builder.truncate(after_ring(builder, line + 10))

    def readback(shot, q, zone):
        for partition, pair, where, word, new in shot.readbacks:
            if 4 * partition + pair == q and where == zone:
                fields = unpack_readback(word)
                return fields["power"], fields["energy"], fields["coefficient"], new
        raise CaseError("no readback of pair %d zone %d" % (q, zone))

    def zone_lines(zone):
        start = edges[4] + 16 * zone + LATENCY - 1
        return range(start, start + 16)

    def shows(trace, other, zone, channel):
        # each pair's coefficient alone moves a cleaned sample of the zone
        used = [trace.shots[4].coef[2 * channel + side][zone] for side in (0, 1)]
        for side in (0, 1):
            moved = list(used)
            moved[side] = other.shots[4].coef[2 * channel + side][zone]
            if moved == used:
                return False
            zone_rows = rows[16 * zone:16 * zone + 16]
            if all(cleaned_sample(row[channel], used[0], row[channel - 1], used[1], row[channel + 1])
                   == cleaned_sample(row[channel], moved[0], row[channel - 1], moved[1],
                                     row[channel + 1]) for row in zone_rows):
                return False
        return True

    def verify(trace, core, ring):
        shots = trace.shots
        require([s.t0 for s in shots] == edges, "clipped_bins bin 0 edges")
        require(shots[0].zero_coef and not shots[0].apply, "shot 0 is a zero-coefficient shot")
        require(shots[1].apply and (shots[1].end, shots[1].cut_bin) == ("cut", cut_bin),
                "shot 1 applies and is cut short")
        require(all(s.complete and not s.long for s in shots[2:]), "shots 2 to 4 complete")
        require(all(s.cancel[q] and s.adapt_enable[q] for s in shots[1:] for q in pairs),
                "victim pairs cancel and adapt")
        require([ring[m + 7] for m in reads] == [(1, 1, 5), (1, 1, 1), (1, 1, 0)],
                "shot counters %s" % [ring[m + 7] for m in reads])
        require(all(line[0] for line in core), "clipped_bins leaves clk cycles unchecked")
        require({channel for _, channel, codes in shown[:8]} == set(victims),
                "each code on each victim")

        # release 2.0 gives the same outputs up to shot 4, so the clipped
        # bins of the zero-coefficient shot, the cut shot and outside any
        # shot change nothing, and in shot 4 it differs in every loaded zone
        stimulus = builder.build()
        first = edges[4] + LATENCY - 1
        old = Release20(stimulus).run()
        require(old.core[:first] == core[:first], "release 2.0 differs ahead of shot 4")
        for zone, channel, _ in shown:
            require(shows(trace, old, zone, channel),
                    "zone %d of channel %d does not show release 2.0's rule" % (zone, channel))
            require(any(old.core[n] != core[n] for n in zone_lines(zone)),
                    "zone %d is the same in release 2.0" % zone)
        for zone, channel, _ in inside:
            require(all(old.shots[4].coef[2 * channel + side][zone]
                        == shots[4].coef[2 * channel + side][zone] for side in (0, 1)),
                    "zone %d moves with release 2.0's rule" % zone)
            require(all(old.core[n] == core[n] for n in zone_lines(zone)),
                    "zone %d differs in release 2.0" % zone)

        # each full-scale code alone, and the codes inside it, show
        for codes in ((2047,), (-2048,), (-2048, -2047, 2046, 2047)):
            other = clipped_rule(codes)(stimulus).run()
            for zone, channel, loaded in shown + inside:
                if loaded & set(CLIPPED_CODES) != loaded & set(codes):
                    require(shows(trace, other, zone, channel),
                            "zone %d of channel %d does not tell %s" % (zone, channel, codes))

        # a fully clipped zone reads back nothing and keeps its coefficient;
        # the floor takes the reduced E
        for zone in whole:
            channel = next(c for z, c, _ in shown if z == zone)
            for q in (2 * channel, 2 * channel + 1):
                power, energy, fetched, new = readback(shots[3], q, zone)
                require((power, energy, new) == (0, 0, fetched), "zone %d of pair %d" % (zone, q))
                require(readback(old.shots[3], q, zone)[3] != fetched,
                        "zone %d keeps pair %d in release 2.0" % (zone, q))
        for zone, channel in floor:
            for q in (2 * channel, 2 * channel + 1):
                _, energy, fetched, new = readback(shots[3], q, zone)
                _, energy_old, _, new_old = readback(old.shots[3], q, zone)
                require((energy, energy_old) == (48, 64) and new == fetched and new_old != fetched,
                        "floor zone %d of pair %d: E %d and %d" % (zone, q, energy, energy_old))

        # samples outside any shot add to no statistics, and those ahead of
        # shot 2 sit next to its counted bin 0
        require(len(outside) == 48 + len(ahead) + 8, "samples outside any shot")
        quiet = list(stimulus.data)
        for n in outside:
            quiet[n] = (0,) * NUM_CHANNELS
        plain = Simulator(replace(stimulus, data=quiet)).run()
        require(all((a.power, a.energy, a.coef) == (b.power, b.energy, b.coef)
                    for a, b in zip(plain.shots, shots)), "samples outside any shot count")
        for channel in (3, 4):
            row = rows[0]
            require(all(residual8(16 * row[channel]) * replica8(row[neighbour])
                        for neighbour in (channel - 1, channel + 1)),
                    "bin 0 of channel %d adds nothing" % channel)
    return builder, verify



class Release21(Simulator):
    clipped_neighbours = False


class DisabledEnds(Simulator):
    # the first and last slots of every pair flag whether enabled or not
    def _take_config(self, shot):
        super()._take_config(shot)
        shot.held = [config.slots[p] for config in self.part_active for p in range(4)]

    def _slot_reads(self, shot, channel):
        reads = super()._slot_reads(shot, channel)
        for side, neighbour in ((0, channel - 1), (1, channel + 1)):
            if 0 <= neighbour < NUM_CHANNELS:
                slots = shot.held[2 * channel + side]
                reads += [(neighbour, slots[0][1]), (neighbour, slots[-1][1])]
        return reads


class WrappedChain(Simulator):
    # the tied exchange inputs read the far end of the chain
    def _slot_reads(self, shot, channel):
        return [(neighbour % NUM_CHANNELS, lag)
                for side, neighbour in ((0, channel - 1), (1, channel + 1))
                for lag in shot.lags[2 * channel + side]]


class CancelGated(Simulator):
    # a pair with cancellation off flags nothing
    def _slot_reads(self, shot, channel):
        return [(neighbour, lag) for neighbour, lag in super()._slot_reads(shot, channel)
                if shot.cancel[2 * channel + int(neighbour > channel)]]


def slot_writes(builder, line, slots):
    for q, table in sorted(slots.items()):
        partition, pair = divmod(q, 4)
        for slot, (enable, lag) in sorted(table.items()):
            line = builder.write(line, partition, 8 * pair + slot, enable << 7 | (lag & 0x1F))
    return line


# lags of slots 0 and 5, enabled in shot 0, and of slots 1 and 4, enabled
# from shot 1 on
FIRST_LAGS = ((-3, -8, -1, -5, -2, -7, -4, -6, -1, -3, -8, -2, -5, -4, -7, -6),
              (2, 8, 1, 6, 3, 5, 7, 4, 8, 2, 1, 6, 4, 3, 5, 7))
SECOND_LAGS = ((-6, -4, -3, -8, -7, -2, -1, -5, -6, -2, -4, -7, -3, -8, -1, -5),
               (5, 1, 4, 7, 2, 8, 6, 2, 3, 5, 8, 4, 7, 1, 6, 3))


def clipped_neighbours(ring_start_ps=21875):
    # Every channel clips once in shot 0, at the start of a zone, where
    # slots 0 and 5 of both pairs that read it are enabled. A commit during
    # shot 0 disables those slots, lags kept, and enables slots 1 and 4 from
    # shot 1 on, whose clips lie in zones of their own. Shots 2 and 3 repeat
    # the samples of shots 0 and 1 and use the coefficients that their
    # statistics set. Pair 9 has cancellation off.
    rng = random.Random(3030)
    low, high = FIRST_LAGS
    early, late = SECOND_LAGS
    first = {q: {0: (1, low[q]), 5: (1, high[q])} for q in range(16)}
    second = {q: {0: (0, low[q]), 1: (1, early[q]), 4: (1, late[q]), 5: (0, high[q])}
              for q in range(16)}
    gated = 9
    builder = start(reserved(3000) + 4 * SHOT_SPACING + 400, ring_start_ps)
    line = slot_writes(builder, FIRST_LINE, first)
    line, header = builder.configure(line, cancel=[q for q in range(16) if q != gated],
                                     adapt={q: 2 for q in range(1, 15)})
    edges = [apply_shot(builder, header)]
    line = slot_writes(builder, after_core(builder, edges[0] + 60), second)
    builder.commit(line)
    edges.append(max(edges[0] + SHOT_SPACING, apply_shot(builder, line)))
    edges += [edges[1] + SHOT_SPACING, edges[1] + 2 * SHOT_SPACING]

    def noise(rows, zones):
        for zone in zones:
            for n in range(16 * zone, 16 * zone + 16):
                rows[n] = [rng.choice((-1, 1)) * rng.randint(200, 900) for _ in range(NUM_CHANNELS)]

    # shot 0: one clip a channel at the start of zones 2 to 16, codes 2,046
    # and -2,047 where pairs 7, 10, 5 and 8 read them, and bin 420 of
    # channel 2 clipped beside the clip that it reads through slot 5
    rows_first = [[0] * NUM_CHANNELS for _ in range(SHOT_BINS)]
    noise(rows_first, list(range(1, 17)) + list(range(19, 23)) + list(range(25, 28)))
    clips_first = [(channel, 32 + 32 * channel) for channel in range(NUM_CHANNELS)]
    for channel, n in clips_first:
        rows_first[n][channel] = (2047, -2048)[channel % 2]
    inside = [(4, 320, 2046), (3, 352, -2047)]
    for channel, n, code in inside:
        rows_first[n][channel] = code
    both = (2, 420)
    clips_first += [both, (3, 420 + high[5])]
    rows_first[420][2] = 2047
    rows_first[420 + high[5]][3] = -2048

    # shot 1: one clip a channel at the start of zones 34 to 48; channel 2
    # clips on the strobe's edge and channel 4 two edges after bin 1,023,
    # and channels 5 and 1 carry full-scale data with valid low on the edges
    # beside those
    rows_second = [[0] * NUM_CHANNELS for _ in range(SHOT_BINS)]
    noise(rows_second, [0] + list(range(33, 49)) + [63])
    clips_second = [(channel, 544 + 32 * channel) for channel in range(NUM_CHANNELS)]
    for channel, n in clips_second:
        rows_second[n][channel] = (-2048, 2047)[channel % 2]
    clips_second += [(2, -1), (4, SHOT_BINS + 1)]

    def edge_row(channel, code):
        row = [0] * NUM_CHANNELS
        row[channel] = code
        return [row]

    for k, t0 in enumerate(edges):
        builder.shot_strobe(t0 - 1, 1)
        builder.samples(t0, rows_second if k % 2 else rows_first)
        if k % 2:
            builder.samples(t0 - 1, edge_row(2, 2047))
            builder.invalid(t0 - 2, 1, edge_row(5, -2048))
            builder.invalid(t0 + SHOT_BINS, 1, edge_row(1, 2047))
            builder.samples(t0 + SHOT_BINS + 1, edge_row(4, -2048))
    builder.truncate(edges[-1] + SHOT_BINS + 60)

    def by_hand(clips, slots):
        # own bins of the clips inside the shot, and the bins that read a
        # clip through an enabled slot
        own, read = set(), set()
        for channel, n in clips:
            if 0 <= n < SHOT_BINS:
                own.add((channel, n))
            for reader, q in ((channel - 1, 2 * channel - 1), (channel + 1, 2 * channel + 2)):
                if 0 <= reader < NUM_CHANNELS:
                    read |= {(reader, n - lag) for enable, lag in slots[q].values()
                             if enable and 0 <= n - lag < SHOT_BINS}
        return own, read

    def lags_of(slots):
        return [tuple(lag for _, (enable, lag) in sorted(slots[q].items()) if enable)
                for q in range(16)]

    def verify(trace, core, ring):
        shots = trace.shots
        require([s.t0 for s in shots] == edges, "clipped_neighbours bin 0 edges")
        require(shots[0].apply and shots[1].apply, "both commits apply")
        require(all(s.complete and not s.long for s in shots), "complete shots")
        require([s.lags for s in shots] == [lags_of(first)] + [lags_of(second)] * 3,
                "slots of the two commits")
        require(all(s.cancel == [int(q != gated) for q in range(16)] for s in shots),
                "cancellation")
        require(all(line[0] for line in core), "clipped_neighbours leaves clk cycles unchecked")

        stimulus = builder.build()
        old = Release21(stimulus).run()
        use = edges[2] + LATENCY - 1
        require(old.core[:use] == core[:use], "release 2.1 differs ahead of shot 2")

        def shows(other, shot, zone, channel):
            # a coefficient of the channel and its cleaned samples in the zone
            if all(shots[shot].coef[q][zone] == other.shots[shot].coef[q][zone]
                   for q in (2 * channel, 2 * channel + 1)):
                return False
            begin = shots[shot].t0 + 16 * zone + LATENCY - 1
            return any(core[n][3][channel] != other.core[n][3][channel]
                       for n in range(begin, begin + 16))

        found = []
        for shot, clips, slots in ((0, clips_first, first), (1, clips_second, second)):
            own, read = by_hand(clips, slots)
            require(shots[shot].clipped == own | read, "shot %d flags %s" % (
                shot, sorted(shots[shot].clipped ^ (own | read))))
            require(old.shots[shot].clipped == own, "shot %d flags of release 2.1" % shot)
            for channel, n in read - own:
                require(shows(old, shot + 2, n // 16, channel),
                        "shot %d: bin %d of channel %d does not show" % (shot, n, channel))
            found.append(read - own)
        require({(3, 0), (1, 7), (3, SHOT_BINS - 1), (5, SHOT_BINS - 7)} <= found[1],
                "first and last bins of shot 1")
        require(not {(4, 0), (6, 1), (0, SHOT_BINS - 1), (2, SHOT_BINS - 2)}
                & shots[1].clipped, "samples with valid low flag")
        require(both in shots[0].clipped and both in old.shots[0].clipped, "bin 420 of channel 2")
        require(all(any(channel == reader for reader, _ in flags)
                    for flags in found for channel in (0, 7)), "channels 0 and 7")

        # the disabled slots 0 and 5 of shot 1, the tied exchange inputs, the
        # pair with cancellation off and the codes inside full scale would
        # each move the outcome if they flagged
        ends = DisabledEnds(stimulus).run()
        for channel, n in clips_second[:NUM_CHANNELS]:
            for reader, q in ((channel - 1, 2 * channel - 1), (channel + 1, 2 * channel + 2)):
                if 0 <= reader < NUM_CHANNELS:
                    for lag in (low[q], high[q]):
                        require(shows(ends, 3, (n - lag) // 16, reader),
                                "disabled slot of pair %d at bin %d" % (q, n - lag))
        wrapped = WrappedChain(stimulus).run()
        for shot, clips, lags in ((0, clips_first, (low, high)), (1, clips_second, (early, late))):
            for channel, n in clips[:NUM_CHANNELS]:
                if channel in (0, 7):
                    reader, q = (7, 15) if channel == 0 else (0, 0)
                    for lag in (lags[0][q], lags[1][q]):
                        require(shows(wrapped, shot + 2, (n - lag) // 16, reader),
                                "tied input of pair %d at bin %d" % (q, n - lag))
        ungated = CancelGated(stimulus).run()
        for shot, clips, lags in ((0, clips_first, (low, high)), (1, clips_second, (early, late))):
            n = dict(clips[:NUM_CHANNELS])[5]
            for lag in (lags[0][gated], lags[1][gated]):
                require(shows(ungated, shot + 2, (n - lag) // 16, 4),
                        "pair %d at bin %d of shot %d" % (gated, n - lag, shot))
        wide = clipped_rule((-2048, -2047, 2046, 2047))(stimulus).run()
        for channel, n, _ in inside:
            for reader, q in ((channel - 1, 2 * channel - 1), (channel + 1, 2 * channel + 2)):
                for lag in (low[q], high[q]):
                    require((reader, n - lag) not in shots[0].clipped, "code inside full scale")
                    require(shows(wide, 2, (n - lag) // 16, reader),
                            "code inside full scale read by pair %d" % q)
    return builder, verify


# runs

CASES = {
    "workload": (workload,),
    "reset_core": (reset_core, commit_core_reset),
    "reset_ring": (reset_ring, commit_ring_reset),
    "reset_min": (reset_min, transfer_resets),
    "framing": (framing, short_shot, long_shots, clipped_bins, clipped_neighbours),
    "commit_sweep": (commit_sweep,),
    "cancel_off_adapt": (cancel_off_adapt, energy_floor),
    "step_zero": (step_zero, step_joint),
    "lag_edges": (lag_edges,),
    "saturation": (saturation, full_scale_r8),
    "edge_channels": (edge_channels,),
    "ring_regs": (ring_regs, cut_commit, cut_refused),
}


# pieces of the long runs, for periods at which a run drifts out of the ring
# phase window before its end

def lag_slots(ring_start_ps=23125):
    return lag_edges(ring_start_ps, configs=())


def lag_sweep_low(ring_start_ps=23125):
    return lag_edges(ring_start_ps, shots=0, configs=range(0, 6))


def lag_sweep_middle(ring_start_ps=23125):
    return lag_edges(ring_start_ps, shots=0, configs=range(6, 12))


def lag_sweep_high(ring_start_ps=23125):
    return lag_edges(ring_start_ps, shots=0, configs=range(12, 17))


# a ring reset more than three clk cycles ahead of t0 drops the commit and a
# later one leaves it applied, so only the pieces across that edge and at the
# request's rise see both outcomes
def ring_reset_early(ring_start_ps=23125):
    return commit_ring_reset(ring_start_ps, chunk=slice(0, 10), outcomes=(False,))


def ring_reset_across(ring_start_ps=23125):
    return commit_ring_reset(ring_start_ps, chunk=slice(10, 20))


def ring_reset_after(ring_start_ps=23125):
    return commit_ring_reset(ring_start_ps, chunk=slice(20, 30), outcomes=(True,))


def ring_reset_late(ring_start_ps=23125):
    return commit_ring_reset(ring_start_ps, chunk=slice(30, 40), outcomes=(True,))


def ring_reset_rise(ring_start_ps=23125):
    return commit_ring_reset(ring_start_ps, chunk=slice(40, None))


def reset_min_early(ring_start_ps=24375):
    return reset_min(ring_start_ps, offsets=range(-32, 14))


# every commit of the later offsets is taken, so no node refuses
def reset_min_late(ring_start_ps=24375):
    return reset_min(ring_start_ps, offsets=range(14, 61), first_to_refuse=())


def transfer_core(ring_start_ps=20625):
    return transfer_resets(ring_start_ps, resets=("core",), offsets=(), applied_outcomes=())


def transfer_ring(ring_start_ps=20625):
    return transfer_resets(ring_start_ps, resets=("ring",), offsets=(), applied_outcomes=())


def transfer_both(ring_start_ps=20625):
    return transfer_resets(ring_start_ps, resets=("both",), offsets=(), applied_outcomes=())


# both resets before the copy edge drop every commit of the early offsets
def transfer_commit_early(ring_start_ps=20625):
    return transfer_resets(ring_start_ps, resets=(), offsets=range(-32, 14),
                           applied_outcomes=(False,))


def transfer_commit_late(ring_start_ps=20625):
    return transfer_resets(ring_start_ps, resets=(), offsets=range(14, 61))


def long_shots_before_reset(ring_start_ps=20625):
    return long_shots(ring_start_ps, block=13, reset=False)


SPLIT_CASES = {
    "reset_core_1": (reset_core,),
    "reset_core_2": (commit_core_reset,),
    "reset_ring_1": (reset_ring,),
    "reset_ring_2": (ring_reset_early,),
    "reset_ring_3": (ring_reset_across,),
    "reset_ring_4": (ring_reset_after,),
    "reset_ring_5": (ring_reset_late,),
    "reset_ring_6": (ring_reset_rise,),
    "reset_min_1": (reset_min_early,),
    "reset_min_2": (reset_min_late,),
    "reset_min_3": (transfer_core,),
    "reset_min_4": (transfer_ring,),
    "reset_min_5": (transfer_both,),
    "reset_min_6": (transfer_commit_early,),
    "reset_min_7": (transfer_commit_late,),
    "framing_1": (framing, clipped_bins),
    "framing_2": (short_shot,),
    "framing_3": (long_shots_before_reset,),
    "framing_4": (long_shot_reset,),
    "cancel_off_adapt_1": (cancel_off_adapt,),
    "cancel_off_adapt_2": (energy_floor,),
    "step_zero_1": (step_zero,),
    "step_zero_2": (step_joint,),
    # framing_1 has no room left for clipped_neighbours inside the ring phase
    # window, so it runs after the lag slots, in a piece of the fast bench
    "lag_edges_1": (lag_slots, clipped_neighbours),
    "lag_edges_2": (lag_sweep_low,),
    "lag_edges_3": (lag_sweep_middle,),
    "lag_edges_4": (lag_sweep_high,),
}

# idle time ahead of a later part, more than the eight ring lines over which
# the model looks ahead of a frame
GAP_CYCLES = 64
GAP_LINES = 10
CORE_EVENTS = ("apply", "abort")


@dataclass
class Part:
    name: str
    builder: Builder
    verify: object
    first_edge: int
    first_line: int


def origin(clocks, edge_from, line_from, wanted_ps):
    # clk edge and ring line at which a later part starts, and the ring start
    # it sees from there. The run's ring phase gives the part the start it
    # was written for, or one 1.25 ns away. Where the phase drifts, the run
    # sets it, and the part takes the nearest start on offer.
    tolerance_ps = clocks.period_ps // 2 + 1 if clocks.drifts() else 1250
    best = None
    for edge in range(edge_from, edge_from + 48):
        line = round((clocks.period_ps * edge + wanted_ps - clocks.ring_start_ps) / RING_PERIOD_PS)
        if line < line_from:
            continue
        ring_start_ps = clocks.ring_edge(line) - clocks.period_ps * edge
        if best is None or abs(ring_start_ps - wanted_ps) < abs(best[2] - wanted_ps):
            best = (edge, line, ring_start_ps)
    require(best and abs(best[2] - wanted_ps) <= tolerance_ps, "no start near %d ps" % wanted_ps)
    return best


def default_start(part):
    return inspect.signature(part).parameters["ring_start_ps"].default


def chain(parts, ring_start_ps=None):
    # each part after the first follows an idle gap, from its own opening resets
    placed = []
    for part in parts:
        if placed:
            last = placed[-1]
            wanted_ps = default_start(part)
            edge, line, ring_start_ps = origin(
                placed[0].builder.clocks, last.first_edge + last.builder.core_cycles + GAP_CYCLES,
                last.first_line + last.builder.ring_cycles + GAP_LINES, wanted_ps)
            builder, verify = part(ring_start_ps)
        else:
            edge = line = 0
            builder, verify = part(ring_start_ps or default_start(part))
        placed.append(Part(part.__name__, builder, verify, edge, line))
    return placed


def joined(placed):
    first = placed[0].builder
    last = placed[-1]
    run = Builder(last.first_edge + last.builder.core_cycles, first.clocks.ring_start_ps,
                  first.clocks.period_ps, first.random_start)
    require(run.ring_cycles == last.first_line + last.builder.ring_cycles, "run ring length")
    for part in placed:
        for name, start in (("rst_n", part.first_edge), ("strobe", part.first_edge),
                            ("adapt", part.first_edge), ("valid", part.first_edge),
                            ("data", part.first_edge), ("ring_rst_n", part.first_line),
                            ("ring_valid", part.first_line), ("ring_data", part.first_line)):
            values = getattr(part.builder, name)
            getattr(run, name)[start:start + len(values)] = values
    return run.build()


def seen_by(part, core, ring, trace):
    # the run's outputs and events over the part's span, numbered as the part
    # numbers them
    edge, line = part.first_edge, part.first_line
    cycles, lines = part.builder.core_cycles, part.builder.ring_cycles
    period_ps = part.builder.clocks.period_ps
    shots = [replace(shot, t0=shot.t0 - edge) for shot in trace.shots
             if edge <= shot.t0 < edge + cycles]
    commits = []
    for kind, index, nodes in trace.commits:
        start, length = (edge, cycles) if kind in CORE_EVENTS else (line, lines)
        if start <= index < start + length:
            commits.append((kind, index - start, nodes))
    if line:
        # the opening ring reset of a later part falls inside the run, so it
        # resets the staging late like any other; alone, the part starts in reset
        opening = ("staging_reset", STAGING_RESET_EDGE, None)
        require(opening in commits, "%s: no staging reset after the opening ring reset" % part.name)
        commits.remove(opening)
    counters = [(time_ps - edge * period_ps, entry) for time_ps, entry in trace.counters
                if edge * period_ps <= time_ps < (edge + cycles) * period_ps]
    coefficients = [(t0 - edge, table) for t0, table in trace.coefficients
                    if edge <= t0 < edge + cycles]
    other = {m - line: entry for m, entry in trace.other.items() if line <= m < line + lines}
    groups = []
    for group in trace.groups:
        inside = [line <= m < line + lines for m in group.ring]
        inside += [edge <= n < edge + cycles for n in group.core]
        require(all(inside) or not any(inside), "%s: a group crosses the part's edge" % part.name)
        if any(inside):
            groups.append(Group(group.kind, group.where - line,
                                {n - edge: v for n, v in group.core.items()},
                                {m - line: v for m, v in group.ring.items()}))
    view = Trace(trace.core[edge:edge + cycles], trace.ring[line:line + lines], shots, commits,
                 counters, coefficients, other, [], [m - line for m in trace.open_reads
                                                     if line <= m < line + lines], groups)
    return view, core[edge:edge + cycles], ring[line:line + lines]


def as_alone(part, trace, core, ring):
    # a part inside a run gives what it gives on its own, so the checks that
    # rerun its stimulus with a change still compare like with like
    core_alone, ring_alone, trace_alone = expected(part.builder.build())
    require(core == core_alone, "%s: clk outputs differ from the part alone" % part.name)
    require(ring == ring_alone, "%s: ring outputs differ from the part alone" % part.name)
    require([(g.kind, g.where, g.core, g.ring) for g in trace.groups]
            == [(g.kind, g.where, g.core, g.ring) for g in trace_alone.groups],
            "%s: open points differ from the part alone" % part.name)
    require(trace.shots == trace_alone.shots, "%s: shots differ from the part alone" % part.name)
    require(trace.commits == trace_alone.commits,
            "%s: commit events differ from the part alone" % part.name)


# ring starts where the phase drifts

class LeftOut(CaseError):
    pass


MARGIN_PS = 500
# a later try keeps this far from every start that failed its checks
RETRY_STEP_PS = 250
RETRIES = 4


def clear_starts(wanted_ps, cycles):
    # The ring phase moves by the same step at every ring edge, so the edges
    # of a run stay clear when its first phase lies far enough inside the
    # margins for the whole travel. Starts below half a ring period would put
    # the first ring input change ahead of time zero.
    low = RING_PERIOD_PS // 2 + MARGIN_PS
    step = RING_PERIOD_PS % PERIOD_PS
    if step > PERIOD_PS // 2:
        step -= PERIOD_PS
    lines = ((cycles + 1) * PERIOD_PS - low) // RING_PERIOD_PS + 1
    travel = abs(step) * (lines - 1)
    if travel > PERIOD_PS - 2 * MARGIN_PS:
        raise LeftOut("%d clk cycles, over which the ring phase travels %d ps, more than the "
                      "%d ps between the margins" % (cycles, travel, PERIOD_PS - 2 * MARGIN_PS))
    first, last = MARGIN_PS, PERIOD_PS - MARGIN_PS
    if step < 0:
        first += travel
    else:
        last -= travel
    starts = [start for start in range(max(low, wanted_ps - PERIOD_PS), wanted_ps + PERIOD_PS + 1)
              if first <= start % PERIOD_PS <= last]
    starts.sort(key=lambda start: (abs(start - wanted_ps), start))
    return [start for start in starts
            if Clocks(start, PERIOD_PS).clear_of_edges(MARGIN_PS, (cycles + 1) * PERIOD_PS)]


def checked(parts):
    # the run's stimulus and expected outputs, with every part's checks passed
    stimulus = joined(parts)
    core, ring, trace = expected(stimulus)
    for part in parts:
        seen = seen_by(part, core, ring, trace)
        if len(parts) > 1:
            as_alone(part, *seen)
        part.verify(*seen)
    return stimulus, core, ring, trace


def fitted(name):
    # Where the phase drifts, the first part's start moves to the nearest one
    # that keeps the run clear. A start that fails the case's own checks is
    # recorded and a start further off is tried.
    parts = CASES.get(name) or SPLIT_CASES[name]
    if not Clocks(0, PERIOD_PS).drifts():
        placed = chain(parts)
        return (placed,) + checked(placed)
    # the run's length, from the first of eight phases at which it builds
    wanted_ps = default_start(parts[0])
    cycles = None
    for eighth in range(8):
        try:
            placed = chain(parts, wanted_ps + eighth * PERIOD_PS // 8)
        except (CaseError, ValueError) as error:
            reason = str(error)
            continue
        cycles = placed[-1].first_edge + placed[-1].builder.core_cycles
        break
    if cycles is None:
        raise LeftOut("builds from no phase: %s" % reason)
    tried = []
    for ring_start_ps in clear_starts(wanted_ps, cycles):
        if any(abs(ring_start_ps - start) < RETRY_STEP_PS for start, _ in tried):
            continue
        if len(tried) == RETRIES:
            break
        try:
            placed = chain(parts, ring_start_ps)
            return (placed,) + checked(placed)
        except (CaseError, AmbiguityError, ValueError) as error:
            tried.append((ring_start_ps, str(error)))
    if not tried:
        raise LeftOut("no start clear of the clk edges over %d clk cycles" % cycles)
    raise LeftOut("fails its checks from every start tried: "
                  + "; ".join("%d ps: %s" % entry for entry in tried))


# file writing

def header():
    if PERIOD_PS == CLK_PERIOD_PS:
        return "// written by tests/cases/gen_cases.py from the reference model; do not edit"
    return ("// written by tests/cases/gen_cases.py --period-ps %d from the reference model; "
            "do not edit" % PERIOD_PS)


def core_word(stimulus, n):
    word = (stimulus.rst_n[n] << 99 | stimulus.strobe[n] << 98 | stimulus.adapt[n] << 97
            | stimulus.valid[n] << 96)
    for channel, value in enumerate(stimulus.data[n]):
        word |= (value & 0xFFF) << (12 * channel)
    return word


def core_value(valid, first, data):
    word = valid << 129 | first << 128
    for channel, value in enumerate(data):
        word |= (value & 0xFFFF) << (16 * channel)
    return word


def ring_value(valid, value):
    return valid << 8 | value


def outcome_pair(values):
    # two slots an outcome, the second repeating the first where it has one value
    return [values[0], values[-1]]


def alternative_lines(groups):
    core_lines, ring_lines = [], []
    for number, group in enumerate(groups):
        for n, (first, second) in sorted(group.core.items()):
            slots = [core_value(*value) for value in outcome_pair(first) + outcome_pair(second)]
            core_lines.append("%04x%08x" % (number, n) + "".join("%033x" % word for word in slots))
        for m, (first, second) in sorted(group.ring.items()):
            slots = [ring_value(*value) for value in outcome_pair(first) + outcome_pair(second)]
            ring_lines.append("%04x%08x" % (number, m) + "".join("%03x" % word for word in slots))
    return core_lines, ring_lines


def case_files(stimulus, core, ring, groups):
    # every expected line holds outcome A; lines that an open point decides
    # are also listed in core_alt.hex and ring_alt.hex with both outcomes
    flags = int(stimulus.random_start)
    core_alt, ring_alt = alternative_lines(groups)
    meta = [stimulus.core_cycles, stimulus.ring_cycles, stimulus.ring_start_ps, flags,
            len(groups), len(core_alt), len(ring_alt)]
    files = {
        "meta.hex": ["%08x" % value for value in meta],
        "core.hex": ["%025x" % core_word(stimulus, n) for n in range(stimulus.core_cycles)],
        "ring.hex": ["%03x" % (stimulus.ring_rst_n[m] << 9 | stimulus.ring_valid[m] << 8
                               | stimulus.ring_data[m]) for m in range(stimulus.ring_cycles)],
        "expect.hex": ["%034x" % (check << 130 | core_value(valid, first, data))
                       for check, valid, first, data in core],
        "ring_expect.hex": ["%03x" % (check << 9 | ring_value(valid, value))
                            for check, valid, value in ring],
        "core_alt.hex": core_alt,
        "ring_alt.hex": ring_alt,
    }
    return {name: "\n".join([header()] + lines) + "\n" for name, lines in files.items()}


def unchecked_reads(stimulus, ring, groups, first_line):
    # ring lines that carry a byte in some outcome and are not checked
    grouped = {m for group in groups for m in group.ring}
    return [m for m, (check, valid, _) in enumerate(ring)
            if m >= first_line and not check and (valid or m in grouped)]


BAD_INPUTS = ("both", "only-a", "only-b", "mixed")


def spoiled(ring, groups, mode):
    # one open point's expected values made wrong, for a case that the bench
    # must fail: both outcomes of a line, the values of outcome A or of
    # outcome B alone, or A and B swapped on one line of a group of several
    ring = list(ring)
    groups = list(groups)
    wanted = 2 if mode == "mixed" else 1
    number = next((k for k, group in enumerate(groups) if len(group.ring) >= wanted), None)
    require(number is not None, "no open point with %d ring lines to spoil" % wanted)
    group = groups[number]
    m = min(group.ring)
    first, second = group.ring[m]
    taken = set(first) | set(second)

    def other(values):
        for mask in (0x5A, 0xA5, 0x3C, 0xC3, 0xFF):
            wrong = tuple((valid, value ^ mask) for valid, value in values)
            if not taken & set(wrong):
                return wrong
        raise CaseError("no spoiled value at ring line %d" % m)

    if mode == "both":
        first, second = other(first), other(second)
    elif mode == "only-a":
        first = other(first)
    elif mode == "only-b":
        second = other(second)
    else:
        first, second = second, first
    lines = dict(group.ring)
    lines[m] = (first, second)
    groups[number] = Group(group.kind, group.where, group.core, lines)
    ring[m] = (1,) + first[0]
    print("spoiled %s: open point %d (%s) at ring line %d, A %s, B %s"
          % (mode, number, group.kind, m, first, second))
    return ring, groups


def read_lines(stimulus, ring):
    # ring_out lines that carry the data byte of a whole read frame
    lines = []
    position = header = 0
    for m in range(stimulus.ring_cycles):
        if not stimulus.ring_valid[m]:
            position = 0
            continue
        if position == 0:
            header = m
        elif (position == 2 and stimulus.ring_data[header] >> 6 == CMD_READ
              and m + 5 < stimulus.ring_cycles and ring[m + 5][1]):
            lines.append(m + 5)
        position = (position + 1) % 3
    return lines


def main():
    global PERIOD_PS
    parser = argparse.ArgumentParser(description="Writes the bench cases from the model.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in place instead of writing them")
    parser.add_argument("--period-ps", type=int, default=CLK_PERIOD_PS,
                        help="clk period of the cases (default: %d; 6667 for the fast grade)"
                             % CLK_PERIOD_PS)
    parser.add_argument("--out", type=Path,
                        help="folder to write the case folders into (default: tests/cases, "
                             "or tests/cases_fast at 6667 ps)")
    parser.add_argument("--bad", choices=BAD_INPUTS,
                        help="spoil one open point's expected values, for a bench run that "
                             "must fail; needs --out")
    args = parser.parse_args()
    PERIOD_PS = args.period_ps
    if args.out is None:
        if PERIOD_PS not in FOLDERS:
            parser.error("no case folder for %d ps; give --out" % PERIOD_PS)
        args.out = FOLDERS[PERIOD_PS]
    if args.bad and (args.check or args.out.resolve() in FOLDERS.values()):
        parser.error("--bad writes only into a folder of its own (--out)")
    names = list(CASES)
    if PERIOD_PS != CLK_PERIOD_PS:
        names += list(SPLIT_CASES)
    unknown = [name for name in args.names if name not in names]
    if unknown:
        parser.error("no case named %s" % ", ".join(unknown))
    total = 0
    stale = []
    left_out = []
    for name in args.names or names:
        folder = args.out / name
        try:
            parts, stimulus, core, ring, trace = fitted(name)
        except LeftOut as reason:
            left_out.append((name, str(reason)))
            if args.check and folder.exists():
                stale.append(str(folder))
            continue
        first_line = 0
        if stimulus.random_start:
            first_line = next(m for m, line in enumerate(ring) if line[0])
        require(not trace.open_reads, "%s: counter reads with more than two values at ring lines %s"
                % (name, trace.open_reads))
        unchecked = unchecked_reads(stimulus, ring, trace.groups, first_line)
        require(not unchecked, "%s: ring lines left unchecked %s" % (name, unchecked[:10]))
        groups = trace.groups
        if args.bad:
            ring, groups = spoiled(ring, groups, args.bad)
        for filename, text in case_files(stimulus, core, ring, groups).items():
            path = folder / filename
            if args.check:
                if not path.is_file() or path.read_text() != text:
                    stale.append(str(path.relative_to(ROOT) if path.is_relative_to(ROOT) else path))
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
        reads = read_lines(stimulus, ring)
        kinds = {}
        for group in trace.groups:
            kinds[group.kind] = kinds.get(group.kind, 0) + 1
        core_open = sum(1 for line in core if not line[0])
        ring_open = sum(1 for line in ring if not line[0])
        total += stimulus.core_cycles
        print("%-16s %6d clk %5d ring, %d reads, open points %s, not judged %d clk %d idle ring"
              % (name, stimulus.core_cycles, stimulus.ring_cycles, len(reads),
                 " ".join("%s %d" % item for item in sorted(kinds.items())) or "none",
                 core_open, ring_open))
        if len(parts) > 1 or PERIOD_PS != CLK_PERIOD_PS:
            for part in parts:
                print("  %-18s from clk %d, ring line %d, ring start %d ps"
                      % (part.name, part.first_edge, part.first_line,
                         part.builder.clocks.ring_start_ps))
    print("total %d clk cycles at %d ps" % (total, PERIOD_PS))
    for name, reason in left_out:
        print("left out %s: %s" % (name, reason))
    if stale:
        print("out of date: %s" % ", ".join(stale))
        sys.exit(1)


if __name__ == "__main__":
    main()
