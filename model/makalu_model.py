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

# final drop: store-miss merging into held lines
REVISIONS = ("base", "final", "final_eco1")
FINAL_COUNTERS = COUNTERS + ("store_misses",)
FINAL_COUNTER_OFFSET = {name: 0x100 + 4 * index for index, name in enumerate(FINAL_COUNTERS)}
FINAL_ID_VALUE = 0x4D4C0200 + WAYS
RECORDS = 4

# how a store was decided
STORE_HIT = "hit"
STORE_HELD = "held"
STORE_ZERO = "zero"
STORE_OPEN = "open"
STORE_OPEN_FULL = "open_full"
STORE_WAIT = "wait"
STORE_REFUSED = "refused"

# ECO 1: CTRL[3] turns store-miss merging off
ECO1_ID_VALUE = 0x4D4C0300 + WAYS
CTRL_MERGE_DISABLE = 0x8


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


class HeldLine:
    """One held-line record: a line that stores wrote before its fill, and the bytes they wrote."""

    def __init__(self, line, way):
        self.line = line
        self.set_index = line_set(line)
        self.way = way
        self.valid = 0

    def chunk_full(self, chunk):
        return (self.valid >> (CHUNK_BYTES * chunk)) & 0xFFFF == 0xFFFF


class Bank:
    """One bank as the core and the L2 see it, in the order the bank serves requests.

    The set buffer is kept only as far as the counters can tell: its set, whether it holds one,
    and whether it is dirty. With write grouping off we count the write-back at the store that
    dirties the buffer, which matches the bank once the next request has been served.
    """

    def __init__(self, ways=WAYS, revision="base"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.ways = ways
        self.eco1 = revision == "final_eco1"
        self.final = revision in ("final", "final_eco1")
        self.counter_names = FINAL_COUNTERS if self.final else COUNTERS
        self.counter_offset = FINAL_COUNTER_OFFSET if self.final else COUNTER_OFFSET
        id_value = ECO1_ID_VALUE if self.eco1 else FINAL_ID_VALUE if self.final else ID_VALUE
        self.id_value = id_value - WAYS + ways
        self.ctrl_mask = 0xF if self.eco1 else 0x7
        self.l2 = {}
        self.truth = {}
        self.group_enable = True
        self.bypass_enable = True
        self.count_enable = True
        # kept by rst_n, like the enables, and cleared by reg_rst_n
        self.merge_disable = False
        self.reset()

    # state of the clk domain after rst_n

    def reset(self):
        self.tags = [[0] * self.ways for _ in range(SETS)]
        self.states = [[INVALID] * self.ways for _ in range(SETS)]
        self.plru = [0] * SETS
        self.buffer_valid = False
        self.buffer_set = 0
        self.dirty = False
        self.counters = dict.fromkeys(self.counter_names, 0)
        self.truth = {line: bytearray(data) for line, data in self.l2.items()}
        # final drop: records, what each way's row holds (None where unknown) and a waiting store
        self.records = []
        self.rows = [[None] * self.ways for _ in range(SETS)]
        self.waiting = None
        self.dirty_known = True
        self.writebacks_uncertain = False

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
        self.dirty_known = True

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

    # final drop

    def record_of(self, line):
        for record in self.records:
            if record.line == line:
                return record
        return None

    def held_ways(self, set_index):
        return {record.way for record in self.records if record.set_index == set_index}

    def plru_order(self, set_index):
        first = self.plru_victim(set_index)
        second = self.plru_victim_bit0_inverted(set_index)
        return [way for way in (first, second, first ^ 1, second ^ 1) if way < self.ways]

    def plru_victim_bit0_inverted(self, set_index):
        bits = self.plru[set_index] ^ 1
        if not bits & 1:
            return 1 if bits & 2 else 0
        if self.ways == 3:
            return 2
        return 3 if bits & 4 else 2

    def free_way(self, set_index):
        """Fill rules 4 and 5: the way a new line takes, and whether the set was full."""
        held = self.held_ways(set_index)
        for way in range(self.ways):
            if self.states[set_index][way] == INVALID and way not in held:
                return way, False
        for way in self.plru_order(set_index):
            if way not in held:
                return way, True
        raise AssertionError(f"set {set_index} has no way for a new line")

    def evict_way(self, set_index, way):
        """Drops the way's line, and returns its eviction if it was in M."""
        eviction = None
        if self.states[set_index][way] == MODIFIED:
            victim = make_line(self.tags[set_index][way], set_index)
            eviction = (victim, bytes(self.truth_line(victim)))
            self.l2[victim] = bytearray(eviction[1])
            self.count("evictions")
        self.states[set_index][way] = INVALID
        return eviction

    def set_dirty(self, changed):
        # changed is None where the row's old byte is unknown (a way left invalid since rst_n)
        if changed is None and not self.dirty:
            self.dirty_known = False
            self.writebacks_uncertain = True
        if changed is None or changed:
            self.dirty = True

    def write_row(self, set_index, way, chunk, enables, data, line):
        """Writes store bytes into the way's row and tells whether a byte changed."""
        row = self.rows[set_index][way]
        bytes_now = self.truth_line(line)
        start = chunk * CHUNK_BYTES
        changed = False
        for index in range(CHUNK_BYTES):
            if not enables >> index & 1:
                continue
            if row is None:
                changed = None if changed is False else changed
            elif row[start + index] != data[index]:
                changed = True
            bytes_now[start + index] = data[index]
        if row is not None:
            for index in range(CHUNK_BYTES):
                if enables >> index & 1:
                    row[start + index] = data[index]
        return changed

    def group_off_write_back(self):
        if not self.group_enable and self.dirty:
            self.write_back()

    def load_final(self, address):
        line = line_of(address)
        set_index = line_set(line)
        self.count("loads")
        self.group_off_write_back()
        buffered = self.buffer_valid and self.buffer_set == set_index
        if buffered and self.bypass_enable:
            self.count("buffer_loads")
        elif buffered and self.dirty:
            self.write_back()
        chunk = chunk_of(address)
        way = self.find_way(line)
        if way is None:
            record = self.record_of(line)
            if record is None or not record.chunk_full(chunk):
                return False, None
            way = record.way
        self.count("load_hits")
        self.touch(set_index, way)
        start = chunk * CHUNK_BYTES
        return True, bytes(self.truth_line(line)[start:start + CHUNK_BYTES])

    def store_final(self, address, enables, data, retry=False):
        """Returns the decision and the eviction of an opening store's victim, or None."""
        line = line_of(address)
        set_index = line_set(line)
        chunk = chunk_of(address)
        if not retry:
            self.count("stores")
            self.group_off_write_back()
        self.move_buffer(set_index)
        way = self.find_way(line)
        if way is not None and self.states[set_index][way] in (EXCLUSIVE, MODIFIED):
            self.count("store_hits")
            self.touch(set_index, way)
            changed = self.write_row(set_index, way, chunk, enables, data, line)
            if changed:
                self.states[set_index][way] = MODIFIED
                self.dirty = True
                self.group_off_write_back()
            else:
                self.count("silent_stores")
            return STORE_HIT, None
        record = self.record_of(line)
        if self.merge_disable:
            return self.refuse_store(record), None
        if record is not None:
            self.merge_held(record, chunk, enables, data)
            return STORE_HELD, None
        if enables == 0:
            self.count("store_misses")
            return STORE_ZERO, None
        if len(self.records) == RECORDS or len(self.held_ways(set_index)) >= self.ways - 1:
            self.waiting = (address, enables, data)
            return STORE_WAIT, None

        # open a record: the S copy's way, a free invalid way, or a victim
        eviction = None
        full = False
        if way is None:
            way, full = self.free_way(set_index)
            if full:
                eviction = self.evict_way(set_index, way)
        else:
            self.rows[set_index][way] = bytearray(self.truth_line(line))
        self.states[set_index][way] = INVALID
        self.tags[set_index][way] = line_tag(line)
        record = HeldLine(line, way)
        self.records.append(record)
        self.dirty = True
        self.merge_held(record, chunk, enables, data)
        return (STORE_OPEN_FULL if full else STORE_OPEN), eviction

    def refuse_store(self, record):
        # Merging off answers as the base revision does, and a miss touches nothing, a held
        # line included.
        self.count("store_misses")
        return STORE_REFUSED

    def merge_held(self, record, chunk, enables, data):
        self.count("store_misses")
        self.touch(record.set_index, record.way)
        changed = self.write_row(record.set_index, record.way, chunk, enables, data, record.line)
        record.valid |= enables << (CHUNK_BYTES * chunk)
        self.set_dirty(changed)
        self.group_off_write_back()

    def retry_waiting(self):
        """Decides a waiting store again after a fill, and returns its decision and eviction."""
        if self.waiting is None:
            return None, None
        address, enables, data = self.waiting
        self.waiting = None
        return self.store_final(address, enables, data, retry=True)

    def fill_final(self, line, state, stale=False):
        """Returns the way (None if the line stays absent), the eviction and how it was placed."""
        set_index = line_set(line)
        self.move_buffer(set_index)
        self.count("fills")
        if stale:
            return None, None, "stale"
        record = self.record_of(line)
        if record is not None:
            self.touch(set_index, record.way)
            if state == SHARED:
                return record.way, None, "held, dropped"
            fill_bytes = self.l2_line(line)
            truth = self.truth_line(line)
            for index in range(LINE_BYTES):
                if not record.valid >> index & 1 and truth[index] != fill_bytes[index]:
                    raise ValueError("fill data differs from the latest stores")
            self.records.remove(record)
            self.tags[set_index][record.way] = line_tag(line)
            self.states[set_index][record.way] = MODIFIED
            self.rows[set_index][record.way] = bytearray(truth)
            self.dirty = True
            self.group_off_write_back()
            return record.way, None, "held, closed"
        way = self.find_way(line)
        if way is not None and self.states[set_index][way] in (EXCLUSIVE, MODIFIED):
            self.touch(set_index, way)
            return way, None, "dropped"
        eviction = None
        how = "in place"
        if way is None:
            way, full = self.free_way(set_index)
            how = "victim" if full else "free"
            if full:
                eviction = self.evict_way(set_index, way)
        self.tags[set_index][way] = line_tag(line)
        self.states[set_index][way] = state
        self.rows[set_index][way] = bytearray(self.l2_line(line))
        self.touch(set_index, way)
        if self.truth_line(line) != self.l2_line(line):
            raise ValueError("fill data differs from the latest stores")
        self.dirty = True
        self.group_off_write_back()
        return way, eviction, how

    def check_held_ways(self):
        for record in self.records:
            assert self.states[record.set_index][record.way] == INVALID, "held way not in I"
