NUM_CHANNELS = 8
NUM_PARTITIONS = 4
NUM_PAIRS = 16
NUM_ZONES = 64
ZONE_BINS = 16
SHOT_BINS = 1024
SHOT_SPACING = 1100
CLEAR_CYCLES = 256
APPLY_EDGES = 16
COPY_EDGES = 2
LATENCY = 18
LAG_MIN = -8
LAG_MAX = 8
DEFAULT_STEP = 4
MIN_STEP = 2
DEFAULT_ENERGY_MIN = 4
DEFAULT_NUM_LAGS = 6
# full-scale codes of the correlators; a bin that reads one adds nothing to P or E
CLIPPED_CODES = (-2048, 2047)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if value < low:
        return low
    if value > high:
        return high
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def neighbours(channel):
    # low and high neighbour of a channel, None at the ends of the chain
    low = channel - 1 if channel > 0 else None
    high = channel + 1 if channel < NUM_CHANNELS - 1 else None
    return low, high


def pair_neighbour(pair):
    channel, side = divmod(pair, 2)
    return neighbours(channel)[side]


def cleaned_sample(x, c_low, y_low, c_high, y_high):
    acc = c_low * y_low + c_high * y_high
    return saturate(16 * x - ((acc + 64) >> 7), 16)


def residual8(cleaned):
    # -64 to 64 over the 16-bit cleaned range, so no clamp
    return (cleaned + 256) >> 9


def replica8(replica):
    return saturate((replica + 16) >> 5, 8)


def energy_exponent(energy):
    top = energy.bit_length() - 1
    if top >= 1 and (energy >> (top - 1)) & 1:
        return top + 1
    return top


def nlms_delta(power, energy, step):
    shift = step + energy_exponent(energy)
    return (power * 2048 + (1 << (shift - 1))) >> shift


def stored_step(code):
    return max(MIN_STEP, code & 0xF)


def update_coefficient(coefficient, power, energy, step, energy_min, adapt_enable,
                       cancel_on, shot_adapt, complete):
    if energy == 0 or energy < 16 * energy_min:
        return coefficient
    if not (adapt_enable and cancel_on and shot_adapt and complete):
        return coefficient
    return saturate(coefficient + nlms_delta(power, energy, step), 12)


def clamp_lag(field):
    return max(LAG_MIN, min(LAG_MAX, to_signed(field, 5)))


def pack_readback(power, energy, coefficient, pair, cancel_on, complete):
    return ((power & 0xFFFFF)
            | (energy & 0x7FFFF) << 20
            | (coefficient & 0xFFF) << 39
            | (pair & 3) << 51
            | int(bool(cancel_on)) << 53
            | int(bool(complete)) << 54)


def unpack_readback(word):
    return {
        "power": to_signed(word, 20),
        "energy": (word >> 20) & 0x7FFFF,
        "coefficient": to_signed(word >> 39, 12),
        "pair": (word >> 51) & 3,
        "cancel_on": (word >> 53) & 1,
        "complete": (word >> 54) & 1,
    }


def readback_beats(word):
    return [(word >> (16 * beat)) & 0xFFFF for beat in range(4)]


def fetched_zones(cut_bin):
    # zones a shot fetched when its first bin with valid low was cut_bin
    if cut_bin is None:
        return NUM_ZONES
    return min(NUM_ZONES - 1, (cut_bin - 1) // ZONE_BINS + 1) + 1
