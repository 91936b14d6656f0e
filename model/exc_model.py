# Exposure controller reference model

PRBS = 273
DIRECTIONS = 128
SLICES = 8
LOCAL_DIRECTIONS = 16
BINS = 64
PORTS = 32
GROUPS = 8
ENTRIES = 128
MASK32 = (1 << 32) - 1
CAP_ONE = 0x8000
COUNTER_MAX = 0xFFFF
ID_VALUE = 0x45584301
ID_VALUE_REVB = 0x45584302
RESET_BUDGET = 0xFFFFFFFF
RESET_SLOTS_PER_BIN = 11250
RESET_GAIN = 0x80
GAIN_MASK = 0xFF

OKAY = 0
SLVERR = 2

SPINE_ID = 0x00
SPINE_STATUS = 0x04
SPINE_HDR_ERRORS = 0x08
SPINE_STROBE_LOST = 0x0C
SPINE_SLOT_COUNT = 0x10

STATUS_READY = 0x1
STATUS_CAPS_LATE = 0x8

SLICE_BASE = 0x4000
SLICE_STRIDE = 0x800
NO_TARGET = 0x8000

WORD_BUDGET = 0x100
WORD_SLOTS_PER_BIN = 0x101
WORD_BIN = 0x102
WORD_CAP = 0x110
WORD_WINDOW = 0x120
WORD_GAIN = 0x140

BIN_FULL = 1 << 8

# Last edge of the clear after a core reset, counted from the first edge that samples rst_n high as edge 0
CLEAR_LAST_EDGE = 272


class UnknownContent(Exception):
    """A result would depend on a steering entry or holding register that holds no known value."""


def sat32(value):
    return min(value, MASK32)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def gain(re, im):
    value = ((re >> 10) ** 2 + (im >> 10) ** 2) >> 14
    assert value < 1 << 16, "gain does not fit 16 bits"
    return value


def cap_factor(window, budget):
    mean = window >> 6
    if mean >= budget:
        return 0x0000
    if mean >= budget - (budget >> 3):
        return 0x2000
    if mean >= budget - (budget >> 2):
        return 0x4000
    if mean >= budget - (budget >> 2) - (budget >> 3):
        return 0x6000
    return 0x8000


def scaled_energy(energy, gain_value):
    # A saturated slot energy is only a lower bound, so every gain but 0 keeps it saturated
    if energy == MASK32 and gain_value:
        return MASK32
    return min((energy * gain_value) >> 7, MASK32)


def cap_word(prb, direction, factor):
    return (prb << 23) | (direction << 16) | factor


def split_cap_word(word):
    return word >> 23, (word >> 16) & 0x7F, word & 0xFFFF


# Weight and steering formats

def encode_weights(weights):
    word = 0
    for port, (in_phase, quadrature) in enumerate(weights):
        field = (in_phase & 0xFFF) | ((quadrature & 0xFFF) << 12)
        word |= field << (24 * port)
    return [(word >> (128 * beat)) & ((1 << 128) - 1) for beat in range(6)]


def decode_weights(beats):
    word = 0
    for index, beat in enumerate(beats):
        word |= beat << (128 * index)
    weights = []
    for port in range(PORTS):
        field = (word >> (24 * port)) & 0xFFFFFF
        weights.append((to_signed(field, 12), to_signed(field >> 12, 12)))
    return weights


def encode_header(prb, layer, power, reserved=0):
    return reserved | (prb & 0x1FF) | ((layer & 0x7) << 16) | ((power & 0xFFFF) << 32)


def decode_header(header):
    return header & 0x1FF, (header >> 16) & 0x7, (header >> 32) & 0xFFFF


def encode_half(first, second):
    def coefficient(pair):
        return (pair[0] & 0xFF) | ((pair[1] & 0xFF) << 8)
    return coefficient(first) | (coefficient(second) << 16)


def decode_half(half):
    pairs = []
    for shift in (0, 16):
        field = half >> shift
        pairs.append((to_signed(field, 8), to_signed(field >> 8, 8)))
    return pairs


def slice_address(slice_index, word):
    return SLICE_BASE + SLICE_STRIDE * slice_index + 4 * word


def steer_word(local_direction, group, half):
    return ((local_direction << 3 | group) << 1) | half


class Slice:

    def __init__(self, eco=False, revb=False):
        self.eco = eco or revb
        self.revb = revb
        self.table_low = [None] * ENTRIES
        self.table_high = [None] * ENTRIES
        self.decoded = {}
        self.reset()

    def reset(self):
        self.budget = RESET_BUDGET
        self.slots_per_bin = RESET_SLOTS_PER_BIN
        self.bins = [[0] * LOCAL_DIRECTIONS for _ in range(BINS)]
        self.window = [0] * LOCAL_DIRECTIONS
        self.bin_index = 0
        self.bin_count = 0
        self.full = False
        self.cap = [CAP_ONE] * LOCAL_DIRECTIONS
        self.gain = [RESET_GAIN] * LOCAL_DIRECTIONS if self.eco else None
        # The holding register may or may not have a reset, so nothing may rely on it across one
        self.holding = None

    def steering(self, local_direction):
        if local_direction in self.decoded:
            return self.decoded[local_direction]
        coefficients = []
        for group in range(GROUPS):
            entry = local_direction << 3 | group
            low = self.table_low[entry]
            high = self.table_high[entry]
            if low is None or high is None:
                raise UnknownContent("steering entry %d was never written" % entry)
            coefficients.extend(decode_half(low))
            coefficients.extend(decode_half(high))
        self.decoded[local_direction] = coefficients
        return coefficients

    def close(self, slot_energy):
        if self.eco:
            slot_energy = [scaled_energy(energy, self.gain[d]) for d, energy in enumerate(slot_energy)]

        for direction in range(LOCAL_DIRECTIONS):
            old = self.bins[self.bin_index][direction]
            new = sat32(old + slot_energy[direction])
            self.window[direction] += new - old
            self.bins[self.bin_index][direction] = new

        self.bin_count += 1
        if self.bin_count >= max(self.slots_per_bin, 1):
            self.bin_count = 0
            if self.bin_index == BINS - 1:
                self.full = True
            self.bin_index = (self.bin_index + 1) % BINS
            for direction in range(LOCAL_DIRECTIONS):
                self.window[direction] -= self.bins[self.bin_index][direction]
                self.bins[self.bin_index][direction] = 0

        for direction in range(LOCAL_DIRECTIONS):
            self.cap[direction] = cap_factor(self.window[direction], self.budget)

    def read(self, word):
        if word < 2 * ENTRIES:
            table = self.table_high if word & 1 else self.table_low
            value = table[word >> 1]
            if value is None:
                raise UnknownContent("read of steering word %d that was never written" % word)
            return value
        if word == WORD_BUDGET:
            return self.budget
        if word == WORD_SLOTS_PER_BIN:
            return self.slots_per_bin
        if word == WORD_BIN:
            full = BIN_FULL if self.revb and self.full else 0
            return (self.bin_count << 16) | full | self.bin_index
        if WORD_CAP <= word < WORD_CAP + LOCAL_DIRECTIONS:
            return self.cap[word - WORD_CAP]
        if WORD_WINDOW <= word < WORD_WINDOW + LOCAL_DIRECTIONS:
            return (self.window[word - WORD_WINDOW] >> 6) & MASK32
        if self.eco and WORD_GAIN <= word < WORD_GAIN + LOCAL_DIRECTIONS:
            return self.gain[word - WORD_GAIN]
        return 0

    def write(self, word, data):
        if word < 2 * ENTRIES:
            if word & 1 == 0:
                self.holding = data
                return
            if self.holding is None:
                raise UnknownContent("high half written with no low half held")
            self.table_low[word >> 1] = self.holding
            self.table_high[word >> 1] = data
            self.decoded.pop(word >> 4, None)
            return
        if word == WORD_BUDGET:
            self.budget = data
        elif word == WORD_SLOTS_PER_BIN:
            self.slots_per_bin = data & 0xFFFF
        elif self.eco and WORD_GAIN <= word < WORD_GAIN + LOCAL_DIRECTIONS:
            self.gain[word - WORD_GAIN] = data & GAIN_MASK


class ExcModel:

    def __init__(self, eco=False, revb=False):
        # eco selects the element-pattern gain design, revb revision B on top of it; the default is the frozen design
        self.eco = eco or revb
        self.revb = revb
        self.slices = [Slice(self.eco, revb) for _ in range(SLICES)]
        self.reset()

    def reset(self):
        for unit in self.slices:
            unit.reset()
        self.hdr_errors = 0
        self.strobe_lost = 0
        self.slot_count = 0
        # CAPS_LATE of revision B: True, False, or None where the timing of the bench leaves it open
        self.caps_late = False
        self.lookup = [(0, CAP_ONE)] * PRBS
        self.dominant = {}
        self.prb = None
        self.prb_energy = [0] * DIRECTIONS
        self.slot_energy = [0] * DIRECTIONS
        self.ties = []

    # Register access

    def read(self, address):
        address &= 0xFFFC
        if address >= NO_TARGET:
            return 0, SLVERR
        if address < SLICE_BASE:
            registers = {
                SPINE_ID: ID_VALUE_REVB if self.revb else ID_VALUE,
                SPINE_STATUS: self.status(),
                SPINE_HDR_ERRORS: self.hdr_errors,
                SPINE_STROBE_LOST: self.strobe_lost,
                SPINE_SLOT_COUNT: self.slot_count,
            }
            return registers.get(address, 0), OKAY
        offset = address - SLICE_BASE
        return self.slices[offset // SLICE_STRIDE].read((offset % SLICE_STRIDE) >> 2), OKAY

    def write(self, address, data, strobes=0xF):
        address &= 0xFFFC
        if address >= NO_TARGET or strobes != 0xF:
            return SLVERR
        if address < SLICE_BASE:
            if address == SPINE_HDR_ERRORS:
                self.hdr_errors = 0
            elif address == SPINE_STROBE_LOST:
                self.strobe_lost = 0
            elif address == SPINE_STATUS and self.revb:
                self.caps_late = False
            return OKAY
        offset = address - SLICE_BASE
        self.slices[offset // SLICE_STRIDE].write((offset % SLICE_STRIDE) >> 2, data & MASK32)
        return OKAY

    def status(self):
        # Read at a time when no close runs and every cap is sent
        if self.caps_late is True:
            return STATUS_READY | STATUS_CAPS_LATE
        return STATUS_READY

    def unknown_bits(self, address):
        if self.revb and address & 0xFFFC == SPINE_STATUS and self.caps_late is None:
            return STATUS_CAPS_LATE
        return 0

    def mark_late(self, late):
        # late: True where a close certainly runs while caps of an earlier close are unsent, None where it may
        if not self.revb:
            return
        if late is True:
            self.caps_late = True
        elif late is None and self.caps_late is False:
            self.caps_late = None

    # Weights and energies

    def gains(self, weights):
        result = []
        for direction in range(DIRECTIONS):
            steering = self.slices[direction >> 4].steering(direction & 15)
            re = 0
            im = 0
            for (weight_i, weight_q), (steer_i, steer_q) in zip(weights, steering):
                re += weight_i * steer_i + weight_q * steer_q
                im += weight_q * steer_i - weight_i * steer_q
            result.append(gain(re, im))
        return result

    def vector(self, header, beats):
        prb, _, power = decode_header(header)
        if prb >= PRBS:
            self.hdr_errors = min(self.hdr_errors + 1, COUNTER_MAX)
            return None

        if prb != self.prb:
            self._end_prb()
            self.prb = prb
            self.prb_energy = [0] * DIRECTIONS

        capped = (power * self.lookup[prb][1]) >> 15
        gains = self.gains(decode_weights(beats))
        for direction, value in enumerate(gains):
            self.prb_energy[direction] = sat32(self.prb_energy[direction] + value * power)
            self.slot_energy[direction] = sat32(self.slot_energy[direction] + value * capped)
        return gains

    def _end_prb(self):
        if self.prb is None:
            return
        best = max(self.prb_energy)
        winners = [d for d, energy in enumerate(self.prb_energy) if energy == best]
        if len(winners) > 1:
            self.ties.append((self.prb, best, winners))
        self.dominant[self.prb] = winners[0]

    # Slot close

    def strobe(self, late=False):
        self._end_prb()
        self.prb = None
        self.mark_late(late)

        for index, unit in enumerate(self.slices):
            base = index * LOCAL_DIRECTIONS
            unit.close(self.slot_energy[base:base + LOCAL_DIRECTIONS])
        self.slot_energy = [0] * DIRECTIONS

        words = []
        lookup = []
        for prb in range(PRBS):
            direction = self.dominant.get(prb, self.lookup[prb][0])
            factor = self.slices[direction >> 4].cap[direction & 15]
            lookup.append((direction, factor))
            words.append(cap_word(prb, direction, factor))
        self.lookup = lookup
        self.dominant = {}
        self.slot_count = (self.slot_count + 1) & MASK32
        return words

    def strobe_after_reset(self, edge, late=False):
        # A strobe right after reset(), sampled on this edge after the release of rst_n, or with edge None while
        # rst_n is low. One of the reset or its clear starts no close and returns None.
        if edge is None or edge <= CLEAR_LAST_EDGE:
            return None
        return self.strobe(late)

    def lose_strobe(self):
        # A strobe that arrives while another is held starts no close
        self.strobe_lost = min(self.strobe_lost + 1, COUNTER_MAX)

    # Views for tests and case design

    def cap_of(self, direction):
        return self.slices[direction >> 4].cap[direction & 15]

    def window_of(self, direction):
        return self.slices[direction >> 4].window[direction & 15]
