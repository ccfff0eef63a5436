from xtc_arith import (DEFAULT_ENERGY_MIN, DEFAULT_NUM_LAGS, DEFAULT_STEP, NUM_PAIRS, clamp_lag,
                       stored_step)
from xtc_stimulus import ENERGY_MIN_ADDRESS, TOP

PAIRS_PER_PARTITION = 4
SLOTS_PER_PAIR = 8


class PartitionConfig:
    # lag slots and cancel enables of one partition's four pairs
    def __init__(self, num_lags=DEFAULT_NUM_LAGS):
        self.num_lags = num_lags
        self.slots = [[(0, 0)] * num_lags for _ in range(PAIRS_PER_PARTITION)]
        self.cancel = 0

    def copy(self):
        other = PartitionConfig(self.num_lags)
        other.slots = [list(row) for row in self.slots]
        other.cancel = self.cancel
        return other

    def write(self, address, value):
        if address < 0x20:
            pair, slot = divmod(address, SLOTS_PER_PAIR)
            if slot < self.num_lags:
                self.slots[pair][slot] = (value >> 7, clamp_lag(value))
        elif address == 0x20:
            self.cancel = value & 0xF

    def read(self, address):
        if address < 0x20:
            pair, slot = divmod(address, SLOTS_PER_PAIR)
            if slot < self.num_lags:
                enable, lag = self.slots[pair][slot]
                return enable << 7 | (lag & 0x1F)
            return 0
        if address == 0x20:
            return self.cancel
        if address == 0x21:
            return self.num_lags & 7
        return None

    def lags(self, pair):
        return tuple(lag for enable, lag in self.slots[pair] if enable)

    def cancel_on(self, pair):
        return (self.cancel >> pair) & 1


class TopConfig:
    # step codes and adaptation enables of all sixteen pairs, energy floor
    def __init__(self):
        self.step = [DEFAULT_STEP] * NUM_PAIRS
        self.adapt = [0] * NUM_PAIRS
        self.energy_min = DEFAULT_ENERGY_MIN

    def copy(self):
        other = TopConfig()
        other.step = list(self.step)
        other.adapt = list(self.adapt)
        other.energy_min = self.energy_min
        return other

    def write(self, address, value):
        if address < NUM_PAIRS:
            self.adapt[address] = value >> 7
            self.step[address] = stored_step(value)
        elif address == ENERGY_MIN_ADDRESS:
            self.energy_min = value & 0xFF

    def read(self, address):
        if address < NUM_PAIRS:
            return self.adapt[address] << 7 | self.step[address]
        if address == ENERGY_MIN_ADDRESS:
            return self.energy_min
        return None


class RingNode:
    # ring side of one node: staging, lock and acknowledge synchroniser, and
    # at the top the abort marks
    def __init__(self, index, num_lags):
        self.index = index
        self.num_lags = num_lags
        self.reset()
        self.reset_staging()

    def reset(self):
        self.request = 0
        self.abort = 0
        self.abort_pending = 0
        self.refused = 0
        self.sync = [0, 0, 0]

    def reset_staging(self):
        self.staging = TopConfig() if self.index == TOP else PartitionConfig(self.num_lags)

    @property
    def synced_ack(self):
        return self.sync[1]

    def read(self, address, state=None):
        value = self.staging.read(address)
        if value is not None:
            return value
        if state is None:
            state = self.state()
        request, synced_ack, refused, abort_pending, abort = state
        refused_address, status_address = (0x25, 0x26) if self.index == TOP else (0x22, 0x23)
        if address == refused_address:
            return refused
        if address == status_address:
            return request | synced_ack << 1 | abort_pending << 2 | abort << 3
        return 0

    def volatile(self, address):
        return address in ((0x25, 0x26) if self.index == TOP else (0x22, 0x23))

    def state(self):
        # everything a read can return, to find reads that race a change
        return (self.request, self.synced_ack, self.refused & 0xFF, self.abort_pending, self.abort)


def snapshot_address(node, address):
    return node == TOP and 0x20 <= address <= 0x24
