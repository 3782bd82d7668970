#!/usr/bin/env python3
"""Writes the testbench's case files in tests/cases/ from the reference model."""

import argparse
import copy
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
# final drop bench only
WAIT_EVICT_OFFER = 17
CORE_RESET = 18
CORE_RESET_END = 19
REG_RESET = 20
FREE_ORDER = 21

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
# a store answered only after the last beat of a fill of its line
TIMING_AFTER_FILL = 4
# ECO 1 bench: offered in the gap of a fill to its own set, and decided after that fill
TIMING_IN_GAP_OF_SET = 5

# FREE_ORDER: stores decided by the order that the bank shows against a fill, and evictions
# checked by the bench's model alone
FREE_STORES = 1
FREE_EVICTIONS = 2

# order flags of loads, stores and eviction beats: a store flagged ORDER_FREE may fall on either
# side of the next fill to its set, and an op flagged with one order holds for that order alone
ORDER_STORE_FIRST = 1
ORDER_FILL_FIRST = 2
ORDER_FREE = 4
ORDER_TEXT = {0: "", ORDER_STORE_FIRST: " (store first)", ORDER_FILL_FIRST: " (fill first)"}

# register read flags
READ_BASELINE = 1
READ_DELTA = 2
READ_STALLS = 4
READ_BENCH = 8

# register write flags
WRITE_ADDRESS_FIRST = 1
WRITE_DATA_FIRST = 2
# ECO 1 bench: the inverse of the data on axi_wdata while axi_wvalid is low
WRITE_OTHER_DATA = 4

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

    def __init__(self, seed, revision="base"):
        self.bank = model.Bank(revision=revision)
        self.final = self.bank.final
        self.deferred = []
        self.waiting_store = None
        self.last_decision = None
        self.retry_decision = None
        self.random = random.Random(seed)
        self.lines = []
        self.evictions = 0
        self.evicted = []
        self.uncertain_counters = set()
        self.uncertain_lines = set()
        self.used_tags = set()
        self.settled = True
        self.fill_open = False
        self.file_evictions = True
        # after a free store, the model with the store ordered after the fill, until the case ends
        self.fill_first = None
        self.free_store = None
        self.fill_first_evicted = []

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
        self.fill_first = None
        self.free_store = None
        self.read_baseline()

    def read_baseline(self):
        self.baseline = dict(self.bank.counters)
        if self.final and not self.bank.dirty_known:
            self.uncertain_counters.add("writebacks")
        for name_counter in self.bank.counter_names:
            self.emit(AXI_READ, f"baseline {name_counter}", flags=READ_BASELINE,
                      address=self.bank.counter_offset[name_counter])
        self.emit(AXI_SYNC)

    def check_counters(self):
        self.quiet()
        if self.fill_first is not None:
            self.uncertain_counters.update(name for name in self.bank.counter_names
                                           if self.bank.counters[name] != self.fill_first.counters[name])
        for name in self.bank.counter_names:
            offset = self.bank.counter_offset[name]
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
        if self.final and (self.bank.waiting is not None or self.deferred):
            raise ValueError("quiet while a store waits for room")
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
    def timing(after_beat0=None, after_request=None, in_gap=False, after_fill=False, in_gap_of_set=False):
        if in_gap_of_set:
            return TIMING_IN_GAP_OF_SET
        if after_fill:
            return TIMING_AFTER_FILL
        if after_beat0 is not None:
            return TIMING_AFTER_BEAT0 | after_beat0 << 8
        if after_request is not None:
            return TIMING_AFTER_REQUEST | after_request << 8
        return TIMING_IN_GAP if in_gap else 0

    def load(self, line, chunk, either=False, **timing):
        self.unsettle()
        address = self.address(line, chunk)
        extra = self.timing(**timing)
        if self.final and not either:
            return self.load_final(line, chunk, address, extra)
        if self.fill_first is not None:
            return self.load_both_orders(line, chunk, address, extra)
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

    def load_both_orders(self, line, chunk, address, extra):
        outcomes = [self.bank.load(address), self.fill_first.load(address)]
        orders = [(0, outcomes[0])]
        if outcomes[0] != outcomes[1]:
            orders = [(ORDER_STORE_FIRST, outcomes[0]), (ORDER_FILL_FIRST, outcomes[1])]
        for order, (hit, data) in orders:
            self.emit(LOAD, f"load {line:08x}.{chunk} {'hit' if hit else 'miss'}{ORDER_TEXT[order]}",
                      flags=order, address=address, expect=EXPECT_HIT if hit else EXPECT_MISS,
                      expect_data=int.from_bytes(data, "little") if hit else 0, extra=extra)
        return outcomes[0][0]

    def store(self, line, chunk, enables=0xFFFF, data=None, either=False, silent=False, free=False, **timing):
        self.unsettle()
        address = self.address(line, chunk)
        extra = self.timing(**timing)
        if data is None:
            data = self.same_bytes(line, chunk) if silent else self.changed_bytes(line, chunk, enables)
        value = int.from_bytes(data, "little")
        if self.final and not either:
            return self.store_final(line, chunk, address, enables, data, extra)
        if self.fill_first is not None:
            raise ValueError("store after a free store in the same case")
        if free:
            # the response shows the order, so the case file leaves it to the bench
            self.fill_first = copy.deepcopy(self.bank)
            self.free_store = (address, enables, data)
            self.fill_first_evicted = []
            hit = self.bank.store(address, enables, data)
            self.emit(STORE, f"store {line:08x}.{chunk} free", flags=ORDER_FREE, address=address,
                      enables=enables, wdata=value, expect=EXPECT_BENCH, extra=extra)
            return hit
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
             after_request=None, stale=False):
        if self.final:
            return self.fill_final(line, state, gap, delay, hold, early, wait, race, after_request, stale)
        if not self.settled:
            self.uncertain_counters.update(("buffer_loads", "writebacks"))
        held = self.bank.line_state(line) in (EXCLUSIVE, MODIFIED)
        way, eviction = self.bank.fill(line, state)
        orders = [(0, eviction)]
        if self.fill_first is not None:
            _, other = self.fill_first.fill(line, state)
            if self.free_store is not None:
                if model.line_set(line) != model.line_set(model.line_of(self.free_store[0])):
                    raise ValueError("fill to another set while a free store waits")
                self.fill_first.store(*self.free_store)
                self.free_store = None
            if other is not None:
                self.fill_first_evicted.append(other)
            if other != eviction:
                orders = [(ORDER_STORE_FIRST, eviction), (ORDER_FILL_FIRST, other)]
        flags = (FILL_HOLD if hold else 0) | (FILL_EARLY if early else 0) | (FILL_RACE if race else 0)
        extra = state
        if after_request is not None:
            flags |= FILL_TIMED
            extra |= after_request << 8
        self.emit(FILL, f"fill {line:08x} {model.STATE_NAMES[state]} way {way}{' dropped' if held else ''}",
                  flags=flags, arg=(gap & 0xFF) | (delay & 0xFF) << 8, address=line << 8, extra=extra)
        for order, order_eviction in orders:
            if order_eviction is None:
                continue
            victim, data = order_eviction
            for beat in range(2):
                value = int.from_bytes(data[32 * beat:32 * beat + 32], "little")
                self.emit(EVICT, f"evict {victim:08x} beat {beat}{ORDER_TEXT[order]}", flags=order, arg=beat,
                          address=victim << 8, wdata=value & ((1 << 128) - 1), expect_data=value >> 128)
        if eviction is not None:
            self.evictions += 1
            self.evicted.append(eviction)
        if wait and not hold:
            self.fill_sync()
        else:
            self.fill_open = True
        return way, eviction

    def wait_eviction(self):
        if self.fill_first is not None:
            raise ValueError("the two orders of a free store may count evictions differently")
        self.emit(WAIT_EVICT, arg=self.evictions)


    # final drop: requests behind a store that waits for room are decided after it

    def note_model(self):
        self.bank.check_held_ways()
        if self.bank.writebacks_uncertain or not self.bank.dirty_known:
            self.uncertain_counters.add("writebacks")
            self.bank.writebacks_uncertain = False

    def place(self, index, word, comment):
        text = f"{word:0{OP_BITS // 4}x}" + (f"  // {comment}" if comment else "")
        if index is None:
            self.lines.append(text)
        else:
            self.lines[index] = text

    def hold_back(self, request):
        index = len(self.lines)
        self.lines.append(None)
        self.deferred.append((index, request))

    def load_final(self, line, chunk, address, extra):
        request = ("load", line, chunk, address, extra)
        if self.bank.waiting is not None or self.deferred:
            self.hold_back(request)
            return None
        return self.decide_load(None, request)

    def decide_load(self, index, request):
        _, line, chunk, address, extra = request
        hit, data = self.bank.load_final(address)
        self.note_model()
        if line in self.uncertain_lines:
            self.place(index, pack(LOAD, address=address, expect=EXPECT_BENCH, extra=extra),
                       f"load {line:08x}.{chunk} (bench model)")
            return hit
        self.place(index, pack(LOAD, address=address, expect=EXPECT_HIT if hit else EXPECT_MISS,
                               expect_data=int.from_bytes(data, "little") if hit else 0, extra=extra),
                   f"load {line:08x}.{chunk} {'hit' if hit else 'miss'}")
        return hit

    def store_final(self, line, chunk, address, enables, data, extra):
        request = ("store", line, chunk, address, enables, data, extra)
        if self.bank.waiting is not None or self.deferred:
            self.hold_back(request)
            return None
        return self.decide_store(None, request)

    def decide_store(self, index, request, retry=False):
        _, line, chunk, address, enables, data, extra = request
        if retry:
            decision, eviction = self.bank.retry_waiting()
        else:
            decision, eviction = self.bank.store_final(address, enables, data)
        self.note_model()
        self.last_decision = decision
        if decision == model.STORE_WAIT:
            if index is None:
                index = len(self.lines)
                self.lines.append(None)
            self.waiting_store = (index, request)
            return None
        hit = decision == model.STORE_HIT
        self.place(index, pack(STORE, address=address, enables=enables, wdata=int.from_bytes(data, "little"),
                               expect=EXPECT_HIT if hit else EXPECT_MISS, extra=extra),
                   f"store {line:08x}.{chunk} {decision}")
        self.emit_eviction(eviction)
        return hit

    def emit_eviction(self, eviction):
        if eviction is None:
            return
        victim, data = eviction
        for beat in range(2 if self.file_evictions else 0):
            value = int.from_bytes(data[32 * beat:32 * beat + 32], "little")
            self.emit(EVICT, f"evict {victim:08x} beat {beat}", arg=beat, address=victim << 8,
                      wdata=value & ((1 << 128) - 1), expect_data=value >> 128)
        self.evictions += 1
        self.evicted.append(eviction)

    def after_fill(self):
        """The waiting store is decided again, and the requests behind it follow while none waits."""
        if self.waiting_store is not None:
            index, request = self.waiting_store
            self.waiting_store = None
            self.decide_store(index, request, retry=True)
            self.retry_decision = self.last_decision
            if self.waiting_store is not None:
                return
        while self.deferred:
            index, request = self.deferred.pop(0)
            if request[0] == "load":
                self.decide_load(index, request)
            else:
                self.decide_store(index, request)
                if self.waiting_store is not None:
                    return

    def fill_final(self, line, state, gap, delay, hold, early, wait, race, after_request, stale):
        if not self.settled or stale:
            self.uncertain_counters.update(("buffer_loads", "writebacks"))
        way, eviction, how = self.bank.fill_final(line, state, stale=stale)
        self.note_model()
        flags = (FILL_HOLD if hold else 0) | (FILL_EARLY if early else 0) | (FILL_RACE if race else 0)
        extra = state
        if after_request is not None:
            flags |= FILL_TIMED
            extra |= after_request << 8
        self.emit(FILL, f"fill {line:08x} {model.STATE_NAMES[state]} way {way} {how}",
                  flags=flags, arg=(gap & 0xFF) | (delay & 0xFF) << 8, address=line << 8, extra=extra)
        self.emit_eviction(eviction)
        self.after_fill()
        if wait and not hold:
            self.fill_sync()
        else:
            self.fill_open = True
        return way, eviction

    def free_order(self, flags):
        self.emit(FREE_ORDER, arg=flags)
        self.file_evictions = not flags & FREE_EVICTIONS

    def wait_eviction_offer(self):
        self.emit(WAIT_EVICT_OFFER)

    def core_reset(self, cycles=2):
        """Asserts rst_n. Requests given before core_reset_end are offered while it is low."""
        if self.deferred:
            raise ValueError("requests behind a waiting store when rst_n comes")
        if self.waiting_store is not None:
            # accepted and dropped by the reset without a response
            index, (_, line, chunk, address, enables, data, extra) = self.waiting_store
            self.place(index, pack(STORE, address=address, enables=enables, wdata=int.from_bytes(data, "little"),
                                   expect=EXPECT_BENCH, extra=extra), f"store {line:08x}.{chunk} waits, reset")
        self.waiting_store = None
        self.emit(CORE_RESET, arg=cycles)
        self.bank.reset()
        self.settled = True
        self.fill_open = False

    def core_reset_end(self):
        self.emit(CORE_RESET_END)

    def reg_reset(self, cycles=2):
        self.emit(REG_RESET, arg=cycles)
        self.bank.group_enable = True
        self.bank.bypass_enable = True
        self.bank.count_enable = True
        self.bank.merge_disable = False

    # ECO 1: a store that waits behind a fill is decided when the fill ends

    def store_undecided(self, line, chunk, enables=0xFFFF, data=None, **timing):
        self.unsettle()
        address = self.address(line, chunk)
        if data is None:
            data = self.changed_bytes(line, chunk, enables)
        index = len(self.lines)
        self.lines.append(None)
        return index, ("store", line, chunk, address, enables, data, self.timing(**timing))

    def decide_undecided(self, pending):
        index, request = pending
        return self.decide_store(index, request)

    # registers

    def axi_write(self, offset, data, strobes=0xF, response=RESP_OKAY, order=0, skew=0, bready_delay=0):
        self.emit(AXI_WRITE, f"write {offset:03x} = {data:08x}", flags=order,
                  arg=(skew & 0xFF) | (bready_delay & 0xFF) << 8, address=offset, enables=strobes,
                  wdata=data, expect=response)
        if offset == model.REGISTER_CTRL and response == RESP_OKAY and strobes & 1:
            self.bank.group_enable = bool(data & 1)
            self.bank.bypass_enable = bool(data & 2)
            self.bank.count_enable = bool(data & 4)
            if self.bank.eco1:
                self.bank.merge_disable = bool(data & model.CTRL_MERGE_DISABLE)

    def axi_read(self, offset, data, mask=0xFFFFFFFF, response=RESP_OKAY, rready_delay=0):
        self.emit(AXI_READ, f"read {offset:03x}", arg=(rready_delay & 0xFF) << 8, address=offset,
                  expect_data=data, expect=response, extra=mask)

    def axi_sync(self):
        self.emit(AXI_SYNC)

    def write_file(self, path, generator):
        if None in self.lines:
            raise ValueError("a request was never decided")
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


def store_slots(script):
    # Four stores may be outstanding ("Flow control and latency" in the interface document). With
    # st_ready held low, four stores to the buffered set are taken on four consecutive cycles and
    # the fifth waits. In a stream of stores to the buffered set, one cycle of st_ready low leaves
    # req_ready high, so the stream is taken one store a cycle throughout.
    script.case("store_slots")
    lines = fill_set(script, 58, (EXCLUSIVE, EXCLUSIVE))
    script.store(lines[0], 0)
    script.quiet()
    assert script.bank.buffer_set == 58
    script.ready(HOLD_STORE)
    script.store(lines[1], 1)
    for index in range(1, 4):
        script.store(lines[index & 1], (index + 1) & 3, after_request=1)
    script.store(lines[0], 1)
    script.wait(12)
    script.ready(0)
    script.quiet()
    script.store(lines[0], 0)
    for index in range(1, 12):
        script.store(lines[index & 1], index & 3, after_request=1)
    # st_ready falls for one cycle six cycles after the twelve are queued, in mid-stream
    script.wait(6)
    script.ready(HOLD_STORE)
    script.wait(1)
    script.ready(0)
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
    # interface lets the two fall either way, and the bench takes the order from the store's
    # response. With the store first the fill replaces the other way's M line and X stays in M.
    # With the fill first X is dropped without an eviction and the store misses.
    hits = script.bank.counters["store_hits"]
    script.store(line, 1, enables=0x0400, free=True)
    incoming = script.new_line(set_index)
    taken, eviction = script.fill(incoming, EXCLUSIVE, delay=1, race=True, after_request=1)
    assert taken == first and eviction == (victim, victim_data)
    assert script.bank.line_state(line) == MODIFIED and script.bank.counters["store_hits"] == hits + 1
    other = script.fill_first
    assert other.find_way(incoming) == way and other.find_way(line) is None
    assert other.line_state(victim) == MODIFIED and other.counters["store_hits"] == hits
    assert not script.fill_first_evicted
    script.quiet()
    script.load(line, 1)
    script.load(incoming, 0)
    script.load(victim, 2)
    script.quiet()

    # four fills replace every way, so the line left in M goes out with its bytes
    line_data = bytes(script.bank.truth_line(line))
    for _ in range(4):
        script.fill(script.new_line(set_index), EXCLUSIVE)
    assert script.evicted[-2:] == [(victim, victim_data), (line, line_data)]
    assert script.fill_first_evicted == [(victim, victim_data)]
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
    store_slots,
)


# register map


def register_map(script):
    script.case("register_map")
    ctrl_mask = script.bank.ctrl_mask
    script.axi_read(model.REGISTER_ID, script.bank.id_value)
    script.axi_read(model.REGISTER_CTRL, model.CTRL_RESET, mask=ctrl_mask)
    status_mask = 0x3 if script.final else 0x1
    script.axi_read(model.REGISTER_STATUS, 1, mask=status_mask)
    mapped = set(script.bank.counter_offset.values())
    for offset in (0x00C, 0x010, 0x0FC, 0x128, 0x12C, 0x200, 0x400, 0x800, 0xFFC):
        if offset not in mapped:
            script.axi_read(offset, 0, response=RESP_SLVERR)
    for name in script.bank.counter_names:
        if name == "stalls":
            script.emit(AXI_READ, "stalls", flags=READ_STALLS, address=script.bank.counter_offset[name],
                        extra=0xFFFFFFFF)
        else:
            script.axi_read(script.bank.counter_offset[name], 0)

    # writes elsewhere are refused and leave CTRL alone
    script.axi_write(model.REGISTER_CTRL, 0x1)
    for offset in (model.REGISTER_ID, model.REGISTER_STATUS, 0x100, 0x124, 0x00C, 0x800):
        script.axi_write(offset, 0xFFFFFFFF, response=RESP_SLVERR)
    script.axi_read(model.REGISTER_ID, script.bank.id_value)
    script.axi_read(model.REGISTER_STATUS, 1, mask=0x1)
    script.axi_read(model.REGISTER_CTRL, 0x1, mask=ctrl_mask)
    script.axi_read(0x100, 0)

    # CTRL strobes and channel order
    script.axi_write(model.REGISTER_CTRL, 0x3, strobes=0x1)
    script.axi_read(model.REGISTER_CTRL, 0x3, mask=ctrl_mask)
    script.axi_write(model.REGISTER_CTRL, 0x4, strobes=0x0)
    script.axi_read(model.REGISTER_CTRL, 0x3, mask=ctrl_mask)
    script.axi_write(model.REGISTER_CTRL, 0x7, strobes=0xE)
    script.axi_read(model.REGISTER_CTRL, 0x3, mask=ctrl_mask)
    script.axi_write(model.REGISTER_CTRL, 0x5, order=WRITE_ADDRESS_FIRST, skew=2)
    script.axi_read(model.REGISTER_CTRL, 0x5, mask=ctrl_mask, rready_delay=3)
    script.axi_write(model.REGISTER_CTRL, 0x6, order=WRITE_DATA_FIRST, skew=3, bready_delay=4)
    script.axi_read(model.REGISTER_CTRL, 0x6, mask=ctrl_mask)
    script.axi_write(model.REGISTER_CTRL, 0x7, order=WRITE_ADDRESS_FIRST, skew=1, bready_delay=2)
    script.axi_read(model.REGISTER_CTRL, 0x7, mask=ctrl_mask, rready_delay=1)
    script.axi_sync()
    if script.bank.eco1:
        merge_disable_register(script)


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


# final drop: store-miss merging into held lines


def close_all(script, lines, state=EXCLUSIVE):
    for line in lines:
        script.fill(line, state)
    script.quiet()


def load_every_chunk(script, *lines):
    for line in lines:
        for chunk in range(4):
            script.load(line, chunk)


def swap_away(script, line):
    # a silent store to a line of another set moves the buffer there, so later loads read the arrays
    script.store(line, 0, enables=0)
    script.quiet()


def held_line_closed_by_exclusive_fill(script):
    script.case("held_line_closed_by_exclusive_fill")
    fill_set(script, 2, (EXCLUSIVE, MODIFIED))
    line = script.new_line(2)
    assert not script.store(line, 0, enables=0x000F)
    script.load(line, 0)
    script.load(line, 1)
    script.quiet()
    # the fill in E closes the line in M, so it must leave with the stored bytes
    script.fill(line, EXCLUSIVE)
    load_every_chunk(script, line)
    script.quiet()
    push_out(script, line, EXCLUSIVE, modified=True)
    script.load(line, 0)
    script.check_counters()


def held_line_shared_then_exclusive_fill(script):
    script.case("held_line_shared_then_exclusive_fill")
    line = script.new_line(3)
    assert not script.load(line, 1)
    assert not script.store(line, 0, enables=0xFFFF)
    script.store(line, 2, enables=0x00FF)
    script.quiet()
    # the load miss's fetch comes back in S and is dropped, the store's fetch in E closes the line
    script.fill(line, SHARED)
    load_every_chunk(script, line)
    script.quiet()
    script.fill(line, EXCLUSIVE)
    load_every_chunk(script, line)
    script.quiet()
    push_out(script, line, SHARED, modified=True)
    script.check_counters()


def held_line_fill_states(script):
    script.case("held_line_fill_states")
    # a fill in M closes a held line like one in E
    fill_set(script, 60, (EXCLUSIVE,))
    line = script.new_line(60)
    script.store(line, 3, enables=0xFFFF)
    script.store(line, 1, enables=0x8001)
    script.quiet()
    script.fill(line, SHARED, gap=2)
    load_every_chunk(script, line)
    script.quiet()
    script.fill(line, MODIFIED, gap=1)
    load_every_chunk(script, line)
    script.quiet()
    # held on its S copy: an S fill is dropped and the dropped copy stays gone
    shared = script.new_line(60)
    script.fill(shared, SHARED)
    script.load(shared, 2)
    script.store(shared, 2, enables=0x0FF0)
    script.quiet()
    script.fill(shared, SHARED)
    load_every_chunk(script, shared)
    script.quiet()
    script.fill(shared, MODIFIED)
    load_every_chunk(script, shared)
    script.quiet()
    push_out(script, shared, EXCLUSIVE, modified=True)
    script.check_counters()


def late_closed_line(script, line, chunk, enables):
    """Closes a held line while its store response waits for st_ready."""
    script.ready(HOLD_STORE)
    assert not script.store(line, chunk, enables=enables)
    script.fill(line, EXCLUSIVE, race=True, delay=8)
    script.ready(0)
    script.quiet()
    assert script.bank.line_state(line) == MODIFIED


def held_line_late_response(script):
    script.case("held_line_late_response")
    fill_set(script, 4, (EXCLUSIVE,))
    line = script.new_line(4)
    late_closed_line(script, line, 1, 0xF0F0)
    # the response was taken after the fill, so the core fetches with ownership and that fill is dropped
    script.fill(line, EXCLUSIVE)
    script.load(line, 1)
    script.load(line, 0)
    script.quiet()

    # again, with the line evicted before the L2 offers that fill, which then carries the evicted bytes
    second = script.new_line(4)
    late_closed_line(script, second, 3, 0x0FF0)
    push_out(script, second, EXCLUSIVE, modified=True)
    script.fill(second, EXCLUSIVE)
    load_every_chunk(script, second)
    script.quiet()
    script.check_counters()


def stale_fill_during_store_eviction(script):
    script.case("stale_fill_during_store_eviction")
    set_index = 6
    lines = fill_set(script, set_index, (EXCLUSIVE,) * 3)
    line = script.new_line(set_index)
    late_closed_line(script, line, 0, 0x00FF)
    script.load(lines[2], 1)
    script.load(lines[0], 1)
    script.quiet()
    assert script.bank.plru_order(set_index)[0] == script.bank.find_way(line)

    # a store opening in the full set evicts the line, and the old fill of it arrives meanwhile
    script.ready(HOLD_EVICT)
    opening = script.new_line(set_index)
    assert not script.store(opening, 1, enables=0xFFFF)
    script.wait_eviction_offer()
    script.fill(line, EXCLUSIVE, race=True, wait=False, stale=True)
    script.wait(6)
    script.ready(0)
    script.fill_sync()
    script.quiet()
    assert not script.load(line, 0)
    script.quiet()

    # the load miss fetches the line, and the L2 now gives the evicted bytes
    script.fill(opening, EXCLUSIVE)
    script.fill(line, EXCLUSIVE)
    load_every_chunk(script, line, opening)
    script.quiet()
    script.check_counters()


def store_miss_full_set(script):
    script.case("store_miss_full_set")
    set_index = 7
    lines = fill_set(script, set_index, (EXCLUSIVE,) * 4)
    for way, line in enumerate(lines):
        script.store(line, way)
    script.quiet()
    victim = line_in_way(script, set_index, script.bank.plru_order(set_index)[0])
    line = script.new_line(set_index)
    assert not script.store(line, 0, enables=0xFFFF)
    assert script.bank.line_state(victim) == model.INVALID
    assert not script.load(victim, 1)
    script.load(line, 0)
    script.load(line, 1)
    script.quiet()
    script.fill(line, EXCLUSIVE)
    load_every_chunk(script, line)
    script.load(victim, 2)
    script.quiet()
    # the victim comes back with the bytes it was evicted with
    script.fill(victim, EXCLUSIVE)
    load_every_chunk(script, victim)
    script.quiet()
    script.check_counters()


def held_line_across_swap(script):
    script.case("held_line_across_swap")
    other = script.new_line(10)
    script.fill(other, EXCLUSIVE)
    fill_set(script, 8, (EXCLUSIVE,))
    line = script.new_line(8)
    script.store(line, 0, enables=0xFFFF)
    script.store(line, 1, enables=0x000F)
    # the swap writes the held bytes back under a way tagged I
    script.store(other, 2)
    script.load(line, 0)
    script.load(line, 1)
    script.quiet()
    script.fill(line, EXCLUSIVE)
    load_every_chunk(script, line)
    script.load(other, 2)
    script.quiet()
    swap_away(script, other)
    load_every_chunk(script, line)
    script.quiet()
    script.check_counters()


def held_line_across_other_fill(script):
    script.case("held_line_across_other_fill")
    line = script.new_line(11)
    other = script.new_line(12)
    assert not script.load(other, 0)
    script.store(line, 0, enables=0xFF00)
    script.store(line, 3, enables=0xFFFF)
    script.quiet()
    # the other line's fill swaps the buffer away from the held line first
    script.fill(other, EXCLUSIVE)
    script.load(line, 3)
    script.load(line, 0)
    script.quiet()
    script.fill(line, MODIFIED)
    load_every_chunk(script, line, other)
    script.quiet()
    script.check_counters()


def held_lines_streaming(script):
    script.case("held_lines_streaming")
    residents = fill_set(script, 17, (EXCLUSIVE, MODIFIED))
    lines = []
    for index, set_index in enumerate((13, 14, 15, 16)):
        line = script.new_line(set_index)
        lines.append(line)
        for chunk in range(4):
            assert not script.store(line, chunk, enables=0xFFFF)
        script.quiet()
        # uncontended after the stream, so the bench holds it to cycle 5
        script.load(residents[index % 2], index)
        script.load(line, index)
        script.quiet()
    assert len(script.bank.records) == 4
    for line in reversed(lines):
        script.fill(line, EXCLUSIVE)
    script.quiet()
    load_every_chunk(script, *lines)
    script.quiet()
    script.check_counters()


def open_records(script, sets, enables=0x0FF0):
    lines = []
    for index, set_index in enumerate(sets):
        line = script.new_line(set_index)
        assert not script.store(line, index % 4, enables=enables)
        lines.append(line)
    return lines


def store_miss_waits_for_record(script):
    script.case("store_miss_waits_for_record")
    resident = script.new_line(18)
    script.fill(resident, EXCLUSIVE)
    script.quiet()

    # four responses held, so the fifth store miss is taken only when the bench takes them at once
    script.ready(HOLD_STORE)
    held = open_records(script, (18, 19, 20, 21))
    fifth = script.new_line(22)
    assert script.store(fifth, 0, enables=0xFFFF) is None
    script.load(held[0], 0)
    script.load(resident, 1)
    script.store(resident, 2)
    script.wait(12)
    script.ready(0)
    script.wait(12)
    # its own line arrives in E meanwhile, so it hits
    script.fill(fifth, EXCLUSIVE)
    assert script.retry_decision == model.STORE_HIT
    script.quiet()
    order = list(held)
    script.random.shuffle(order)
    close_all(script, order)
    load_every_chunk(script, *held)
    script.load(fifth, 0)
    script.quiet()

    # the wait ends when a fill closes another record
    held = open_records(script, (23, 24, 25, 26))
    sixth = script.new_line(27)
    assert script.store(sixth, 1, enables=0x00FF) is None
    script.load(held[1], 1)
    script.store(held[2], 2, enables=0xF000)
    script.fill(held[3], EXCLUSIVE)
    assert script.retry_decision == model.STORE_OPEN
    script.quiet()
    order = held[:3] + [sixth]
    script.random.shuffle(order)
    close_all(script, order)
    load_every_chunk(script, *held, sixth)
    script.quiet()
    script.check_counters()


def held_ways_fill_set(script):
    script.case("held_ways_fill_set")
    set_index = 28
    held = open_records(script, (set_index,) * 3, enables=0xFFFF)
    waiting = script.new_line(set_index)
    assert script.store(waiting, 2, enables=0x0F0F) is None
    # a fill of another line goes ahead of the waiting store and takes the one free way
    other = script.new_line(set_index)
    way, _ = script.fill(other, EXCLUSIVE)
    assert way == 3 and script.bank.waiting is not None
    script.fill(held[1], EXCLUSIVE)
    assert script.retry_decision == model.STORE_OPEN_FULL
    script.quiet()
    script.load(other, 0)
    load_every_chunk(script, *held)
    script.load(waiting, 2)
    script.quiet()
    close_all(script, (held[0], held[2], waiting))
    load_every_chunk(script, *held, waiting)
    script.quiet()
    script.check_counters()


def held_way_skipped_by_fill(script):
    script.case("held_way_skipped_by_fill")
    set_index = 1
    line = script.new_line(set_index)
    script.store(line, 0, enables=0xFFFF)
    # the lowest invalid way that no held line holds
    lines = [script.new_line(set_index) for _ in range(3)]
    way, _ = script.fill(lines[0], EXCLUSIVE)
    assert way == 1
    script.fill(lines[1], EXCLUSIVE)
    script.fill(lines[2], EXCLUSIVE)
    script.store(lines[1], 3)
    script.quiet()
    # the pseudo-LRU order starts at the held way
    script.load(lines[2], 0)
    script.load(lines[0], 0)
    script.load(lines[1], 0)
    script.quiet()
    assert script.bank.plru_order(set_index)[0] == 0
    way, _ = script.fill(script.new_line(set_index), EXCLUSIVE)
    assert way == 3
    way, _ = script.fill(script.new_line(set_index), EXCLUSIVE)
    assert way == 2
    script.quiet()

    # a held way of one set hides nothing in another
    fill_set(script, 5, (EXCLUSIVE,) * 3)
    second = script.new_line(5)
    script.store(second, 2, enables=0xFFFF)
    fill_set(script, 9, (MODIFIED,) * 3)
    way, eviction = script.fill(script.new_line(9), EXCLUSIVE)
    assert way == 3 and eviction is None
    script.quiet()
    close_all(script, (line, second))
    load_every_chunk(script, line, second)
    script.quiet()
    script.check_counters()


def held_line_chunk_loads(script):
    script.case("held_line_chunk_loads")
    fill_set(script, 32, (EXCLUSIVE,))
    line = script.new_line(32)
    script.store(line, 0, enables=0xFFFF)
    script.store(line, 1, enables=0x00FF)
    script.store(line, 2, enables=0x00FF)
    script.store(line, 2, enables=0xFF00)
    load_every_chunk(script, line)
    script.quiet()
    # a full-chunk store hit on the held way's number in another set leaves the held chunk short
    others = fill_set(script, 33, (EXCLUSIVE, EXCLUSIVE))
    assert script.bank.find_way(others[1]) == script.bank.record_of(line).way
    script.store(others[1], 1, enables=0xFFFF)
    script.load(line, 1)
    load_every_chunk(script, line)
    script.quiet()
    script.store(line, 1, enables=0xFF00)
    script.load(line, 1)
    script.quiet()
    swap_away(script, others[0])
    load_every_chunk(script, line)
    script.quiet()
    script.fill(line, EXCLUSIVE)
    load_every_chunk(script, line)
    script.quiet()
    swap_away(script, others[0])
    load_every_chunk(script, line)
    script.quiet()
    script.check_counters()


def held_way_stays_invalid(script):
    script.case("held_way_stays_invalid")
    line = script.new_line(29)
    script.fill(line, SHARED)
    script.load(line, 1)
    script.store(line, 0, enables=0x000F)
    script.load(line, 1)
    script.load(line, 0)
    script.quiet()
    swap_away(script, script.new_line(30))
    script.load(line, 1)
    script.quiet()
    script.fill(line, EXCLUSIVE)
    load_every_chunk(script, line)
    script.quiet()
    script.check_counters()

    # after rst_n a way's tag bits may equal the new line's tag
    script.core_reset()
    script.core_reset_end()
    script.quiet()
    script.read_baseline()
    zero = script.new_line(31, tag=0)
    script.store(zero, 0, enables=0xFFFF)
    script.store(zero, 1, enables=0x000F)
    load_every_chunk(script, zero)
    script.quiet()
    swap_away(script, script.new_line(30))
    load_every_chunk(script, zero)
    script.quiet()
    script.fill(zero, EXCLUSIVE)
    load_every_chunk(script, zero)
    script.quiet()
    script.check_counters()


def store_to_shared_line_merged(script):
    script.case("store_to_shared_line_merged")
    line = script.new_line(34)
    neighbour = script.new_line(34)
    script.fill(line, SHARED)
    script.fill(neighbour, EXCLUSIVE)
    script.load(line, 2)
    assert not script.store(line, 1, enables=0xFFFF)
    load_every_chunk(script, line)
    script.store(neighbour, 0)
    script.quiet()
    script.fill(line, EXCLUSIVE)
    load_every_chunk(script, line)
    script.quiet()
    push_out(script, line, EXCLUSIVE, modified=True)
    script.check_counters()


def store_miss_zero_enables(script):
    script.case("store_miss_zero_enables")
    set_index = 35
    first = script.new_line(set_index)
    script.fill(first, EXCLUSIVE)
    script.store(first, 0)
    line = script.new_line(set_index)
    script.store(line, 0, enables=0xFFFF)
    others = [script.new_line(set_index) for _ in range(2)]
    for other in others:
        script.fill(other, EXCLUSIVE)
    script.store(others[0], 1)
    # nothing changes and nothing is touched for a line that is not held
    absent = script.new_line(set_index)
    assert not script.store(absent, 1, enables=0)
    script.store(line, 1, enables=0)
    script.quiet()
    assert script.bank.record_of(absent) is None
    more = open_records(script, (36, 37, 38))
    assert len(script.bank.records) == 4
    assert not script.store(script.new_line(39), 2, enables=0)
    script.quiet()
    # the victim is way 0 unless the zero-enable store touches the held way 1, which makes it way 2
    script.load(others[1], 2)
    script.quiet()
    assert script.bank.plru_order(set_index)[0] == 0
    script.store(line, 3, enables=0)
    script.quiet()
    assert script.bank.plru_order(set_index)[0] == 2
    way, eviction = script.fill(script.new_line(set_index), EXCLUSIVE)
    assert way == 2 and eviction is not None
    script.quiet()
    close_all(script, [line] + more)
    load_every_chunk(script, line, absent)
    script.quiet()
    script.check_counters()


def held_line_touch(script):
    script.case("held_line_touch")
    set_index = 40
    lines = fill_set(script, set_index, (EXCLUSIVE,) * 3)
    line = script.new_line(set_index)
    script.store(line, 2, enables=0xFFFF)
    script.load(lines[1], 0)
    script.quiet()
    # way 2 if the opening store touched way 3, way 0 if not
    way, _ = script.fill(script.new_line(set_index), EXCLUSIVE)
    assert way == 2
    script.quiet()
    close_all(script, (line,))
    script.check_counters()


def store_response_timing(script):
    script.case("store_response_timing")
    set_index = 41
    exclusive, shared = fill_set(script, set_index, (EXCLUSIVE, SHARED))
    script.quiet()
    # each row alone and to the buffered set, so that the bench checks its cycle
    rows = (
        (exclusive, 0, 0xFFFF),
        (script.new_line(set_index), 0, 0),
        (shared, 0, 0x0F00),
        (shared, 1, 0xFFFF),
        (script.new_line(set_index), 0, 0x8000),
    )
    for line, chunk, enables in rows:
        script.store(line, chunk, enables=enables)
        script.quiet()
    opened = rows[4][0]
    script.store(opened, 1, enables=0)
    script.quiet()
    # the same rows to another set
    elsewhere = script.new_line(42)
    script.fill(elsewhere, EXCLUSIVE)
    script.quiet()
    script.store(exclusive, 1)
    script.quiet()
    script.store(elsewhere, 1, enables=0)
    script.quiet()
    script.store(opened, 2, enables=0x00F0)
    script.quiet()
    close_all(script, (shared, opened))

    # full sets, with a victim in S, E and M
    for offset, state in enumerate((SHARED, EXCLUSIVE, MODIFIED)):
        full_set = 43 + offset
        fill_set(script, full_set, (state,) * 4)
        script.quiet()
        line = script.new_line(full_set)
        script.store(line, offset, enables=0xFFFF)
        script.quiet()
    # no room yet: four records, then a store to the buffered set that waits for a fill
    last = script.new_line(46)
    script.store(last, 0, enables=0xFFFF)
    script.fill(script.new_line(47), EXCLUSIVE)
    waiting = script.new_line(47)
    script.quiet()
    assert script.store(waiting, 3, enables=0xFFFF) is None
    script.wait(8)
    script.fill(last, EXCLUSIVE)
    script.quiet()
    held = [record.line for record in script.bank.records]
    close_all(script, held)
    script.check_counters()


def held_line_open_grouping_off(script):
    script.case("held_line_open_grouping_off")
    set_index = 48
    resident = script.new_line(set_index)
    script.fill(resident, EXCLUSIVE)
    script.axi_write(model.REGISTER_CTRL, 0x6)
    script.axi_sync()
    script.quiet(16)
    line = script.new_line(set_index)
    script.store(line, 0, enables=0xFFFF)
    script.quiet()
    script.load(line, 0)
    script.load(line, 1)
    script.store(line, 1, enables=0x0FF0)
    script.store(resident, 1)
    script.quiet()
    # bypass off as well, so that loads of the set read the arrays
    script.axi_write(model.REGISTER_CTRL, 0x4)
    script.axi_sync()
    script.quiet(16)
    script.load(line, 0)
    script.load(resident, 1)
    script.store(line, 2, enables=0xFFFF)
    script.quiet()
    script.load(line, 2)
    script.load(line, 1)
    script.quiet()
    script.axi_write(model.REGISTER_CTRL, 0x7)
    script.axi_sync()
    script.quiet(16)
    script.fill(line, EXCLUSIVE)
    load_every_chunk(script, line)
    script.quiet()
    script.check_counters()


def held_line_back_to_back(script):
    script.case("held_line_back_to_back")
    residents = fill_set(script, 49, (EXCLUSIVE, EXCLUSIVE))
    full = fill_set(script, 50, (MODIFIED,) * 4)
    script.quiet()
    # a request every cycle behind an opening store
    line = script.new_line(49)
    script.store(line, 0, enables=0xFFFF)
    script.load(residents[0], 1)
    script.store(residents[0], 2)
    script.load(line, 0)
    script.store(line, 1, enables=0x00FF)
    script.load(residents[1], 3)
    script.load(line, 1)
    script.store(line, 1, enables=0xFF00)
    script.load(line, 1)
    # behind a store that waits for a record
    others = open_records(script, (51, 52, 53))
    waiting = script.new_line(54)
    assert script.store(waiting, 0, enables=0xFFFF) is None
    script.load(residents[0], 0)
    script.store(residents[1], 1)
    script.load(line, 0)
    script.load(waiting, 0)
    script.store(waiting, 1, enables=0xFFFF)
    script.load(waiting, 1)
    script.fill(others[0], EXCLUSIVE)
    assert script.retry_decision == model.STORE_OPEN
    script.quiet()
    close_all(script, [record.line for record in script.bank.records])
    # behind a store that opens in a full set
    opening = script.new_line(50)
    script.store(opening, 2, enables=0xFFFF)
    script.load(full[0], 2)
    script.load(full[1], 2)
    script.load(opening, 2)
    script.store(full[2], 0)
    script.load(full[3], 1)
    script.store(opening, 3, enables=0x0FF0)
    script.load(opening, 3)
    script.quiet()
    held = [record.line for record in script.bank.records]
    close_all(script, held)
    load_every_chunk(script, line, waiting, opening, *full)
    script.quiet()
    script.check_counters()


def held_line_reset_core(script):
    script.case("held_line_reset_core")
    resident = script.new_line(55)
    script.fill(resident, EXCLUSIVE)
    script.quiet()
    held = open_records(script, (55, 56, 57, 58), enables=0xFFFF)
    waiting = script.new_line(59)
    assert script.store(waiting, 0, enables=0xFFFF) is None
    script.sync()
    script.wait(2)
    # the records, their bytes and the waiting store go without a response
    script.core_reset(3)
    script.load(held[0], 0)
    script.store(held[1], 1, enables=0x00FF)
    script.core_reset_end()
    script.quiet()
    script.read_baseline()
    # fills of the lines that were held are placed as ordinary lines
    script.fill(held[1], EXCLUSIVE)
    for line in held[:1] + held[2:]:
        script.fill(line, MODIFIED if line == held[2] else EXCLUSIVE)
    script.store(held[0], 2)
    load_every_chunk(script, *held)
    script.load(resident, 0)
    script.quiet()
    script.check_counters()


def held_line_reset_reg(script):
    script.case("held_line_reset_reg")
    resident = script.new_line(61)
    script.fill(resident, EXCLUSIVE)
    script.axi_write(model.REGISTER_CTRL, 0x5)
    script.axi_sync()
    script.quiet(16)
    held = open_records(script, (61, 62), enables=0xFFFF)
    script.quiet()
    script.axi_read(model.REGISTER_STATUS, 0x3, mask=0x3)
    script.axi_sync()
    # the register block resets in mid-traffic and the held lines stay
    script.load(resident, 0)
    script.store(held[0], 1, enables=0x0F0F)
    script.load(held[1], 0)
    script.reg_reset(2)
    script.uncertain_counters.update(("buffer_loads", "writebacks"))
    script.axi_read(model.REGISTER_CTRL, 0x7, mask=0x7)
    script.store(resident, 2)
    script.load(held[0], 1)
    script.quiet(16)
    script.axi_read(model.REGISTER_STATUS, 0x3, mask=0x3)
    script.axi_sync()
    close_all(script, held)
    script.axi_read(model.REGISTER_STATUS, 0x1, mask=0x3)
    script.axi_sync()
    load_every_chunk(script, *held)
    script.quiet()
    script.check_counters()


def held_line_enables(script):
    script.case("held_line_enables")
    resident = script.new_line(63)
    script.fill(resident, EXCLUSIVE)
    script.quiet()
    line = script.new_line(63)
    other = script.new_line(0)
    script.store(line, 0, enables=0xFFFF)
    script.store(resident, 1)
    # each enable changes while the buffer is dirty and a line is held
    for value in (0x6, 0x5, 0x4, 0x7):
        script.axi_write(model.REGISTER_CTRL, value)
        script.uncertain_counters.update(("buffer_loads", "writebacks"))
        script.store(line, value & 3, enables=0x0FF0)
        script.load(line, 0)
        script.store(resident, value & 3)
        script.load(resident, 3 - (value & 3))
        script.store(other, value & 3, enables=0x00FF)
        script.load(other, value & 3)
        script.wait(4)
    script.axi_sync()
    script.quiet(16)
    close_all(script, (line, other))
    load_every_chunk(script, line, other, resident)
    script.quiet()
    script.check_counters()


def held_line_on_shared_copy(script):
    script.case("held_line_on_shared_copy")
    # Sets with no free way. The store still takes its S copy's way, with no victim, so it
    # answers in cycle 3 and nothing is evicted.
    lines = fill_set(script, 20, (MODIFIED, SHARED, EXCLUSIVE, MODIFIED))
    shared = lines[1]
    script.quiet()
    assert not script.store(shared, 1, enables=0xFFFF)
    assert script.last_decision == model.STORE_OPEN
    script.load(shared, 1)
    script.load(shared, 0)
    script.load(lines[3], 2)
    script.quiet()
    script.fill(shared, EXCLUSIVE)
    load_every_chunk(script, shared)
    script.quiet()
    push_out(script, shared, EXCLUSIVE, modified=True)

    # the invalid ways are held, so only the S copy is left
    held = open_records(script, (21, 21), enables=0xFFFF)
    shared = script.new_line(21)
    way, _ = script.fill(shared, SHARED)
    assert way == 2
    resident = script.new_line(21)
    script.fill(resident, EXCLUSIVE)
    script.quiet()
    assert not script.store(shared, 3, enables=0x00FF)
    assert script.last_decision == model.STORE_OPEN
    script.load(shared, 3)
    script.load(resident, 0)
    script.quiet()
    close_all(script, held + [shared])
    load_every_chunk(script, shared, *held)
    script.quiet()
    script.check_counters()


def held_store_touch_every_set(script):
    script.case("held_store_touch_every_set")
    # A fault in one set's pseudo-LRU bits shows only in that set, so every set gets a victim
    # that the touch of a store to a held line decides. rst_n first leaves every set empty.
    script.core_reset()
    script.core_reset_end()
    script.quiet()
    script.read_baseline()
    for set_index in range(model.SETS):
        ways = fill_set(script, set_index, (MODIFIED,) * 3)
        line = script.new_line(set_index)
        script.store(line, set_index & 3, enables=0xFFFF)
        script.quiet()
        # way 0 and then the held way 3 in consecutive cycles leave way 1 as the victim, and
        # way 2 without the store's touch, whose byte enables do not matter
        script.load(ways[0], 1)
        script.store(line, 3 - (set_index & 3), enables=0 if set_index & 1 else 0x0FF0)
        script.quiet()
        way, eviction = script.fill(script.new_line(set_index), MODIFIED)
        assert way == 1 and eviction[0] == ways[1]
        script.fill(line, EXCLUSIVE)
    script.quiet()
    script.check_counters()


def aim_victim(script, line):
    # sibling way first, then the other pair
    set_index = model.line_set(line)
    way = script.bank.find_way(line)
    for other in (way ^ 1, way ^ 2, way ^ 3):
        script.load(line_in_way(script, set_index, other), 1)
    assert script.bank.plru_order(set_index)[0] == way


def murphi_swapped_store_waits_for_record(script):
    script.case("murphi_swapped_store_waits_for_record")
    resident = script.new_line(1)
    script.fill(resident, EXCLUSIVE)
    held = open_records(script, (0, 22, 23, 24), enables=0xFFFF)
    line = held[0]
    script.store(resident, 2)
    script.quiet()

    # C swaps to set 0 and waits for a record, A's fill in S comes during the swap
    waiting = script.new_line(0)
    assert script.store(waiting, 1, enables=0x0FF0) is None
    script.fill(line, SHARED, race=True, delay=2, after_request=2)
    assert script.retry_decision == model.STORE_WAIT
    script.load(line, 0)
    script.load(waiting, 1)
    script.fill(held[1], EXCLUSIVE)
    assert script.retry_decision in (model.STORE_OPEN, model.STORE_OPEN_FULL)
    close_all(script, held[2:])
    load_every_chunk(script, line, waiting)
    script.quiet()
    close_all(script, (line, waiting))
    load_every_chunk(script, line, waiting)
    script.quiet()
    script.check_counters()


def stale_fill_before_store_to_its_line(script):
    script.case("stale_fill_before_store_to_its_line")
    set_index = 5
    fill_set(script, set_index, (EXCLUSIVE,) * 4)
    line = script.new_line(set_index)
    late_closed_line(script, line, 1, 0xFF00)
    aim_victim(script, line)
    script.quiet()

    # C evicts A, A's second fill comes during the eviction, a store to A follows C
    script.ready(HOLD_EVICT)
    opening = script.new_line(set_index)
    assert not script.store(opening, 2, enables=0xFFFF)
    assert not script.store(line, 0, enables=0x000F, after_fill=True)
    script.wait_eviction_offer()
    script.fill(line, EXCLUSIVE, race=True, gap=10, wait=False, stale=True)
    script.wait(6)
    script.ready(0)
    script.fill_sync()
    script.quiet()
    assert script.bank.record_of(line) is not None

    # the next fetch closes A around the new bytes
    script.fill(line, EXCLUSIVE)
    script.fill(opening, EXCLUSIVE)
    load_every_chunk(script, line, opening)
    script.quiet()
    push_out(script, line, EXCLUSIVE, modified=True)
    script.check_counters()


def murphi_stale_fill_waiting_at_pick(script):
    script.case("murphi_stale_fill_waiting_at_pick")
    # Either the late fill or the store goes first, and the sets' lines then differ between the
    # two orders, so evictions are checked by the bench's own model from here on.
    script.free_order(FREE_EVICTIONS)
    elsewhere = script.new_line(2)
    script.fill(elsewhere, EXCLUSIVE, wait=False)
    lines = []
    for offset in range(1, 9):
        set_index = 35 + offset
        for _ in range(4):
            script.fill(script.new_line(set_index), EXCLUSIVE, wait=False)
        script.fill_sync()
        line = script.new_line(set_index)
        late_closed_line(script, line, offset & 3, 0x0FF0)
        aim_victim(script, line)
        script.store(elsewhere, offset & 3)
        script.quiet()

        # A's late fill, taken that many cycles after C
        script.free_order(FREE_STORES | FREE_EVICTIONS)
        opening = script.new_line(set_index)
        assert not script.store(opening, 0, enables=0xFFFF)
        script.fill(line, EXCLUSIVE, race=True, delay=offset, after_request=offset, stale=True)
        script.free_order(FREE_EVICTIONS)
        script.uncertain_lines.add(line)
        script.load(line, offset & 3)
        script.quiet()
        script.fill(opening, EXCLUSIVE, wait=False)
        lines.append(line)

    # Four fills replace every way, A too where it stayed, so A comes back from the L2 with the
    # stored bytes after either order.
    for line in lines:
        for _ in range(4):
            script.fill(script.new_line(model.line_set(line)), EXCLUSIVE, wait=False)
    for line in lines:
        script.uncertain_lines.discard(line)
        script.fill(line, EXCLUSIVE, wait=False)
    script.fill_sync()
    for offset, line in enumerate(lines, 1):
        script.load(line, offset & 3)
    script.quiet()
    script.uncertain_counters.update(("load_hits", "evictions"))
    script.check_counters()
    script.free_order(0)


FINAL_DIRECTED = (
    held_line_closed_by_exclusive_fill,
    held_line_shared_then_exclusive_fill,
    held_line_fill_states,
    held_line_late_response,
    stale_fill_during_store_eviction,
    store_miss_full_set,
    held_line_across_swap,
    held_line_across_other_fill,
    held_lines_streaming,
    store_miss_waits_for_record,
    held_ways_fill_set,
    held_way_skipped_by_fill,
    held_line_chunk_loads,
    store_to_shared_line_merged,
    store_miss_zero_enables,
    held_line_touch,
    store_response_timing,
    held_line_open_grouping_off,
    held_line_back_to_back,
    held_line_enables,
    held_line_reset_reg,
    held_way_stays_invalid,
    held_line_reset_core,
    held_line_on_shared_copy,
    held_store_touch_every_set,
    murphi_swapped_store_waits_for_record,
    stale_fill_before_store_to_its_line,
    murphi_stale_fill_waiting_at_pick,
    store_slots,
)


def register_counters_final(script):
    script.case("register_counters")
    lines = fill_set(script, 3, (EXCLUSIVE, SHARED, MODIFIED, EXCLUSIVE))
    missing = script.new_line(11)
    script.load(lines[0], 0)
    script.load(script.new_line(3), 1)
    script.store(lines[1], 0)
    script.store(lines[0], 1, silent=True)
    script.store(lines[2], 2)
    script.load(lines[3], 3)
    script.store(missing, 0)
    script.store(missing, 1, enables=0)
    script.store(script.new_line(12), 2, enables=0)
    script.load(lines[2], 2)
    script.quiet()
    script.axi_read(model.REGISTER_STATUS, 0x3, mask=0x3)
    script.check_counters()
    script.fill(lines[1], EXCLUSIVE)
    script.fill(missing, MODIFIED)
    script.quiet()
    script.axi_read(model.REGISTER_STATUS, 0x1, mask=0x3)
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
    script.store(script.new_line(13), 1)
    script.quiet()
    script.fill(script.new_line(4), EXCLUSIVE)
    script.quiet()
    script.check_counters()
    script.axi_write(model.REGISTER_CTRL, 0x7)
    script.axi_sync()
    script.quiet(16)
    script.load(lines[3], 1)
    script.store(lines[3], 2)
    script.store(script.new_line(14), 2)
    script.check_counters()
    close_all(script, [record.line for record in script.bank.records])
    script.check_counters()


# ECO 1: store-miss merging disable


def set_merge(script, disabled, settle=True):
    script.axi_write(model.REGISTER_CTRL, 0x7 | (model.CTRL_MERGE_DISABLE if disabled else 0))
    script.axi_sync()
    if settle:
        script.quiet(16)


def read_status(script, value):
    script.axi_read(model.REGISTER_STATUS, value, mask=0x3)
    script.axi_sync()


def merge_off_absent_line(script):
    script.case("merge_off_absent_line")
    set_index = 5
    resident = script.new_line(set_index)
    script.fill(resident, EXCLUSIVE)
    set_merge(script, True)

    # nothing is written and nothing becomes held, so a load right behind misses
    line = script.new_line(set_index)
    data = script.changed_bytes(line, 0, 0xFFFF)
    assert not script.store(line, 0, enables=0xFFFF, data=data)
    script.load(line, 0)
    script.store(resident, 1)
    partial = script.changed_bytes(line, 2, 0x00F0)
    assert not script.store(line, 2, enables=0x00F0, data=partial)
    script.load(line, 2)
    script.quiet()
    assert not script.bank.records
    read_status(script, 0x1)

    # the same behind a swap to another set
    other = script.new_line(6)
    other_data = script.changed_bytes(other, 1, 0xFFFF)
    assert not script.store(other, 1, enables=0xFFFF, data=other_data)
    script.load(other, 1)
    script.quiet()

    # a full set picks no victim for a refused store
    full = fill_set(script, 7, (MODIFIED,) * 4)
    script.quiet()
    assert not script.store(script.new_line(7), 3, enables=0xFFFF)
    load_every_chunk(script, *full)
    script.quiet()

    # the fetch brings the L2's bytes, and the replayed stores hit
    script.fill(line, EXCLUSIVE)
    script.fill(other, EXCLUSIVE)
    load_every_chunk(script, line, other)
    script.quiet()
    assert script.store(line, 0, enables=0xFFFF, data=data)
    assert script.store(line, 2, enables=0x00F0, data=partial)
    assert script.store(other, 1, enables=0xFFFF, data=other_data)
    load_every_chunk(script, line, other)
    script.quiet()
    push_out(script, line, EXCLUSIVE, modified=True)
    set_merge(script, False)
    script.check_counters()


def merge_off_shared_line(script):
    script.case("merge_off_shared_line")
    set_index = 17
    shared = script.new_line(set_index)
    other = script.new_line(set_index)
    script.fill(shared, SHARED)
    script.fill(other, EXCLUSIVE)
    set_merge(script, True)
    script.load(shared, 0)
    assert not script.store(shared, 0, enables=0xFFFF)
    script.load(shared, 0)
    script.quiet()

    # with the set buffered and dirty
    script.store(other, 1)
    assert not script.store(shared, 2, enables=0x0FF0)
    script.load(shared, 2)
    script.store(other, 2)
    assert not script.store(shared, 2, enables=0xFFFF)
    script.load(shared, 2)
    script.quiet()

    # the S copy is still in the arrays after a swap
    swap_away(script, script.new_line(18))
    load_every_chunk(script, shared)
    script.quiet()
    assert script.bank.line_state(shared) == SHARED and not script.bank.records

    # upgrade in place, then the replays hit
    script.fill(shared, EXCLUSIVE)
    assert script.store(shared, 0, enables=0xFFFF)
    assert script.store(shared, 2, enables=0x0FF0)
    load_every_chunk(script, shared)
    script.quiet()
    push_out(script, shared, EXCLUSIVE, modified=True)
    set_merge(script, False)
    script.check_counters()


def merge_off_held_line(script):
    script.case("merge_off_held_line")
    set_index = 9
    resident = script.new_line(set_index)
    script.fill(resident, EXCLUSIVE)
    line = script.new_line(set_index)
    assert not script.store(line, 0, enables=0xFFFF)
    assert not script.store(line, 1, enables=0x00FF)
    script.quiet()
    set_merge(script, True)
    read_status(script, 0x3)
    kept = bytes(script.bank.truth_line(line))

    # Nothing is written. Chunk 0 keeps its bytes, and chunk 1 would be complete if the
    # second store were merged.
    assert not script.store(line, 0, enables=0xFFFF)
    script.load(line, 0)
    assert not script.store(line, 1, enables=0xFF00)
    script.load(line, 1)
    assert not script.store(line, 2, enables=0xFFFF)
    script.load(line, 2)
    script.store(resident, 3)
    script.quiet()
    assert bytes(script.bank.truth_line(line)) == kept
    swap_away(script, script.new_line(10))
    load_every_chunk(script, line)
    script.quiet()

    # an S fill is dropped, and the E fill closes the line around the earlier bytes
    script.fill(line, SHARED)
    load_every_chunk(script, line)
    script.quiet()
    read_status(script, 0x3)
    script.fill(line, EXCLUSIVE)
    load_every_chunk(script, line)
    script.quiet()
    read_status(script, 0x1)
    push_out(script, line, EXCLUSIVE, modified=True)
    set_merge(script, False)
    script.check_counters()


def merge_off_zero_enables(script):
    script.case("merge_off_zero_enables")
    set_index = 35
    exclusive, shared, modified = fill_set(script, set_index, (EXCLUSIVE, SHARED, MODIFIED))
    held = script.new_line(set_index)
    assert not script.store(held, 0, enables=0x00FF)
    script.quiet()
    set_merge(script, True)
    absent = script.new_line(set_index)
    assert not script.store(absent, 1, enables=0)
    assert not script.store(shared, 1, enables=0)
    assert not script.store(held, 1, enables=0)
    assert script.store(exclusive, 2, enables=0)
    assert script.store(modified, 3, enables=0)
    load_every_chunk(script, absent, shared, held, exclusive)
    script.quiet()
    assert script.bank.line_state(exclusive) == EXCLUSIVE and script.bank.line_state(shared) == SHARED
    set_merge(script, False)
    close_all(script, (held,))
    load_every_chunk(script, held)
    script.quiet()
    push_out(script, exclusive, SHARED, modified=False)
    script.check_counters()


def merge_off_hits(script):
    script.case("merge_off_hits")
    set_index = 40
    exclusive, modified, silent = fill_set(script, set_index, (EXCLUSIVE, MODIFIED, EXCLUSIVE))
    set_merge(script, True)
    assert script.store(exclusive, 1)
    script.load(exclusive, 1)
    assert script.store(modified, 2, enables=0x0F0F)
    script.load(modified, 2)
    assert script.store(silent, 3, silent=True)
    script.load(silent, 3)
    script.quiet()
    assert script.bank.line_state(exclusive) == MODIFIED and script.bank.line_state(silent) == EXCLUSIVE

    # the changed lines leave with their bytes, the silent one without an eviction
    start = len(script.evicted)
    for _ in range(4):
        script.fill(script.new_line(set_index), SHARED)
    script.quiet()
    evicted = [entry[0] for entry in script.evicted[start:]]
    assert exclusive in evicted and modified in evicted and silent not in evicted
    set_merge(script, False)
    script.check_counters()


def merge_off_touch(script):
    script.case("merge_off_touch")
    # A refused store touches nothing, whether its line is held or in S.
    set_index = 44
    ways = fill_set(script, set_index, (MODIFIED,) * 3)
    held = script.new_line(set_index)
    assert not script.store(held, 0, enables=0xFFFF)
    script.quiet()
    set_merge(script, True)
    # way 0 leaves way 2 as the victim, and way 1 if the store touched the held way 3
    script.load(ways[0], 1)
    assert not script.store(held, 2, enables=0x0FF0)
    script.quiet()
    way, eviction = script.fill(script.new_line(set_index), MODIFIED)
    assert way == 2 and eviction[0] == ways[2]
    script.quiet()

    shared_set = 45
    lines = fill_set(script, shared_set, (MODIFIED, MODIFIED, MODIFIED, SHARED))
    script.quiet()
    # way 0 leaves way 2 as the victim, and way 1 if the store touched the S way 3
    script.load(lines[0], 1)
    assert not script.store(lines[3], 2, enables=0xFFFF)
    script.quiet()
    way, eviction = script.fill(script.new_line(shared_set), MODIFIED)
    assert way == 2 and eviction[0] == lines[2]
    script.quiet()
    set_merge(script, False)
    close_all(script, (held,))
    load_every_chunk(script, held)
    script.quiet()
    script.check_counters()


def merge_switch_in_fill_gap(script):
    script.case("merge_switch_in_fill_gap")
    # CTRL[3] changes between the beats of a fill, and a store to an absent line of the fill's
    # set is accepted after the write response and waits behind the fill. It must be decided
    # with the new value: merged when merging was turned on, refused when it was turned off.
    for set_index, disabled in ((12, True), (13, False)):
        set_merge(script, disabled)
        incoming = script.new_line(set_index)
        line = script.new_line(set_index)
        script.fill(incoming, EXCLUSIVE, hold=True)
        script.emit(FILL_OPEN)
        set_merge(script, not disabled, settle=False)
        assert not script.store(line, 1, enables=0xFFFF, in_gap_of_set=True)
        script.wait(4)
        script.emit(RELEASE)
        script.fill_sync()
        script.quiet()
        assert (script.bank.record_of(line) is not None) == disabled
        script.load(line, 1)
        load_every_chunk(script, incoming)
        script.quiet()
        replay = bytes(script.bank.truth_line(line)[16:32])
        script.fill(line, EXCLUSIVE)
        if not disabled:
            assert script.store(line, 1, enables=0xFFFF, data=script.changed_bytes(line, 1, 0xFFFF))
        load_every_chunk(script, line)
        script.quiet()
        assert disabled or replay != bytes(script.bank.truth_line(line)[16:32])
    set_merge(script, False)
    script.check_counters()


def merge_switch_store_waits_for_fill(script):
    script.case("merge_switch_store_waits_for_fill")
    # The store is accepted in the gap before the write, and is still waiting behind the fill
    # when the value changes, so it is decided with the new value after the last beat.
    for set_index, disabled in ((14, True), (15, False)):
        set_merge(script, disabled)
        incoming = script.new_line(set_index)
        line = script.new_line(set_index)
        script.fill(incoming, EXCLUSIVE, hold=True)
        script.emit(FILL_OPEN)
        pending = script.store_undecided(line, 2, enables=0xFFFF, in_gap_of_set=True)
        script.sync()
        set_merge(script, not disabled, settle=False)
        script.wait(2)
        script.emit(RELEASE)
        script.fill_sync()
        assert script.decide_undecided(pending) is False
        script.quiet()
        assert (script.bank.record_of(line) is not None) == disabled
        script.load(line, 2)
        load_every_chunk(script, incoming)
        script.quiet()
        script.fill(line, EXCLUSIVE)
        if not disabled:
            assert script.store(line, 2, enables=0xFFFF)
        load_every_chunk(script, line)
        script.quiet()
    set_merge(script, False)
    script.check_counters()


def merge_switch_gap_other_set(script):
    script.case("merge_switch_gap_other_set")
    # the same switch with the store to another set, which swaps after the fill
    for set_index, disabled in ((24, True), (26, False)):
        set_merge(script, disabled)
        incoming = script.new_line(set_index)
        line = script.new_line(set_index + 1)
        script.fill(incoming, EXCLUSIVE, hold=True)
        script.emit(FILL_OPEN)
        set_merge(script, not disabled, settle=False)
        assert not script.store(line, 3, enables=0x0FF0, in_gap=True)
        script.wait(4)
        script.emit(RELEASE)
        script.fill_sync()
        script.quiet()
        assert (script.bank.record_of(line) is not None) == disabled
        load_every_chunk(script, line, incoming)
        script.quiet()
        script.fill(line, EXCLUSIVE)
        if not disabled:
            assert script.store(line, 3, enables=0x0FF0)
        load_every_chunk(script, line)
        script.quiet()
    set_merge(script, False)
    script.check_counters()


def merge_counter_freeze(script):
    script.case("merge_counter_freeze")
    # A driver freezes the counters by writing 0x3 and then 0x7, which leaves merging on.
    resident = script.new_line(50)
    script.fill(resident, EXCLUSIVE)
    before = script.new_line(51)
    assert not script.store(before, 0, enables=0xFFFF)
    script.load(before, 0)
    script.quiet()
    script.axi_write(model.REGISTER_CTRL, 0x3)
    script.axi_sync()
    script.quiet(16)
    between = script.new_line(52)
    assert not script.store(between, 1, enables=0xFFFF)
    assert not script.store(before, 2, enables=0xFFFF)
    script.load(between, 1)
    script.load(before, 2)
    script.store(resident, 3)
    script.quiet()
    script.check_counters()
    script.axi_write(model.REGISTER_CTRL, 0x7)
    script.axi_sync()
    script.quiet(16)
    after = script.new_line(53)
    assert not script.store(after, 3, enables=0xFFFF)
    assert not script.store(between, 0, enables=0x00FF)
    load_every_chunk(script, before, between, after)
    script.quiet()
    read_status(script, 0x3)
    script.check_counters()
    close_all(script, (before, between, after))
    load_every_chunk(script, before, between, after)
    script.quiet()
    script.check_counters()

    # the same writes in mid-traffic, where any counter may or may not see the events around them
    lines = [script.new_line(set_index) for set_index in (54, 55, 56, 57)]
    assert not script.store(lines[0], 0, enables=0xFFFF)
    script.axi_write(model.REGISTER_CTRL, 0x3)
    for index, line in enumerate(lines[1:], 1):
        assert not script.store(line, index, enables=0xFFFF)
        script.load(lines[index - 1], index - 1)
        script.store(resident, index)
        script.wait(2)
    script.axi_write(model.REGISTER_CTRL, 0x7)
    for index, line in enumerate(lines):
        assert not script.store(line, (index + 1) % 4, enables=0xF00F)
        script.load(line, index)
    script.axi_sync()
    script.quiet(16)
    script.uncertain_counters.update(script.bank.counter_names)
    load_every_chunk(script, *lines)
    script.quiet()
    close_all(script, lines)
    load_every_chunk(script, resident, *lines)
    script.quiet()
    script.check_counters()


def merge_disable_data_before_address(script):
    script.case("merge_disable_data_before_address")
    # W is taken several cycles before AW, and the W pins carry other data in the write cycle.
    for index, skew in enumerate((2, 3, 4, 5, 6, 3)):
        disabled = index % 2 == 0
        value = 0x7 | (model.CTRL_MERGE_DISABLE if disabled else 0)
        script.axi_write(model.REGISTER_CTRL, value, order=WRITE_DATA_FIRST | WRITE_OTHER_DATA, skew=skew)
        script.axi_read(model.REGISTER_CTRL, value, mask=0xF)
        script.axi_sync()
        script.quiet(16)
        line = script.new_line(58 + index)
        chunk = index % 4
        assert not script.store(line, chunk, enables=0xFFFF)
        script.load(line, chunk)
        script.quiet()
        script.fill(line, EXCLUSIVE)
        if disabled:
            assert script.store(line, chunk, enables=0xFFFF)
        script.load(line, chunk)
        script.quiet()
    set_merge(script, False)
    script.check_counters()


def merge_off_waiting_store(script):
    script.case("merge_off_waiting_store")
    # A store waits for room when merging is turned off, and is then refused at once.
    resident = script.new_line(30)
    script.fill(resident, EXCLUSIVE)
    held = open_records(script, (30, 31, 32, 33), enables=0xFFFF)
    script.quiet()
    waiting = script.new_line(34)
    assert script.store(waiting, 0, enables=0xFFFF) is None
    script.load(held[0], 0)
    script.store(resident, 1)
    script.load(waiting, 0)
    script.wait(12)
    set_merge(script, True, settle=False)
    script.after_fill()
    assert script.retry_decision == model.STORE_REFUSED
    script.quiet()
    assert len(script.bank.records) == 4
    set_merge(script, False)
    close_all(script, held)
    script.fill(waiting, EXCLUSIVE)
    assert script.store(waiting, 0, enables=0xFFFF)
    load_every_chunk(script, waiting, *held)
    script.quiet()
    script.check_counters()


def merge_off_resets(script):
    script.case("merge_off_resets")
    set_merge(script, True)

    # rst_n alone keeps CTRL[3], and the first store after it is refused
    line = script.new_line(36)
    script.core_reset(3)
    assert not script.store(line, 0, enables=0xFFFF)
    script.load(line, 0)
    script.core_reset_end()
    script.quiet()
    script.read_baseline()
    script.axi_read(model.REGISTER_CTRL, 0xF, mask=0xF)
    script.axi_sync()

    # reg_rst_n alone clears it, and a store right after the reset merges
    script.reg_reset(2)
    script.uncertain_counters.update(("buffer_loads", "writebacks"))
    assert not script.store(line, 1, enables=0xFFFF)
    script.load(line, 1)
    script.axi_read(model.REGISTER_CTRL, 0x7, mask=0xF)
    script.axi_sync()
    script.quiet(16)
    read_status(script, 0x3)
    script.fill(line, EXCLUSIVE)
    load_every_chunk(script, line)
    script.quiet()
    script.check_counters()


# ECO 1 Murphi counterexamples

# Where the write of CTRL[3] is placed against a fill in the sweep below, as a wait before the
# round, the fill's delay and a wait after beat 0. The write is started with the fill, whose
# beat 0 is then held back by the delay, or that many cycles after beat 0. The register clock
# moves axi_bvalid in steps of two cycles, and a delay or wait of one cycle gives the other.
SWEEP_WRITE_FIRST = tuple((0, delay, None) for delay in range(7)) + ((1, 0, None),)
SWEEP_FILL_FIRST = tuple((0, delay, after) for after in (0, 2, 4) for delay in (0, 1))


def murphi_eco1_store_behind_fill_old_setting(script):
    script.case("murphi_eco1_store_behind_fill_old_setting")
    # CTRL[3] changes while a fill of set S is in the bank, and a store to an absent line of S,
    # accepted after the write response and between the fill's beats, waits behind the fill. The
    # store must be decided with the new value, wherever in the fill the write lands. Over the
    # rounds axi_bvalid rises in every cycle from the one before beat 0 to 11 cycles after it,
    # in both directions, and each fill swaps the set buffer away from a dirty set first.
    set_index = 0
    for lead, delay, after in SWEEP_WRITE_FIRST + SWEEP_FILL_FIRST:
        for disabled in (True, False):
            if lead:
                script.wait(lead)
            incoming = script.new_line(set_index)
            line = script.new_line(set_index)
            value = 0x7 | (model.CTRL_MERGE_DISABLE if disabled else 0)
            if after is None:
                script.axi_write(model.REGISTER_CTRL, value)
            script.fill(incoming, EXCLUSIVE, hold=True, delay=delay)
            script.emit(FILL_OPEN)
            if after is not None:
                script.wait(after)
                script.axi_write(model.REGISTER_CTRL, value)
            script.axi_sync()
            data = script.changed_bytes(line, 0, 0xFFFF)
            assert not script.store(line, 0, enables=0xFFFF, data=data, in_gap_of_set=True)
            script.wait(4)
            script.emit(RELEASE)
            script.fill_sync()
            script.quiet()
            assert (script.bank.record_of(line) is None) == disabled
            read_status(script, 0x1 if disabled else 0x3)
            script.load(line, 0)
            script.quiet()

            # the core replays a refused store after its fetch, and a performed one needs none
            script.fill(line, EXCLUSIVE)
            if disabled:
                assert script.store(line, 0, enables=0xFFFF, data=data)
            assert script.load(line, 0)
            script.quiet()
            assert bytes(script.bank.truth_line(line)[0:16]) == data
            set_index += 1
    script.check_counters()


def murphi_eco1_store_lost_across_switch(script):
    script.case("murphi_eco1_store_lost_across_switch")
    # Under merging off a load of B misses and the core fetches B. Merging is turned on while
    # B's fill in S is between its beats, and a store to an absent line C follows the write
    # response. C is decided with merging on, so it becomes held with the store's bytes, and C's
    # fill in E closes it in M around them. C is in B's set, then in another set.
    for set_index, same_set in ((30, True), (32, False)):
        set_merge(script, True)
        fetched = script.new_line(set_index)
        assert not script.load(fetched, 2)
        script.quiet()
        script.fill(fetched, SHARED, hold=True)
        script.emit(FILL_OPEN)
        set_merge(script, False, settle=False)
        line = script.new_line(set_index if same_set else set_index + 1)
        data = script.changed_bytes(line, 1, 0xFFFF)
        timing = {"in_gap_of_set": True} if same_set else {"in_gap": True}
        assert not script.store(line, 1, enables=0xFFFF, data=data, **timing)
        script.wait(4)
        script.emit(RELEASE)
        script.fill_sync()
        script.quiet()
        assert script.bank.record_of(line) is not None
        read_status(script, 0x3)
        assert script.load(line, 1)
        load_every_chunk(script, fetched)
        script.quiet()
        script.fill(line, EXCLUSIVE)
        load_every_chunk(script, line)
        script.quiet()
        assert bytes(script.bank.truth_line(line)[16:32]) == data
        read_status(script, 0x1)
        push_out(script, line, EXCLUSIVE, modified=True)
    script.check_counters()


def murphi_eco1_write_between_take_and_merge(script):
    script.case("murphi_eco1_write_between_take_and_merge")
    # A store to an absent line of a full set picks its victim, and the L2 holds back the
    # victim's eviction, so the store waits between its take of the way and its merge. CTRL[3]
    # is set to 1 meanwhile. The store has begun to make its line held, so it is still performed
    # and answered with st_miss = 1. The first round releases the eviction 6 cycles after the
    # write response, and the others 0 to 6 cycles after the write is started, which moves
    # axi_bvalid from just after the store's response to before the eviction's first beat.
    for round_index, release in enumerate((None, 0, 1, 2, 3, 4, 5, 6)):
        set_index = 40 + round_index
        fill_set(script, set_index, (MODIFIED,) * 4)
        script.quiet()
        victim = line_in_way(script, set_index, script.bank.plru_order(set_index)[0])
        script.ready(HOLD_EVICT)
        line = script.new_line(set_index)
        data = script.changed_bytes(line, 0, 0xFFFF)
        assert not script.store(line, 0, enables=0xFFFF, data=data)
        script.wait_eviction_offer()
        script.axi_write(model.REGISTER_CTRL, 0xF)
        if release is None:
            script.axi_sync()
            script.wait(6)
            script.ready(0)
        else:
            script.wait(release)
            script.ready(0)
            script.axi_sync()
        script.quiet(16)
        assert script.bank.record_of(line) is not None
        read_status(script, 0x3)
        assert script.load(line, 0)
        assert not script.load(line, 1)
        assert not script.load(victim, 0)
        script.quiet()

        # the fill closes the line around the store's bytes, and they leave with it
        script.fill(line, EXCLUSIVE)
        load_every_chunk(script, line)
        script.quiet()
        assert bytes(script.bank.truth_line(line)[0:16]) == data
        read_status(script, 0x1)
        push_out(script, line, EXCLUSIVE, modified=True)
        set_merge(script, False)
    script.check_counters()


ECO1_DIRECTED = (
    merge_off_absent_line,
    merge_off_shared_line,
    merge_off_held_line,
    merge_off_zero_enables,
    merge_off_hits,
    merge_off_touch,
    merge_switch_in_fill_gap,
    merge_switch_store_waits_for_fill,
    merge_switch_gap_other_set,
    merge_counter_freeze,
    merge_disable_data_before_address,
    merge_off_waiting_store,
    merge_off_resets,
    murphi_eco1_store_behind_fill_old_setting,
    murphi_eco1_store_lost_across_switch,
    murphi_eco1_write_between_take_and_merge,
)


def merge_disable_register(script):
    ctrl = model.REGISTER_CTRL
    script.axi_write(ctrl, 0xF)
    script.axi_read(ctrl, 0xF, mask=0xF)
    script.axi_write(ctrl, 0x8, strobes=0x1)
    script.axi_read(ctrl, 0x8, mask=0xF)
    script.axi_write(ctrl, 0x7, strobes=0xE)
    script.axi_read(ctrl, 0x8, mask=0xF)
    script.axi_write(ctrl, 0xFFFFFFFF)
    script.axi_read(ctrl, 0xF)
    script.axi_read(model.REGISTER_ID, script.bank.id_value)
    script.axi_write(ctrl, 0x7, order=WRITE_DATA_FIRST | WRITE_OTHER_DATA, skew=4)
    script.axi_read(ctrl, 0x7, mask=0xF)
    script.axi_write(ctrl, 0xF, order=WRITE_DATA_FIRST | WRITE_OTHER_DATA, skew=2)
    script.axi_read(ctrl, 0xF, mask=0xF)
    script.axi_write(ctrl, 0x7, order=WRITE_ADDRESS_FIRST, skew=3)
    script.axi_read(ctrl, 0x7)
    script.axi_sync()


def register_counters_merge_off(script):
    script.case("register_counters_merge_off")
    # every refused store counts in STORE_MISSES
    exclusive, shared, modified = fill_set(script, 8, (EXCLUSIVE, SHARED, MODIFIED))
    held = script.new_line(8)
    assert not script.store(held, 0, enables=0xFFFF)
    script.quiet()
    set_merge(script, True)
    absent = script.new_line(9)
    assert not script.store(absent, 1, enables=0xFFFF)
    assert not script.store(absent, 2, enables=0)
    assert not script.store(shared, 1, enables=0x00FF)
    assert not script.store(held, 1, enables=0xFFFF)
    assert script.store(exclusive, 2, enables=0xFFFF)
    assert script.store(modified, 3, silent=True)
    script.load(held, 0)
    script.load(absent, 1)
    script.quiet()
    script.check_counters()
    set_merge(script, False)
    close_all(script, (held,))
    script.check_counters()


def build_directed(seed, revision="base"):
    script = Script(seed, revision)
    if script.bank.eco1:
        cases = ECO1_DIRECTED
    elif script.final:
        cases = FINAL_DIRECTED
    else:
        cases = DIRECTED
    for case in cases:
        case(script)
    script.end()
    return script


def build_registers(seed, revision="base"):
    script = Script(seed, revision)
    register_map(script)
    if script.final:
        register_counters_final(script)
    else:
        register_counters(script)
    if script.bank.eco1:
        register_counters_merge_off(script)
    script.end()
    return script


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--revision", choices=model.REVISIONS + ("all",), default="all",
                        help="the files of the final drop and of the ECO 1 revision go to the folders "
                             "final/ and final_eco1/ under --out")
    arguments = parser.parse_args()
    for revision in model.REVISIONS:
        if arguments.revision not in (revision, "all"):
            continue
        out = pathlib.Path(arguments.out)
        if revision != "base":
            out = out / revision
        out.mkdir(parents=True, exist_ok=True)
        build_directed(arguments.seed, revision).write_file(out / "directed.hex", "model/make_cases.py")
        build_registers(arguments.seed, revision).write_file(out / "registers.hex", "model/make_cases.py")


if __name__ == "__main__":
    main()
