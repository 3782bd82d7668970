#!/usr/bin/env python3
"""Writes the testbench's case files in tests/cases/ from the reference model."""

import argparse
import pathlib
import random

import makalu_model as model
from makalu_model import EXCLUSIVE, MODIFIED, SHARED

# opcodes
END = 0
CASE = 1
LOAD = 2
STORE = 3
FILL = 4
EVICT = 5
WAIT = 6
QUIET = 7
SYNC = 8
FILL_SYNC = 9
WAIT_EVICT = 10
RELEASE = 11
READY = 12
AXI_WRITE = 13
AXI_READ = 14
AXI_SYNC = 15
FILL_OPEN = 16

# expected outcome of a request
EXPECT_MISS = 0
EXPECT_HIT = 1
EXPECT_EITHER = 2
EXPECT_BENCH = 3

# fill flags
FILL_HOLD = 1
FILL_EARLY = 2
# offered at its delay with requests to its set in flight, and ordered after them
FILL_RACE = 4
# beat 0 taken a given number of cycles after the last request
FILL_TIMED = 8

# request timing that the bench checks, in the extra field of a load or store
TIMING_AFTER_BEAT0 = 1
TIMING_AFTER_REQUEST = 2
TIMING_IN_GAP = 3

# register read flags
READ_BASELINE = 1
READ_DELTA = 2
READ_STALLS = 4
READ_BENCH = 8

# register write flags
WRITE_ADDRESS_FIRST = 1
WRITE_DATA_FIRST = 2

# backpressure mask of READY
HOLD_LOAD = 1
HOLD_STORE = 2
HOLD_EVICT = 4

RESP_OKAY = 0
RESP_SLVERR = 2

OP_BITS = 384


def pack(op, flags=0, arg=0, address=0, enables=0, wdata=0, expect_data=0, expect=0, extra=0):
    word = op & 0xFF
    word |= (flags & 0xFF) << 8
    word |= (arg & 0xFFFF) << 16
    word |= (address & ((1 << 40) - 1)) << 32
    word |= (enables & 0xFFFF) << 72
    word |= (wdata & ((1 << 128) - 1)) << 88
    word |= (expect_data & ((1 << 128) - 1)) << 216
    word |= (expect & 0xFF) << 344
    word |= (extra & 0xFFFFFFFF) << 352
    return word


class Script:
    """Builds one case file, running every step through the model as it goes."""

    def __init__(self, seed):
        self.bank = model.Bank()
        self.random = random.Random(seed)
        self.lines = []
        self.evictions = 0
        self.evicted = []
        self.uncertain_counters = set()
        self.uncertain_lines = set()
        self.used_tags = set()
        self.settled = True
        self.fill_open = False

    def emit(self, op, comment=None, **fields):
        self.emit_word(pack(op, **fields), comment)

    def emit_word(self, word, comment=None):
        self.lines.append(f"{word:0{OP_BITS // 4}x}" + (f"  // {comment}" if comment else ""))

    # addresses and data

    def new_tag(self, pattern=None):
        tag = pattern
        while tag is None or tag in self.used_tags:
            tag = self.random.getrandbits(26)
        self.used_tags.add(tag)
        return tag

    def new_line(self, set_index, tag=None):
        return model.make_line(self.new_tag(tag), set_index)

    def address(self, line, chunk):
        bank_bits = self.random.getrandbits(2)
        low_bits = self.random.getrandbits(4)
        return (line << 8) | (bank_bits << 6) | (chunk << 4) | low_bits

    def changed_bytes(self, line, chunk, enables):
        current = self.bank.truth_line(line)[chunk * 16:chunk * 16 + 16]
        data = bytearray(self.random.getrandbits(8) for _ in range(16))
        for index in range(16):
            if enables >> index & 1 and data[index] == current[index]:
                data[index] ^= 0x5A
        return bytes(data)

    def same_bytes(self, line, chunk):
        return bytes(self.bank.truth_line(line)[chunk * 16:chunk * 16 + 16])

    # cases and counters

    def case(self, name):
        self.quiet()
        text = name.encode()
        if len(text) > (OP_BITS - 16) // 8:
            raise ValueError(f"case name too long: {name}")
        self.emit_word(CASE | int.from_bytes(text, "little") << 16, name)
        self.uncertain_counters = set()
        self.uncertain_lines = set()
        self.baseline = dict(self.bank.counters)
        for name_counter in model.COUNTERS:
            self.emit(AXI_READ, f"baseline {name_counter}", flags=READ_BASELINE,
                      address=model.COUNTER_OFFSET[name_counter])
        self.emit(AXI_SYNC)

    def check_counters(self):
        self.quiet()
        for name in model.COUNTERS:
            offset = model.COUNTER_OFFSET[name]
            if name == "stalls":
                self.emit(AXI_READ, "stalls", flags=READ_STALLS, address=offset, extra=0xFFFFFFFF)
            elif name in self.uncertain_counters:
                self.emit(AXI_READ, f"{name} (bench model)", flags=READ_BENCH, address=offset)
            else:
                delta = (self.bank.counters[name] - self.baseline[name]) & model.MASK32
                self.emit(AXI_READ, f"{name} +{delta}", flags=READ_DELTA, address=offset,
                          expect_data=delta, extra=0xFFFFFFFF)
        self.emit(AXI_SYNC)

    def end(self):
        self.quiet()
        self.emit(END)

    # timing

    def quiet(self, cycles=8):
        self.emit(QUIET, arg=cycles)
        self.settled = True
        self.fill_open = False

    def wait(self, cycles):
        self.emit(WAIT, arg=cycles)

    def sync(self):
        self.emit(SYNC)

    def ready(self, mask):
        self.emit(READY, arg=mask)

    # requests

    def unsettle(self):
        # A fill that overlaps requests may be served on either side of them. That moves the set
        # buffer, so the two counters that see the buffer are left to the bench's own model.
        if self.fill_open:
            self.uncertain_counters.update(("buffer_loads", "writebacks"))
        self.settled = False

    def fill_sync(self):
        self.emit(FILL_SYNC)
        self.fill_open = False

    @staticmethod
    def timing(after_beat0=None, after_request=None, in_gap=False):
        if after_beat0 is not None:
            return TIMING_AFTER_BEAT0 | after_beat0 << 8
        if after_request is not None:
            return TIMING_AFTER_REQUEST | after_request << 8
        return TIMING_IN_GAP if in_gap else 0

    def load(self, line, chunk, either=False, **timing):
        self.unsettle()
        address = self.address(line, chunk)
        extra = self.timing(**timing)
        if line in self.uncertain_lines:
            hit, _ = self.bank.load(address)
            self.emit(LOAD, f"load {line:08x}.{chunk} (bench model)", address=address, expect=EXPECT_BENCH,
                      extra=extra)
            return hit
        if either:
            # the bytes a hit must return, whichever side of the fill the load lands on
            self.bank.count("loads")
            self.uncertain_counters.update(("load_hits", "buffer_loads"))
            data = self.same_bytes(line, chunk)
            self.emit(LOAD, f"load {line:08x}.{chunk} either", address=address, expect=EXPECT_EITHER,
                      expect_data=int.from_bytes(data, "little"), extra=extra)
            return None
        hit, data = self.bank.load(address)
        self.emit(LOAD, f"load {line:08x}.{chunk} {'hit' if hit else 'miss'}", address=address,
                  expect=EXPECT_HIT if hit else EXPECT_MISS,
                  expect_data=int.from_bytes(data, "little") if hit else 0, extra=extra)
        return hit

    def store(self, line, chunk, enables=0xFFFF, data=None, either=False, silent=False, **timing):
        self.unsettle()
        address = self.address(line, chunk)
        extra = self.timing(**timing)
        if data is None:
            data = self.same_bytes(line, chunk) if silent else self.changed_bytes(line, chunk, enables)
        value = int.from_bytes(data, "little")
        if either:
            self.bank.count("stores")
            self.uncertain_counters.update(("store_hits", "silent_stores", "writebacks"))
            self.uncertain_lines.add(line)
            self.emit(STORE, f"store {line:08x}.{chunk} either", address=address, enables=enables,
                      wdata=value, expect=EXPECT_EITHER, extra=extra)
            return None
        hit = self.bank.store(address, enables, data)
        self.emit(STORE, f"store {line:08x}.{chunk} {'hit' if hit else 'miss'}", address=address,
                  enables=enables, wdata=value, expect=EXPECT_HIT if hit else EXPECT_MISS, extra=extra)
        return hit

    def fill(self, line, state, gap=0, delay=0, hold=False, early=False, wait=True, race=False,
             after_request=None):
        if not self.settled:
            self.uncertain_counters.update(("buffer_loads", "writebacks"))
        held = self.bank.line_state(line) in (EXCLUSIVE, MODIFIED)
        way, eviction = self.bank.fill(line, state)
        flags = (FILL_HOLD if hold else 0) | (FILL_EARLY if early else 0) | (FILL_RACE if race else 0)
        extra = state
        if after_request is not None:
            flags |= FILL_TIMED
            extra |= after_request << 8
        self.emit(FILL, f"fill {line:08x} {model.STATE_NAMES[state]} way {way}{' dropped' if held else ''}",
                  flags=flags, arg=(gap & 0xFF) | (delay & 0xFF) << 8, address=line << 8, extra=extra)
        if eviction is not None:
            victim, data = eviction
            for beat in range(2):
                value = int.from_bytes(data[32 * beat:32 * beat + 32], "little")
                self.emit(EVICT, f"evict {victim:08x} beat {beat}", arg=beat, address=victim << 8,
                          wdata=value & ((1 << 128) - 1), expect_data=value >> 128)
            self.evictions += 1
            self.evicted.append(eviction)
        if wait and not hold:
            self.fill_sync()
        else:
            self.fill_open = True
        return way, eviction

    def wait_eviction(self):
        self.emit(WAIT_EVICT, arg=self.evictions)

    # registers

    def axi_write(self, offset, data, strobes=0xF, response=RESP_OKAY, order=0, skew=0, bready_delay=0):
        self.emit(AXI_WRITE, f"write {offset:03x} = {data:08x}", flags=order,
                  arg=(skew & 0xFF) | (bready_delay & 0xFF) << 8, address=offset, enables=strobes,
                  wdata=data, expect=response)
        if offset == model.REGISTER_CTRL and response == RESP_OKAY and strobes & 1:
            self.bank.group_enable = bool(data & 1)
            self.bank.bypass_enable = bool(data & 2)
            self.bank.count_enable = bool(data & 4)

    def axi_read(self, offset, data, mask=0xFFFFFFFF, response=RESP_OKAY, rready_delay=0):
        self.emit(AXI_READ, f"read {offset:03x}", arg=(rready_delay & 0xFF) << 8, address=offset,
                  expect_data=data, expect=response, extra=mask)

    def axi_sync(self):
        self.emit(AXI_SYNC)

    def write_file(self, path, generator):
        text = [f"// Generated by {generator}, do not edit"] + self.lines
        pathlib.Path(path).write_text("\n".join(text) + "\n")


# directed cases


def fill_set(script, set_index, states, tags=None):
    lines = []
    for index, state in enumerate(states):
        tag = None if tags is None else tags[index]
        line = script.new_line(set_index, tag)
        script.fill(line, state)
        lines.append(line)
    return lines


def writeback_after_changing_store(script):
    script.case("writeback_after_changing_store")
    first = script.new_line(5)
    second = script.new_line(9)
    script.fill(first, EXCLUSIVE)
    script.fill(second, EXCLUSIVE)
    script.store(first, 0)
    script.quiet()
    for delay in range(3):
        chunk = 1 + delay
        script.store(first, chunk, enables=script.random.getrandbits(16) | 1)
        if delay:
            script.sync()
            script.wait(delay - 1)
        script.store(second, delay, enables=0xFFFF)
        script.quiet()
        script.load(first, chunk)
        script.load(second, delay)
        script.store(first, 0, enables=0x8001)
        script.quiet()
    # push the line out and check every byte
    for _ in range(4):
        script.fill(script.new_line(5), EXCLUSIVE)
    script.check_counters()


def writeback_before_fill(script):
    script.case("writeback_before_fill")
    line = script.new_line(12)
    script.fill(line, EXCLUSIVE)
    script.store(line, 0)
    script.quiet()
    # beat 0 offered 0 to 3 cycles after the store, so that the grant meets it in P1, P2 and P3
    for delay in range(4):
        chunk = delay % 4
        script.store(line, chunk, enables=0x00F0 << delay)
        incoming = script.new_line(20 + delay)
        script.fill(incoming, EXCLUSIVE, delay=delay)
        script.quiet()
        script.load(line, chunk)
        script.load(incoming, 3)
        script.store(line, 3, enables=0x0101 << delay)
        script.quiet()
    script.check_counters()


def back_to_back_buffer_loads(script):
    script.case("back_to_back_buffer_loads")
    ways = fill_set(script, 33, (EXCLUSIVE, EXCLUSIVE, MODIFIED, EXCLUSIVE))
    script.store(ways[1], 2)
    script.quiet()
    script.load(ways[0], 1)
    script.load(ways[2], 3)
    script.store(ways[2], 3)
    script.load(ways[2], 3)
    script.load(ways[3], 0)
    script.load(ways[1], 2)
    script.load(ways[0], 1)
    script.quiet()
    # a store right behind a load of the same chunk must not reach it
    for _ in range(3):
        script.load(ways[1], 0)
        script.store(ways[1], 0, enables=script.random.getrandbits(16) | 0x10)
    script.load(ways[1], 0)
    script.quiet()
    for way in range(4):
        for chunk in range(4):
            script.load(ways[way], chunk)
    script.quiet()
    script.check_counters()


def eviction_address(script):
    script.case("eviction_address")
    patterns = (0x3FFFFFF, 0x2AAAAAA, 0x1555555, 0x0000001, 0x2000000, 0x0000000, 0x3FFFFFE)
    for set_index in (0, 63, 42):
        tags = [pattern ^ set_index for pattern in patterns]
        lines = fill_set(script, set_index, (EXCLUSIVE,) * 4, tags[:4])
        for index, line in enumerate(lines):
            script.store(line, index, enables=0xFFFF)
        script.quiet()
        for tag in tags[4:]:
            script.fill(script.new_line(set_index, tag), MODIFIED)
        script.quiet()
    script.check_counters()


def victim_during_fill_gap(script):
    script.case("victim_during_fill_gap")

    # modified victim, taken out before the gap
    ways = fill_set(script, 7, (EXCLUSIVE,) * 4)
    for way, line in enumerate(ways):
        script.store(line, way)
    script.load(ways[0], 0)
    script.load(ways[2], 1)
    script.quiet()
    victim = line_in_way(script, 7, script.bank.plru_victim(7))
    victim_data = bytes(script.bank.truth_line(victim))
    incoming = script.new_line(7)
    script.fill(incoming, EXCLUSIVE, hold=True)
    script.wait_eviction()
    script.load(victim, 1, either=True)
    # the victim has left on the eviction port, so a store that hit it now would be lost
    script.store(victim, 1)
    script.load(incoming, 2, either=True)
    script.store(incoming, 2, either=True)
    script.wait(6)
    script.emit(RELEASE)
    script.fill_sync()
    script.quiet()
    for chunk in range(4):
        script.load(incoming, chunk)
    script.load(victim, 1)
    script.quiet()
    script.fill(victim, EXCLUSIVE)
    for chunk in range(4):
        script.load(victim, chunk)
    assert bytes(script.bank.truth_line(victim)) == victim_data

    # clean victim, dropped without eviction
    ways = fill_set(script, 8, (EXCLUSIVE, SHARED, EXCLUSIVE, SHARED))
    script.quiet()
    victim = line_in_way(script, 8, script.bank.plru_victim(8))
    incoming = script.new_line(8)
    script.fill(incoming, SHARED, hold=True)
    script.emit(FILL_OPEN)
    script.wait(8)
    script.load(victim, 0, either=True)
    script.load(incoming, 0, either=True)
    script.load(victim, 3, either=True)
    script.wait(4)
    script.emit(RELEASE)
    script.fill_sync()
    script.quiet()
    script.load(victim, 0)
    script.load(incoming, 1)
    script.check_counters()


def store_to_shared_line(script):
    script.case("store_to_shared_line")
    shared = script.new_line(17)
    other = script.new_line(17)
    script.fill(shared, SHARED)
    script.fill(other, EXCLUSIVE)
    script.load(shared, 0)
    script.store(shared, 0)
    script.load(shared, 0)
    script.quiet()
    # the same with the set buffered and dirty
    script.store(other, 1)
    script.store(shared, 2)
    script.load(shared, 2)
    script.store(other, 2)
    script.store(shared, 2)
    script.load(shared, 2)
    script.quiet()
    # upgrade in place, then replay
    script.fill(shared, EXCLUSIVE)
    script.store(shared, 0)
    script.load(shared, 0)
    script.store(shared, 2)
    script.load(shared, 2)
    script.quiet()
    for _ in range(3):
        script.fill(script.new_line(17), EXCLUSIVE)
    script.quiet()
    script.check_counters()


def silent_store_on_exclusive(script):
    script.case("silent_store_on_exclusive")
    ways = fill_set(script, 25, (EXCLUSIVE,) * 4)
    script.store(ways[0], 1, silent=True)
    script.store(ways[1], 2, enables=0)
    script.store(ways[2], 3, enables=0x0F0F, silent=True)
    script.store(ways[3], 0, enables=0x0001)
    script.quiet()
    # a silent store on a modified line keeps it modified
    script.store(ways[3], 1, silent=True)
    script.quiet()
    for _ in range(4):
        script.fill(script.new_line(25), EXCLUSIVE)
    script.quiet()
    script.check_counters()


def fill_in_place(script):
    script.case("fill_in_place")
    line = script.new_line(40)
    neighbours = fill_set(script, 40, (EXCLUSIVE, EXCLUSIVE))
    script.fill(line, SHARED, gap=3)
    script.store(line, 1)
    script.fill(line, EXCLUSIVE, gap=1)
    script.store(line, 1)
    script.load(line, 1)
    script.store(neighbours[0], 0)
    script.quiet()
    # a line filled modified leaves with its L2 bytes
    modified = script.new_line(40)
    script.fill(modified, MODIFIED)
    script.fill(script.new_line(40), EXCLUSIVE)
    for _ in range(4):
        script.fill(script.new_line(40), SHARED)
    script.quiet()
    script.check_counters()


def plru_victim_order(script):
    script.case("plru_victim_order")
    lines = fill_set(script, 50, (MODIFIED,) * 4)
    for _ in range(10):
        for _ in range(script.random.randint(1, 5)):
            resident = [w for w in range(4) if script.bank.states[50][w] != model.INVALID]
            way = script.random.choice(resident)
            line = model.make_line(script.bank.tags[50][way], 50)
            if script.random.random() < 0.5:
                script.load(line, script.random.getrandbits(2))
            else:
                script.store(line, script.random.getrandbits(2), enables=script.random.getrandbits(16))
        script.quiet()
        script.fill(script.new_line(50), MODIFIED)
    script.quiet()
    script.check_counters()


def line_in_way(script, set_index, way):
    return model.make_line(script.bank.tags[set_index][way], set_index)


def plru_back_to_back_touches(script):
    script.case("plru_back_to_back_touches")
    fill_set(script, 51, (MODIFIED,) * 4)
    elsewhere = script.new_line(52)
    script.fill(elsewhere, EXCLUSIVE)
    sibling = {0: 1, 1: 0, 2: 3, 3: 2}
    pairs = ((0, 2), (1, 3), (2, 0), (3, 1), (0, 3), (2, 1), (1, 2), (3, 0))
    # hits in consecutive cycles, one in each half of the tree, so that the victim shows whether
    # the first touch was kept; even rounds go through the set buffer, odd ones through the arrays
    for index, (first, second) in enumerate(pairs):
        script.quiet()
        script.load(line_in_way(script, 51, sibling[first]), 0)
        if index % 2:
            script.store(elsewhere, index & 3)
        script.quiet()
        if index % 4 == 3:
            script.store(line_in_way(script, 51, first), index & 3)
        else:
            script.load(line_in_way(script, 51, first), index & 3)
        script.load(line_in_way(script, 51, second), 3 - (index & 3))
        script.quiet()
        script.fill(script.new_line(51), MODIFIED)
    script.quiet()
    script.check_counters()


def plru_every_set(script):
    script.case("plru_every_set")
    # A fault in one set's pseudo-LRU bits shows only in that set, so every set gets a fill
    # whose victim depends on the last two touches: way 1, then way 2, leaves way 0. It runs
    # first, while no fill overlapping requests has left a set's bits open to either order.
    for set_index in range(model.SETS):
        fill_set(script, set_index, (MODIFIED,) * 4)
        script.quiet()
        script.load(line_in_way(script, set_index, 1), 0)
        script.quiet()
        script.load(line_in_way(script, set_index, 2), 0)
        script.quiet()
        script.fill(script.new_line(set_index), MODIFIED)
    script.quiet()
    script.check_counters()


def outstanding_limits(script):
    script.case("outstanding_limits")
    lines = fill_set(script, 60, (EXCLUSIVE, EXCLUSIVE))
    script.ready(HOLD_LOAD)
    for index in range(9):
        script.load(lines[index & 1], index & 3)
    script.wait(20)
    script.ready(0)
    script.quiet()
    script.ready(HOLD_STORE)
    for index in range(7):
        script.store(lines[index & 1], index & 3)
    script.wait(20)
    script.ready(0)
    script.quiet()
    script.ready(HOLD_LOAD | HOLD_STORE)
    for index in range(12):
        if index % 3:
            script.load(lines[0], index & 3)
        else:
            script.store(lines[1], index & 3)
    script.wait(16)
    script.ready(0)
    script.quiet()
    # eviction held back while requests to another set wait behind the fill
    elsewhere = script.new_line(61)
    script.fill(elsewhere, EXCLUSIVE)
    for line in lines:
        script.store(line, 3)
    fill_set(script, 60, (EXCLUSIVE, EXCLUSIVE))
    script.quiet()
    script.ready(HOLD_EVICT)
    script.fill(script.new_line(60), EXCLUSIVE, wait=False)
    script.wait(4)
    script.load(elsewhere, 0)
    script.store(elsewhere, 1)
    script.load(elsewhere, 1)
    script.wait(30)
    script.ready(0)
    script.fill_sync()
    script.quiet()
    script.check_counters()


def murphi_refetch_while_fill_in_flight(script):
    script.case("murphi_refetch_while_fill_in_flight")
    line = script.new_line(45)
    script.store(line, 2)
    script.load(line, 3)
    script.quiet()
    # one fetch serves both misses, and the line is not fetched again while it is held modified
    script.fill(line, MODIFIED)
    script.store(line, 2)
    script.load(line, 3)
    script.load(line, 2)
    script.quiet()
    script.fill(script.new_line(45), EXCLUSIVE)
    script.load(line, 2)
    script.check_counters()


def murphi_stale_miss_after_fill(script):
    script.case("murphi_stale_miss_after_fill")
    line = script.new_line(44)
    script.store(line, 0)
    script.quiet()
    script.ready(HOLD_LOAD)
    script.load(line, 1, either=True)
    script.wait(10)
    script.fill(line, MODIFIED, early=True)
    script.ready(0)
    script.quiet()
    # the held miss is replayed without a second fetch
    script.load(line, 1)
    script.store(line, 0)
    script.load(line, 0)
    script.check_counters()


def murphi_mutation_writeback_without_p2_changed(script):
    script.case("murphi_mutation_writeback_without_p2_changed")
    held = script.new_line(1)
    swapped = script.new_line(2)
    script.fill(swapped, EXCLUSIVE)
    script.fill(held, EXCLUSIVE)
    script.store(held, 0)
    script.quiet()
    # the first store swaps the buffer to its set and changes a byte, the second swaps it back
    script.store(swapped, 1, enables=0x0010)
    script.store(held, 1)
    script.quiet()
    script.load(swapped, 1)
    script.load(held, 1)
    script.quiet()
    # the stored byte must also leave with the line
    while script.bank.find_way(swapped) is not None:
        script.fill(script.new_line(2), EXCLUSIVE)
    script.quiet()
    script.check_counters()


def murphi_mutation_one_snapshot(script):
    script.case("murphi_mutation_one_snapshot")
    second = script.new_line(46)
    first = script.new_line(46)
    script.fill(second, SHARED)
    script.fill(first, EXCLUSIVE)
    script.store(first, 0)
    script.quiet()
    # buffer-served loads in consecutive cycles, each of which must see its own snapshot
    script.load(first, 0)
    script.load(second, 0)
    script.quiet()
    for chunk in range(4):
        script.load(first, chunk)
        script.load(second, 3 - chunk)
    script.load(first, 0)
    script.load(second, 0)
    script.load(first, 0)
    script.check_counters()


def fill_holds_other_sets(script):
    script.case("fill_holds_other_sets")
    held = script.new_line(39)
    third = script.new_line(41)
    script.fill(held, EXCLUSIVE)
    script.fill(third, EXCLUSIVE)
    # The buffer holds held's set dirty when the fill to another set is granted, so the grant
    # writes it back. Requests to held's set and to a third set then wait through the swap and
    # the gap between the beats. Even rounds fill over a clean victim, odd ones over an M one.
    for offset in range(6):
        fill_set_index = 54 + offset
        if offset % 2 == 0:
            fill_set(script, fill_set_index, (EXCLUSIVE,) * 4)
        victim = line_in_way(script, fill_set_index, script.bank.plru_victim(fill_set_index))
        chunk = offset % 4
        script.store(held, 3 - chunk)
        script.quiet()
        assert script.bank.buffer_set == 39 and script.bank.dirty
        incoming = script.new_line(fill_set_index)
        script.fill(incoming, EXCLUSIVE, hold=True)
        if offset < 5:
            if offset:
                script.wait(offset)
            script.store(held, chunk, enables=0x00FF << offset, after_beat0=offset)
            script.load(held, chunk, after_request=1)
            script.wait(4 + offset)
            script.store(third, chunk, in_gap=True)
        else:
            # the third set's store is taken into the skid register during the gap
            script.wait(2)
            script.store(held, chunk, after_beat0=2)
            script.store(third, chunk, after_request=1)
            script.wait(3)
            script.load(held, chunk, in_gap=True)
        script.wait(8)
        script.emit(RELEASE)
        script.fill_sync()
        script.quiet()
        for line in (held, incoming, third):
            for index in range(4):
                script.load(line, index)
        script.load(victim, chunk)
        script.quiet()
    script.check_counters()


def push_out(script, line, state, modified):
    """Fills the line's set until the line leaves, and checks whether it leaves with its bytes."""
    data = bytes(script.bank.truth_line(line))
    start = len(script.evicted)
    while script.bank.find_way(line) is not None:
        script.fill(script.new_line(model.line_set(line)), state)
    evicted = [bytes(entry[1]) for entry in script.evicted[start:] if entry[0] == line]
    assert evicted == ([data] if modified else [])
    script.quiet()


def buffer_on_clean(script, line, elsewhere):
    # A silent store to another set writes the buffer back, and a silent store to the line
    # brings the buffer back clean.
    script.store(elsewhere, 0, silent=True)
    script.store(line, 0, silent=True)
    script.quiet()
    assert script.bank.buffer_set == model.line_set(line) and not script.bank.dirty


def change_before_writeback(script):
    script.case("change_before_writeback")
    # X is E in a clean buffered set. A store changes one byte of X and the swap that follows
    # one cycle later sees that change only in P2. The swap is a store to another set (a hit,
    # then a miss), then a fill to another set granted in the store's P2 cycle.
    for round_index, chunk in enumerate((0, 3, 2)):
        line = script.new_line(14)
        other = script.new_line(15)
        script.fill(line, EXCLUSIVE)
        script.fill(other, EXCLUSIVE)
        buffer_on_clean(script, line, other)
        byte = (5 * round_index + 3) % 16
        script.store(line, chunk, enables=1 << byte)
        if round_index == 0:
            script.store(other, 1, after_request=1)
        elif round_index == 1:
            missing = script.new_line(15)
            assert not script.store(missing, 1, after_request=1)
        else:
            script.fill(script.new_line(16), EXCLUSIVE, delay=1, after_request=1)
        script.quiet()
        script.load(line, chunk)
        script.load(other, 1)
        script.quiet()
        # X is M and must leave with the changed byte
        push_out(script, line, EXCLUSIVE, modified=True)
        script.load(line, chunk)
    script.check_counters()


def change_before_fill_victim(script):
    script.case("change_before_fill_victim")
    set_index = 19
    lines = fill_set(script, set_index, (EXCLUSIVE,) * 4)
    elsewhere = script.new_line(20)
    script.fill(elsewhere, EXCLUSIVE)
    line = lines[0]
    way = script.bank.find_way(line)
    sibling = way ^ 1
    first, second = [w for w in range(4) if w >> 1 != way >> 1]
    # the way touched first in the other pair becomes the victim once X is touched
    victim = line_in_way(script, set_index, first)
    script.store(victim, 2)
    script.store(elsewhere, 1)
    assert not script.store(script.new_line(set_index), 0)
    script.quiet()
    script.load(line_in_way(script, set_index, sibling), 1)
    script.load(victim, 1)
    script.load(line_in_way(script, set_index, second), 1)
    script.quiet()
    assert script.bank.buffer_set == set_index and not script.bank.dirty
    assert script.bank.plru_victim(set_index) == way
    victim_data = bytes(script.bank.truth_line(victim))

    # X is the victim only for a fill that misses the store's touch and its E to M change. The
    # store leaves P1 in the cycle before the grant, so the fill is ordered after it, replaces
    # the other way and leaves X in M. The interface would also let the fill go first (X dropped
    # and the store missed), which this case does not accept.
    script.store(line, 1, enables=0x0400)
    incoming = script.new_line(set_index)
    taken, eviction = script.fill(incoming, EXCLUSIVE, delay=1, race=True, after_request=1)
    assert taken == first and eviction == (victim, victim_data)
    script.quiet()
    script.load(line, 1)
    script.load(incoming, 0)
    script.load(victim, 2)
    script.quiet()
    push_out(script, line, EXCLUSIVE, modified=True)
    script.check_counters()


def second_fill_of_held_line(script):
    script.case("second_fill_of_held_line")
    set_index = 22
    elsewhere = script.new_line(23)
    script.fill(elsewhere, EXCLUSIVE)

    # a load miss and a store miss fetch X twice, and a store lands between the two fills
    line = script.new_line(set_index)
    assert not script.load(line, 1)
    assert not script.store(line, 2)
    script.quiet()
    script.fill(line, EXCLUSIVE)
    script.store(line, 2, enables=0x0FF0)
    script.quiet()
    script.fill(line, EXCLUSIVE, gap=2)
    script.load(line, 2)
    script.load(line, 1)
    script.store(line, 0, enables=0x8001)
    script.quiet()

    # the same with the line's set written back to the arrays before the second fill
    script.store(elsewhere, 3)
    script.quiet()
    script.fill(line, MODIFIED)
    script.load(line, 0)
    script.load(line, 2)
    script.quiet()
    push_out(script, line, SHARED, modified=True)

    # E kept as it is, no eviction later, and the dropped fill touches its way
    lines = [script.new_line(set_index) for _ in range(4)]
    for way_line in lines:
        script.fill(way_line, EXCLUSIVE)
    held = lines[0]
    for way_line in lines[1:]:
        script.store(way_line, 3)
    script.quiet()
    way = script.bank.find_way(held)
    for other in (way ^ 1, (way ^ 2) | 1, (way ^ 2) & 2):
        script.load(line_in_way(script, set_index, other), 0)
    script.quiet()
    assert script.bank.plru_victim(set_index) == way
    script.fill(held, MODIFIED)
    assert script.bank.plru_victim(set_index) != way
    incoming = script.new_line(set_index)
    script.fill(incoming, EXCLUSIVE)
    script.load(held, 0)
    script.load(held, 3)
    script.quiet()
    push_out(script, held, EXCLUSIVE, modified=False)

    # S replaced in place, and the fill's state is taken
    shared = script.new_line(set_index)
    script.fill(shared, SHARED)
    assert not script.store(shared, 1)
    script.fill(shared, EXCLUSIVE)
    assert script.store(shared, 1)
    script.load(shared, 1)
    script.quiet()
    upgraded = script.new_line(set_index)
    script.fill(upgraded, SHARED)
    script.fill(upgraded, MODIFIED)
    script.load(upgraded, 2)
    script.quiet()
    push_out(script, upgraded, EXCLUSIVE, modified=True)
    script.check_counters()


DIRECTED = (
    plru_every_set,
    writeback_after_changing_store,
    writeback_before_fill,
    back_to_back_buffer_loads,
    eviction_address,
    victim_during_fill_gap,
    store_to_shared_line,
    silent_store_on_exclusive,
    fill_in_place,
    plru_victim_order,
    plru_back_to_back_touches,
    outstanding_limits,
    murphi_refetch_while_fill_in_flight,
    murphi_stale_miss_after_fill,
    murphi_mutation_writeback_without_p2_changed,
    murphi_mutation_one_snapshot,
    fill_holds_other_sets,
    change_before_writeback,
    change_before_fill_victim,
    second_fill_of_held_line,
)


# register map


def register_map(script):
    script.case("register_map")
    script.axi_read(model.REGISTER_ID, model.ID_VALUE)
    script.axi_read(model.REGISTER_CTRL, model.CTRL_RESET, mask=0x7)
    script.axi_read(model.REGISTER_STATUS, 1, mask=0x1)
    for offset in (0x00C, 0x010, 0x0FC, 0x128, 0x12C, 0x200, 0x400, 0x800, 0xFFC):
        script.axi_read(offset, 0, response=RESP_SLVERR)
    for name in model.COUNTERS:
        if name == "stalls":
            script.emit(AXI_READ, "stalls", flags=READ_STALLS, address=model.COUNTER_OFFSET[name],
                        extra=0xFFFFFFFF)
        else:
            script.axi_read(model.COUNTER_OFFSET[name], 0)

    # writes elsewhere are refused and leave CTRL alone
    script.axi_write(model.REGISTER_CTRL, 0x1)
    for offset in (model.REGISTER_ID, model.REGISTER_STATUS, 0x100, 0x124, 0x00C, 0x800):
        script.axi_write(offset, 0xFFFFFFFF, response=RESP_SLVERR)
    script.axi_read(model.REGISTER_ID, model.ID_VALUE)
    script.axi_read(model.REGISTER_STATUS, 1, mask=0x1)
    script.axi_read(model.REGISTER_CTRL, 0x1, mask=0x7)
    script.axi_read(0x100, 0)

    # CTRL strobes and channel order
    script.axi_write(model.REGISTER_CTRL, 0x3, strobes=0x1)
    script.axi_read(model.REGISTER_CTRL, 0x3, mask=0x7)
    script.axi_write(model.REGISTER_CTRL, 0x4, strobes=0x0)
    script.axi_read(model.REGISTER_CTRL, 0x3, mask=0x7)
    script.axi_write(model.REGISTER_CTRL, 0x7, strobes=0xE)
    script.axi_read(model.REGISTER_CTRL, 0x3, mask=0x7)
    script.axi_write(model.REGISTER_CTRL, 0x5, order=WRITE_ADDRESS_FIRST, skew=2)
    script.axi_read(model.REGISTER_CTRL, 0x5, mask=0x7, rready_delay=3)
    script.axi_write(model.REGISTER_CTRL, 0x6, order=WRITE_DATA_FIRST, skew=3, bready_delay=4)
    script.axi_read(model.REGISTER_CTRL, 0x6, mask=0x7)
    script.axi_write(model.REGISTER_CTRL, 0x7, order=WRITE_ADDRESS_FIRST, skew=1, bready_delay=2)
    script.axi_read(model.REGISTER_CTRL, 0x7, mask=0x7, rready_delay=1)
    script.axi_sync()


def register_counters(script):
    script.case("register_counters")
    lines = fill_set(script, 3, (EXCLUSIVE, SHARED, MODIFIED, EXCLUSIVE))
    script.load(lines[0], 0)
    script.load(script.new_line(3), 1)
    script.store(lines[1], 0)
    script.store(lines[0], 1, silent=True)
    script.store(lines[2], 2)
    script.load(lines[3], 3)
    script.store(script.new_line(11), 0)
    script.load(lines[2], 2)
    script.quiet()
    script.fill(script.new_line(3), EXCLUSIVE)
    script.ready(HOLD_LOAD)
    for index in range(8):
        script.load(lines[3], index & 3)
    script.wait(10)
    script.ready(0)
    script.check_counters()

    # counters hold while CTRL[2] is clear
    script.axi_write(model.REGISTER_CTRL, 0x3)
    script.axi_sync()
    script.quiet(16)
    script.load(lines[0], 1)
    script.store(lines[3], 1)
    script.quiet()
    script.fill(script.new_line(4), EXCLUSIVE)
    script.quiet()
    script.check_counters()
    script.axi_write(model.REGISTER_CTRL, 0x7)
    script.axi_sync()
    script.quiet(16)
    script.load(lines[3], 1)
    script.store(lines[3], 2)
    script.check_counters()


def build_directed(seed):
    script = Script(seed)
    for case in DIRECTED:
        case(script)
    script.end()
    return script


def build_registers(seed):
    script = Script(seed)
    register_map(script)
    register_counters(script)
    script.end()
    return script


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    build_directed(arguments.seed).write_file(out / "directed.hex", "model/make_cases.py")
    build_registers(arguments.seed).write_file(out / "registers.hex", "model/make_cases.py")


if __name__ == "__main__":
    main()
