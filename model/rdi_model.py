#!/usr/bin/env python3
# ============================================================================
# rdi_model.py : Purleywood-RDI transaction-level reference model
# ============================================================================

import argparse
import sys

# ============================================================================
# Sizes and constants
# ============================================================================

SYMBOLS           = 20
SYMBOL_BITS       = 10
REL_BITS          = 3
SYM_WIDTH         = SYMBOL_BITS + REL_BITS
HARD_BITS         = SYMBOLS * SYMBOL_BITS
CYCLE_BITS        = SYMBOLS * SYM_WIDTH

BRANCHES          = 5
SLICE_SYMBOLS     = 4
WORD_SLICES       = 4
LINE_WORDS        = 32
LANES             = 4
BANKS_PER_LANE    = 3
PHASES            = 4

EB_DEPTH          = 6
EB_STATES         = 2 * EB_DEPTH
EB_START_FILL     = 1

ENTRY_OFFSET      = CYCLE_BITS
ENTRY_MARKER      = CYCLE_BITS + 5
ENTRY_LOCK        = CYCLE_BITS + 6
ENTRY_VALID       = CYCLE_BITS + 7
ENTRY_BITS        = CYCLE_BITS + 8

MARKER_PATTERN    = (0x2A5, 0x0F3, 0x3C1, 0x15A, 0x2E7, 0x098, 0x36D, 0x1B2)
MARKER_SYMBOLS    = len(MARKER_PATTERN)

PERIOD_DEFAULT    = 1024
PERIOD_MINIMUM    = 128
PERIOD_MAXIMUM    = 4095
LOCK_GOOD_DEFAULT = 1
LOCK_BAD_DEFAULT  = 2

DESKEW_LATEST     = 2
SKEW_MAX          = 34
DESKEW_MAX        = DESKEW_LATEST + SKEW_MAX + 2
HOLDOFF_CYCLES    = 128
ALIGN_DELAY       = 8
PIPELINE_EDGES    = 12
FIXED_LATENCY     = PIPELINE_EDGES + DESKEW_LATEST

COUNTER_MAX       = 0xFFFF

SEARCH            = "SEARCH"
VERIFY            = "VERIFY"
LOCKED            = "LOCKED"


# ============================================================================
# Bit fields
# ============================================================================

def get_field(word, index, width):
    return (word >> (index * width)) & ((1 << width) - 1)


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (index * width)
    return word


def unpack(word, width, count):
    return [get_field(word, index, width) for index in range(count)]


# ============================================================================
# Reliability
# ============================================================================

def symbol_reliability(metrics):
    return min(metrics)


def cycle_reliability(mdiff):
    metrics = unpack(mdiff, REL_BITS, HARD_BITS)
    return [symbol_reliability(metrics[SYMBOL_BITS * s:SYMBOL_BITS * (s + 1)])
            for s in range(SYMBOLS)]


def internal_symbols(hard, mdiff):
    reliability = cycle_reliability(mdiff)
    hard_symbols = unpack(hard, SYMBOL_BITS, SYMBOLS)
    return [hard_symbols[s] | (reliability[s] << SYMBOL_BITS) for s in range(SYMBOLS)]


# ============================================================================
# Marker search and lock
# ============================================================================

def marker_hits(previous, current):
    window = list(previous) + list(current)
    return [offset for offset in range(SYMBOLS)
            if tuple(window[offset:offset + MARKER_SYMBOLS]) == MARKER_PATTERN]


class LaneConfig:
    def __init__(self, period=PERIOD_DEFAULT, lock_good=LOCK_GOOD_DEFAULT,
                 lock_bad=LOCK_BAD_DEFAULT):
        self.period = period
        self.lock_good = lock_good
        self.lock_bad = lock_bad


class MarkerLock:
    """Lock state of one lane, stepped once a lane cycle with its hard symbols."""

    def __init__(self):
        self.state = SEARCH
        self.offset = 0
        self.counter = 0
        self.good = 0
        self.misses = 0
        self.previous = [0] * SYMBOLS
        self.previous_valid = False

    def step(self, hard_symbols, valid, config):
        hits = []
        if valid and self.previous_valid:
            hits = marker_hits(self.previous, hard_symbols)
        self.previous = list(hard_symbols)
        self.previous_valid = bool(valid)

        expected = False
        if config is None:
            self.state = SEARCH
        elif self.state == SEARCH:
            if hits:
                self.offset = hits[0]
                self.counter = 0
                self.good = 1
                self.misses = 0
                self.state = LOCKED if config.lock_good + 1 == 1 else VERIFY
                expected = True
        else:
            self.counter = 0 if self.counter + 1 >= config.period else self.counter + 1
            if self.counter == 0:
                expected = True
                hit = self.offset in hits
                if self.state == VERIFY:
                    if not hit:
                        self.state = SEARCH
                    else:
                        self.good += 1
                        if self.good >= config.lock_good + 1:
                            self.state = LOCKED
                            self.misses = 0
                elif hit:
                    self.misses = 0
                else:
                    self.misses += 1
                    if self.misses >= config.lock_bad + 1:
                        self.state = SEARCH

        locked = self.state == LOCKED
        return {"hits": hits, "state": self.state, "offset": self.offset,
                "marker": locked and expected, "lock": locked}


# ============================================================================
# Elastic buffer
# ============================================================================

GRAY_CODES = (0b0011, 0b0010, 0b0110, 0b0111, 0b0101, 0b0100,
              0b1100, 0b1101, 0b1111, 0b1110, 0b1010, 0b1011)


def pack_entry(symbols, offset, marker, lock, valid):
    return (pack(symbols, SYM_WIDTH) | (offset << ENTRY_OFFSET) | (int(marker) << ENTRY_MARKER)
            | (int(lock) << ENTRY_LOCK) | (int(valid) << ENTRY_VALID))


def unpack_entry(word):
    return {"symbols": unpack(word, SYM_WIDTH, SYMBOLS),
            "offset":  (word >> ENTRY_OFFSET) & 0x1F,
            "marker":  bool((word >> ENTRY_MARKER) & 1),
            "lock":    bool((word >> ENTRY_LOCK) & 1),
            "valid":   bool((word >> ENTRY_VALID) & 1)}


def gray_encode(pointer):
    return GRAY_CODES[pointer % EB_STATES]


def gray_decode(code):
    return GRAY_CODES.index(code)


def signed_fill(seen, pointer, states=EB_STATES):
    fill = (seen - pointer) % states
    return fill - states if fill >= states // 2 else fill


def read_side_action(running, fill, start_fill=EB_START_FILL):
    # Start fills other than 1 are used only by the depth study. The rules keep
    # their shape, recentring to one below the start fill and waiting for it.
    low = start_fill - 1
    high = start_fill + 1
    if running:
        return "read" if low <= fill <= high else "slip"
    if fill == start_fill:
        return "start"
    if min(0, low) <= fill <= low:
        return "wait"
    return "recentre"


class ReadSide:
    def __init__(self, depth=EB_DEPTH, start_fill=EB_START_FILL):
        self.depth = depth
        self.states = 2 * depth
        self.start_fill = start_fill
        self.pointer = 0
        self.running = False

    def reset(self):
        self.pointer = 0
        self.running = False

    def edge(self, seen):
        fill = signed_fill(seen, self.pointer, self.states)
        action = read_side_action(self.running, fill, self.start_fill)
        index = None
        if action in ("start", "read", "slip"):
            index = self.pointer % self.depth
            self.pointer = (self.pointer + 1) % self.states
        elif action == "recentre":
            self.pointer = (seen - (self.start_fill - 1)) % self.states
        self.running = action in ("start", "read")
        return action, fill, index


class ElasticBuffer:
    def __init__(self, depth=EB_DEPTH):
        self.depth = depth
        self.entries = [None] * depth
        self.pointer = 0

    def write(self, entry):
        self.entries[self.pointer % self.depth] = entry
        self.pointer = (self.pointer + 1) % (2 * self.depth)

    def read(self, index):
        return self.entries[index]


# ============================================================================
# Aligner
# ============================================================================

def rotate(previous, current, offset):
    window = list(previous) + list(current)
    return window[offset:offset + SYMBOLS]


def entry_good(entry):
    return (entry is not None and entry.get("running", True) and entry["valid"]
            and entry["lock"])


def align(previous, current):
    previous_symbols = previous["symbols"] if previous is not None else [None] * SYMBOLS
    return {"symbols": rotate(previous_symbols, current["symbols"], current["offset"]),
            "marker":  current["marker"],
            "valid":   entry_good(previous) and entry_good(current)}


# ============================================================================
# Packer, bank map and slot table
# ============================================================================

PACK_TABLE = {0: (0, 2), 1: (4, None), 2: (1, 3), 3: (None, None)}

LINE_MAP = {0: ("A", 0), 1: ("A", 32), 2: ("B", 0), 3: ("B", 32), 4: ("C", 0)}

BANK_WORD = {"A": 0, "B": 1, "C": 0}

SLOT_TABLE = {
    0: {"A": ("write", 0), "B": ("write", 2), "C": None},
    1: {"A": ("read",  0), "B": ("read",  2), "C": ("write", 4)},
    2: {"A": ("write", 1), "B": ("write", 3), "C": ("read",  4)},
    3: {"A": ("read",  1), "B": ("read",  3), "C": None},
}


def write_phase(branch):
    for phase, branches in PACK_TABLE.items():
        if branch in branches:
            return phase
    raise ValueError(branch)


def bank_index(lane, branch):
    return BANKS_PER_LANE * lane + "ABC".index(LINE_MAP[branch][0])


def branch_delay(branch, coarse):
    return 4 * (BRANCHES - 1 - branch) + coarse


def write_address(branch, word_count):
    return LINE_MAP[branch][1] + word_count % LINE_WORDS


def read_address(branch, word_count, coarse):
    return LINE_MAP[branch][1] + (word_count - branch_delay(branch, coarse)) % LINE_WORDS


def bank_word(data, valid_flags, marker_flags):
    return data | (valid_flags << 208) | (marker_flags << 212)


def east_latency(branch, deskew):
    return PIPELINE_EDGES + 16 * (BRANCHES - 1 - branch) + deskew


def slice_latency(branch, coarse):
    return 8 + 16 * (BRANCHES - 1 - branch) + 4 * coarse


def east_flags(lanes):
    """rs_valid and rs_frame from each lane's five output slices and its alignment."""
    valid = [aligned and all(piece["valid"] for piece in slices) for slices, aligned in lanes]
    frame = any(lane_valid and slices[0]["marker"]
                for lane_valid, (slices, _) in zip(valid, lanes))
    return valid, frame


# ============================================================================
# Core datapath of one lane, cycle by cycle
# ============================================================================

class CoreLane:
    """Read register to east output register, with the remainder m and coarse
    deskew q held fixed. Symbols are opaque values, so tags can be tracked."""

    def __init__(self, remainder, coarse, phase, aligned_enable=True):
        self.remainder = remainder
        self.coarse = coarse
        self.phase = phase
        self.word_count = 0
        self.aligned_enable = aligned_enable

        self.read_register = None
        self.history = [None, None, None]
        self.stage1 = None
        self.stage1_previous = None
        self.stage2 = None
        self.aligned = None

        self.kept = [[None, None, None] for _ in range(BRANCHES)]
        self.words = [None, None]
        self.banks = {name: [None] * (2 * LINE_WORDS) for name in "ABC"}
        self.read_data = []
        self.holding = [None] * BRANCHES
        self.holding_age = [WORD_SLICES] * BRANCHES
        self.east = [None] * BRANCHES

        self.pack_valid = False
        self.pack_marker = False

    def newest_slice(self, branch):
        if self.aligned is None:
            return {"symbols": [None] * SLICE_SYMBOLS, "valid": False, "marker": False}
        first = SLICE_SYMBOLS * branch
        return {"symbols": self.aligned["symbols"][first:first + SLICE_SYMBOLS],
                "valid":   self.aligned["valid"] and self.aligned_enable,
                "marker":  self.aligned["marker"]}

    def edge(self, entry):
        phase = self.phase
        next_phase = (phase + 1) % PHASES

        # bank slots
        reads = []
        for bank, access in SLOT_TABLE[phase].items():
            if access is None:
                continue
            kind, branch = access
            if kind == "write":
                word = self.words[BANK_WORD[bank]]
                if word is None:
                    continue
                assert word["branch"] == branch
                self.banks[bank][write_address(branch, self.word_count)] = word
            else:
                address = read_address(branch, self.word_count, self.coarse)
                reads.append((branch, self.banks[bank][address]))

        # slice select
        for branch in range(BRANCHES):
            age = self.holding_age[branch]
            if age < WORD_SLICES and self.holding[branch] is not None:
                self.east[branch] = self.holding[branch]["slices"][age]
            self.holding_age[branch] = min(age + 1, WORD_SLICES)

        # read holding
        for branch, word in self.read_data:
            self.holding[branch] = word
            self.holding_age[branch] = 0
        self.read_data = reads

        # packer
        newest = [self.newest_slice(branch) for branch in range(BRANCHES)]
        words = []
        for branch in PACK_TABLE[next_phase]:
            if branch is None:
                words.append(None)
            else:
                kept = self.kept[branch]
                words.append({"branch": branch,
                              "slices": [kept[2], kept[1], kept[0], newest[branch]]})
        self.words = words
        for branch in range(BRANCHES):
            self.kept[branch] = [newest[branch]] + self.kept[branch][:2]

        # aligner
        if self.stage2 is not None and self.stage2[1] is not None:
            self.aligned = align(*self.stage2)
        else:
            self.aligned = None
        self.stage2 = (self.stage1_previous, self.stage1)
        self.stage1_previous = self.stage1
        if self.remainder == 0:
            self.stage1 = self.read_register
        else:
            self.stage1 = self.history[self.remainder - 1]
        self.history = [self.read_register] + self.history[:2]

        # pack flags and read register
        self.pack_valid = entry_good(self.read_register)
        self.pack_marker = self.pack_valid and self.read_register["marker"]
        self.read_register = entry

        # frame counter
        if phase == PHASES - 1:
            self.word_count = (self.word_count + 1) % LINE_WORDS
        self.phase = next_phase


# ============================================================================
# Deskew control
# ============================================================================

def first_alignment(arrivals, period):
    for earliest in arrivals:
        leads = [(arrival - earliest) % period for arrival in arrivals]
        if max(leads) <= SKEW_MAX:
            reference = (earliest + max(leads) + DESKEW_LATEST) % period
            return reference, [(reference - arrival) % period for arrival in arrivals]
    return None


def relock(reference, arrival, period):
    deskew = (reference - arrival) % period
    return deskew if deskew <= DESKEW_MAX else None


def expected_arrival(reference, deskew, period):
    return (reference - deskew) % period


class DeskewControl:
    """Stepped once a core cycle from the core reset on."""

    def __init__(self, period=PERIOD_DEFAULT):
        self.period = period
        self.cycle = 0
        self.count = 0
        self.reference = None
        self.arrivals = [None] * LANES
        self.aligned = [False] * LANES
        self.deskew = [0] * LANES
        self.holdoff = [HOLDOFF_CYCLES] * LANES
        self.enable_at = [None] * LANES
        self.output_enable = [False] * LANES
        self.error = False
        self.error_events = 0

    def lose(self, lane):
        self.aligned[lane] = False
        self.output_enable[lane] = False
        self.enable_at[lane] = None
        self.holdoff[lane] = HOLDOFF_CYCLES

    def lose_all(self):
        for lane in range(LANES):
            self.lose(lane)
        self.reference = None
        self.arrivals = [None] * LANES

    def apply(self, lane, deskew):
        self.aligned[lane] = True
        self.deskew[lane] = deskew
        self.enable_at[lane] = self.cycle + ALIGN_DELAY

    def step(self, running, locked, markers, realign=False):
        count = self.count
        ready = [running[lane] and locked[lane] and self.holdoff[lane] == 0
                 for lane in range(LANES)]
        error = False

        if realign:
            self.lose_all()
        elif self.reference is None:
            if all(ready):
                for lane in range(LANES):
                    if markers[lane] and self.arrivals[lane] is None:
                        self.arrivals[lane] = count
                if None not in self.arrivals:
                    result = first_alignment(self.arrivals, self.period)
                    self.arrivals = [None] * LANES
                    if result is None:
                        error = True
                    else:
                        self.reference, deskews = result
                        for lane in range(LANES):
                            self.apply(lane, deskews[lane])
                        self.error = False
            else:
                self.arrivals = [None] * LANES
        else:
            for lane in range(LANES):
                if self.aligned[lane]:
                    expected = expected_arrival(self.reference, self.deskew[lane], self.period)
                    if not ready[lane] or (markers[lane] and count != expected):
                        self.lose(lane)
                elif ready[lane] and markers[lane]:
                    deskew = relock(self.reference, count, self.period)
                    if deskew is None:
                        error = True
                        break
                    self.apply(lane, deskew)
                    self.error = False
            if error:
                self.lose_all()
            elif not any(self.aligned):
                self.reference = None

        if error:
            self.error = True
            self.error_events += 1

        for lane in range(LANES):
            if self.holdoff[lane] > 0:
                self.holdoff[lane] -= 1
            enable_at = self.enable_at[lane]
            self.output_enable[lane] = enable_at is not None and self.cycle >= enable_at
        self.cycle += 1
        self.count = (count + 1) % self.period
        return error


# ============================================================================
# Register block and counters
# ============================================================================

REGISTER_MAP = [
    # offset  name              access  side    default
    (0x000,  "ID",             "RO",   "mgmt", 0x52444931),
    (0x004,  "SCRATCH",        "RW",   "mgmt", 0),
    (0x010,  "MARKER_PERIOD",  "RW",   "cfg",  PERIOD_DEFAULT),
    (0x014,  "LOCK_CONFIG",    "RW",   "cfg",  0x21),
    (0x020,  "CONTROL",        "WO",   "core", None),
    (0x024,  "STATUS",         "RO",   "core", 0),
    (0x028,  "DESKEW_ERRORS",  "RC",   "core", 0),
] + [(0x030 + 4 * lane, "DESKEW%d" % lane,     "RO", "core", 0) for lane in range(LANES)] \
  + [(0x040 + 4 * lane, "SLIP_COUNT%d" % lane, "RC", "core", 0) for lane in range(LANES)] \
  + [(0x050 + 4 * lane, "LOCK_LOSS%d" % lane,  "RC", "core", 0) for lane in range(LANES)]

REGISTER_BY_OFFSET = {row[0]: row for row in REGISTER_MAP}


class Counter:
    def __init__(self):
        self.value = 0

    def cycle(self, event, clear):
        if clear:
            self.value = 1 if event else 0
        elif event:
            self.value = min(self.value + 1, COUNTER_MAX)
        return self.value


class LockLossMonitor:
    def __init__(self):
        self.previous = False

    def cycle(self, status_locked, running):
        event = self.previous and not status_locked and running
        self.previous = status_locked
        return event


class RegisterBlock:
    def __init__(self):
        self.scratch = 0
        self.marker_period = PERIOD_DEFAULT
        self.lock_config = 0x21
        self.realign = False

        self.locked = [False] * LANES
        self.running = [False] * LANES
        self.aligned = [False] * LANES
        self.deskew_error = False
        self.reference_valid = False
        self.deskew = [0] * LANES

        self.deskew_errors = Counter()
        self.slip_count = [Counter() for _ in range(LANES)]
        self.lock_loss = [Counter() for _ in range(LANES)]
        self.pending_clear = set()

    def counter(self, name):
        if name == "DESKEW_ERRORS":
            return self.deskew_errors
        if name.startswith("SLIP_COUNT"):
            return self.slip_count[int(name[-1])]
        return self.lock_loss[int(name[-1])]

    def status(self):
        value = 0
        for lane in range(LANES):
            value |= int(self.locked[lane]) << lane
            value |= int(self.running[lane]) << (4 + lane)
            value |= int(self.aligned[lane]) << (8 + lane)
        return value | (int(self.deskew_error) << 12) | (int(self.reference_valid) << 13)

    def read(self, address):
        row = REGISTER_BY_OFFSET.get(address & 0xFFF) if address & 3 == 0 else None
        if row is None:
            return 0
        name, access = row[1], row[2]
        if name == "ID":
            return row[4]
        if name == "SCRATCH":
            return self.scratch
        if name == "MARKER_PERIOD":
            return self.marker_period
        if name == "LOCK_CONFIG":
            return self.lock_config
        if name == "STATUS":
            return self.status()
        if name.startswith("DESKEW") and access == "RO":
            return self.deskew[int(name[-1])] & 0x3F
        if access == "RC":
            return self.counter(name).value
        return 0

    def write(self, address, data):
        row = REGISTER_BY_OFFSET.get(address & 0xFFF) if address & 3 == 0 else None
        if row is None:
            return
        name, access = row[1], row[2]
        data &= 0xFFFFFFFF
        if name == "SCRATCH":
            self.scratch = data
        elif name == "MARKER_PERIOD":
            self.marker_period = max(data & 0xFFF, PERIOD_MINIMUM)
        elif name == "LOCK_CONFIG":
            self.lock_config = data & 0x33
        elif name == "CONTROL":
            self.realign = self.realign or bool(data & 1)
        elif access == "RC":
            self.pending_clear.add(name)

    def lane_config(self):
        return LaneConfig(self.marker_period, self.lock_config & 3, (self.lock_config >> 4) & 3)

    def core_cycle(self, deskew_error=False, slips=(False,) * LANES, lock_losses=(False,) * LANES):
        clears = self.pending_clear
        self.pending_clear = set()
        self.deskew_errors.cycle(deskew_error, "DESKEW_ERRORS" in clears)
        for lane in range(LANES):
            self.slip_count[lane].cycle(slips[lane], "SLIP_COUNT%d" % lane in clears)
            self.lock_loss[lane].cycle(lock_losses[lane], "LOCK_LOSS%d" % lane in clears)
        realign = self.realign
        self.realign = False
        return realign


# ============================================================================
# Self-test
# ============================================================================

class Checker:
    def __init__(self):
        self.checks = 0
        self.failures = 0

    def expect(self, name, got, expected):
        self.checks += 1
        if got == expected:
            print("ok    %s" % name)
        else:
            self.failures += 1
            print("FAIL  %s: got %r, expected %r" % (name, got, expected))


def marker_cycles(offset, fill=0x000):
    """Two hard cycles with the marker starting at the given offset of the first."""
    window = [fill] * (2 * SYMBOLS)
    window[offset:offset + MARKER_SYMBOLS] = MARKER_PATTERN
    return window[:SYMBOLS], window[SYMBOLS:]


def run_lock(lock, config, cycles, marker_at, offset=3):
    """Step the lock for a number of cycles with markers starting in the listed cycles."""
    results = []
    pending = None
    for cycle in range(cycles):
        hard = [0x000] * SYMBOLS
        if pending is not None:
            hard = pending
            pending = None
        if cycle in marker_at:
            first, second = marker_cycles(offset)
            hard = [h if f == 0 else f for h, f in zip(hard, first)]
            pending = second
        results.append(lock.step(hard, True, config))
    return results


def check_reliability(checker):
    all_seven = pack([7] * HARD_BITS, REL_BITS)
    checker.expect("reliability all 7", cycle_reliability(all_seven), [7] * SYMBOLS)
    checker.expect("reliability all 0", cycle_reliability(0), [0] * SYMBOLS)

    for position in range(SYMBOL_BITS):
        metrics = [7] * HARD_BITS
        for symbol in range(SYMBOLS):
            metrics[SYMBOL_BITS * symbol + position] = symbol % 7
        checker.expect("reliability minimum at bit %d" % position,
                       cycle_reliability(pack(metrics, REL_BITS)),
                       [symbol % 7 for symbol in range(SYMBOLS)])

    metrics = [5, 6, 7, 5, 6, 7, 5, 6, 7, 4] + [3] * 10 + [7] * 180
    checker.expect("reliability symbols 0 and 1",
                   cycle_reliability(pack(metrics, REL_BITS))[:3], [4, 3, 7])

    hard = pack(list(range(0x3E0, 0x3F4)), SYMBOL_BITS)
    symbols = internal_symbols(hard, pack([2] * HARD_BITS, REL_BITS))
    checker.expect("internal symbol 19", symbols[19], (2 << 10) | 0x3F3)


def check_marker(checker):
    for offset in (0, 12, 13, 19):
        first, second = marker_cycles(offset)
        checker.expect("marker hit at offset %d" % offset, marker_hits(first, second), [offset])

    first, second = marker_cycles(5)
    first[5] ^= 0x001
    checker.expect("marker one bit wrong", marker_hits(first, second), [])

    window = [0] * 40
    window[2:10] = MARKER_PATTERN
    window[14:22] = MARKER_PATTERN
    checker.expect("marker two hits", marker_hits(window[:20], window[20:]), [2, 14])

    lock = MarkerLock()
    first, second = marker_cycles(4)
    lock.step(first, False, LaneConfig())
    checker.expect("marker needs lane_valid in both cycles",
                   lock.step(second, True, LaneConfig())["hits"], [])


def check_lock(checker):
    period = 128
    config = LaneConfig(period, LOCK_GOOD_DEFAULT, LOCK_BAD_DEFAULT)

    # two good markers to lock by default
    lock = MarkerLock()
    results = run_lock(lock, config, 2 * period + 2, {10, 10 + period})
    checker.expect("lock SEARCH before marker", results[10]["state"], SEARCH)
    checker.expect("lock VERIFY on first hit", results[11]["state"], VERIFY)
    checker.expect("lock offset", results[11]["offset"], 3)
    checker.expect("lock marker flag not set in VERIFY", results[11]["marker"], False)
    checker.expect("lock LOCKED on second hit", results[11 + period]["state"], LOCKED)
    checker.expect("lock marker flag on locking cycle", results[11 + period]["marker"], True)
    checker.expect("lock marker flag only at counter 0",
                   [n for n, r in enumerate(results) if r["marker"]], [11 + period])

    # miss in VERIFY
    lock = MarkerLock()
    results = run_lock(lock, config, period + 14, {10})
    checker.expect("lock VERIFY miss returns to SEARCH",
                   (results[10 + period]["state"], results[11 + period]["state"]), (VERIFY, SEARCH))

    # LOCK_GOOD of 0 locks at once
    lock = MarkerLock()
    results = run_lock(lock, LaneConfig(period, 0, 0), 14, {10})
    checker.expect("lock N_good 1 goes straight to LOCKED",
                   (results[11]["state"], results[11]["marker"]), (LOCKED, True))

    # N_bad of 3 consecutive misses
    lock = MarkerLock()
    markers = {10, 10 + period, 10 + 2 * period, 10 + 4 * period}
    results = run_lock(lock, config, 11 + 7 * period + 2, markers)
    states = [results[11 + k * period]["state"] for k in range(8)]
    checker.expect("lock misses cleared by a hit", states[:7],
                   [VERIFY, LOCKED, LOCKED, LOCKED, LOCKED, LOCKED, LOCKED])
    checker.expect("lock lost after 3 misses", states[7], SEARCH)

    # invalid configuration
    lock = MarkerLock()
    results = run_lock(lock, None, 14, {10})
    checker.expect("lock stays in SEARCH without configuration", results[11]["state"], SEARCH)


def check_elastic_buffer(checker):
    steps = [bin(GRAY_CODES[n] ^ GRAY_CODES[(n + 1) % EB_STATES]).count("1") for n in range(EB_STATES)]
    checker.expect("gray one bit a step, wrap included", steps, [1] * EB_STATES)
    checker.expect("gray codes distinct", len(set(GRAY_CODES)), EB_STATES)
    checker.expect("gray code of 6", gray_encode(6), 0b1100)
    checker.expect("gray decode of 1011", gray_decode(0b1011), 11)

    checker.expect("fill 3 - 11", signed_fill(3, 11), 4)
    checker.expect("fill 11 - 3", signed_fill(11, 3), -4)
    checker.expect("fill -6 end", signed_fill(0, 6), -6)

    actions = [read_side_action(False, fill) for fill in (1, 0, 2, -1, 5)]
    checker.expect("read rules while stopped", actions,
                   ["start", "wait", "recentre", "recentre", "recentre"])
    actions = [read_side_action(True, fill) for fill in (0, 1, 2, 3, -1)]
    checker.expect("read rules while running", actions, ["read", "read", "read", "slip", "slip"])

    side = ReadSide()
    trace = [side.edge(seen)[0] for seen in (0, 3, 4, 5, 6, 7, 9, 11)]
    checker.expect("read side recentre, start, slip", trace,
                   ["wait", "recentre", "start", "read", "read", "read", "read", "slip"])

    buffer = ElasticBuffer()
    for value in range(EB_DEPTH + 1):
        buffer.write(value)
    checker.expect("write side has no full test", (buffer.read(0), buffer.read(1), buffer.pointer),
                   (6, 1, 7))

    entry = pack_entry(list(range(SYMBOLS)), 19, True, True, False)
    checker.expect("entry width", entry.bit_length() <= ENTRY_BITS, True)
    checker.expect("entry fields", ((entry >> 260) & 0x1F, (entry >> 265) & 7), (19, 0b011))
    checker.expect("entry round trip", unpack_entry(entry)["symbols"], list(range(SYMBOLS)))


def check_aligner(checker):
    previous = ["p%d" % s for s in range(SYMBOLS)]
    current = ["c%d" % s for s in range(SYMBOLS)]
    checker.expect("rotate offset 0", rotate(previous, current, 0), previous)
    checker.expect("rotate offset 7", rotate(previous, current, 7)[12:14], ["p19", "c0"])
    checker.expect("rotate offset 19", rotate(previous, current, 19)[:2], ["p19", "c0"])

    good = {"symbols": current, "offset": 0, "marker": False, "lock": True, "valid": True}
    unlocked = dict(good, lock=False)
    checker.expect("aligned valid needs both entries",
                   (align(good, good)["valid"], align(unlocked, good)["valid"]), (True, False))


def check_banks(checker):
    checker.expect("packer word 0 by phase", [PACK_TABLE[p][0] for p in range(4)], [0, 4, 1, None])
    checker.expect("packer word 1 by phase", [PACK_TABLE[p][1] for p in range(4)], [2, None, 3, None])
    checker.expect("write phase by branch", [write_phase(b) for b in range(5)], [0, 2, 0, 2, 1])

    for phase in range(PHASES):
        for bank, access in SLOT_TABLE[phase].items():
            if access is not None and access[0] == "write":
                checker.expect("slot %d bank %s takes its packer word" % (phase, bank),
                               PACK_TABLE[phase][BANK_WORD[bank]], access[1])
    for branch in range(BRANCHES):
        reads = [p for p in range(PHASES) for a in SLOT_TABLE[p].values() if a == ("read", branch)]
        checker.expect("branch %d read one slot after write" % branch,
                       reads, [(write_phase(branch) + 1) % PHASES])

    checker.expect("bank map lane 2", [bank_index(2, b) for b in range(5)], [6, 6, 7, 7, 8])
    checker.expect("line base addresses", [LINE_MAP[b][1] for b in range(5)], [0, 32, 0, 32, 0])
    checker.expect("branch delays q 0", [branch_delay(b, 0) for b in range(5)], [16, 12, 8, 4, 0])
    checker.expect("longest delay", branch_delay(0, 9), 25)
    checker.expect("read address wraps", read_address(1, 3, 2), 32 + 21)
    checker.expect("bank word flags", bank_word(0, 0b1010, 0b0001) >> 208, 0x1A)

    checker.expect("latency branch 4 no deskew", east_latency(4, 0), 12)
    checker.expect("latency branch 4 latest lane", east_latency(4, DESKEW_LATEST), 14)
    checker.expect("fixed part", FIXED_LATENCY, 14)
    checker.expect("latency branch 0 deskew 38", east_latency(0, 38), 114)
    checker.expect("aligner to east branch 2 q 3", slice_latency(2, 3), 52)

    plain = {"valid": True, "marker": False}
    marked = {"valid": True, "marker": True}
    lanes = [([marked] + [plain] * 4, True), ([plain] * 5, False),
             ([plain] * 4 + [dict(plain, valid=False)], True), ([marked] * 5, False)]
    checker.expect("rs_valid and rs_frame", east_flags(lanes), ([True, False, False, False], True))
    lanes[0] = ([plain] * 5, True)
    checker.expect("rs_frame needs the branch 0 marker", east_flags(lanes)[1], False)


def check_end_to_end(checker):
    offset = 7
    cycles = 220
    first_checked = 40
    mismatches = []
    marker_mismatches = []

    for phase in range(PHASES):
        for deskew in range(4 * 10):
            remainder, coarse = deskew % 4, deskew // 4
            lane = CoreLane(remainder, coarse, phase)
            east_by_edge = {}
            pack_marker_edges = []
            aligned_marker_edges = []
            for edge in range(1, cycles + 1):
                entry = {"symbols": [(edge, s) for s in range(SYMBOLS)], "offset": offset,
                         "marker": edge % 37 == 0, "lock": True, "valid": True, "running": True}
                lane.edge(entry)
                east_by_edge[edge] = list(lane.east)
                if lane.pack_marker:
                    pack_marker_edges.append(edge)
                if lane.aligned is not None and lane.aligned["marker"]:
                    aligned_marker_edges.append(edge)

            for read_edge in range(first_checked, cycles):
                expected_symbols = rotate([(read_edge - 1, s) for s in range(SYMBOLS)],
                                          [(read_edge, s) for s in range(SYMBOLS)], offset)
                for branch in range(BRANCHES):
                    east_edge = read_edge + east_latency(branch, deskew) - 1
                    if east_edge > cycles:
                        continue
                    got = east_by_edge[east_edge][branch]
                    want = expected_symbols[SLICE_SYMBOLS * branch:SLICE_SYMBOLS * (branch + 1)]
                    if got is None or got["symbols"] != want or not got["valid"] \
                            or got["marker"] != (read_edge % 37 == 0):
                        mismatches.append((phase, deskew, read_edge, branch))

            shifted = [t + 2 + remainder for t in pack_marker_edges if t + 2 + remainder <= cycles]
            if shifted != aligned_marker_edges[:len(shifted)]:
                marker_mismatches.append((phase, deskew))

    checker.expect("end to end 12 + 16(4-b) + d, every phase, b and d", mismatches[:4], [])
    checker.expect("pack_marker to aligner output t + 2 + m", marker_mismatches, [])


def check_deskew(checker, inject_error):
    latest = 1 if inject_error else DESKEW_LATEST

    checker.expect("first alignment in order", first_alignment([10, 20, 30, 42], 1024),
                   (44, [34, 24, 14, latest]))
    checker.expect("first alignment across the wrap", first_alignment([1020, 5, 1000, 1010], 1024),
                   (7, [11, 2, 31, 21]))
    checker.expect("first alignment equal arrivals", first_alignment([77, 77, 77, 77], 128),
                   (79, [2, 2, 2, 2]))
    checker.expect("first alignment lead 32", first_alignment([100, 132, 110, 120], 1024)[1],
                   [34, 2, 24, 14])
    checker.expect("first alignment lead 34", first_alignment([100, 134, 110, 120], 1024),
                   (136, [36, 2, 26, 16]))
    checker.expect("first alignment lead 35 fails", first_alignment([100, 135, 110, 120], 1024), None)
    checker.expect("first alignment lead 34 across the wrap", first_alignment([1000, 10, 1000, 10], 1024),
                   (12, [36, 2, 36, 2]))
    checker.expect("first alignment spread over the period fails",
                   first_alignment([0, 300, 600, 900], 1024), None)

    checker.expect("relock d 36", relock(46, 10, 1024), 36)
    checker.expect("relock d 38", relock(46, 8, 1024), 38)
    checker.expect("relock d 39 fails", relock(46, 7, 1024), None)
    checker.expect("relock d 0", relock(46, 46, 1024), 0)
    checker.expect("relock late marker fails", relock(46, 50, 1024), None)
    checker.expect("expected arrival wraps", expected_arrival(9, 13, 1024), 1020)

    # rs_frame lines up across lanes
    reference, deskews = first_alignment([1020, 5, 1000, 1010], 1024)
    east = [(arrival + 74 + deskew) % 1024 for arrival, deskew in zip([1020, 5, 1000, 1010], deskews)]
    checker.expect("branch 0 marker at the east together", len(set(east)), 1)

    # cycle-level deskew control
    period = 128
    control = DeskewControl(period)
    lag = [3, 20, 0, 11]
    history = []
    for cycle in range(12 * period):
        markers = [(cycle - lag[lane]) % period == 0 for lane in range(LANES)]
        if cycle >= 6 * period:
            markers[2] = (cycle - 45) % period == 0
        error = control.step([True] * LANES, [True] * LANES, markers)
        history.append((list(control.aligned), list(control.deskew), list(control.output_enable), error))
    checker.expect("control first alignment after hold-off", history[148][:2], ([True] * 4, [19, 2, 22, 11]))
    checker.expect("control not aligned before the last marker", history[147][0], [False] * 4)
    checker.expect("control enable 8 cycles after alignment",
                   [n for n in range(len(history)) if history[n][2][0]][:1], [148 + ALIGN_DELAY])
    checker.expect("control moved marker loses lane 2",
                   (history[812][0], history[813][0]), ([True] * 4, [True, True, False, True]))
    checker.expect("control relock over 38 is an error",
                   [n for n, h in enumerate(history) if h[3]][:1], [7 * period + 45])
    checker.expect("control error drops every lane", history[7 * period + 46][0], [False] * 4)
    checker.expect("control failed relock keeps DESKEW", history[7 * period + 46][1], [19, 2, 22, 11])
    checker.expect("control error counted", control.error_events >= 1, True)

    # a restart moves the earliest lane 2 cycles earlier and the latest 2 later
    control = DeskewControl(period)
    lag = [0, 34, 10, 20]
    history = []
    for cycle in range(6 * period):
        markers = [(cycle - lag[lane]) % period == 0 for lane in range(LANES)]
        if cycle >= 2 * period:
            markers[0] = (cycle + 2) % period == 0
        if cycle >= 3 * period:
            markers[1] = (cycle - 36) % period == 0
        error = control.step([True] * LANES, [True] * LANES, markers)
        history.append((list(control.aligned), list(control.deskew), error))
    checker.expect("control first alignment at lead 34", history[162][:2], ([True] * 4, [36, 2, 26, 16]))
    checker.expect("control earliest lane relocks at 38",
                   (history[509][0][0], history[510][:2]), (False, ([True, False, True, True], [38, 2, 26, 16])))
    checker.expect("control latest lane relocks at 0",
                   (history[547][0][1], history[548][:2]), (False, ([True] * 4, [38, 0, 26, 16])))
    checker.expect("control restarts raise no error", any(h[2] for h in history), False)

    control = DeskewControl(period)
    arrivals = [0, 35, 10, 20]
    errors = 0
    for cycle in range(3 * period):
        markers = [(cycle - arrivals[lane]) % period == 0 for lane in range(LANES)]
        errors += control.step([True] * LANES, [True] * LANES, markers)
    checker.expect("control skew over 34 never aligns", (any(control.aligned), control.error, errors > 0),
                   (False, True, True))


def check_registers(checker):
    block = RegisterBlock()
    defaults = [block.read(offset) for offset, _, access, _, default in REGISTER_MAP if access != "WO"]
    expected = [default for _, _, access, _, default in REGISTER_MAP if access != "WO"]
    checker.expect("register defaults", defaults, expected)
    checker.expect("ID value", block.read(0x000), 0x52444931)

    block.write(0x004, 0xDEADBEEF)
    checker.expect("SCRATCH read back", block.read(0x004), 0xDEADBEEF)
    block.write(0x010, 5)
    checker.expect("MARKER_PERIOD under 128 stored as 128", block.read(0x010), 128)
    block.write(0x010, 0x1FFF)
    checker.expect("MARKER_PERIOD 11:0", block.read(0x010), 4095)
    block.write(0x014, 0xFF)
    checker.expect("LOCK_CONFIG fields", block.read(0x014), 0x33)
    config = block.lane_config()
    checker.expect("lane configuration", (config.period, config.lock_good, config.lock_bad), (4095, 3, 3))

    block.write(0x020, 1)
    checker.expect("CONTROL reads 0", block.read(0x020), 0)
    checker.expect("REALIGN pulse", (block.core_cycle(), block.core_cycle()), (True, False))

    block.write(0x000, 0)
    block.write(0x005, 0x55)
    checker.expect("ID ignores writes", block.read(0x000), 0x52444931)
    checker.expect("unaligned address reads 0", block.read(0x006), 0)
    checker.expect("unaligned write ignored", block.read(0x004), 0xDEADBEEF)
    checker.expect("undecoded address reads 0", block.read(0x0FC), 0)

    block.locked = [True, False, True, False]
    block.running = [True, True, True, False]
    block.aligned = [True, False, False, False]
    block.deskew_error = True
    block.deskew = [36, 4, 0, 63]
    checker.expect("STATUS fields", block.read(0x024), 0x1175)
    checker.expect("DESKEW3 six bits", block.read(0x03C), 63)

    counter = Counter()
    for _ in range(0x10005):
        counter.cycle(True, False)
    checker.expect("counter saturates", counter.value, 0xFFFF)
    checker.expect("event and clear give 1", counter.cycle(True, True), 1)
    checker.expect("clear alone gives 0", counter.cycle(False, True), 0)

    for _ in range(3):
        block.core_cycle(slips=(False, True, False, False))
    block.write(0x044, 0)
    block.core_cycle(slips=(False, True, False, False))
    checker.expect("SLIP_COUNT1 cleared with an event", block.read(0x044), 1)

    monitor = LockLossMonitor()
    trace = [(True, True), (False, True), (True, True), (False, False), (True, True), (False, True)]
    checker.expect("LOCK_LOSS counts falls while running",
                   [monitor.cycle(locked, running) for locked, running in trace],
                   [False, True, False, False, False, True])


def self_test(inject_error=False):
    checker = Checker()
    check_reliability(checker)
    check_marker(checker)
    check_lock(checker)
    check_elastic_buffer(checker)
    check_aligner(checker)
    check_banks(checker)
    check_end_to_end(checker)
    check_deskew(checker, inject_error)
    check_registers(checker)
    print("%d checks, %d failed" % (checker.checks, checker.failures))
    return checker.failures == 0


def main():
    parser = argparse.ArgumentParser(description="Purleywood-RDI reference model")
    parser.add_argument("--self-test", action="store_true", help="run the known-answer checks")
    parser.add_argument("--inject-error", action="store_true",
                        help="use one wrong expected value, so the self-test must fail")
    args = parser.parse_args()
    if not args.self_test:
        parser.print_help()
        return 2
    return 0 if self_test(args.inject_error) else 1


if __name__ == "__main__":
    sys.exit(main())
