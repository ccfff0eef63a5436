import math
from dataclasses import dataclass

from xtc_arith import NUM_CHANNELS

CLK_PERIOD_PS = 7500
RING_PERIOD_PS = 40000
# ring cycles within which the two clocks must line up again for every phase
# to be checked; a longer repeat drifts, and only a case's own span is checked
SHORT_REPEAT = 64

MIN_RING_RESET = 4
ENERGY_MIN_ADDRESS = 0x10

CMD_NONE = 0
CMD_WRITE = 1
CMD_READ = 2
CMD_COMMIT = 3
TOP = 4

ZERO_SAMPLES = (0,) * NUM_CHANNELS


def node_hop(node):
    return 0 if node == TOP else node + 1


@dataclass
class Stimulus:
    rst_n: list
    strobe: list
    adapt: list
    valid: list
    data: list
    ring_rst_n: list
    ring_valid: list
    ring_data: list
    ring_start_ps: int
    period_ps: int = CLK_PERIOD_PS
    random_start: bool = False

    @property
    def core_cycles(self):
        return len(self.rst_n)

    @property
    def ring_cycles(self):
        return len(self.ring_rst_n)


class Clocks:
    def __init__(self, ring_start_ps, period_ps=CLK_PERIOD_PS):
        self.ring_start_ps = ring_start_ps
        self.period_ps = period_ps

    def core_edge(self, n):
        return (n + 1) * self.period_ps

    def core_input(self, n):
        return (n + 1) * self.period_ps - self.period_ps // 2

    def ring_edge(self, m):
        return self.ring_start_ps + RING_PERIOD_PS * m

    def ring_input(self, m):
        return self.ring_start_ps + RING_PERIOD_PS * m - RING_PERIOD_PS // 2

    def core_edge_after(self, time_ps):
        return time_ps // self.period_ps

    def ring_edge_after(self, time_ps):
        return (time_ps - self.ring_start_ps) // RING_PERIOD_PS + 1

    def core_line_holding(self, time_ps):
        # core input line whose value is on the port at time_ps
        return (time_ps - self.period_ps // 2) // self.period_ps

    def ring_line_holding(self, time_ps):
        return (time_ps - self.ring_start_ps + RING_PERIOD_PS // 2) // RING_PERIOD_PS

    def apply_edge(self, header_edge):
        # core edge at which the top's synchronised request is first high
        rise = self.ring_edge(header_edge + 5)
        return self.core_edge_after(rise) + 1

    def repeat_cycles(self):
        return self.period_ps // math.gcd(self.period_ps, RING_PERIOD_PS)

    def drifts(self):
        return self.repeat_cycles() > SHORT_REPEAT

    def clear_of_edges(self, margin_ps=500, span_ps=None):
        # with span_ps, ring edges up to span_ps keep margin_ps from clk edges,
        # as the bench checks them. Without it, at every phase, ring edges and
        # ring input changes keep margin_ps from clk edges and from core input
        # changes.
        if span_ps is not None:
            m = 0
            while self.ring_edge(m) <= span_ps:
                offset = self.ring_edge(m) % self.period_ps
                if min(offset, self.period_ps - offset) < margin_ps:
                    return False
                m += 1
            return True
        half = self.period_ps // 2
        for m in range(self.period_ps):
            for mark in (self.ring_edge(m), self.ring_input(m)):
                for offset in (mark % self.period_ps, (mark - half) % self.period_ps):
                    if min(offset, self.period_ps - offset) < margin_ps:
                        return False
        return True


class Builder:
    def __init__(self, core_cycles, ring_start_ps, period_ps=CLK_PERIOD_PS,
                 random_start=False):
        self.clocks = Clocks(ring_start_ps, period_ps)
        # a drifting ring phase is checked in build(), over the case's final span
        if not self.clocks.drifts() and not self.clocks.clear_of_edges():
            raise ValueError("ring start %d ps lies too close to a clk event" % ring_start_ps)
        last_time = self.clocks.core_edge(core_cycles - 1)
        ring_cycles = self.clocks.ring_edge_after(last_time)
        self.random_start = random_start
        self.rst_n = [1] * core_cycles
        self.strobe = [0] * core_cycles
        self.adapt = [0] * core_cycles
        self.valid = [0] * core_cycles
        self.data = [ZERO_SAMPLES] * core_cycles
        self.ring_rst_n = [1] * ring_cycles
        self.ring_valid = [0] * ring_cycles
        self.ring_data = [0] * ring_cycles

    @property
    def core_cycles(self):
        return len(self.rst_n)

    @property
    def ring_cycles(self):
        return len(self.ring_rst_n)

    def truncate(self, core_cycles):
        # drop the unused tail of both streams
        ring_cycles = self.clocks.ring_edge_after(self.clocks.core_edge(core_cycles - 1))
        for name in ("rst_n", "strobe", "adapt", "valid", "data"):
            setattr(self, name, getattr(self, name)[:core_cycles])
        for name in ("ring_rst_n", "ring_valid", "ring_data"):
            setattr(self, name, getattr(self, name)[:ring_cycles])

    def core_reset(self, start, length):
        for n in range(start, start + length):
            self.rst_n[n] = 0

    def ring_reset(self, start, length):
        if length < MIN_RING_RESET:
            raise ValueError("a ring reset lasts at least %d ring cycles" % MIN_RING_RESET)
        for m in range(start, start + length):
            self.ring_rst_n[m] = 0

    def shot_strobe(self, n, adapt=1):
        self.strobe[n] = 1
        self.adapt[n] = int(adapt)

    def samples(self, start, rows):
        for offset, row in enumerate(rows):
            if row is None:
                self.valid[start + offset] = 0
                continue
            if len(row) != NUM_CHANNELS or not all(-2048 <= v <= 2047 for v in row):
                raise ValueError("a sample row holds eight 12-bit channels")
            self.valid[start + offset] = 1
            self.data[start + offset] = tuple(int(v) for v in row)

    def invalid(self, start, length, rows=None):
        # valid low; data may still carry values, which the input register drops
        for offset in range(length):
            self.valid[start + offset] = 0
            if rows is not None:
                if not all(-2048 <= v <= 2047 for v in rows[offset]):
                    raise ValueError("samples are 12-bit")
                self.data[start + offset] = tuple(rows[offset])

    def ring_bytes(self, start, values):
        for offset, value in enumerate(values):
            self.ring_valid[start + offset] = 1
            self.ring_data[start + offset] = value & 0xFF

    def frame(self, start, command, hop, address, data, low_bits=0):
        header = (command & 3) << 6 | (hop & 7) << 3 | (low_bits & 7)
        self.ring_bytes(start, [header, address, data])
        return start + 3

    def write(self, start, node, address, data):
        return self.frame(start, CMD_WRITE, node_hop(node), address, data)

    def read(self, start, node, address):
        return self.frame(start, CMD_READ, node_hop(node), address, 0)

    def commit(self, start):
        return self.frame(start, CMD_COMMIT, 0, 0, 0)

    def configure(self, start, lags=None, cancel=(), adapt=None, commit=True, energy_min=None):
        # lags {q: [lag, ...]} fill slots from 0, cancel lists the pairs with
        # cancellation on, adapt {q: step code} sets adaptation on; returns the
        # next free ring line and the line of the commit header
        line = start
        for q, slots in sorted((lags or {}).items()):
            partition, pair = divmod(q, 4)
            for slot, lag in enumerate(slots):
                line = self.write(line, partition, 8 * pair + slot, 0x80 | (lag & 0x1F))
        for partition in range(4):
            mask = sum(1 << (q % 4) for q in cancel if q // 4 == partition)
            if mask:
                line = self.write(line, partition, 0x20, mask)
        for q, step in sorted((adapt or {}).items()):
            line = self.write(line, TOP, q, 0x80 | step)
        if energy_min is not None:
            line = self.write(line, TOP, ENERGY_MIN_ADDRESS, energy_min)
        header = line
        if commit:
            line = self.commit(line)
        return line, header

    def check_span(self):
        # the bench checks ring edges up to one clk period past the last edge
        span_ps = self.clocks.core_edge(self.core_cycles)
        if not self.clocks.clear_of_edges(span_ps=span_ps):
            raise ValueError("ring start %d ps drifts to within 500 ps of a clk edge in %d clk "
                             "cycles of %d ps" % (self.clocks.ring_start_ps, self.core_cycles,
                                                  self.clocks.period_ps))

    def build(self):
        if self.clocks.drifts():
            self.check_span()
        return Stimulus(list(self.rst_n), list(self.strobe), list(self.adapt),
                        list(self.valid), list(self.data), list(self.ring_rst_n),
                        list(self.ring_valid), list(self.ring_data),
                        self.clocks.ring_start_ps, self.clocks.period_ps,
                        self.random_start)
