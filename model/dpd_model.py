import numpy as np

TAPS = 3
GRID = 16
GAIN_ENTRIES = 32
COORD_MAX = 479
BANK_WORDS = 128
COMMIT_HOLD = 16
CAPTURE_SLOTS = 1024
NODES = GRID * GRID

# The revision that the REVISION register reads: 0 in releases 1.0 and 1.1, whose tap unit
# reaches -32768, 1 in release 1.2 and 2 in release 2.0, which both stop at -32767, and 3 in
# release 2.1, which adds STATUS bit 5 (clear done) and its enable in IRQ_EN.
REVISION = 3

OP_TABLE = 0
OP_GAIN = 1
OP_SHIFT = 2
OP_COMMIT = 3

# REGISTER OFFSETS
REG_ID = 0x0000
REG_LANE_EN = 0x0004
REG_COMMIT = 0x0008
REG_PAGE = 0x000C
REG_STATUS = 0x0010
REG_IRQ_EN = 0x0014
REG_SHIFT = (0x0018, 0x001C)
REG_TAB_DATA = (0x0020, 0x0024, 0x0028)
REG_TAB_WRITE = 0x002C
REG_CAP_START = 0x0034
REG_CORR_START = 0x003C
REG_CORR_CLEAR = 0x0040
REG_REVISION = 0x0054
REG_GAIN = (0x0400, 0x0480)
REG_WINDOWS = 0x10000
SETUP_END = 0xFFFFFFFF
IDENTITY = 0x4B4450

# Registers the model leaves out
REG_OUTSIDE = (0x0030, 0x0038, 0x0044, 0x0048, 0x004C, 0x0050)

# STATUS BITS
STATUS_BUSY_ERROR = 4
STATUS_CLEAR_DONE = 5
STATUS_CLEARING = 11
CLEAR_WORDS = 256

# Access outcomes
OKAY = 0
ERROR = 1


# ARITHMETIC
def sat(value, low, high):
    return low if value < low else high if value > high else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def clip(value):
    return -32767 if value == -32768 else value


def scale(value, gain):
    return sat((value * gain + 8192) >> 14, -32767, 32767)


def average(values):
    return (sum(values) + 2) >> 2


def tap_floor(revision):
    return -32768 if revision == 0 else -32767


def round_tap(acc, revision=REVISION):
    return sat((acc + 512) >> 10, tap_floor(revision), 32767)


# STATUS AND INTERRUPT
# The write-one-to-clear bits of STATUS, which IRQ_EN enables bit for bit. Revision 3 adds bit 5;
# earlier revisions read zero there and ignore writes to it.
def status_events(revision=REVISION):
    return 0x3F if revision >= 3 else 0x1F


# One core edge of those bits: an event of the edge wins over a clearing write of the same edge.
def next_status(status, cleared, events, revision=REVISION):
    return (status & ~cleared | events) & status_events(revision)


def lerp(u, w, f):
    return u + (((w - u) * f + 16) >> 5)


def coordinate(power, shift):
    return min(power >> shift, COORD_MAX)


def nearest_node(coord):
    return (coord + 16) >> 5


# TABLE WORDS
def pack_coefficients(coefficients):
    word = 0
    for tap, (real, imag) in enumerate(coefficients):
        word |= (to_unsigned(real, 12) | to_unsigned(imag, 12) << 12) << (24 * tap)
    return word


def unpack_coefficients(word, taps=TAPS):
    return [(to_signed(word >> (24 * tap), 12), to_signed(word >> (24 * tap + 12), 12))
            for tap in range(taps)]


def bank_of(a, b):
    return 2 * (a & 1) + (b & 1)


def word_address(a, b, page):
    return page << 6 | (a >> 1) << 3 | b >> 1


# BRANCH PARTITION
class Branch:

    def __init__(self, peaking, taps=TAPS, revision=REVISION):
        self.peaking = peaking
        self.taps = taps
        self.revision = revision
        self.banks = [[0] * BANK_WORDS for _ in range(4)]
        self.gain_shadow = [0] * GAIN_ENTRIES
        self.gain_table = [0] * GAIN_ENTRIES
        self.shift_shadow = (0, 0, 0)
        self.gain_shift = 0
        self.carrier_shift = 0
        self.peaking_shift = 0
        self.reset()

    # Tables, gain tables and shifts keep their contents through a reset.
    def reset(self):
        self.page = 0
        self.out_enable = 0
        self.commit_pending = False
        self.slots_since_commit = None
        self.scaled = [(0, 0)] * 3
        self.drives = [(0, 0)] * (self.taps - 1)

    # The model applies an operation between two slots. That is exact only
    # while no operation follows a commit within the hold, so refuse those.
    def in_hold(self):
        return self.commit_pending or (self.slots_since_commit is not None
                                       and self.slots_since_commit < COMMIT_HOLD)

    def configure(self, op, addr=0, data=0):
        if self.in_hold():
            raise ValueError("configuration operation inside the commit hold")
        if op == OP_TABLE:
            a, b = addr >> 4 & 15, addr & 15
            word = data & ((1 << 24 * self.taps) - 1)
            self.banks[bank_of(a, b)][word_address(a, b, self.page ^ 1)] = word
        elif op == OP_GAIN:
            self.gain_shadow[addr & 31] = data & 0xFFFF
        elif op == OP_SHIFT:
            self.shift_shadow = (data & 31, data >> 8 & 31, data >> 16 & 31)
        elif op == OP_COMMIT:
            self.commit_pending = True
        else:
            raise ValueError("unknown operation %r" % op)

    def write_node(self, a, b, coefficients):
        self.configure(OP_TABLE, a << 4 | b, pack_coefficients(coefficients))

    def write_gains(self, gains):
        for entry, gain in enumerate(gains):
            self.configure(OP_GAIN, entry, gain)

    def write_shifts(self, gain_shift, carrier_shift, peaking_shift):
        self.configure(OP_SHIFT, 0, gain_shift | carrier_shift << 8 | peaking_shift << 16)

    def commit(self):
        self.configure(OP_COMMIT)

    def node(self, a, b, page=None):
        page = self.page if page is None else page
        return unpack_coefficients(self.banks[bank_of(a, b)][word_address(a, b, page)], self.taps)

    # The shadow copies cannot change between a commit and the arrival of its
    # tagged slot at the table stage, so all three switches happen here.
    def switch(self):
        self.gain_table = list(self.gain_shadow)
        self.gain_shift, self.carrier_shift, self.peaking_shift = self.shift_shadow
        self.page ^= 1
        self.commit_pending = False
        self.slots_since_commit = 0

    def interpolate(self, coord_c, coord_p):
        i, fc = coord_c >> 5, coord_c & 31
        j, fp = coord_p >> 5, coord_p & 31

        # bank read
        read = []
        for bank in range(4):
            a = i + ((i ^ bank >> 1) & 1)
            b = j + ((j ^ bank) & 1)
            read.append(self.banks[bank][word_address(a, b, self.page)])

        # corner swap
        w00 = unpack_coefficients(read[bank_of(i, j)], self.taps)
        w10 = unpack_coefficients(read[bank_of(i + 1, j)], self.taps)
        w01 = unpack_coefficients(read[bank_of(i, j + 1)], self.taps)
        w11 = unpack_coefficients(read[bank_of(i + 1, j + 1)], self.taps)

        coefficients = []
        for tap in range(self.taps):
            parts = []
            for k in range(2):
                v0 = lerp(w00[tap][k], w10[tap][k], fc)
                v1 = lerp(w01[tap][k], w11[tap][k], fc)
                parts.append(lerp(v0, v1, fp))
            coefficients.append(tuple(parts))
        return coefficients

    def step(self, valid, frame, xi, xq):
        if self.commit_pending:
            self.switch()
        elif self.slots_since_commit is not None:
            self.slots_since_commit += 1

        # shaping
        power_x = xi * xi + xq * xq
        gain = self.gain_table[min(power_x >> self.gain_shift, 31)]
        scaled = (scale(xi, gain), scale(xq, gain))
        window = [scaled] + self.scaled
        self.scaled = window[:3]
        p = (average(v[0] for v in window), average(v[1] for v in window))
        c = (xi, xq)

        # index
        coord_c = coordinate(power_x, self.carrier_shift)
        coord_p = coordinate(p[0] * p[0] + p[1] * p[1], self.peaking_shift)

        # tables and interpolation
        coefficients = self.interpolate(coord_c, coord_p)

        # taps
        drives = [p if self.peaking else c] + self.drives
        self.drives = drives[:self.taps - 1]
        acc_i = sum(cm[0] * dm[0] - cm[1] * dm[1] for cm, dm in zip(coefficients, drives))
        acc_q = sum(cm[0] * dm[1] + cm[1] * dm[0] for cm, dm in zip(coefficients, drives))
        y = (round_tap(acc_i, self.revision), round_tap(acc_q, self.revision))

        # link
        send = bool(valid) and bool(self.out_enable)
        return {
            "valid": int(bool(valid)), "frame": int(bool(frame)),
            "scaled": scaled, "c": c, "p": p, "coord_c": coord_c, "coord_p": coord_p,
            "coefficients": coefficients, "y": y,
            "dac": y if send else (0, 0),
            "dac_frame": int(bool(frame) and bool(self.out_enable)),
        }


# TAP EXPORT
def export_ports(slot):
    return {
        "tap_valid": slot["valid"],
        "tap_frame": slot["frame"],
        "tap_input": to_unsigned(slot["c"][0], 16) | to_unsigned(slot["c"][1], 16) << 16,
        "tap_peaking": to_unsigned(slot["p"][0], 16) | to_unsigned(slot["p"][1], 16) << 16,
        "tap_index": slot["coord_c"] | slot["coord_p"] << 9,
    }


# TOP
def west_port(tdata, tvalid):
    if not tvalid:
        return 0, 0, 0
    return 1, clip(to_signed(tdata, 16)), clip(to_signed(tdata >> 16, 16))


class Top:

    def __init__(self, taps=TAPS, revision=REVISION):
        self.taps = taps
        self.revision = revision
        self.branches = [Branch(peaking=n & 1, taps=taps, revision=revision) for n in range(4)]
        self.correlator = Correlator()
        self.reset()

    # A core reset stops a clear pass where it is. The pass never ends, so it sets no status bit,
    # and the node words keep what it had written.
    def reset(self):
        for branch in self.branches:
            branch.reset()
        self.lane_enable = 0
        self.tab_data = [0, 0, 0]
        self.status = 0
        self.irq_enable = 0
        self.clear_address = None

    # Captures and correlation passes are left out, so a clear pass is the only busy state.
    def busy(self):
        return self.clear_address is not None

    # The level that the control unit passes to the hclk synchroniser of irq.
    def irq_level(self):
        return int(bool(self.status & self.irq_enable))

    # The control unit holds an operation that follows a commit. Before the
    # stream starts the pipeline only carries idle slots, so let them pass.
    def configure(self, branches, op, addr=0, data=0):
        while any(branch.in_hold() for branch in branches):
            self.step(0, 0, 0, 0, 0)
        for branch in branches:
            branch.configure(op, addr, data)

    # Returns the access's outcome. A start refused as busy sets only the busy error bit.
    def write(self, address, data):
        address &= 0x3FFFF
        data &= 0xFFFFFFFF
        if address in (REG_CAP_START, REG_CORR_START, REG_CORR_CLEAR) and self.busy():
            self.status = next_status(self.status, 0, 1 << STATUS_BUSY_ERROR, self.revision)
            return ERROR
        if address == REG_CORR_CLEAR:
            self.clear_address = 0
        elif address in (REG_CAP_START, REG_CORR_START):
            raise ValueError("register 0x%05X starts what the model leaves out" % address)
        elif address == REG_STATUS:
            self.status = next_status(self.status, data, 0, self.revision)
        elif address == REG_IRQ_EN:
            self.irq_enable = data & status_events(self.revision)
        elif address == REG_LANE_EN:
            self.lane_enable = data & 15
            for lane, branch in enumerate(self.branches):
                branch.out_enable = self.lane_enable >> lane & 1
        elif address == REG_COMMIT:
            targets = [branch for lane, branch in enumerate(self.branches) if data >> (lane >> 1) & 1]
            self.configure(targets, OP_COMMIT)
        elif address in REG_SHIFT:
            antenna = REG_SHIFT.index(address)
            self.configure(self.branches[2 * antenna:2 * antenna + 2], OP_SHIFT, 0, data & 0x1F1F1F)
        elif address in REG_TAB_DATA[:self.taps]:
            self.tab_data[REG_TAB_DATA.index(address)] = data & 0xFFFFFF
        elif address == REG_TAB_WRITE:
            word = sum(self.tab_data[tap] << 24 * tap for tap in range(self.taps))
            self.configure([self.branches[data >> 8 & 3]], OP_TABLE, data & 0xFF, word)
        else:
            for antenna in range(2):
                entry = address - REG_GAIN[antenna]
                if 0 <= entry < 4 * GAIN_ENTRIES and entry % 4 == 0:
                    self.configure(self.branches[2 * antenna:2 * antenna + 2], OP_GAIN, entry // 4, data & 0xFFFF)
        return OKAY

    # Releases 1.0 and 1.1 leave REVISION unmapped, so revision 0 reads zero there as well.
    def read(self, address):
        address &= 0x3FFFF
        if address in REG_OUTSIDE or address >= REG_WINDOWS:
            raise ValueError("register 0x%05X is not modelled" % address)
        if address == REG_ID:
            return IDENTITY << 8 | self.taps
        if address == REG_LANE_EN:
            return self.lane_enable
        if address == REG_PAGE:
            return self.branches[0].page | self.branches[2].page << 1
        if address == REG_STATUS:
            return self.status | int(self.busy()) << STATUS_CLEARING
        if address == REG_IRQ_EN:
            return self.irq_enable
        if address in REG_TAB_DATA:
            return self.tab_data[REG_TAB_DATA.index(address)]
        if address == REG_REVISION:
            return self.revision
        return 0

    # One core edge. A clear pass writes one node word an edge, and the edge that writes word 255
    # ends the pass and sets STATUS bit 5 together. status_write holds the data of a STATUS write
    # executed on the same edge.
    def step(self, tdata0, tdata1, tvalid0, tvalid1, frame_sync, status_write=0):
        events = 0
        if self.busy():
            self.correlator.words[self.clear_address] = 0
            if self.clear_address == CLEAR_WORDS - 1:
                self.clear_address = None
                events = 1 << STATUS_CLEAR_DONE
            else:
                self.clear_address += 1
        self.status = next_status(self.status, status_write, events, self.revision)

        slots = []
        for antenna, (tdata, tvalid) in enumerate(((tdata0, tvalid0), (tdata1, tvalid1))):
            valid, xi, xq = west_port(tdata, tvalid)
            for branch in self.branches[2 * antenna:2 * antenna + 2]:
                slots.append(branch.step(valid, frame_sync, xi, xq))
        return slots


def lane_word(slot):
    return slot["dac_frame"] << 32 | to_unsigned(slot["dac"][1], 16) << 16 | to_unsigned(slot["dac"][0], 16)


def expected_word(slots):
    return sum(lane_word(slot) << 33 * lane for lane, slot in enumerate(slots))


def input_word(tdata0, tdata1, tvalid0, tvalid1, frame_sync):
    return (tdata0 & 0xFFFFFFFF | (tdata1 & 0xFFFFFFFF) << 32
            | int(bool(tvalid0)) << 64 | int(bool(tvalid1)) << 65 | int(bool(frame_sync)) << 66)


def split_input_word(word):
    return word & 0xFFFFFFFF, word >> 32 & 0xFFFFFFFF, word >> 64 & 1, word >> 65 & 1, word >> 66 & 1


# Writes are applied after reset and before the first input word. The slots
# in the pipeline ahead of the stream are invalid and zero.
def lane_outputs(writes, input_words, taps=TAPS, revision=REVISION):
    top = Top(taps, revision)
    for address, data in writes:
        top.write(address, data)
    return [expected_word(top.step(*split_input_word(word))) for word in input_words]


# CAPTURE WORD
CAPTURE_FIELDS = (
    ("input_i", 0, 16, True),
    ("input_q", 16, 16, True),
    ("peaking_i", 32, 16, True),
    ("peaking_q", 48, 16, True),
    ("feedback_i", 64, 16, True),
    ("feedback_q", 80, 16, True),
    ("coord_c", 96, 9, False),
    ("coord_p", 105, 9, False),
    ("jump", 114, 4, False),
    ("fill", 118, 5, False),
    ("input_valid", 123, 1, False),
    ("feedback_valid", 124, 1, False),
    ("frame", 125, 1, False),
)


def pack_capture(fields):
    word = 0
    for name, low, width, _ in CAPTURE_FIELDS:
        word |= to_unsigned(fields.get(name, 0), width) << low
    return word


def unpack_capture(word):
    fields = {}
    for name, low, width, signed in CAPTURE_FIELDS:
        value = word >> low & ((1 << width) - 1)
        fields[name] = to_signed(value, width) if signed else value
    return fields


def capture_fields(slot, feedback=(0, 0), feedback_valid=0, jump=0, fill=0):
    return {
        "input_i": slot["c"][0], "input_q": slot["c"][1],
        "peaking_i": slot["p"][0], "peaking_q": slot["p"][1],
        "feedback_i": feedback[0], "feedback_q": feedback[1],
        "coord_c": slot["coord_c"], "coord_p": slot["coord_p"],
        "jump": jump, "fill": fill,
        "input_valid": slot["valid"], "feedback_valid": feedback_valid,
        "frame": slot["frame"],
    }


# CORRELATION
SRC_INPUT = 0
SRC_PEAKING = 1
SRC_FEEDBACK = 2
SOURCE_FIELDS = {
    SRC_INPUT: ("input_i", "input_q"),
    SRC_PEAKING: ("peaking_i", "peaking_q"),
    SRC_FEEDBACK: ("feedback_i", "feedback_q"),
}


def decode_corr_cfg(value):
    return value & 1, value >> 1 & 3, to_signed(value >> 16, 11)


def jump_difference(later, earlier):
    return to_signed(later - earlier, 4)


class Correlator:

    def __init__(self):
        self.clear()

    def clear(self):
        self.words = np.zeros((NODES, 4), dtype=np.int64)

    def run(self, capture, src_a, src_b, offset):
        if src_a not in (SRC_INPUT, SRC_PEAKING) or src_b not in SOURCE_FIELDS:
            raise ValueError("reserved source")
        slots = [unpack_capture(entry) if isinstance(entry, int) else entry for entry in capture]
        count = len(slots)
        jump0 = slots[0]["jump"]
        a_i, a_q = SOURCE_FIELDS[src_a]
        b_i, b_q = SOURCE_FIELDS[src_b]
        sums = [[int(v) for v in row] for row in self.words]

        for m, slot in enumerate(slots):
            if src_b == SRC_FEEDBACK:
                n = m + offset - jump_difference(slot["jump"], jump0)
            else:
                n = m + offset
            if not 0 <= n < count or not slot["input_valid"]:
                continue
            other = slots[n]
            if src_b == SRC_FEEDBACK:
                if other["jump"] != slot["jump"] or not other["feedback_valid"]:
                    continue
            elif not other["input_valid"]:
                continue

            ai, aq, bi, bq = slot[a_i], slot[a_q], other[b_i], other[b_q]
            node = GRID * nearest_node(slot["coord_c"]) + nearest_node(slot["coord_p"])
            row = sums[node]
            row[0] = to_signed(row[0] + ai * bi + aq * bq, 64)
            row[1] = to_signed(row[1] + ai * bq - aq * bi, 64)
            row[2] = to_signed(row[2] + ai * ai + aq * aq, 64)
            row[3] = to_signed(row[3] + 1, 64)

        self.words = np.array(sums, dtype=np.int64)

    def node_word(self, a, b):
        return sum(to_unsigned(int(v), 64) << 64 * k for k, v in enumerate(self.words[GRID * a + b]))
