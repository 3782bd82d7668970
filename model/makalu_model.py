"""Transaction-level reference model of the Makalu-L1D bank."""

WAYS = 4
SETS = 64
LINE_BYTES = 64
CHUNK_BYTES = 16
MASK32 = 0xFFFFFFFF

INVALID, SHARED, EXCLUSIVE, MODIFIED = 0, 1, 2, 3
STATE_NAMES = "ISEM"

COUNTERS = (
    "loads",
    "load_hits",
    "buffer_loads",
    "stores",
    "store_hits",
    "silent_stores",
    "writebacks",
    "fills",
    "evictions",
    "stalls",
)
COUNTER_OFFSET = {name: 0x100 + 4 * index for index, name in enumerate(COUNTERS)}

REGISTER_ID = 0x000
REGISTER_CTRL = 0x004
REGISTER_STATUS = 0x008
ID_VALUE = 0x4D4C0100 + WAYS
CTRL_RESET = 0x7


def line_of(address):
    return (address >> 8) & MASK32


def chunk_of(address):
    return (address >> 4) & 0x3


def line_set(line):
    return line & 0x3F


def line_tag(line):
    return line >> 6


def make_line(tag, set_index):
    return ((tag & ((1 << 26) - 1)) << 6) | (set_index & 0x3F)


def initial_byte(line, index):
    # same mixing as the testbench, so that both start from one L2 image
    x = (line * 0x9E3779B1 + index * 0x85EBCA77 + 0x2545F491) & MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 12
    return x & 0xFF


def initial_line(line):
    return bytearray(initial_byte(line, index) for index in range(LINE_BYTES))


class Bank:
    """One bank as the core and the L2 see it, in the order the bank serves requests.

    The set buffer is kept only as far as the counters can tell: its set, whether it holds one,
    and whether it is dirty. With write grouping off we count the write-back at the store that
    dirties the buffer, which matches the bank once the next request has been served.
    """

    def __init__(self, ways=WAYS):
        self.ways = ways
        self.l2 = {}
        self.truth = {}
        self.group_enable = True
        self.bypass_enable = True
        self.count_enable = True
        self.reset()

    # state of the clk domain after rst_n

    def reset(self):
        self.tags = [[0] * self.ways for _ in range(SETS)]
        self.states = [[INVALID] * self.ways for _ in range(SETS)]
        self.plru = [0] * SETS
        self.buffer_valid = False
        self.buffer_set = 0
        self.dirty = False
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.truth = {line: bytearray(data) for line, data in self.l2.items()}

    # memories

    def truth_line(self, line):
        if line not in self.truth:
            self.truth[line] = bytearray(self.l2_line(line))
        return self.truth[line]

    def l2_line(self, line):
        if line not in self.l2:
            self.l2[line] = initial_line(line)
        return self.l2[line]

    def count(self, name, amount=1):
        if self.count_enable:
            self.counters[name] = (self.counters[name] + amount) & MASK32

    # tags and pseudo-LRU

    def find_way(self, line):
        set_index = line_set(line)
        for way in range(self.ways):
            if self.states[set_index][way] != INVALID and self.tags[set_index][way] == line_tag(line):
                return way
        return None

    def line_state(self, line):
        way = self.find_way(line)
        if way is None:
            return INVALID
        return self.states[line_set(line)][way]

    def touch(self, set_index, way):
        bits = self.plru[set_index]
        if way < 2:
            bits |= 1
            bits = (bits | 2) if way == 0 else (bits & ~2)
        else:
            bits &= ~1
            bits = (bits | 4) if way == 2 else (bits & ~4)
        self.plru[set_index] = bits

    def plru_victim(self, set_index):
        bits = self.plru[set_index]
        if not bits & 1:
            return 1 if bits & 2 else 0
        if self.ways == 3:
            return 2
        return 3 if bits & 4 else 2

    # set buffer

    def write_back(self):
        self.count("writebacks")
        self.dirty = False

    def move_buffer(self, set_index):
        if self.buffer_valid and self.buffer_set == set_index:
            return
        if self.buffer_valid and self.dirty:
            self.write_back()
        self.buffer_valid = True
        self.buffer_set = set_index
        self.dirty = False

    def mark_dirty(self):
        self.dirty = True
        if not self.group_enable:
            self.write_back()

    # requests

    def load(self, address):
        """Returns hit and the 16 bytes of the chunk."""
        line = line_of(address)
        set_index = line_set(line)
        self.count("loads")
        if not self.group_enable and self.dirty:
            self.write_back()
        buffered = self.buffer_valid and self.buffer_set == set_index
        if buffered and self.bypass_enable:
            self.count("buffer_loads")
        elif buffered and self.dirty:
            self.write_back()
        way = self.find_way(line)
        if way is None:
            return False, None
        self.count("load_hits")
        self.touch(set_index, way)
        start = chunk_of(address) * CHUNK_BYTES
        return True, bytes(self.truth_line(line)[start:start + CHUNK_BYTES])

    def store(self, address, enables, data):
        """Writes data (16 bytes) under enables (a 16-bit byte mask) and returns hit."""
        line = line_of(address)
        set_index = line_set(line)
        self.count("stores")
        if not self.group_enable and self.dirty:
            self.write_back()
        self.move_buffer(set_index)
        way = self.find_way(line)
        if way is None or self.states[set_index][way] not in (EXCLUSIVE, MODIFIED):
            return False
        self.count("store_hits")
        self.touch(set_index, way)
        bytes_now = self.truth_line(line)
        start = chunk_of(address) * CHUNK_BYTES
        changed = False
        for index in range(CHUNK_BYTES):
            if enables >> index & 1 and bytes_now[start + index] != data[index]:
                bytes_now[start + index] = data[index]
                changed = True
        if changed:
            self.states[set_index][way] = MODIFIED
            self.mark_dirty()
        else:
            self.count("silent_stores")
        return True

    # L2 side

    def fill(self, line, state):
        """Returns the way and the eviction, which is (line, 64 bytes) or None.

        A fill of a line held in E or M is dropped, because stores may have changed the line
        since the L2 read its copy. It still takes the set buffer to its set, counts and
        touches the way, but leaves bytes, state and dirty as they are.
        """
        set_index = line_set(line)
        self.move_buffer(set_index)
        way = self.find_way(line)
        if way is not None and self.states[set_index][way] in (EXCLUSIVE, MODIFIED):
            self.touch(set_index, way)
            self.count("fills")
            return way, None
        eviction = None
        if way is None:
            invalid = [w for w in range(self.ways) if self.states[set_index][w] == INVALID]
            way = invalid[0] if invalid else self.plru_victim(set_index)
            if self.states[set_index][way] == MODIFIED:
                victim = make_line(self.tags[set_index][way], set_index)
                eviction = (victim, bytes(self.truth_line(victim)))
                self.l2[victim] = bytearray(eviction[1])
                self.count("evictions")
        self.tags[set_index][way] = line_tag(line)
        self.states[set_index][way] = state
        self.touch(set_index, way)
        if self.truth_line(line) != self.l2_line(line):
            raise ValueError("fill data differs from the latest stores")
        self.count("fills")
        self.mark_dirty()
        return way, eviction
