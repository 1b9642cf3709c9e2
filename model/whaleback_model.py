# ============================================================================
# whaleback_model.py : reference model of Whaleback-L1I
# ============================================================================

import dataclasses

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
HANDLES = 1024
LINE_MASK = 0xFFF
MAX_LENGTH = 4096
BASE_MASK = (1 << 38) - 1
PORTS = 16
CORES = 4
SLICE_SETS = 128
L15_SETS = 256
WAYS = 4

# ----------------------------------------------------------------------------
# Codes
# ----------------------------------------------------------------------------
FREE = 0
VALID = 1
RETIRING = 2

OP_READ = 0
OP_WRITE = 1
OP_RETIRE = 2

FIELD_LOW = 0
FIELD_HIGH = 1
FIELD_STATUS = 2

OK = 0
BUSY = 1
IN_RESET = 2
DENIED = 3
BAD_ADDRESS = 4
ECC_ERROR = 5

KIND_COMMAND = 1
KIND_RESPONSE = 2

NODE_PROGRAM_TABLE = 0

AXI_SLVERR = 2
AXI_DECERR = 3

# Fetch outcome kinds, as the bench encodes them
DATA = 0
ERROR = 1
EITHER = 2


# ----------------------------------------------------------------------------
# Addressing
# ----------------------------------------------------------------------------
def line_of(offset):
    return (offset >> 2) & LINE_MASK


def chunk_of(offset):
    return offset & 3


def slice_set(handle, offset):
    return ((offset >> 2) ^ handle) & 0x7F


def slice_tag(handle, offset):
    return (handle, (offset >> 9) & 0x1F)


def l15_set(handle, offset):
    return ((offset >> 2) ^ handle) & 0xFF


def l15_tag(handle, offset):
    return (handle, (offset >> 10) & 0xF)


def core_of(port):
    return port // 4


# ----------------------------------------------------------------------------
# Ring frames
# ----------------------------------------------------------------------------
def header(kind, node, op, field, index, status=0, tag=0):
    return ((kind & 3) << 30) | ((node & 7) << 27) | ((op & 7) << 24) \
        | ((field & 3) << 22) | ((index & 0x3FF) << 12) \
        | ((status & 0xF) << 8) | (tag & 0xFF)


def command(node, op, field, index):
    return header(KIND_COMMAND, node, op, field, index)


# ----------------------------------------------------------------------------
# SEC-DED check bits of an entry
# ----------------------------------------------------------------------------
# The specification fixes seven check bits but not their code. This is an
# extended Hamming code over the 53 data bits: data bits take the positions
# 1 to 59 that are not powers of two, six check bits the powers of two, and
# the seventh is the parity of all 59 positions.
DATA_BITS = 53
CHECK_BITS = 7
_DATA_POSITIONS = [p for p in range(1, 60) if p & (p - 1)]


def secded_check(data):
    syndrome = 0
    for bit, position in enumerate(_DATA_POSITIONS):
        if (data >> bit) & 1:
            syndrome ^= position
    overall = bin(data).count("1") + bin(syndrome).count("1")
    return syndrome | ((overall & 1) << 6)


def secded_decode(data, check):
    """Returns ('clean' | 'corrected' | 'uncorrectable', data)."""
    syndrome = (check ^ secded_check(data)) & 0x3F
    parity = (bin(data).count("1") + bin(check).count("1")) & 1
    if syndrome == 0 and parity == 0:
        return "clean", data
    if parity == 1:
        if syndrome in _DATA_POSITIONS:
            return "corrected", data ^ (1 << _DATA_POSITIONS.index(syndrome))
        return "corrected", data
    return "uncorrectable", data


# ----------------------------------------------------------------------------
# Program table entry
# ----------------------------------------------------------------------------
@dataclasses.dataclass
class Entry:
    base: int = 0
    length: int = 0
    state: int = FREE

    def data(self):
        return (self.base & BASE_MASK) | ((self.length & 0x1FFF) << 38) \
            | ((self.state & 3) << 51)

    @staticmethod
    def from_data(data):
        return Entry(data & BASE_MASK, (data >> 38) & 0x1FFF, (data >> 51) & 3)

    def low_word(self):
        return self.base & 0xFFFFFFFF

    def high_word(self):
        return ((self.base >> 32) & 0x3F) | ((self.length & 0x1FFF) << 6) \
            | ((self.state & 3) << 20)


def entry_from_words(low, high):
    base = (low & 0xFFFFFFFF) | ((high & 0x3F) << 32)
    return Entry(base, (high >> 6) & 0x1FFF, (high >> 20) & 3)


# ----------------------------------------------------------------------------
# Memory image
# ----------------------------------------------------------------------------
def _mix32(value):
    value &= 0xFFFFFFFFFFFFFFFF
    value ^= value >> 33
    value = (value * 0xFF51AFD7ED558CCD) & 0xFFFFFFFFFFFFFFFF
    value ^= value >> 33
    value = (value * 0xC4CEB9FE1A85EC53) & 0xFFFFFFFFFFFFFFFF
    value ^= value >> 33
    return value & 0xFFFFFFFF


class MemoryImage:
    """The fabric's memory behind the AXI port, by physical line."""

    def __init__(self):
        self.error_lines = {}
        self.used_lines = set()

    @staticmethod
    def chunk(line_address, chunk):
        word_address = ((line_address & BASE_MASK) << 2) | chunk
        value = 0
        for word in range(4):
            value |= _mix32((word_address << 2) | word) << (32 * word)
        return value

    def line(self, line_address):
        return sum(self.chunk(line_address, c) << (128 * c) for c in range(4))

    def set_error(self, line_address, beats, rresp=AXI_SLVERR):
        self.error_lines[line_address] = (beats, rresp)

    def is_error(self, line_address):
        return line_address in self.error_lines

    def touch(self, line_address):
        self.used_lines.add(line_address & BASE_MASK)


# ----------------------------------------------------------------------------
# Tag arrays with tree pseudo-LRU
# ----------------------------------------------------------------------------
class TagArray:
    """Sets of four ways; a tag is (handle, upper offset bits)."""

    def __init__(self, sets):
        self.sets = sets
        self.ways = [[None] * WAYS for _ in range(sets)]
        self.plru = [0] * sets

    def clear(self):
        self.ways = [[None] * WAYS for _ in range(self.sets)]
        self.plru = [0] * self.sets

    def _touch(self, set_index, way):
        bits = self.plru[set_index]
        if way < 2:
            bits |= 1
            bits = (bits | 2) if way == 0 else (bits & ~2)
        else:
            bits &= ~1
            bits = (bits | 4) if way == 2 else (bits & ~4)
        self.plru[set_index] = bits

    def _victim(self, set_index):
        for way, tag in enumerate(self.ways[set_index]):
            if tag is None:
                return way
        bits = self.plru[set_index]
        if bits & 1:
            return 3 if bits & 4 else 2
        return 1 if bits & 2 else 0

    def present(self, set_index, tag):
        return tag in self.ways[set_index]

    def install(self, set_index, tag):
        """A hit touches its way; a miss fills the victim and returns its tag."""
        if self.present(set_index, tag):
            self._touch(set_index, self.ways[set_index].index(tag))
            return None
        way = self._victim(set_index)
        evicted = self.ways[set_index][way]
        self.ways[set_index][way] = tag
        self._touch(set_index, way)
        return evicted

    def drop_handle(self, handle):
        for ways in self.ways:
            for way, tag in enumerate(ways):
                if tag is not None and tag[0] == handle:
                    ways[way] = None


# ----------------------------------------------------------------------------
# Program table
# ----------------------------------------------------------------------------
COUNTER_NAMES = ("corrected", "uncorrectable", "axi_errors", "error_fills")


class ProgramTable:

    def __init__(self):
        self.rows = [0] * HANDLES
        self.core_reset()

    # rows hold data and check bits as the macro would
    def _write(self, index, entry, inversion=0):
        data = entry.data()
        self.rows[index] = data | ((secded_check(data) ^ inversion) << DATA_BITS)

    def _read(self, index, count=True):
        row = self.rows[index]
        data = row & ((1 << DATA_BITS) - 1)
        check = (row >> DATA_BITS) & 0x7F
        result, data = secded_decode(data, check)
        entry = Entry.from_data(data)
        if result == "corrected":
            if count:
                self.counters["corrected"] += 1
            self._write(index, entry)
        elif result == "uncorrectable" and count:
            self.counters["uncorrectable"] += 1
        return result, entry

    def entry(self, index):
        return self._read(index, count=False)[1]

    def flip(self, index, bits):
        for bit in bits:
            self.rows[index] ^= 1 << bit

    def core_reset(self):
        """Base and length of the FREE entries are not specified."""
        for index in range(HANDLES):
            self._write(index, Entry())
        self.staged_low = 0
        self.inversion_mask = 0
        self.retiring = None
        self.last_retired = None
        self.drained = False
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    # ring commands at node 0
    def command(self, op, field, index, wdata):
        if op == OP_READ and field in (FIELD_LOW, FIELD_HIGH):
            result, entry = self._read(index)
            word = entry.low_word() if field == FIELD_LOW else entry.high_word()
            return (ECC_ERROR if result == "uncorrectable" else OK), word
        if op == OP_READ and field == FIELD_STATUS:
            if index == 0:
                if self.retiring is not None:
                    return OK, (1 << 31) | self.retiring
                return OK, self.last_retired or 0
            if 1 <= index <= 4:
                return OK, self.counters[COUNTER_NAMES[index - 1]] & 0xFFFFFFFF
            if index == 5:
                return OK, self.inversion_mask
            return BAD_ADDRESS, 0
        if op == OP_WRITE and field == FIELD_LOW:
            self.staged_low = wdata & 0xFFFFFFFF
            return OK, 0
        if op == OP_WRITE and field == FIELD_HIGH:
            result, entry = self._read(index)
            written = entry_from_words(self.staged_low, wdata)
            current_free = result == "uncorrectable" or entry.state == FREE
            if current_free and written.state in (FREE, VALID):
                self._write(index, written, self.inversion_mask)
                self.inversion_mask = 0
                return OK, 0
            return DENIED, 0
        if op == OP_WRITE and field == FIELD_STATUS and index == 5:
            self.inversion_mask = wdata & 0x7F
            return OK, 0
        if op == OP_WRITE and field == FIELD_STATUS and index < 5:
            return DENIED, 0
        if op == OP_RETIRE:
            if self.retiring is not None:
                return BUSY, 0
            result, entry = self._read(index)
            if result == "uncorrectable" or entry.state != VALID:
                return DENIED, 0
            entry.state = RETIRING
            self._write(index, entry)
            self.retiring = index
            self.drained = False
            return OK, 0
        return BAD_ADDRESS, 0

    # retirement steps that the bench observes
    def all_drained(self):
        self.drained = True

    def retirement_end(self):
        entry = self.entry(self.retiring)
        entry.state = FREE
        self._write(self.retiring, entry)
        self.last_retired = self.retiring
        self.retiring = None
        self.drained = False

    # a line request from the L1.5
    def lookup(self, handle, line):
        """Returns (True, physical line) or (False, reason)."""
        result, entry = self._read(handle)
        if result == "uncorrectable":
            return False, "uncorrectable entry"
        if entry.state == FREE:
            return False, "free handle"
        if entry.state == RETIRING and self.drained and handle == self.retiring:
            return False, "retiring handle after drain"
        if entry.state not in (VALID, RETIRING):
            return False, "bad state"
        if line >= min(entry.length, MAX_LENGTH):
            return False, "beyond length"
        return True, (entry.base + line) & BASE_MASK


# ----------------------------------------------------------------------------
# Status registers of nodes 1 to 5
# ----------------------------------------------------------------------------
def status_register_command(op, field, index):
    """Status of a command at nodes 1 to 5."""
    if op == OP_WRITE:
        return DENIED
    if op != OP_READ or field != FIELD_STATUS or index > 4:
        return BAD_ADDRESS
    return OK


# ----------------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------------
@dataclasses.dataclass
class Outcome:
    kind: int
    data: int = 0
    line_address: int = None
    reason: str = ""


class WhalebackModel:
    """Transaction-level model: what each fetch and ring command returns.

    The tag arrays follow installs in program order. They tell the generator
    which lines are resident, not which fetches hit under contention.
    """

    def __init__(self, memory=None):
        self.memory = memory or MemoryImage()
        self.table = ProgramTable()
        self.slice_tags = [TagArray(SLICE_SETS) for _ in range(CORES)]
        self.l15_tags = TagArray(L15_SETS)

    # resets
    def core_reset(self):
        self.table.core_reset()
        for tags in self.slice_tags:
            tags.clear()
        self.l15_tags.clear()

    # ring
    def ring(self, node, op, field, index, wdata=0):
        """A command to an idle node: returns (status, data)."""
        if node == NODE_PROGRAM_TABLE:
            return self.table.command(op, field, index, wdata)
        if node > 5:
            raise ValueError("nodes 6 and 7 do not answer")
        status = status_register_command(op, field, index)
        if status != OK:
            return status, 0
        if index == 0:
            return OK, 1
        raise ValueError("counters depend on timing; give the expected range")

    # fetches
    def outcome(self, handle, offset):
        """The outcome of one fetch against the table as it stands."""
        line = line_of(offset)
        served, value = self.table.lookup(handle, line)
        if not served:
            return Outcome(ERROR, 0, None, value)
        if self.memory.is_error(value):
            return Outcome(ERROR, 0, value, "AXI error response")
        self.memory.touch(value)
        return Outcome(DATA, self.memory.chunk(value, chunk_of(offset)), value)

    def install(self, core, handle, offset):
        """A line delivered to a slice; returns the tags it evicted."""
        evicted = [self.slice_tags[core].install(slice_set(handle, offset), slice_tag(handle, offset))]
        if self.table.retiring != handle:
            evicted.append(self.l15_tags.install(l15_set(handle, offset), l15_tag(handle, offset)))
        return [tag for tag in evicted if tag is not None]

    def resident(self, core, handle, offset):
        return self.slice_tags[core].present(slice_set(handle, offset), slice_tag(handle, offset))

    # retirement
    def retire_walk(self):
        handle = self.table.retiring
        for tags in self.slice_tags:
            tags.drop_handle(handle)

    def retire_end(self):
        handle = self.table.retiring
        self.l15_tags.drop_handle(handle)
        self.table.retirement_end()


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def self_test():
    import random
    generator = random.Random(7)
    for _ in range(2000):
        data = generator.getrandbits(DATA_BITS)
        check = secded_check(data)
        assert secded_decode(data, check) == ("clean", data)
        bit = generator.randrange(DATA_BITS + CHECK_BITS)
        word = data | (check << DATA_BITS)
        word ^= 1 << bit
        result = secded_decode(word & ((1 << DATA_BITS) - 1), word >> DATA_BITS)
        assert result == ("corrected", data), (hex(data), bit, result)
        second = generator.choice([b for b in range(DATA_BITS + CHECK_BITS) if b != bit])
        word ^= 1 << second
        result = secded_decode(word & ((1 << DATA_BITS) - 1), word >> DATA_BITS)
        assert result[0] == "uncorrectable", (hex(data), bit, second)

    model = WhalebackModel()
    entry = Entry(base=0x2A_FFFF_FFF0, length=64, state=VALID)
    assert model.ring(0, OP_WRITE, FIELD_LOW, 5, entry.low_word()) == (OK, 0)
    assert model.ring(0, OP_WRITE, FIELD_HIGH, 5, entry.high_word()) == (OK, 0)
    assert model.ring(0, OP_READ, FIELD_HIGH, 5) == (OK, entry.high_word())
    assert model.ring(0, OP_WRITE, FIELD_HIGH, 5, entry.high_word()) == (DENIED, 0)
    assert model.ring(0, OP_WRITE, FIELD_STATUS, 5, 0x10) == (OK, 0)
    assert model.ring(0, OP_READ, FIELD_STATUS, 5) == (OK, 0x10)
    assert model.ring(0, OP_WRITE, FIELD_HIGH, 6, entry.high_word()) == (OK, 0)
    assert model.ring(0, OP_READ, FIELD_STATUS, 5) == (OK, 0)
    assert model.ring(0, OP_READ, FIELD_LOW, 6) == (OK, entry.low_word())
    assert model.ring(0, OP_READ, FIELD_STATUS, 1) == (OK, 1)
    assert model.ring(0, OP_READ, FIELD_LOW, 6) == (OK, entry.low_word())
    assert model.ring(0, OP_READ, FIELD_STATUS, 1) == (OK, 1)
    model.ring(0, OP_WRITE, FIELD_STATUS, 5, 0x11)
    model.ring(0, OP_WRITE, FIELD_HIGH, 7, entry.high_word())
    assert model.ring(0, OP_READ, FIELD_LOW, 7) == (ECC_ERROR, entry.low_word())
    assert model.outcome(7, 0).kind == ERROR
    assert model.ring(0, OP_WRITE, FIELD_HIGH, 7, entry.high_word()) == (OK, 0)
    assert model.outcome(7, 0).kind == DATA
    assert model.ring(0, OP_RETIRE, 0, 8) == (DENIED, 0)
    assert model.ring(0, OP_WRITE, FIELD_STATUS, 0, 1) == (DENIED, 0)
    assert model.ring(0, OP_WRITE, FIELD_STATUS, 6, 1) == (BAD_ADDRESS, 0)
    print("whaleback_model self-test passed")


if __name__ == "__main__":
    self_test()
