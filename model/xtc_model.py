import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from xtc_arith import (APPLY_EDGES, CLEAR_CYCLES, CLIPPED_CODES, COPY_EDGES,  # noqa: E402
                       DEFAULT_NUM_LAGS, LATENCY, NUM_CHANNELS, NUM_PAIRS, NUM_PARTITIONS,
                       NUM_ZONES, SHOT_BINS, SHOT_SPACING, cleaned_sample, fetched_zones,
                       pack_readback, replica8, residual8, saturate, update_coefficient)
from xtc_ring import PartitionConfig, RingNode, TopConfig, snapshot_address  # noqa: E402
from xtc_stimulus import (CMD_COMMIT, CMD_READ, CMD_WRITE, MIN_RING_RESET,  # noqa: E402
                          RING_PERIOD_PS, TOP, ZERO_SAMPLES, Clocks)

NODES = (0, 1, 2, 3, TOP)
STAGE_NODES = (TOP, 0, 1, 2, 3, TOP)
RETURN_STAGE = 5
SNAPSHOT_AGE_PS = 16 * RING_PERIOD_PS
STAGING_RESET_EDGE = 2

# counter slots: shots by bin 0, shots by accepted strobe, cut short, long,
# strobes inside a shot, strobes refused for spacing
STARTED, ACCEPTED, CUT, LONG, INSIDE, SPACING = range(6)


class AmbiguityError(Exception):
    pass


@dataclass(frozen=True)
class Timing:
    # ring edges at which the top's refusal, on the edge at which its ring
    # side sees the core reset release, still marks an abort
    abort_marks: frozenset = frozenset()


NOMINAL = Timing()


def zone_table():
    return [[0] * NUM_ZONES for _ in range(NUM_PAIRS)]


@dataclass
class Shot:
    t0: int
    index: int
    adapt: int
    zero_coef: bool
    coef: list
    lags: list = None
    cancel: list = None
    step: list = None
    adapt_enable: list = None
    energy_min: int = None
    marked: bool = False
    apply: bool = False
    copied: tuple = ()
    power: list = field(default_factory=zone_table)
    energy: list = field(default_factory=zone_table)
    end: str = None
    cut_bin: int = None
    long: bool = False
    readbacks: list = field(default_factory=list)
    # bins left out of P and E, as (channel, bin)
    clipped: set = field(default_factory=set)

    @property
    def complete(self):
        return self.end == "complete" and not self.zero_coef


@dataclass
class RingByte:
    value: int
    whole: str = "ok"
    patch: int = None
    other: int = None
    position: int = 0
    frame: dict = None


@dataclass
class Before:
    # ring state as it stood before the edge being processed
    request: dict
    synced_ack: dict
    state: dict
    core_seen: int
    abort_pending: int


@dataclass
class Trace:
    core: list
    ring: list
    shots: list
    commits: list
    counters: list
    coefficients: list
    # ring line: the value the read returns from the other side of its edge
    other: dict = field(default_factory=dict)
    # points left open, each with two outcomes: ("abort_mark", ring edge)
    open_points: list = field(default_factory=list)
    # ring lines of counter reads with more than two possible values
    open_reads: list = field(default_factory=list)
    groups: list = field(default_factory=list)


class Simulator:
    # release 1.3 let the shot after a long shot adapt from its statistics
    long_shots_adapt = False
    # releases up to 2.0 count every bin of a shot, clipped or not
    clipped_codes = CLIPPED_CODES
    # release 2.1 looks at the own sample alone
    clipped_neighbours = True
    # releases up to 3.1 hold r8 in 7 bits, so a residual of 64 counts as 63
    residual_bits = 8

    def __init__(self, stimulus, num_lags=DEFAULT_NUM_LAGS, timing=NOMINAL):
        self.stim = stimulus
        self.num_lags = num_lags
        self.timing = timing
        self.clocks = Clocks(stimulus.ring_start_ps, stimulus.period_ps)
        self.nc = stimulus.core_cycles
        self.nr = stimulus.ring_cycles
        self._reset_views()

    # resets as each domain sees them

    def _effective_reset(self, levels):
        levels = list(levels)
        if self.stim.random_start:
            # the state before the first reset is unknown, so the model holds it in reset
            first = levels.index(0) if 0 in levels else len(levels)
            levels[:first] = [0] * first
        return levels

    def _reset_views(self):
        clocks = self.clocks
        self.rst_n = self._effective_reset(self.stim.rst_n)
        self.ring_rst_n = self._effective_reset(self.stim.ring_rst_n)

        # a register works on an edge when its synchroniser saw the port high
        # on that edge and the two before
        def own(levels):
            return [int(all(levels[j] if j >= 0 else 0 for j in (i - 2, i - 1, i)))
                    for i in range(len(levels))]

        def high_between(levels, line_of, start_ps, stop_ps):
            first, last = line_of(start_ps), min(line_of(stop_ps), len(levels) - 1)
            return first >= 0 and all(levels[first:last + 1])

        self.core_op = own(self.rst_n)
        self.ring_op = own(self.ring_rst_n)
        self.core_seen = [int(high_between(self.rst_n, clocks.core_line_holding,
                                           clocks.ring_edge(m - 2), clocks.ring_edge(m)))
                          for m in range(self.nr)]
        self.first_core_release = self.core_op.index(1) - 1 if 1 in self.core_op else self.nc
        self.first_ring_release = self.ring_op.index(1) - 1 if 1 in self.ring_op else self.nr

        # the delayed staging reset needs the port low for three ring edges
        levels = self.stim.ring_rst_n
        for m in range(1, self.nr):
            if levels[m - 1] and not levels[m]:
                rise = levels.index(1, m) if 1 in levels[m:] else self.nr
                if rise < min(m + MIN_RING_RESET, self.nr):
                    raise ValueError("ring reset at ring line %d lasts %d cycles, below %d"
                                     % (m, rise - m, MIN_RING_RESET))

    def _events(self):
        clocks = self.clocks
        events = [(clocks.core_edge(n), 2, n) for n in range(self.nc)]
        events += [(clocks.ring_edge(m), 3, m) for m in range(self.nr)]
        for n in range(1, self.nc):
            if self.rst_n[n - 1] and not self.rst_n[n]:
                events.append((clocks.core_input(n), 0, n))
        for m in range(1, self.nr):
            if self.ring_rst_n[m - 1] and not self.ring_rst_n[m]:
                events.append((clocks.ring_input(m), 1, m))
        events.sort()
        return events

    def run(self):
        nc, nr = self.nc, self.nr
        self.ack = {node: 0 for node in NODES}
        self.request_level = {node: 0 for node in NODES}
        self.ring_nodes = {node: RingNode(node, self.num_lags) for node in NODES}
        self.top_free = {}
        self.staging_reset_line = None
        self.state = "idle"
        self.count_history = [(-1, ((0,) * 5, (0,) * 5))]
        self.pending = None
        self.shots = []
        self.commits = []
        self.coefficient_log = []
        self._reset_core()
        self.core_in_reset = True
        self.release = -1
        self.stages = [None] * 6
        self.ring_in_reset = True

        self.x = [ZERO_SAMPLES] * nc
        self.v = [0] * nc
        self.last_reset = [0] * nc
        self.shot_at = [None] * nc
        self.core_out = [None] * nc
        self.ring_out = [None] * nr
        self.ring_other = {}
        self.open_points = []
        self.open_reads = []
        self.patches = []
        self.cut_locks = {node: [] for node in NODES}

        for time_ps, kind, index in self._events():
            if kind == 2:
                self._core_edge(index, time_ps)
            elif kind == 3:
                self._ring_edge(index)
            else:
                self._port_falls(time_ps, kind, index)

        self._resolve_snapshots()
        self._open_idle_ring_data()
        if self.stim.random_start:
            for n in range(min(self.first_core_release + 1, nc)):
                self.core_out[n] = (0,) + self.core_out[n][1:]
            for m in range(min(self.first_ring_release + 1, nr)):
                self.ring_out[m] = (0,) + self.ring_out[m][1:]
        other = {m: entry for m, entry in self.ring_other.items() if self.ring_out[m][0]}
        return Trace(self.core_out, self.ring_out, self.shots, self.commits,
                     self.count_history, self.coefficient_log, other, self.open_points,
                     self.open_reads)

    def _port_falls(self, time_ps, kind, index):
        # a ring reset drops every request at once, and its core side only
        # sees them fall. A core reset clears the acknowledges at once; the
        # ring side drops its requests at its next edge, which sees the core
        # in reset, and its acknowledge synchronisers empty over two edges.
        if kind == 0:
            for node in NODES:
                self.ack[node] = 0
            self.since = None
            self.since_history = [None, None]
            self.counts = [0] * 6
            self._record_counts(time_ps)
            return
        for node in NODES:
            ring = self.ring_nodes[node]
            ring.request = 0
            ring.abort = 0
            ring.abort_pending = 0
            self.request_level[node] = 0
        self.staging_reset_line = index + STAGING_RESET_EDGE

    # core domain

    def _reset_core(self):
        self._drop_apply()
        if self.state == "running":
            self.shot.end = "reset"
        self.state = "idle"
        self.armed_adapt = 0
        self.shot = None
        self.bank_shot = None
        self.epoch_last = None
        self.last_t0 = None
        self.shot_count = 0
        self.long_check = None
        self.counts = [0] * 6
        self.part_active = [PartitionConfig(self.num_lags) for _ in range(NUM_PARTITIONS)]
        self.top_active = TopConfig()
        self.coef = zone_table()
        self._clear_handshake_core()

    def _clear_handshake_core(self):
        self._drop_apply()
        self.core_sync = {node: [0, 0, 0] for node in NODES}
        for node in NODES:
            self.ack[node] = 0
        self.since = None
        self.since_history = [None, None]
        self.request_kind = None
        self.marked_run = None

    def _record_counts(self, time_ps):
        counts = self.counts
        rest = tuple(counts[CUT:])
        entry = ((counts[STARTED],) + rest, (counts[ACCEPTED],) + rest)
        if self.count_history[-1][1] != entry:
            self.count_history.append((time_ps, entry))

    def _core_edge(self, n, time_ps):
        if not self.core_op[n]:
            if not self.core_in_reset:
                self._reset_core()
                self.core_in_reset = True
                self._record_counts(time_ps)
            self.release = n
            self.last_reset[n] = n
            self.core_out[n] = (1, 0, 0, ZERO_SAMPLES)
            return
        self.core_in_reset = False
        self.last_reset[n] = self.last_reset[n - 1] if n else -1

        valid = self.stim.valid[n]
        self.x[n] = self.stim.data[n] if valid else ZERO_SAMPLES
        self.v[n] = valid

        started = self._framing(n, self.stim.strobe[n], self.stim.adapt[n], valid)
        shot = None if started is None else self._start_shot(n, started)
        self._handshake_core(n, shot)
        self._record_counts(time_ps)
        self._emit(n)

    def _framing(self, n, strobe, adapt, valid):
        # returns the adaptation flag of a shot whose bin 0 is this edge
        counts = self.counts
        if self.long_check is not None and self.long_check[0] == n:
            if valid:
                counts[LONG] += 1
                self.long_check[1].long = True
            self.long_check = None

        if self.state == "running":
            shot = self.shot
            bin_index = n - shot.t0
            if valid:
                self.shot_at[n] = (shot, bin_index)
                counts[INSIDE] += strobe
                if bin_index == SHOT_BINS - 1:
                    self._end_shot(shot, "complete", None)
                    self.state = "idle"
                    self.long_check = (n + 1, shot)
            else:
                if strobe:
                    # inside the shot or refused for spacing: the counters could go either way
                    raise AmbiguityError("strobe on the edge that cuts shot %d short" % shot.t0)
                counts[CUT] += 1
                self._end_shot(shot, "cut", bin_index)
                self.state = "idle"
            return None

        if self.state == "armed":
            if valid:
                counts[INSIDE] += strobe
                self.state = "running"
                return self.armed_adapt
            if strobe:
                self.armed_adapt = adapt
            return None

        if strobe:
            if self.last_t0 is None or n + 1 - self.last_t0 >= SHOT_SPACING:
                self.state = "armed"
                self.armed_adapt = adapt
                counts[ACCEPTED] += 1
            else:
                counts[SPACING] += 1
        return None

    def _handshake_core(self, n, shot):
        sync = self.core_sync
        ack = self.ack
        if self.pending is not None and self.pending[0] == n:
            self._copy(n)

        # the decision takes the synchronised request as it stood after edge n-2
        since = self.since_history[0]
        if since is not None and n - since >= APPLY_EDGES and self.marked_run != since:
            if self.request_kind == "abort" and shot is None:
                self.marked_run = since
                self.pending = (n + COPY_EDGES, None)
            elif self.request_kind == "apply" and shot is not None:
                self.marked_run = since
                shot.marked = True
                self.pending = (n + COPY_EDGES, shot)

        # the copy has raised the acknowledges of this edge, and one that is
        # up drops at the first edge whose synchronised request is low
        for node in NODES:
            chain = sync[node]
            if ack[node] and not chain[1]:
                ack[node] = 0
            chain[2], chain[1], chain[0] = chain[1], chain[0], self.request_level[node]
        if sync[TOP][1]:
            if self.since is None:
                self.since = n
                self.request_kind = "abort" if self.ring_nodes[TOP].abort else "apply"
        else:
            self.since = None
        self.since_history = [self.since_history[1], self.since]

    def _copy(self, n):
        # every node copies without a condition of its own, and acknowledges
        # at the copy edge when its synchronised request is high; an abort
        # only acknowledges
        shot = self.pending[1]
        self.pending = None
        acknowledged = []
        for node in (TOP,) + tuple(range(NUM_PARTITIONS)):
            self._check_cut_lock(node, n)
            if self.core_sync[node][1]:
                self.ack[node] = 1
                acknowledged.append(node)
        if shot is None:
            self.commits.append(("abort", n - COPY_EDGES, tuple(acknowledged)))
            return
        for node in range(NUM_PARTITIONS):
            self.part_active[node] = self.ring_nodes[node].staging.copy()
        self.top_active = self.ring_nodes[TOP].staging.copy()
        shot.apply = True
        shot.copied = (TOP,) + tuple(range(NUM_PARTITIONS))
        self._take_config(shot)
        self.commits.append(("apply", shot.t0, tuple(acknowledged)))
        if shot.end is not None:
            self._write_back(shot)

    def _drop_apply(self):
        if self.pending is not None:
            shot = self.pending[1]
            self.pending = None
            if shot is not None and shot.end not in (None, "reset"):
                self._write_back(shot)

    def _take_config(self, shot):
        # the copy acts from bin 0 of the apply shot
        shot.lags = [config.lags(p) for config in self.part_active for p in range(4)]
        shot.cancel = [config.cancel_on(p) for config in self.part_active for p in range(4)]
        shot.step = list(self.top_active.step)
        shot.adapt_enable = list(self.top_active.adapt)
        shot.energy_min = self.top_active.energy_min

    def _start_shot(self, n, adapt):
        zero_coef = n - self.release <= CLEAR_CYCLES
        shot = Shot(t0=n, index=self.shot_count, adapt=adapt, zero_coef=zero_coef,
                    coef=None if zero_coef else [list(row) for row in self.coef])
        self._take_config(shot)
        self.shot = shot
        self.bank_shot = self.epoch_last
        self.epoch_last = shot
        self.shots.append(shot)
        self.shot_count += 1
        self.last_t0 = n
        self.counts[STARTED] += 1
        self.shot_at[n] = (shot, 0)
        return shot

    def _end_shot(self, shot, end, cut_bin):
        shot.end = end
        shot.cut_bin = cut_bin
        # a shot cut before its copy edge waits for the step codes it applies
        if self.pending is None or self.pending[1] is not shot:
            self._write_back(shot)

    def _write_back(self, shot):
        # the engine writes back every coefficient the shot fetched, from the
        # bank of the shot before it
        if shot.zero_coef:
            return
        bank = self.bank_shot
        for z in range(fetched_zones(shot.cut_bin)):
            for q in range(NUM_PAIRS):
                c = shot.coef[q][z]
                if bank is None:
                    power = energy = cancel_on = shot_adapt = complete = 0
                else:
                    power, energy = bank.power[q][z], bank.energy[q][z]
                    cancel_on, shot_adapt, complete = bank.cancel[q], bank.adapt, bank.complete
                    if bank.long and not self.long_shots_adapt:
                        shot_adapt = 0
                new = update_coefficient(c, power, energy, shot.step[q], shot.energy_min,
                                         shot.adapt_enable[q], cancel_on, shot_adapt, complete)
                word = pack_readback(power, energy, c, q % 4, cancel_on, complete)
                shot.readbacks.append((q // 4, q % 4, z, word, new))
                self.coef[q][z] = new
        shot.readbacks.sort(key=lambda item: (item[0], item[2], item[1]))
        self.coefficient_log.append((shot.t0, [list(row) for row in self.coef]))

    def _emit(self, n):
        e = n - (LATENCY - 1)
        if e < 0 or self.last_reset[n] >= e or not self.v[e]:
            self.core_out[n] = (1, 0, 0, ZERO_SAMPLES)
            return
        x = self.x[e]
        located = self.shot_at[e]
        if located is None:
            self.core_out[n] = (1, 1, 0, tuple(16 * value for value in x))
            return

        shot, bin_index = located
        zone = bin_index >> 4
        # a reset empties the window, so older samples count as zero
        floor = self.last_reset[e]
        window = [self.x[f] if f > floor and f >= 0 else ZERO_SAMPLES for f in range(e - 8, e + 9)]
        cleaned = []
        for channel in range(NUM_CHANNELS):
            replicas = []
            coefs = []
            for side, neighbour in ((0, channel - 1), (1, channel + 1)):
                q = 2 * channel + side
                y = 0
                if 0 <= neighbour < NUM_CHANNELS:
                    for lag in shot.lags[q]:
                        y += window[lag + 8][neighbour]
                replicas.append(y)
                use = not shot.zero_coef and shot.cancel[q]
                coefs.append(shot.coef[q][zone] if use else 0)
            r = cleaned_sample(x[channel], coefs[0], replicas[0], coefs[1], replicas[1])
            cleaned.append(r)
            if self._clipped(shot, window, channel):
                shot.clipped.add((channel, bin_index))
                continue
            r8 = saturate(residual8(r), self.residual_bits)
            for side in (0, 1):
                q = 2 * channel + side
                y8 = replica8(replicas[side])
                shot.power[q][zone] += r8 * y8
                shot.energy[q][zone] += y8 * y8
        self.core_out[n] = (1, 1, int(bin_index == 0), tuple(cleaned))

    def _slot_reads(self, shot, channel):
        # (neighbour, lag) of every enabled slot of both pairs of the channel
        reads = []
        for side, neighbour in ((0, channel - 1), (1, channel + 1)):
            if 0 <= neighbour < NUM_CHANNELS:
                reads += [(neighbour, lag) for lag in shot.lags[2 * channel + side]]
        return reads

    def _clipped(self, shot, window, channel):
        # window[8] is the bin's own row
        if window[8][channel] in self.clipped_codes:
            return True
        if not self.clipped_neighbours:
            return False
        return any(window[lag + 8][neighbour] in self.clipped_codes
                   for neighbour, lag in self._slot_reads(shot, channel))

    # ring domain

    def _ring_edge(self, m):
        nodes = self.ring_nodes
        if not self.ring_op[m]:
            if not self.ring_in_reset:
                for node in NODES:
                    nodes[node].reset()
                    self.request_level[node] = 0
                    self._end_cut_lock(node, m)
                self.stages = [None] * 6
                self.ring_in_reset = True
            # staging takes the reset late, so that a copy under way still reads it
            if self.staging_reset_line == m:
                for node in NODES:
                    nodes[node].reset_staging()
                self.commits.append(("staging_reset", m, None))
            self.ring_out[m] = (1, 0, 0)
            return
        self.ring_in_reset = False
        core_seen = self.core_seen[m]
        top = nodes[TOP]
        before = Before({node: nodes[node].request for node in NODES},
                        {node: nodes[node].synced_ack for node in NODES},
                        {node: nodes[node].state() for node in NODES}, core_seen,
                        top.abort_pending)
        self.top_free[m] = not top.request and not top.synced_ack and core_seen

        for node in NODES:
            ring = nodes[node]
            if not core_seen:
                ring.request = 0
                ring.abort = 0
                ring.abort_pending = 0
            elif ring.request and ring.synced_ack:
                ring.request = 0
                ring.abort = 0
            ring.sync = [self.ack[node], ring.sync[0], ring.sync[1]]

        # the abort request waits for the top's own handshake to finish
        if before.abort_pending and self.top_free[m]:
            top.abort_pending = 0
            top.request = 1
            top.abort = 1
            self.commits.append(("abort_request", m, TOP))

        self.lock_watch = []
        self.volatile_reads = []
        old = self.stages
        new = [None] * 6
        for s in range(5, -1, -1):
            incoming = old[s - 1] if s else self._ring_input(m)
            new[s] = self._stage(s, m, incoming, old[s], before)
        self.stages = new

        for node in NODES:
            self.request_level[node] = nodes[node].request
        for node, locked in self.lock_watch:
            if nodes[node].request != locked:
                raise AmbiguityError("lock of node %s changes under a write at ring edge %d"
                                     % (node, m))
        # a read on the edge its register changes returns the value from
        # before that edge or the one from after it
        for node, byte, address in self.volatile_reads:
            after = nodes[node].read(address)
            if after != byte.value:
                byte.other = after

        out = new[RETURN_STAGE]
        if out is None:
            self.ring_out[m] = (1, 0, 0)
        else:
            self.ring_out[m] = (1, 1, out.value)
            if out.other is not None:
                self.ring_other[m] = (out.other, "read_edge")
            if out.patch is not None:
                self.patches[out.patch][0] = m

    def _ring_input(self, m):
        if not self.stim.ring_valid[m]:
            return None
        # a frame that a ring reset meets before all of it has left acts on no
        # node after the reset, but its header carries the flags set before it
        whole = "ok"
        if not all(self.ring_op[j] for j in range(m, min(m + 8, self.nr))):
            whole = "reset"
        return RingByte(self.stim.ring_data[m], whole=whole)

    def _frame_follows(self, m):
        return all(j < self.nr and self.stim.ring_valid[j] and self.ring_op[j]
                   for j in (m + 1, m + 2))

    def _stage(self, s, m, incoming, own, before):
        if incoming is None:
            # valid low after a header or address byte cuts the frame short
            if own is not None and own.position < 2 and own.frame.get("cut_lock"):
                self.ring_nodes[STAGE_NODES[s]].request = 0
                self._end_cut_lock(STAGE_NODES[s], m)
            return None
        byte = RingByte(incoming.value, incoming.whole, incoming.patch, incoming.other)
        if own is not None and own.position < 2:
            byte.position = own.position + 1
            byte.frame = own.frame
        if byte.position == 0:
            self._header(s, m, byte, before)
        elif byte.position == 1:
            byte.frame["address"] = byte.value
        elif byte.frame["served"]:
            self._data(s, m, byte, before)
        return byte

    def _header(self, s, m, byte, before):
        node = STAGE_NODES[s]
        ring = self.ring_nodes[node]
        if s == 0:
            if byte.whole == "ok" and not self._frame_follows(m):
                byte.whole = "cut"
        command = byte.value >> 6
        hop = (byte.value >> 3) & 7
        byte.frame = {"command": command, "served": False, "locked": 0, "address": None}
        if command == CMD_COMMIT and s > 0:
            cut = byte.whole == "cut"
            accepted = self._commit(node, m, before, s == RETURN_STAGE, cut, byte.value & 2)
            if accepted:
                byte.value |= 4 if s == RETURN_STAGE else 0
            elif accepted is not None:
                byte.value |= 2
            byte.frame["cut_lock"] = cut and accepted
        elif command in (CMD_WRITE, CMD_READ) and hop == 0 and s < RETURN_STAGE:
            byte.frame["served"] = True
            if command == CMD_WRITE and before.request[node]:
                if byte.whole == "cut":
                    raise AmbiguityError("cut write refused at ring edge %d" % m)
                byte.frame["locked"] = 1
                ring.refused += 1
                byte.value |= 2
            else:
                byte.value |= 4
            if command == CMD_WRITE:
                self.lock_watch.append((node, byte.frame["locked"]))
        if s < RETURN_STAGE:
            byte.value = (byte.value & 0xC7) | ((hop - 1) & 7) << 3

    def _data(self, s, m, byte, before):
        node = STAGE_NODES[s]
        ring = self.ring_nodes[node]
        frame = byte.frame
        address = frame["address"]
        if frame["command"] == CMD_WRITE:
            if before.request[node] != frame["locked"]:
                raise AmbiguityError("lock of node %s changes under a write at ring edge %d"
                                     % (node, m))
            self.lock_watch.append((node, frame["locked"]))
            if not frame["locked"]:
                ring.staging.write(address, byte.value)
        elif snapshot_address(node, address):
            byte.patch = len(self.patches)
            self.patches.append([None, self.clocks.ring_edge(m), address])
            byte.value = 0
        else:
            byte.value = ring.read(address, before.state[node])
            if ring.volatile(address):
                self.volatile_reads.append((node, byte, address))

    def _commit(self, node, m, before, final, cut, refused):
        # gives True when the node takes the frame, False when it refuses it
        # and None when it passes it on. A commit frame cut short is applied
        # by no node, but its header has left before the cut is seen, so the
        # node locks until the cut passes.
        ring = self.ring_nodes[node]
        if final:
            # the top also looks back over the edges at which the partitions
            # took the frame
            window = range(m - 4, m + 1)
            free = (not refused and not before.abort_pending
                    and all(self.top_free.get(j, False) for j in window))
        elif refused:
            self.commits.append(("pass", m, node))
            return None
        else:
            free = not before.request[node] and not before.synced_ack[node] and before.core_seen
        if free:
            ring.request = 1
            if cut:
                self.cut_locks[node].append([self.clocks.ring_edge(m), None])
                self.commits.append(("cut", m, node))
            else:
                self.commits.append(("accept", m, node))
            return True
        if not cut:
            ring.refused += 1
            self.commits.append(("refuse", m, node))
        else:
            self.commits.append(("cut_refuse", m, node))
        # the top marks the abort at the header, before a cut can be seen, so
        # a refused frame that is cut short later is still aborted. On the
        # edge at which the ring side sees the core reset release, the mark
        # and the reset's clear meet, and either may act.
        if final:
            if before.core_seen:
                ring.abort_pending = 1
            elif m + 1 < self.nr and self.core_seen[m + 1]:
                self.open_points.append(("abort_mark", m))
                if m in self.timing.abort_marks:
                    ring.abort_pending = 1
        return False

    def _end_cut_lock(self, node, m):
        locks = self.cut_locks[node]
        if locks and locks[-1][1] is None:
            locks[-1][1] = self.clocks.ring_edge(m)

    def _check_cut_lock(self, node, n):
        # the lock of a cut commit frame must not meet an apply: seen through
        # the synchroniser it would make the node acknowledge
        now = self.clocks.core_edge(n)
        margin = 4 * self.clocks.period_ps
        for start, end in self.cut_locks[node]:
            if start < now and (end is None or now < end + margin):
                raise AmbiguityError("a commit frame cut short locks node %s at the apply on "
                                     "clk edge %d" % (node, n))

    # outputs left open

    def _open_idle_ring_data(self):
        # ring_out_data while valid is low is open once a byte has left after a
        # reset, since a stage may hold its last byte
        passed = False
        for m in range(self.nr):
            check, valid, value = self.ring_out[m]
            if not self.ring_op[m]:
                passed = False
            elif valid:
                passed = True
            elif passed:
                self.ring_out[m] = (0, valid, value)

    def _resolve_snapshots(self):
        # the ring copy of the counters is no older than SNAPSHOT_AGE_PS and
        # reads zero after either reset until the first snapshot arrives. A
        # read returns zero where a reset port moved in that span, or a value
        # that the counters held in it since the last reset fell, with a shot
        # counted at its accepted strobe or at its bin 0. Two such values are
        # its two outcomes, the earlier first.
        clocks = self.clocks
        falls = [clocks.core_input(n) for n in range(1, self.nc)
                 if self.rst_n[n - 1] and not self.rst_n[n]]
        falls += [clocks.ring_input(m) for m in range(1, self.nr)
                  if self.ring_rst_n[m - 1] and not self.ring_rst_n[m]]
        moves = falls + [clocks.core_input(n) for n in range(1, self.nc)
                         if self.rst_n[n] and not self.rst_n[n - 1]]
        moves += [clocks.ring_input(m) for m in range(1, self.nr)
                  if self.ring_rst_n[m] and not self.ring_rst_n[m - 1]]
        for line, read_ps, address in self.patches:
            if line is None:
                continue
            start = max([read_ps - SNAPSHOT_AGE_PS] + [t for t in falls if t <= read_ps])
            index = address - 0x20
            held = [entry for time_ps, entry in self.count_history if time_ps <= start][-1:]
            held += [entry for time_ps, entry in self.count_history if start < time_ps <= read_ps]
            values = []
            if any(read_ps - SNAPSHOT_AGE_PS < t <= read_ps for t in moves):
                values.append(0)
            for by_start, by_accept in held:
                for count in (by_start[index] & 0xFF, by_accept[index] & 0xFF):
                    if count not in values:
                        values.append(count)
            if len(values) > 2:
                self.open_reads.append(line)
                self.ring_out[line] = (0, 1, values[0])
                continue
            self.ring_out[line] = (1, 1, values[0])
            if len(values) == 2:
                self.ring_other[line] = (values[1], "counter_age")


def simulate(stimulus, num_lags=DEFAULT_NUM_LAGS, timing=NOMINAL):
    return Simulator(stimulus, num_lags, timing).run()


@dataclass
class Group:
    # lines that one open point decides, each with the values of its two
    # outcomes, A (the model's first reading) and B
    kind: str
    where: int
    core: dict
    ring: dict
    branch: Trace = None

    def first_ps(self, clocks):
        times = [clocks.core_edge(n) for n in self.core] + [clocks.ring_edge(m) for m in self.ring]
        return min(times)


def ring_outcomes(trace, m):
    check, valid, value = trace.ring[m]
    values = [(valid, value)]
    if m in trace.other:
        values.append((valid, trace.other[m][0]))
    return tuple(values)


def expected(stimulus, num_lags=DEFAULT_NUM_LAGS):
    # one run of the model's first reading, and one more for each point left
    # open whose outcome later lines follow; lines where the two runs differ
    # form that point's group. A read left open on its own edge is a group of
    # one line.
    trace = simulate(stimulus, num_lags)
    clocks = Clocks(stimulus.ring_start_ps, stimulus.period_ps)
    groups = []
    grouped = set()
    for kind, edge in trace.open_points:
        other = simulate(stimulus, num_lags, Timing(frozenset({edge})))
        if other.open_points != trace.open_points:
            raise AmbiguityError("the outcome at ring edge %d moves other open points" % edge)
        core = {}
        for n, (first, second) in enumerate(zip(trace.core, other.core)):
            if first != second:
                if not (first[0] and second[0]):
                    raise AmbiguityError("clk line %d is open in one outcome of ring edge %d"
                                         % (n, edge))
                core[n] = ((first[1:],), (second[1:],))
        ring = {}
        for m, (first, second) in enumerate(zip(trace.ring, other.ring)):
            values = ring_outcomes(trace, m), ring_outcomes(other, m)
            if values[0] == values[1] and first[0] == second[0]:
                continue
            if not (first[0] and second[0]):
                if first[1] or second[1]:
                    raise AmbiguityError("ring line %d is open in one outcome of ring edge %d"
                                         % (m, edge))
                continue
            ring[m] = values
        if not any(set(a).isdisjoint(b) for a, b in list(core.values()) + list(ring.values())):
            raise AmbiguityError("the outcomes at ring edge %d do not show" % edge)
        lines = {("clk", n) for n in core} | {("ring", m) for m in ring}
        if grouped & lines:
            raise AmbiguityError("the outcomes at ring edge %d meet another open point" % edge)
        grouped |= lines
        groups.append(Group(kind, edge, core, ring, other))
    for m, (_, kind) in trace.other.items():
        if ("ring", m) not in grouped:
            outcomes = tuple((value,) for value in ring_outcomes(trace, m))
            groups.append(Group(kind, m, {}, {m: outcomes}))
    groups.sort(key=lambda group: group.first_ps(clocks))
    trace.groups = groups
    return trace.core, trace.ring, trace
