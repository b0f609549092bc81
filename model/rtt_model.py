# Ashtabula-RTT reference model

import bisect
import pathlib
import re
from collections import deque
from dataclasses import dataclass, field

import numpy as np

PACKAGE = pathlib.Path(__file__).resolve().parents[1] / "rtl" / "rtt_pkg.sv"
STAGES_RANGE = range(1, 6)


def package_stages(path=PACKAGE):
    """STAGES as the RTL package sets it, so that model and design never differ."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise RuntimeError(f"cannot read the RTL package for STAGES: {error}") from None
    found = re.findall(r"^\s*parameter\s+int\s+STAGES\s*=\s*(\d+)\s*;", text, re.MULTILINE)
    if len(found) != 1:
        raise RuntimeError(f"{path}: expected one line 'parameter int STAGES = N;', "
                           f"found {len(found)}")
    stages = int(found[0])
    if stages not in STAGES_RANGE:
        raise RuntimeError(f"{path}: STAGES = {stages} lies outside 1 to 5")
    return stages


# sizes
STAGES = package_stages()
LANES = 4
SHARDS = 4
QUEUE_DEPTH = 8
TABLE_ENTRIES = 1024

# hash constants
GOLDEN_RATIO = 0x9E3779B9
STAGE_SEED = (0x243F6A88, 0x85A308D3, 0x13198A2E, 0x03707344, 0xA4093822)

# timing rules
TIME_BITS = 24
TIME_MASK = (1 << TIME_BITS) - 1
TIME_SPAN = 1 << TIME_BITS
NEGATIVE_AGE = 1 << 23
TIMEOUT_RESET = 1_000_000
TIMEOUT_MAX = (1 << 23) - 1
RESET_IGNORED_EDGES = 5
TABLE_CLEAR_CYCLES = 256
FIRST_PROCESSED_EDGE = RESET_IGNORED_EDGES + TABLE_CLEAR_CYCLES + 1

# shard time, table flush and scrubber window
SLOT_SKEW = 4096
EXPIRY_SLACK = 8192
SOURCE_LAG = 1 << 16
STEP_CAP = 1 << 21
FLUSH_DRAIN_CYCLES = 16
FLUSH_CYCLES = FLUSH_DRAIN_CYCLES + TABLE_CLEAR_CYCLES + 1
STALE_CYCLES = 8192
INVALIDATION_PLACES = 8
STARVED_CYCLES = 64

MASK32 = 0xFFFFFFFF

# slot record fields (name, low bit, width)
SLOT_FIELDS = (
    ("src_addr", 0, 32),
    ("dst_addr", 32, 32),
    ("src_port", 64, 16),
    ("dst_port", 80, 16),
    ("seq", 96, 32),
    ("ack", 128, 32),
    ("flags", 160, 9),
    ("payload_len", 169, 16),
    ("timestamp", 185, 32),
)
SLOT_W = 217

FLAG_FIN = 1 << 0
FLAG_SYN = 1 << 1
FLAG_RST = 1 << 2
FLAG_PSH = 1 << 3
FLAG_ACK = 1 << 4

# lane record fields (name, low bit, width)
LREC_FIELDS = (
    ("a", 0, 32),
    ("b", 32, 32),
    ("c", 64, 32),
    ("insert_key", 96, 32),
    ("probe_key", 128, 32),
    ("timestamp", 160, 24),
    ("insert_req", 184, 1),
    ("probe_req", 185, 1),
    ("direction", 186, 1),
)
LREC_W = 187

# register map
ID_VALUE = 0x5254_0001 | (STAGES << 8)
TOP_REGISTERS = {
    0x0000: "ID",
    0x0001: "TIMEOUT",
    0x0002: "STATUS",
    0x0010: "PARSER_RECORDS",
    0x0011: "PARSER_CLEAR_DROPS",
    0x0012: "EST_SAMPLES",
    0x0013: "EST_DUPLICATES",
    0x0014: "EST_TAG_UPDATES",
}
PARTITION_BASE = 0x0100
PARTITION_STRIDE = 0x40
PARTITION_REGISTERS = {
    0x00: "TIMEOUT",
    0x01: "LANE_RECORDS",
    0x02: "OPS_INSERT",
    0x03: "OPS_PROBE",
    0x04: "PROBE_MISSES",
    0x05: "PROBE_SAMPLES",
    0x06: "PROBE_RETRANSMISSIONS",
    0x07: "SCRUB_INVALIDATIONS",
    0x08: "QUEUE_DROPS0",
    0x09: "QUEUE_DROPS1",
    0x0A: "QUEUE_DROPS2",
    0x0B: "QUEUE_DROPS3",
    0x0C: "SCRUB_PASSES",
}
TOP_COUNTERS = ("PARSER_RECORDS", "PARSER_CLEAR_DROPS", "EST_SAMPLES",
                "EST_DUPLICATES", "EST_TAG_UPDATES")
PARTITION_COUNTERS = tuple(name for name in PARTITION_REGISTERS.values() if name != "TIMEOUT")

# register access bounds in cycles
TOP_ACCESS_MAX = 4
PARTITION_ACCESS_MAX = 10
DRIVER_GAP_MAX = 3

# Margins for what the block does not show exactly. The model runs every
# shard on the parser's cycle count, while the design reaches the shard some
# fixed cycles later and scrubs on its own schedule, so decisions near these
# margins are refused instead of guessed.
SCRUB_TWO_PASSES = 4096
PIPELINE_MARGIN = 64
TIME_MARGIN_NS = 64
COUNTER_LAG = 100
TIMEOUT_FREE_CYCLES = 256
RESET_QUIET_CYCLES = 300

# An issued timestamp reaches the shard's time this many cycles after the
# grant, so a record marked at arrival is judged against the time of earlier
# grants only.
NOW_DELAY = 2

# A probe's matches join their stage's invalidation places this many cycles
# after its issue, counted on the operations' use of the macros.
INVALIDATION_DELAY = 6

# A walker blocked for STARVED_CYCLES makes its shard skip a grant. Writes
# can block it beside the operations, so a run of operations on one macro
# this much shorter may already do so where invalidations may be written.
STARVED_MARGIN = 8

# The shard grants nothing this many cycles after it grants the operation
# that holds a walker for the last of its STARVED_CYCLES: 12 cycles from the
# grant to the macros, then two to the arbiter.
STARVED_SKIP_DELAY = 14

# Cycles of operations before a run on one macro that place the walker.
WALK_HISTORY = 16


class AmbiguousCase(Exception):
    """The specification leaves the outcome of this stimulus open."""


# Older Jenkins mix, as used for flow lookup in "Real-time network flow
# feature extraction system design" (Journal of Harbin University of Science
# and Technology, 2017), section 2.3.
def mix(a, b, c):
    a = ((a - b - c) ^ (c >> 13)) & MASK32
    b = ((b - c - a) ^ (a << 8)) & MASK32
    c = ((c - a - b) ^ (b >> 13)) & MASK32
    a = ((a - b - c) ^ (c >> 12)) & MASK32
    b = ((b - c - a) ^ (a << 16)) & MASK32
    c = ((c - a - b) ^ (b >> 5)) & MASK32
    a = ((a - b - c) ^ (c >> 3)) & MASK32
    b = ((b - c - a) ^ (a << 10)) & MASK32
    c = ((c - a - b) ^ (b >> 15)) & MASK32
    return a, b, c


def order_endpoints(src_addr, src_port, dst_addr, dst_port):
    """Return (direction, low, high) with each endpoint as (addr, port)."""
    source = (src_addr << 16) | src_port
    destination = (dst_addr << 16) | dst_port
    if source <= destination:
        return 0, (src_addr, src_port), (dst_addr, dst_port)
    return 1, (dst_addr, dst_port), (src_addr, src_port)


def lane_mix(low, high):
    a = (GOLDEN_RATIO + low[0]) & MASK32
    b = (GOLDEN_RATIO + high[0]) & MASK32
    c = (low[1] << 16) | high[1]
    return mix(a, b, c)


def flow_of(src_addr, src_port, dst_addr, dst_port):
    _, low, high = order_endpoints(src_addr, src_port, dst_addr, dst_port)
    return lane_mix(low, high)[2] & 0xFFF


def stage_hash(a, b, c, key, direction, stage):
    """Return (address, signature) of an operation in one table stage."""
    a, b, c = mix((a + key) & MASK32, (b + direction) & MASK32,
                  (c + STAGE_SEED[stage]) & MASK32)
    return c & 0x3FF, ((b & 0x7F) << 32) | a


def fold(ack):
    return (ack & 0x7FF) ^ ((ack >> 11) & 0x7FF) ^ ((ack >> 22) & 0x3FF)


def pack_fields(fields, values):
    word = 0
    for name, low, width in fields:
        value = values[name]
        if value >> width:
            raise ValueError(f"{name} = {value:#x} does not fit {width} bits")
        word |= value << low
    return word


def unpack_fields(fields, word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in fields}


@dataclass
class Slot:
    src_addr: int = 0
    dst_addr: int = 0
    src_port: int = 0
    dst_port: int = 0
    seq: int = 0
    ack: int = 0
    flags: int = 0
    payload_len: int = 0
    timestamp: int = 0

    def pack(self):
        return pack_fields(SLOT_FIELDS, self.__dict__)

    @classmethod
    def unpack(cls, word):
        return cls(**unpack_fields(SLOT_FIELDS, word))


@dataclass
class LaneRecord:
    a: int
    b: int
    c: int
    insert_key: int
    probe_key: int
    timestamp: int
    insert_req: int
    probe_req: int
    direction: int

    @property
    def flow(self):
        return self.c & 0xFFF

    @property
    def shard(self):
        return (self.c >> 10) & 0x3

    @property
    def row(self):
        return self.c & 0x3FF

    def pack(self):
        return pack_fields(LREC_FIELDS, self.__dict__)

    @classmethod
    def unpack(cls, word):
        return cls(**unpack_fields(LREC_FIELDS, word))


def lane(slot):
    """Turn one slot record into the lane record sent to its shard."""
    direction, low, high = order_endpoints(slot.src_addr, slot.src_port,
                                           slot.dst_addr, slot.dst_port)
    a, b, c = lane_mix(low, high)
    syn = 1 if slot.flags & FLAG_SYN else 0
    fin = 1 if slot.flags & FLAG_FIN else 0
    insert_req = 1 if (slot.payload_len or syn or fin) else 0
    probe_req = 1 if slot.flags & FLAG_ACK else 0
    return LaneRecord(
        a=a, b=b, c=c,
        insert_key=(slot.seq + slot.payload_len + syn + fin) & MASK32,
        probe_key=slot.ack,
        timestamp=slot.timestamp & TIME_MASK,
        insert_req=insert_req,
        probe_req=probe_req,
        direction=direction,
    )


# table entry
def pack_entry(valid, signature, send_time):
    return (valid << 63) | (signature << 24) | send_time


def unpack_entry(word):
    return (word >> 63) & 1, (word >> 24) & ((1 << 39) - 1), word & TIME_MASK


@dataclass
class FlowRow:
    sampled: int = 0
    srtt: int = 0
    rttvar: int = 0
    tags: list = field(default_factory=lambda: [0, 0])

    def pack(self):
        return (self.sampled | (self.srtt << 1) | (self.rttvar << 22)
                | (self.tags[0] << 42) | (self.tags[1] << 53))

    @classmethod
    def unpack(cls, word):
        return cls(word & 1, (word >> 1) & 0x1FFFFF, (word >> 22) & 0xFFFFF,
                   [(word >> 42) & 0x7FF, (word >> 53) & 0x7FF])


def rfc6298_update(srtt, rttvar, rtt, first):
    """RTTVAR first, then SRTT, in units of 8 ns."""
    r = rtt >> 3
    if first:
        return r, r >> 1
    rttvar = rttvar - (rttvar >> 2) + (abs(srtt - r) >> 2)
    srtt = srtt - (srtt >> 3) + (r >> 3)
    return srtt, rttvar


def pack_sample(flow, rtt, srtt, rttvar, first, direction):
    return (flow | (rtt << 12) | ((srtt * 8) << 36) | ((rttvar * 8) << 60)
            | (first << 84) | (direction << 85))


def unpack_sample(word):
    return {
        "flow": word & 0xFFF,
        "rtt": (word >> 12) & TIME_MASK,
        "srtt": (word >> 36) & TIME_MASK,
        "rttvar": (word >> 60) & TIME_MASK,
        "first": (word >> 84) & 1,
        "direction": (word >> 85) & 1,
    }


class EstimatorBank:
    def __init__(self, bank, counters):
        self.bank = bank
        self.counters = counters
        self.rows = {}

    def handle(self, cycle, row, ack, direction, rtt=None):
        """Apply a sample (rtt given) or a tag-only update; return the export word or None."""
        state = self.rows.setdefault(row, FlowRow())
        tag = fold(ack)

        # duplicate ACK
        if state.sampled and state.tags[direction] == tag:
            self.counters.add("top", "EST_DUPLICATES", cycle)
            return None

        # tag-only update
        if rtt is None:
            state.tags[direction] = tag
            self.counters.add("top", "EST_TAG_UPDATES", cycle)
            return None

        # sample
        first = 0 if state.sampled else 1
        state.srtt, state.rttvar = rfc6298_update(state.srtt, state.rttvar, rtt, first)
        if state.srtt >> 21 or state.rttvar >> 20:
            raise ValueError(f"row {row} estimate out of range")
        state.sampled = 1
        state.tags[direction] = tag
        self.counters.add("top", "EST_SAMPLES", cycle)
        return pack_sample((self.bank << 10) | row, rtt, state.srtt, state.rttvar,
                           first, direction)


class Counters:
    """Every counter as the list of cycles at which it counted."""

    def __init__(self):
        self.events = {}

    def add(self, owner, name, cycle):
        self.events.setdefault((owner, name), []).append(cycle)

    def total(self, owner, name):
        return len(self.events.get((owner, name), ()))

    def before(self, owner, name, cycle):
        return bisect.bisect_left(self.events.get((owner, name), ()), cycle)


@dataclass
class Entry:
    signature: int
    send_time: int
    written: int
    stage: int
    address: int
    replaced: int = None


@dataclass
class QueueItem:
    record: LaneRecord
    lane: int
    arrival: int
    probe_done: bool = False
    step: bool = False
    lagging: bool = False


@dataclass
class Operation:
    """One issued shard operation, kept for tests and case checks."""
    cycle: int
    shard: int
    lane: int
    kind: str
    record: LaneRecord
    matches: int = 0
    rtt: int = None
    stage: int = None


@dataclass
class Flush:
    """A table flush: the cycle that granted nothing first, and the record that caused it."""
    cycle: int
    item: QueueItem

    @property
    def grants_again(self):
        return self.cycle + FLUSH_CYCLES


@dataclass
class Window:
    """Cycles first..last after a step, with the time from before it (as the running count
    stood then), in which records from before the step are recognized and the scrubbers hold."""
    first: int
    last: int
    previous: int
    running: int


def near(value, bound):
    return abs(value - bound) < TIME_MARGIN_NS


def inside(value, low, high):
    """value in [low, high): True, False, or None within the time margin of an end."""
    if near(value, low) or near(value, high):
        return None
    return low <= value < high


def any_of(tests):
    """Three-valued OR: None where the outcome rests on an uncertain test."""
    if True in tests:
        return True
    if None in tests:
        return None
    return False


def all_of(tests):
    """Three-valued AND: None where the outcome rests on an uncertain test."""
    if False in tests:
        return False
    if None in tests:
        return None
    return True


def step_mark(lead, step, offset, before, window):
    """Mark test of a record `lead` ns ahead of the shard's time and `lead + offset` ahead of
    its reference count: True, False, or None where the margin leaves it open."""
    if lead < TIME_MARGIN_NS or lead > TIME_SPAN - TIME_MARGIN_NS:
        ahead = None
    else:
        ahead = inside(lead, 1, NEGATIVE_AGE)
    far_ahead = all_of([ahead, any_of([inside(lead, step, NEGATIVE_AGE),
                                       inside((lead + offset) & TIME_MASK, step, NEGATIVE_AGE)])])
    far_behind = inside(lead, NEGATIVE_AGE, TIME_SPAN - SOURCE_LAG)
    return any_of([all_of([far_ahead, not before]), all_of([far_behind, not window])])


class Shard:
    def __init__(self, index, block):
        self.index = index
        self.block = block
        self.queues = [deque() for _ in range(LANES)]
        self.pointer = 0
        self.insert_stage = 0
        self.tables = [dict() for _ in range(STAGES)]
        self.entries = []
        self.time = 0
        self.time_loaded = False
        self.highest = 0
        self.loaded_at = None
        self.phase = 0
        self.running = 0
        self.time_history = []
        self.peaks = []
        self.moves = []
        self.base_moves = []
        self.pending_load = None
        self.flushes = []
        self.windows = []
        self.busy = [(None, None, 0, None)] * STAGES
        self.walker_waits = [set()] * STAGES
        self.skips = set()
        self.starved = []
        self.last_match = [None] * STAGES
        self.pending_checks = []
        self.macro_use = [dict() for _ in range(STAGES)]
        self.invalidated = []

    # arbiter, called before the cycle's arrivals are accepted
    def issue(self, cycle):
        flush = self.flushes[-1] if self.flushes else None
        if flush is not None and cycle < flush.grants_again:
            return None
        # A record that joins its queue in the flush's last cycle keeps its mark.
        if flush is not None and cycle == flush.grants_again:
            for queue in self.queues:
                for item in queue:
                    if item.arrival < cycle - 1:
                        item.step = False

        # a marked head stops the arbiter and flushes the tables, with the
        # timestamp of the lowest marked lane
        marked = [queue[0] for queue in self.queues if queue and queue[0].step]
        if marked:
            self.flush(cycle, marked[0])
            return None

        # the starvation guard leaves the pointer where it is
        if cycle in self.skips:
            return None

        for step in range(LANES):
            lane_index = (self.pointer + step) % LANES
            queue = self.queues[lane_index]
            if queue:
                break
        else:
            return None
        self.pointer = (lane_index + 1) % LANES
        item = queue[0]
        record = item.record
        if record.probe_req and not item.probe_done:
            item.probe_done = True
            if not record.insert_req:
                queue.popleft()
            return self.probe(cycle, item)
        queue.popleft()
        return self.insert(cycle, item)

    def accept(self, cycle, lane_index, record):
        queue = self.queues[lane_index]
        if len(queue) + 1 > QUEUE_DEPTH:
            self.block.counters.add(self.index, f"QUEUE_DROPS{lane_index}", cycle)
            return False
        queue.append(QueueItem(record, lane_index, cycle, step=self.step_test(cycle, record),
                               lagging=self.lag_test(cycle, record)))
        return True

    def backlog(self, cycle):
        operations = sum(2 if (item.record.insert_req and item.record.probe_req
                               and not item.probe_done) else 1
                         for queue in self.queues for item in queue)
        marked = sum(item.step for queue in self.queues for item in queue)
        stall = max(0, self.flushes[-1].grants_again - cycle) if self.flushes else 0
        stall += sum(1 for skip in self.skips if skip >= cycle)
        return operations + stall + FLUSH_CYCLES * marked

    # table flush
    def flush(self, cycle, item):
        self.flushes.append(Flush(cycle, item))
        self.windows.append(Window(cycle + 1, cycle + FLUSH_CYCLES + STALE_CYCLES - 2,
                                   self.visible_time(cycle), self.running))
        self.pending_load = item.record.timestamp
        for table in self.tables:
            for entry in table.values():
                entry.replaced = cycle
        self.tables = [dict() for _ in range(STAGES)]

    def visible_time(self, cycle):
        """Shard time as a record arriving in `cycle` is judged against, or None before the load."""
        if self.loaded_at is None or self.loaded_at + NOW_DELAY > cycle:
            return None
        time = self.time
        for effect, delta in reversed(self.moves):
            if effect <= cycle:
                break
            time -= delta
        return time & TIME_MASK

    def step_test(self, cycle, record):
        """Mark a record whose timestamp steps the shard's time too far to follow."""
        now = self.visible_time(cycle)
        if now is None:
            return False
        window = self.window_at(cycle) is not None
        before = self.from_before(cycle, record.timestamp)
        lead = (record.timestamp - now) & TIME_MASK
        low, high = self.block.scrub_timeouts(cycle, cycle)
        steps = {min(int(timeout) + EXPIRY_SLACK, STEP_CAP) for timeout in (low[0], high[0])}

        # The reference count moves with the time except for the moves since
        # it was last set, which happens when every stage completes a pass.
        horizon = cycle - SCRUB_TWO_PASSES
        self.base_moves = [move for move in self.base_moves if move[0] > horizon]
        offsets = {0}
        total = 0
        for effect, delta in reversed(self.base_moves):
            if effect <= cycle:
                total += delta
                offsets.add(total)

        outcomes = {step_mark(lead, step, offset, before, window)
                    for step in steps for offset in offsets}
        marked = outcomes.pop() if len(outcomes) == 1 else None
        if marked is None:
            raise AmbiguousCase(f"shard {self.index} cycle {cycle}: record {lead} ns ahead of "
                                f"the shard's time may or may not flush the tables")
        return marked

    def lag_test(self, cycle, record):
        """A record behind the shard's time by more than the slot skew as it joins its queue."""
        now = self.visible_time(cycle)
        if now is None:
            return False
        lead = (record.timestamp - now) & TIME_MASK
        for bound in (NEGATIVE_AGE, TIME_SPAN - SLOT_SKEW):
            if near(lead, bound):
                raise AmbiguousCase(f"shard {self.index} cycle {cycle}: record {lead} ns ahead "
                                    f"of the shard's time on arrival lies at a bound")
        return NEGATIVE_AGE <= lead < TIME_SPAN - SLOT_SKEW

    def window_at(self, cycle):
        """The stale window open in `cycle`, the one opened last where two overlap."""
        for window in reversed(self.windows):
            if window.first <= cycle <= window.last:
                return window
            if window.last < cycle:
                return None
        return None

    def from_before(self, cycle, timestamp):
        """A record within the scrubber's slack of the time from before the last step."""
        window = self.window_at(cycle)
        if window is None:
            return False
        previous = window.previous + self.running - window.running
        distance = (timestamp - previous) & TIME_MASK
        if distance >= NEGATIVE_AGE:
            distance = TIME_SPAN - distance
        if near(distance, EXPIRY_SLACK):
            raise AmbiguousCase(f"shard {self.index} cycle {cycle}: record {distance} ns from "
                                f"the time before the step")
        return distance <= EXPIRY_SLACK

    # local time
    def move(self, effect, delta):
        if delta < 0:
            self.peaks.append((len(self.time_history), self.time))
        self.time += delta
        self.moves.append((effect, delta))
        self.base_moves.append((effect, delta))
        del self.moves[:-8]

    def follow(self, cycle, timestamp, lagging):
        """Move the time for an operation granted in `cycle`, as judged in the next one;
        `lagging` is the record's lag test on arrival."""
        if not self.time_loaded:
            self.time = timestamp & TIME_MASK
            self.time_loaded = True
            self.highest = timestamp & TIME_MASK
            self.loaded_at = cycle
            self.moves = []
            self.base_moves = []
            return
        stale = self.from_before(cycle + 1, timestamp)
        window = self.window_at(cycle + 1) is not None
        lead = (timestamp - self.time) & TIME_MASK
        for bound in (SLOT_SKEW, NEGATIVE_AGE, TIME_SPAN - SOURCE_LAG, TIME_SPAN - SLOT_SKEW):
            if near(lead, bound):
                raise AmbiguousCase(f"shard {self.index} cycle {cycle}: timestamp {lead} ns "
                                    f"ahead of the shard's time lies at a bound")

        # a move ahead by more than the slot skew opens a stale window
        if 0 < lead < NEGATIVE_AGE and not stale:
            if lead > SLOT_SKEW:
                effect = cycle + NOW_DELAY
                self.windows.append(Window(effect, effect + STALE_CYCLES - 2, self.time,
                                           self.running))
            self.move(cycle + NOW_DELAY, lead)
        elif TIME_SPAN - SOURCE_LAG <= lead < TIME_SPAN - SLOT_SKEW and lagging and not window:
            # no lower than the highest timestamp issued before, if that lies
            # within the slot skew above the record
            margin = (self.highest - timestamp) & TIME_MASK
            self.move(cycle + NOW_DELAY, lead - TIME_SPAN + (margin if margin <= SLOT_SKEW else 0))
        if 0 < (timestamp - self.highest) & TIME_MASK < NEGATIVE_AGE:
            self.highest = timestamp & TIME_MASK

    def time_at(self, cycle):
        """The shard's time in a later cycle, if no operation moves it before then."""
        ahead = cycle - len(self.time_history)
        return self.time + 2 * ((self.phase + ahead) // 3)

    def tick(self):
        # the highest timestamp issued moves to 2^21 ns below the time once
        # the time runs 2^22 ns past it (the RTL moves it two edges after its
        # test, a difference that needs 2^22 ns without traffic to show)
        if self.time_loaded and NEGATIVE_AGE // 2 <= (self.time - self.highest) & TIME_MASK < NEGATIVE_AGE:
            self.highest = (self.time - NEGATIVE_AGE // 4) & TIME_MASK
        self.phase += 1
        if self.phase == 3:
            self.phase = 0
            self.time += 2
            self.running += 2

        # load the flushing record's timestamp at the edge after the stop
        if self.pending_load is not None:
            cycle = len(self.time_history) + 1
            self.move(cycle + 1, (self.pending_load - self.time) & TIME_MASK)
            self.highest = self.pending_load & TIME_MASK
            self.base_moves = []
            self.pending_load = None
        self.time_history.append(self.time)

    # table operations
    def insert(self, cycle, item):
        record = item.record
        self.follow(cycle, record.timestamp, item.lagging)
        stage = self.insert_stage
        self.insert_stage = (self.insert_stage + 1) % STAGES
        where, signature = stage_hash(record.a, record.b, record.c, record.insert_key,
                                      record.direction, stage)
        self.use_macro(stage, cycle, where >> 8)
        old = self.tables[stage].get(where)
        if old is not None:
            old.replaced = cycle
        entry = Entry(signature, record.timestamp, cycle, stage, where)
        self.tables[stage][where] = entry
        self.entries.append(entry)
        self.block.counters.add(self.index, "OPS_INSERT", cycle)
        return Operation(cycle, self.index, item.lane, "insert", record, stage=stage)

    def probe(self, cycle, item):
        record = item.record
        self.follow(cycle, record.timestamp, item.lagging)
        direction = record.direction ^ 1
        counters = self.block.counters
        counters.add(self.index, "OPS_PROBE", cycle)
        timeouts = self.block.probe_timeouts(item.arrival)
        matched = []
        for stage in range(STAGES):
            where, signature = stage_hash(record.a, record.b, record.c, record.probe_key,
                                          direction, stage)
            self.use_macro(stage, cycle, where >> 8)
            entry = self.tables[stage].get(where)
            if entry is None or entry.signature != signature:
                continue
            age = (record.timestamp - entry.send_time) & TIME_MASK
            fits = {age <= timeout for timeout in timeouts}
            if len(fits) > 1:
                raise AmbiguousCase(
                    f"shard {self.index} cycle {cycle}: probe of age {age} ns meets a "
                    f"TIMEOUT write in its free window")
            if not fits.pop():
                continue
            if self.scrubbed(entry, cycle):
                continue
            if self.held(stage, cycle):
                raise AmbiguousCase(
                    f"shard {self.index} cycle {cycle}: probe matches in stage {stage}, whose "
                    f"invalidation places may all be taken")
            self.pending_checks.append((entry, cycle))
            matched.append((entry, age))

        # a match is used up
        for entry, _ in matched:
            self.last_match[entry.stage] = cycle
            if any(stage == entry.stage and first <= cycle <= skip + PIPELINE_MARGIN
                   for stage, first, skip in self.starved):
                raise AmbiguousCase(
                    f"shard {self.index} cycle {cycle}: a match in stage {entry.stage} may take "
                    f"the free cycle of the starvation guard")
            entry.replaced = cycle
            del self.tables[entry.stage][entry.address]
            self.invalidated.append((cycle, entry.stage, entry.address >> 8))
        self.invalidated = [taken for taken in self.invalidated
                            if taken[0] >= cycle - PIPELINE_MARGIN]
        matches = [age for _, age in matched]

        operation = Operation(cycle, self.index, item.lane, "probe", record,
                              matches=len(matches))
        bank = self.block.banks[self.index]
        if not matches:
            counters.add(self.index, "PROBE_MISSES", cycle)
        elif len(matches) == 1:
            counters.add(self.index, "PROBE_SAMPLES", cycle)
            operation.rtt = matches[0]
            word = bank.handle(cycle, record.row, record.probe_key, direction, matches[0])
            if word is not None:
                self.block.export(self.index, cycle, word)
        else:
            counters.add(self.index, "PROBE_RETRANSMISSIONS", cycle)
            bank.handle(cycle, record.row, record.probe_key, direction)
        return operation

    def use_macro(self, stage, cycle, macro):
        """Note an operation's macro, and follow a run on one macro that starves the walker."""
        self.macro_use[stage][cycle] = macro
        held, last, run, start = self.busy[stage]
        if held == macro and last == cycle - 1:
            run += 1
        else:
            run, start = 1, cycle
        self.busy[stage] = (macro, cycle, run, start)
        if run < STARVED_CYCLES - STARVED_MARGIN:
            return

        # Only operations may hold the walker, so it waits from the cycle in
        # which it first meets the run's macro.
        if run == STARVED_CYCLES - STARVED_MARGIN:
            if not self.quiet(stage, start - WALK_HISTORY, cycle + STARVED_MARGIN + STARVED_SKIP_DELAY):
                raise AmbiguousCase(
                    f"shard {self.index} cycle {cycle}: macro {macro} of stage {stage} busy for "
                    f"{run} cycles beside invalidation writes may starve its scrubber, and the "
                    f"shard would skip grants")
            self.walker_waits[stage] = self.walker_meets(stage, start, macro)
        waits = self.walker_waits[stage]
        if cycle != min(waits) + STARVED_CYCLES - 1:
            return
        if len(waits) > 1:
            raise AmbiguousCase(
                f"shard {self.index} cycle {cycle}: the walker of stage {stage} may wait on "
                f"macro {macro} from any of cycles {sorted(waits)}, so the guard's cycle is open")
        skip = cycle + STARVED_SKIP_DELAY
        if not self.quiet(stage, start - WALK_HISTORY, skip):
            raise AmbiguousCase(
                f"shard {self.index} cycle {cycle}: invalidation writes may move the starvation "
                f"guard of stage {stage}")
        self.skips.add(skip)
        self.starved.append((stage, start - WALK_HISTORY, skip))

    def walker_meets(self, stage, start, macro):
        """Cycles from which the walker may wait on `macro` in a run that begins at `start`.

        The walker reads on every cycle in which no operation uses its macro,
        and then moves to the next macro, so a few operations before the run
        may leave it on one macro whatever its place before.
        """
        used = self.macro_use[stage]
        places = set(range(4))
        for cycle in range(start - WALK_HISTORY, start):
            taken = used.get(cycle)
            places = {place if place == taken else (place + 1) % 4 for place in places}
        return {start + (macro - place) % 4 for place in places}

    def quiet(self, stage, first, last):
        """True when no invalidation can be written to the stage in cycles first..last."""
        if self.last_match[stage] is not None and self.last_match[stage] >= first - PIPELINE_MARGIN:
            return False
        for flush in self.flushes:
            if flush.cycle <= last + PIPELINE_MARGIN and flush.grants_again + PIPELINE_MARGIN >= first:
                return False
        return not any(not self.quick_fresh(entry, last + PIPELINE_MARGIN)
                       and self.possibly_scrubbed(entry, last)
                       for entry in self.tables[stage].values())

    def skipped(self, first, last):
        """Cycles first..last in which the starvation guard granted nothing."""
        return sorted(skip for skip in self.skips if first <= skip <= last)

    def held(self, stage, cycle):
        """True when the stage's invalidation places may all be taken at this probe.

        The matches of recent probes are played through the places, which
        write one entry a cycle whose macro no operation uses. Where the
        scrubber may have expired entries to write, its writes may hold one
        more macro.
        """
        used = self.macro_use[stage]
        first = cycle - PIPELINE_MARGIN
        arrivals = deque((taken + INVALIDATION_DELAY, macro) for taken, taken_stage, macro
                         in self.invalidated if taken >= first and taken_stage == stage)
        if not arrivals:
            return False
        scrubbing = any(not self.quick_fresh(entry, cycle + PIPELINE_MARGIN)
                        and self.possibly_scrubbed(entry, cycle)
                        for entry in self.tables[stage].values())
        waiting = []
        most = 0
        for now in range(first, cycle + INVALIDATION_DELAY):
            while arrivals and arrivals[0][0] <= now:
                waiting.append(arrivals.popleft()[1])
            most = max(most, len(waiting))
            free = {macro for macro in waiting if macro != used.get(now)}
            if len(free) > int(scrubbing):
                waiting.remove(free.pop())
        return most >= INVALIDATION_PLACES

    # scrubber
    def window(self, entry, first, last):
        """Cycles first..last: (possibly, certainly) in the scrubber's expiry window."""
        first = max(first, 1)
        last = min(last, len(self.time_history))
        if last < first:
            empty = np.zeros(0, dtype=bool)
            return empty, empty
        times = np.asarray(self.time_history[first - 1:last], dtype=np.int64)
        low, high = self.block.scrub_timeouts(first, last)
        age = (times - entry.send_time) & TIME_MASK
        fresh = TIME_SPAN - SOURCE_LAG
        possible = (age + TIME_MARGIN_NS > low + EXPIRY_SLACK) & (age - TIME_MARGIN_NS < fresh)
        certain = (age - TIME_MARGIN_NS > high + EXPIRY_SLACK) & (age + TIME_MARGIN_NS < fresh)

        # the scrubbers invalidate nothing in a stale window
        cycles = np.arange(first, last + 1)
        for window in self.windows:
            if window.last + PIPELINE_MARGIN < first or window.first - PIPELINE_MARGIN > last:
                continue
            possible &= ~((cycles >= window.first + PIPELINE_MARGIN)
                          & (cycles <= window.last - PIPELINE_MARGIN))
            certain &= ~((cycles >= window.first - PIPELINE_MARGIN)
                         & (cycles <= window.last + PIPELINE_MARGIN))
        return possible, certain

    def certainly_scrubbed(self, entry, cycle):
        last = cycle - PIPELINE_MARGIN
        if entry.replaced is not None:
            last = min(last, entry.replaced - PIPELINE_MARGIN)
        _, certain = self.window(entry, entry.written + PIPELINE_MARGIN, last)
        return longest_run(certain) >= SCRUB_TWO_PASSES

    def possibly_scrubbed(self, entry, cycle):
        last = cycle + PIPELINE_MARGIN
        if entry.replaced is not None:
            last = min(last, entry.replaced + PIPELINE_MARGIN)

        # The scrubbers hold from the edge after a flush's stop, so an entry
        # from before the flush never meets the time that it loads, which the
        # history holds from the stop's own cycle.
        for flush in self.flushes:
            if flush.cycle >= entry.written:
                last = min(last, flush.cycle - 1)
                break
        possible, _ = self.window(entry, entry.written, last)
        return bool(possible.any())

    def scrubbed(self, entry, cycle):
        if self.quick_fresh(entry, cycle + PIPELINE_MARGIN):
            return False
        return self.certainly_scrubbed(entry, cycle)

    def quick_fresh(self, entry, last):
        """True when the entry can never have reached the expiry window by cycle last."""
        last = min(last, len(self.time_history))
        if last < entry.written:
            return True
        first = max(entry.written, 1)
        start = self.time_history[first - 1]
        highest = max([self.time_history[last - 1]]
                      + [time for cycle, time in self.peaks if first <= cycle <= last])
        span = highest - start
        age = (start - entry.send_time) & TIME_MASK
        lowest = self.block.lowest_timeout + EXPIRY_SLACK
        fresh = TIME_SPAN - SOURCE_LAG
        if age < fresh - TIME_MARGIN_NS:
            return age + span + TIME_MARGIN_NS <= lowest
        if age < fresh + TIME_MARGIN_NS:
            return False
        return age + span + TIME_MARGIN_NS <= TIME_SPAN + lowest

    def check_pending(self):
        for entry, cycle in self.pending_checks:
            if not self.quick_fresh(entry, cycle + PIPELINE_MARGIN) \
                    and not self.certainly_scrubbed(entry, cycle) \
                    and self.possibly_scrubbed(entry, cycle):
                raise AmbiguousCase(
                    f"shard {self.index} cycle {cycle}: probe matches an entry that the "
                    f"scrubber may or may not have removed")
        self.pending_checks = []

    def invalidations(self, first, last):
        """Range of SCRUB_INVALIDATIONS for a read sampled in cycles first..last."""
        low = high = 0
        for entry in self.entries:
            if entry.written >= last:
                continue
            end = last if entry.replaced is None else min(entry.replaced, last)
            if self.quick_fresh(entry, end + PIPELINE_MARGIN):
                continue
            if self.certainly_scrubbed(entry, first):
                low += 1
                high += 1
            elif self.possibly_scrubbed(entry, last):
                high += 1
        return low, high


def longest_run(flags):
    if not flags.size or not flags.any():
        return 0
    padded = np.concatenate(([0], flags.astype(np.int8), [0]))
    edges = np.flatnonzero(np.diff(padded))
    return int((edges[1::2] - edges[0::2]).max())


@dataclass
class Access:
    write: bool
    address: int
    data: int = 0
    first: int = 0
    last: int = 0
    value: int = None
    high: int = None
    epoch: int = 0
    timeout: int = TIMEOUT_RESET

    @property
    def exact(self):
        return self.value == self.high


@dataclass
class Exported:
    bank: int
    cycle: int
    word: int
    epoch: int = 0


class Block:
    """The whole block, stepped once for each cycle of parser input."""

    def __init__(self):
        self.samples = []
        self.accesses = []
        self.operations = []
        self.epoch = 0
        self.in_reset = True
        self.uncertain_time = False
        self.reset_state()

    def reset_state(self):
        self.cycle = 0
        self.counters = Counters()
        self.shards = [Shard(index, self) for index in range(SHARDS)]
        self.banks = [EstimatorBank(index, self.counters) for index in range(SHARDS)]
        self.timeout = TIMEOUT_RESET
        self.timeout_changes = []
        self.lowest_timeout = TIMEOUT_RESET
        self.register_queue_free = 0
        self.open_reads = []

    # reset
    def reset(self, cycles):
        if cycles < 8:
            raise ValueError("reset must be held for 8 cycles or more")
        if not self.in_reset and self.register_queue_free >= self.cycle:
            raise AmbiguousCase(f"reset at cycle {self.cycle} cuts a register access")
        for sample in self.samples:
            if sample.epoch == self.epoch and sample.cycle > self.cycle - RESET_QUIET_CYCLES:
                raise AmbiguousCase(
                    f"sample of bank {sample.bank} at cycle {sample.cycle} is too close to "
                    f"the reset at cycle {self.cycle}")
        self.close_epoch()
        self.epoch += 1
        self.in_reset = False
        self.uncertain_time = False
        self.reset_state()

    def close_epoch(self):
        if self.in_reset:
            return
        for shard in self.shards:
            shard.check_pending()
        for access in self.open_reads:
            self.resolve(access)
        self.open_reads = []

    def finish(self):
        """Resolve everything that waits for later cycles; call once at the end."""
        needed = max([access.last + PARTITION_ACCESS_MAX + PIPELINE_MARGIN
                      for access in self.open_reads] + [self.cycle + PIPELINE_MARGIN])
        while self.cycle < needed:
            self.step([None] * LANES)
        self.close_epoch()
        self.in_reset = True

    # parser cycle
    def step(self, slots):
        """One clock cycle; slots holds a Slot or None for each parser slot."""
        if self.in_reset:
            raise RuntimeError("the block is in reset; start with a reset")
        if self.uncertain_time and any(slots):
            raise AmbiguousCase("parser traffic after a barrier has no known cycle")
        self.cycle += 1
        cycle = self.cycle
        counters = self.counters

        # issue one operation per shard
        for shard in self.shards:
            operation = shard.issue(cycle)
            if operation is not None:
                self.operations.append(operation)

        # take parser records
        for lane_index, slot in enumerate(slots):
            if slot is None or cycle <= RESET_IGNORED_EDGES:
                continue
            if cycle < FIRST_PROCESSED_EDGE:
                counters.add("top", "PARSER_CLEAR_DROPS", cycle)
                continue
            counters.add("top", "PARSER_RECORDS", cycle)
            counters.add(lane_index, "LANE_RECORDS", cycle)
            record = lane(slot)
            if record.insert_req or record.probe_req:
                self.shards[record.shard].accept(cycle, lane_index, record)

        # advance local time
        for shard in self.shards:
            shard.tick()

    def idle(self, cycles):
        for _ in range(cycles):
            self.step([None] * LANES)

    def drain_cycles(self):
        """Cycles after which every queued operation has issued."""
        return max(shard.backlog(self.cycle) for shard in self.shards)

    def barrier(self):
        """Idle until the register queue is empty; the exact cycle is lost after this."""
        end = self.register_queue_free + PARTITION_ACCESS_MAX
        while self.cycle < end:
            self.step([None] * LANES)
        self.uncertain_time = True

    def export(self, bank, cycle, word):
        self.samples.append(Exported(bank, cycle, word, self.epoch))

    # timeout
    def probe_timeouts(self, parser_cycle):
        values = {TIMEOUT_RESET}
        for first, last, old, new in self.timeout_changes:
            if parser_cycle < first - TIMEOUT_FREE_CYCLES:
                break
            if parser_cycle > last + TIMEOUT_FREE_CYCLES:
                values = {new}
            else:
                values = {old, new}
        return values

    def scrub_timeouts(self, first, last):
        """Lowest and highest timeout the scrubber can use in each of cycles first..last."""
        cycles = np.arange(first, last + 1)
        low = np.full(cycles.shape, TIMEOUT_RESET, dtype=np.int64)
        high = low.copy()
        for start, end, old, new in self.timeout_changes:
            start -= PIPELINE_MARGIN
            end += PIPELINE_MARGIN
            after = cycles > end
            low[after] = new
            high[after] = new
            during = (cycles >= start) & (cycles <= end)
            low[during] = min(old, new)
            high[during] = max(old, new)
        return low, high

    # register port
    def access_bound(self, address):
        if address == 0x0001 or address >= PARTITION_BASE:
            return PARTITION_ACCESS_MAX
        return TOP_ACCESS_MAX

    def queue_access(self, access):
        """Place an access in the register driver's queue and bound the edge that samples it."""
        if self.uncertain_time:
            raise AmbiguousCase("register access after a barrier has no known cycle")
        start = max(self.cycle + 1, RESET_IGNORED_EDGES + 1)
        if self.accesses and self.accesses[-1].epoch == self.epoch \
                and self.register_queue_free >= start:
            previous = self.accesses[-1]
            access.first = max(start, previous.first + 2)
            access.last = max(start + 1, previous.last + self.access_bound(previous.address)
                              + DRIVER_GAP_MAX)
        else:
            access.first = start
            access.last = start + 1
        access.epoch = self.epoch
        self.register_queue_free = access.last + self.access_bound(access.address) + DRIVER_GAP_MAX
        self.accesses.append(access)
        return access

    def write(self, address, data):
        access = self.queue_access(Access(True, address, data & MASK32))
        if address == 0x0001:
            new = min(data & MASK32, TIMEOUT_MAX)
            self.timeout_changes.append((access.first, access.last + PARTITION_ACCESS_MAX,
                                         self.timeout, new))
            self.timeout = new
            self.lowest_timeout = min(self.lowest_timeout, new)
            if new < 2 * TIME_MARGIN_NS:
                raise AmbiguousCase("timeouts this small are not modelled")
        return access

    def read(self, address):
        access = self.queue_access(Access(False, address))
        access.timeout = self.timeout
        self.open_reads.append(access)
        return access

    def resolve(self, access):
        low, high = self.register_range(access)
        access.value = low
        access.high = high

    def register_range(self, access):
        address = access.address
        first, last = access.first, access.last
        if address in TOP_REGISTERS:
            name = TOP_REGISTERS[address]
            if name == "ID":
                return ID_VALUE, ID_VALUE
            if name == "TIMEOUT":
                return access.timeout, access.timeout
            if name == "STATUS":
                if last <= FIRST_PROCESSED_EDGE - 8:
                    return 1, 1
                if first >= FIRST_PROCESSED_EDGE + 8:
                    return 0, 0
                return 0, 1
            return self.counter_range("top", name, first, last)
        offset = address - PARTITION_BASE
        if 0 <= offset < SHARDS * PARTITION_STRIDE:
            partition, index = divmod(offset, PARTITION_STRIDE)
            name = PARTITION_REGISTERS.get(index)
            if name is None:
                return 0, 0
            if name == "TIMEOUT":
                return access.timeout, access.timeout
            if name == "SCRUB_INVALIDATIONS":
                return self.shards[partition].invalidations(first, last)
            if name == "SCRUB_PASSES":
                low = max(0, (first - FIRST_PROCESSED_EDGE - COUNTER_LAG) // (SCRUB_TWO_PASSES // 2))
                high = max(0, (last - RESET_IGNORED_EDGES) // TABLE_ENTRIES)
                return min(low, high), high
            return self.counter_range(partition, name, first, last)
        return 0, 0

    def counter_range(self, owner, name, first, last):
        low = self.counters.before(owner, name, first - COUNTER_LAG)
        high = self.counters.before(owner, name, last)
        return low, high
