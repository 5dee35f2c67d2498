SLICES = 8
ROWS = 128
LANES = 8
BANK_WORDS = 2048
SLOTS = 1024
MAX_LENGTH = 256
MAX_REPS = 8
METRIC_MAX = (1 << 24) - 1
COUNT_MAX = (1 << 32) - 1

IDLE, OPEN, COMPLETE, DRAINING = 0, 1, 2, 3

# SLICE ERROR BITS
ROW_BUSY = 1 << 0
ROW_FIELD = 1 << 1
ROW_LATE = 1 << 2

# TOP REGISTERS
ID_VALUE = 0x5CB00100
ADDR_ID = 0x0000
ADDR_STATUS = 0x0001
ADDR_SLOT = 0x0002
ADDR_ERROR = 0x0003
ADDR_REFUSED_COUNT = 0x0004
SLICE_WINDOW = 0x1000
SLICE_STRIDE = 0x400

# SLICE REGISTERS
SLICE_STATUS = 0x100
SLICE_ERROR = 0x101
DROP_CLOSED = 0x102
DROP_OFFSET = 0x103
DROP_HOP = 0x104
DONE_COUNT = 0x105
TIMEOUT_COUNT = 0x106


def sat8(value):
    return max(-128, min(127, value))


def weigh(llr, weight):
    """Weighted LLR: signed 8 x unsigned 7, round half up, back to 8 bits."""
    return sat8((llr * weight + 32) >> 6)


def word_energy(weighted):
    return sum(w * w for w in weighted) >> 6


def word_noise(noise, weight):
    return (noise * weight) >> 6


def lanes_of(llr):
    """Split a 64-bit word into eight signed lanes, lane 0 in bits 7:0."""
    out = []
    for lane in range(LANES):
        byte = (llr >> (8 * lane)) & 0xFF
        out.append(byte - 256 if byte & 0x80 else byte)
    return out


def word_of(lanes):
    value = 0
    for lane, byte in enumerate(lanes):
        value |= (byte & 0xFF) << (8 * lane)
    return value


def make_tag(slice_number, row, offset, hop, rep, last, weight, noise):
    return (((noise & 0x3FF) << 30) | ((weight & 0x7F) << 23) | ((last & 1) << 22)
            | ((rep & 7) << 19) | ((hop & 1) << 18) | ((offset & 0xFF) << 10)
            | ((slice_number & 7) << 7) | (row & 0x7F))


def split_tag(tag):
    return {
        "slice": (tag >> 7) & 7,
        "row": tag & 0x7F,
        "offset": (tag >> 10) & 0xFF,
        "hop": (tag >> 18) & 1,
        "rep": (tag >> 19) & 7,
        "last": (tag >> 22) & 1,
        "weight": (tag >> 23) & 0x7F,
        "noise": (tag >> 30) & 0x3FF,
    }


def row_address(slice_number, row, word):
    return SLICE_WINDOW + slice_number * SLICE_STRIDE + 2 * row + word


def row_word0(base, length, hop_mask, reps_expected):
    return ((base & 0x7FF) | ((length & 0x1FF) << 16) | ((hop_mask & 3) << 26)
            | ((reps_expected & 0xF) << 28))


def beat(payload, slice_number, first=0, last=0, header=0):
    return ((payload & ((1 << 64) - 1)) | (first << 64) | (last << 65) | (header << 66)
            | ((slice_number & 7) << 67))


class Row:
    def __init__(self):
        self.base = 0
        self.length = 0
        self.reps_expected = 0
        self.hop_mask = 0
        self.deadline = 0
        self.state = IDLE
        self.reps_received = 0
        self.received = 0
        self.timeout = 0
        self.map_open = False
        self.expire = False
        self.energy = 0
        self.noise = 0


class Slice:
    def __init__(self, number):
        self.number = number
        self.rows = [Row() for _ in range(ROWS)]
        self.banks = [[0] * LANES for _ in range(BANK_WORDS)]
        self.staging = 0      # word 0 staging register, one per slice
        self.error = 0
        self.drop_closed = 0
        self.drop_offset = 0
        self.drop_hop = 0
        self.done_count = 0
        self.timeout_count = 0


class Block:
    """Whole block at transaction level.

    Every accepted word is applied, with its event, before the next one, and
    a completed occasion drains at once. The hardware gives the same packets
    whenever no word of an occasion follows the event that completes it and
    no lane saturates in an order-dependent way.
    """

    def __init__(self):
        self.slices = [Slice(s) for s in range(SLICES)]
        self.slot = 0
        self.top_error = 0
        self.refused_count = 0
        self.packets = {}     # occasion number -> list of 72-bit beats
        self.drain_order = []

    # REGISTER PORT

    def write(self, address, data):
        if address < SLICE_WINDOW:
            if address == ADDR_ERROR:
                self.top_error &= ~data & 0xF
            elif address not in (ADDR_ID, ADDR_STATUS, ADDR_SLOT, ADDR_REFUSED_COUNT):
                self.top_error |= 1 << 3
            return
        slice_number = (address - SLICE_WINDOW) // SLICE_STRIDE
        if slice_number >= SLICES:
            self.top_error |= 1 << 3
            return
        self._slice_write(self.slices[slice_number], (address - SLICE_WINDOW) % SLICE_STRIDE, data)

    def read(self, address):
        if address < SLICE_WINDOW:
            idle = all(self._slice_idle(slc) for slc in self.slices)
            return {
                ADDR_ID: ID_VALUE,
                ADDR_STATUS: 0x1 | (0x10 if idle else 0) | (0xFF << 8),
                ADDR_SLOT: self.slot,
                ADDR_ERROR: self.top_error,
                ADDR_REFUSED_COUNT: self.refused_count,
            }.get(address, 0)
        slice_number = (address - SLICE_WINDOW) // SLICE_STRIDE
        if slice_number >= SLICES:
            return 0
        return self._slice_read(self.slices[slice_number], (address - SLICE_WINDOW) % SLICE_STRIDE)

    def _slice_write(self, slc, address, data):
        if address < 2 * ROWS:
            if address % 2 == 0:
                slc.staging = data & 0xFFFFFFFF
            else:
                self._commit_row(slc, address // 2, data)
        elif address == SLICE_ERROR:
            slc.error &= ~data & 0x7

    def _slice_read(self, slc, address):
        if address < 2 * ROWS:
            row = slc.rows[address // 2]
            if address % 2 == 0:
                return row_word0(row.base, row.length, row.hop_mask, row.reps_expected)
            return (row.deadline | (row.state << 10) | (row.reps_received << 12)
                    | (row.received << 16))
        return {
            SLICE_STATUS: 0x1 | (0x8 if self._slice_idle(slc) else 0),
            SLICE_ERROR: slc.error,
            DROP_CLOSED: slc.drop_closed,
            DROP_OFFSET: slc.drop_offset,
            DROP_HOP: slc.drop_hop,
            DONE_COUNT: slc.done_count,
            TIMEOUT_COUNT: slc.timeout_count,
        }.get(address, 0)

    @staticmethod
    def _slice_idle(slc):
        return all(row.state == IDLE for row in slc.rows)

    def _refuse(self, slc, flag):
        slc.error |= flag
        self.top_error |= 1
        self.refused_count = min(self.refused_count + 1, 0xFFFF)

    def _commit_row(self, slc, index, data):
        row = slc.rows[index]
        word0 = slc.staging
        base = word0 & 0x7FF
        length = (word0 >> 16) & 0x1FF
        hop_mask = (word0 >> 26) & 3
        reps_expected = (word0 >> 28) & 0xF
        deadline = data & 0x3FF
        if row.state != IDLE:
            self._refuse(slc, ROW_BUSY)
            return False
        if not 1 <= length <= MAX_LENGTH or not 1 <= reps_expected <= MAX_REPS or hop_mask == 0:
            self._refuse(slc, ROW_FIELD)
            return False
        if (self.slot - deadline - 1) % SLOTS < SLOTS // 2:
            self._refuse(slc, ROW_LATE)
            return False
        row.base, row.length, row.hop_mask = base, length, hop_mask
        row.reps_expected, row.deadline = reps_expected, deadline
        row.state = OPEN
        row.reps_received = 0
        row.received = 0
        row.timeout = 0
        row.energy = 0
        row.noise = 0
        row.map_open = True
        row.expire = deadline == self.slot
        return True

    # WORDS

    def word(self, tag, llr):
        """One ingress word. Returns 'accepted' or the drop reason."""
        fields = split_tag(tag)
        slc = self.slices[fields["slice"]]
        row = slc.rows[fields["row"]]
        if not row.map_open:
            slc.drop_closed = min(slc.drop_closed + 1, COUNT_MAX)
            return "closed"
        if fields["offset"] >= row.length:
            slc.drop_offset = min(slc.drop_offset + 1, COUNT_MAX)
            return "offset"
        if not (row.hop_mask >> fields["hop"]) & 1:
            slc.drop_hop = min(slc.drop_hop + 1, COUNT_MAX)
            return "hop"

        weighted = [weigh(x, fields["weight"]) for x in lanes_of(llr)]
        address = (row.base + fields["offset"]) % BANK_WORDS
        old = slc.banks[address]
        slc.banks[address] = [sat8(a + w) for a, w in zip(old, weighted)]
        row.energy = min(row.energy + word_energy(weighted), METRIC_MAX)
        row.noise = min(row.noise + word_noise(fields["noise"], fields["weight"]), METRIC_MAX)

        if fields["last"]:
            self._event(slc, fields["row"], fields["rep"], fields["hop"])
        return "accepted"

    def _event(self, slc, index, rep, hop):
        row = slc.rows[index]
        before = (row.received >> (2 * rep)) & 3 & row.hop_mask
        row.received |= 1 << (2 * rep + hop)
        after = (row.received >> (2 * rep)) & 3 & row.hop_mask
        if before != row.hop_mask and after == row.hop_mask:
            row.reps_received = min(row.reps_received + 1, 15)
        if row.state == OPEN and row.reps_received == row.reps_expected:
            slc.done_count = min(slc.done_count + 1, COUNT_MAX)
            self._complete(slc, index, timeout=0)

    # SLOTS

    def strobe(self):
        self.slot = (self.slot + 1) % SLOTS
        for slc in self.slices:
            for row in slc.rows:
                if row.expire:
                    row.map_open = False
                row.expire = False
            for index, row in enumerate(slc.rows):
                if row.state != OPEN:
                    continue
                if (self.slot - row.deadline - 1) % SLOTS < SLOTS // 2:
                    slc.timeout_count = min(slc.timeout_count + 1, COUNT_MAX)
                    self._complete(slc, index, timeout=1)
                elif row.deadline == self.slot:
                    row.expire = True

    # COMPLETION AND DRAIN

    def _complete(self, slc, index, timeout):
        row = slc.rows[index]
        row.map_open = False
        row.expire = False
        row.timeout = timeout
        row.state = COMPLETE
        self._drain(slc, index)

    def _drain(self, slc, index):
        row = slc.rows[index]
        occasion = (slc.number << 7) | index
        header0 = (occasion | (row.length << 10) | (row.reps_received << 19)
                   | (row.received << 23) | (row.timeout << 39))
        header1 = row.energy | (row.noise << 24)
        beats = [beat(header0, slc.number, first=1, header=1),
                 beat(header1, slc.number, header=1)]
        for offset in range(row.length):
            address = (row.base + offset) % BANK_WORDS
            beats.append(beat(word_of(slc.banks[address]), slc.number,
                              last=int(offset == row.length - 1)))
            slc.banks[address] = [0] * LANES
        self.packets.setdefault(occasion, []).append(beats)
        self.drain_order.append(occasion)
        row.state = IDLE

    # WHOLE RUNS

    def expected_beats(self):
        """Every packet, in ascending occasion number, as one list of beats."""
        out = []
        for occasion in sorted(self.packets):
            for packet in self.packets[occasion]:
                out.extend(packet)
        return out


def run(writes, items):
    """Apply register writes, then ingress items, and return the block.

    writes: (address, data) pairs. items: (port, tag, llr) words, or the
    string "strobe" for a slot strobe.
    """
    block = Block()
    for address, data in writes:
        block.write(address, data)
    for item in items:
        if item == "strobe":
            block.strobe()
        else:
            _port, tag, llr = item
            block.word(tag, llr)
    return block
