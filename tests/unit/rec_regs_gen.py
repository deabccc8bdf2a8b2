#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rec_regs_gen.py    LOCK flag and commit cases of the register block
# ----------------------------------------------------------------------------

import os
import sys

# Register map
ID = 0x000
CONTROL = 0x001
STATUS = 0x002
COMMIT_COUNT = 0x003
LANE_BASE = (0x100, 0x200)
OFFSET_INT_COUNT = 0x07
OFFSET_DELAY = 0x08
OFFSET_LOCK_THRESH = 0x09
OFFSET_LOCK_COUNT = 0x0A
OFFSET_LOCK = 0x10
OFFSET_DUMP_COUNT = 0x11
BLOCK_ID = 0x4B520002

# LOCK fields
LOST = 0x2
CLIPPED = 0x4

STATUS_DONE = 0
STATUS_BUSY = 1
STATUS_FAILED = 3

RESET_INT_COUNT = 64
RESET_DELAY = 128

# Run patterns read by the testbench. In a stream the words are accepted
# outside the gap lines, and the testbench raises the commit marker itself
# at each Q word whose pins cycle sees commit_ready, as the top level does.
RUN_IDLE = 0
RUN_EVERY = 1
RUN_GAPS = 2
RUN_STREAM = 3

# A core reset pin held for its minimum of 5 Tr + 8 Tc (55.7 ns) keeps the
# block's reset copy high for 78 clk_core cycles at 1.40 GHz.
RESET_EDGES = 78
RING_RESET_EDGES = 90

# Every access is done within nine cycles, and the next waits for it.
ACCESS_SPACING = 12

# The switch may commit from the Q word taken at edge E + 17 on, whose run
# cycle ends at E + 18, and the bench's profile load is longer.
SWITCH_EARLIEST = 18
SWITCH_TO_COMMIT = 30

# Run cycles from the previous commit's Q word to the earliest Q word of a
# switch that the commit spacing holds back
COMMIT_SPACING_WORDS = 1092

BODY = RESET_EDGES + 4


def lock_address(lane):
    return LANE_BASE[lane] + OFFSET_LOCK


# ============================================================================
# Cases
# ============================================================================

class Case:

    def __init__(self, name, group, mode=RUN_EVERY):
        self.name = name
        self.group = group
        self.mode = mode
        self.resets = [(1, RESET_EDGES)]
        self.quiet = []
        self.status = []
        self.clips = []
        self.accesses = []
        self.commits = []
        self.commit_last = {}
        self.gaps = []
        self.expected = []
        self.end = 0

    def lock(self, edge, lane, value):
        self.status.append((edge, lane, value))

    def clip(self, edge, lane, length=1):
        # fir_clip of the lane high at the edges edge to edge + length - 1
        self.clips.append((edge, lane, length))

    def read(self, edge, address):
        self.accesses.append((edge, 0, address, 0))

    def write(self, edge, address, data):
        self.accesses.append((edge, 1, address, data))

    def commit(self, edge, last=None):
        # A commit expected at one Q word from edge to last
        self.commits.append(edge)
        self.commit_last[edge] = edge if last is None else last

    def follow(self, stream):
        self.gaps = [(0, stream.start)] + stream.gaps()

    def reset(self, edge, length=RESET_EDGES):
        self.resets.append((edge, length))

    def ring_reset(self, edge, length=RING_RESET_EDGES):
        self.quiet.append((edge, length))

    def lose(self, lane, edge, regain=False):
        # Lock held from edge - 3, lost at edge, and taken again at edge + 3
        self.lock(edge - 3, lane, 1)
        self.lock(edge, lane, 0)
        if regain:
            self.lock(edge + 3, lane, 1)

    def switch(self, edge, delay=160):
        self.write(edge, LANE_BASE[0] + OFFSET_DELAY, delay)
        self.write(edge + ACCESS_SPACING, CONTROL, 1)
        return edge + ACCESS_SPACING


class Stream:
    """Words accepted from edge start on, with idle cycles before some words."""

    def __init__(self, start, idle=None):
        self.start = start
        self.idle = dict(idle or {})

    def edge(self, word):
        # The edge that ends the run cycle of the word
        return self.start + word + sum(length for before, length in self.idle.items() if before <= word)

    def gaps(self):
        return [(self.edge(word) - length, length) for word, length in sorted(self.idle.items())]


def commit_words(stream, switch, previous=None):
    """First and last word at which a switch accepted at edge switch commits.

    It commits at a Q word, not before run cycle previous + 1092 when an
    earlier commit took the Q word of run cycle previous, and not before its
    loads are done.
    """
    words = []
    for bound in (SWITCH_EARLIEST, SWITCH_TO_COMMIT):
        word = 1 if previous is None else previous + COMMIT_SPACING_WORDS
        while word % 2 == 0 or stream.edge(word) < switch + bound:
            word += 1
        words.append(word)
    return words


# ============================================================================
# Expected answers
# ============================================================================

# A lane's status inputs change just after their dump edge, so the value
# sampled at edge t is the one set at the last dump edge before t. A read at
# E returns the state held just before E, with bit 1 OR-ed with a fall still
# to be recorded (lock sampled 1 at E - 1 and 0 at E). A fall at D is
# recorded at edge D + 1, where a reset wins over it and it wins over a
# clearing write. CLIPPED is set at an edge that samples fir_clip and run
# both high, and a read at that edge still returns it clear. A set wins over
# a clearing write at the same edge, and a reset wins over both.

def window_ok(int_old, int_new, delay):
    low = min(int_old, int_new)
    high = max(int_old, int_new)
    return 32 <= int_new <= 256 and high + 32 <= delay <= min(500, 7 * low + 32)


def fail(case, message):
    sys.exit("rec_regs_gen: case %s: %s" % (case.name, message))


def run_at(case, edge):
    if case.mode == RUN_EVERY:
        return True
    if case.mode == RUN_STREAM:
        return not any(start <= edge < start + length for start, length in case.gaps)
    if case.mode == RUN_GAPS:
        return edge in case.commits or edge % 3 != 0
    return edge in case.commits


def evaluate(case):
    accesses = {edge: (write, address, data) for edge, write, address, data in case.accesses}
    if len(accesses) != len(case.accesses):
        fail(case, "two accesses at one edge")
    last = max([edge for edge, _, _, _ in case.accesses] + list(case.commit_last.values()) + [BODY]
               + [start + length for start, length in case.resets + case.quiet]
               + [edge + length for edge, _, length in case.clips])
    case.end = max(case.end, last + ACCESS_SPACING)

    clipping = [[False] * (case.end + 2) for _ in range(2)]
    for start, lane, length in case.clips:
        for edge in range(start, start + length):
            clipping[lane][edge] = True

    in_reset = [False] * (case.end + 2)
    for start, length in case.resets:
        for edge in range(start, start + length):
            in_reset[edge] = True

    # Lane status as sampled at each edge, cleared by the reset
    events = case.status + [(start, lane, None) for start, _ in case.resets for lane in (0, 1)]
    lock = [[0] * (case.end + 2) for _ in range(2)]
    dumps = [[0] * (case.end + 2) for _ in range(2)]
    for lane in range(2):
        value = 0
        count = 0
        for edge in range(case.end + 1):
            for item in [item for item_edge, item_lane, item in events if item_edge == edge and item_lane == lane]:
                if item is None:
                    value, count = 0, 0
                else:
                    value, count = item, (count + 1) & 0xFFFF
            lock[lane][edge + 1] = value
            dumps[lane][edge + 1] = count

    for start, length in case.resets:
        for edge, lane, _ in case.status:
            if start <= edge < start + length:
                fail(case, "lock changes while the lane is in reset")
        for lane in range(2):
            if any(lock[lane][edge] for edge in range(start + 1, start + length + 1)):
                fail(case, "lock high in reset")
    for start, length in case.quiet:
        if any(start <= edge < start + length for edge in accesses):
            fail(case, "access during the ring reset")
    edges = sorted(accesses)
    for first, second in zip(edges, edges[1:]):
        if second - first < ACCESS_SPACING:
            fail(case, "accesses at %d and %d too close" % (first, second))
    for edge in edges + case.commits:
        if in_reset[edge] or in_reset[edge - 1]:
            fail(case, "access or commit at the reset edge %d" % edge)
    for start, _ in case.resets:
        if any(start - ACCESS_SPACING <= edge < start for edge in edges):
            fail(case, "access answered in the reset at %d" % start)
    for first, last in case.commit_last.items():
        if last > first and any(first <= edge <= last for edge in edges):
            fail(case, "access inside the commit window %d to %d" % (first, last))
        if case.mode != RUN_STREAM and last != first:
            fail(case, "commit window outside a stream")

    # A commit in a window changes the state at its last edge
    commit_at = {last: first for first, last in case.commit_last.items()}

    lost = [0, 0]
    clipped = [0, 0]
    pending = 0
    commits = 0
    switch_edge = None
    staged = {"delay": [RESET_DELAY] * 2, "int_count": [RESET_INT_COUNT] * 2}
    active = {"delay": [RESET_DELAY] * 2, "int_count": [RESET_INT_COUNT] * 2}
    case.expected = []
    case.commit_delays = []
    for edge in range(1, case.end + 1):
        fall = [lock[lane][edge - 1] == 1 and lock[lane][edge] == 0 for lane in range(2)]
        clip_set = [clipping[lane][edge] and run_at(case, edge) for lane in range(2)]
        clear = [False, False]
        clip_clear = [False, False]
        accept = False

        if edge in accesses:
            write, address, data = accesses[edge]
            status, value, mask = STATUS_DONE, 0, 0
            lane_select = [address & 0xF00 == LANE_BASE[lane] for lane in range(2)]
            offset = address & 0xFF
            if not write:
                mask = 0xFFFFFFFF
                if address == ID:
                    value = BLOCK_ID
                elif address == STATUS:
                    value = pending
                elif address == COMMIT_COUNT:
                    value = commits
                elif any(lane_select) and offset == OFFSET_LOCK:
                    lane = lane_select.index(True)
                    value = lock[lane][edge] | ((lost[lane] | fall[lane]) << 1) | (clipped[lane] << 2)
                elif any(lane_select) and offset == OFFSET_DUMP_COUNT:
                    value = dumps[lane_select.index(True)][edge]
                elif any(lane_select) and offset == OFFSET_DELAY:
                    value = staged["delay"][lane_select.index(True)]
                else:
                    fail(case, "no rule for a read of %03x" % address)
            elif address == CONTROL and data & 1:
                if pending:
                    status = STATUS_BUSY
                elif all(window_ok(active["int_count"][lane], staged["int_count"][lane], staged["delay"][lane])
                         for lane in range(2)):
                    accept = True
                else:
                    status = STATUS_FAILED
            elif any(lane_select) and offset == OFFSET_LOCK:
                clear = [lane_select[lane] and bool(data & LOST) for lane in range(2)]
                clip_clear = [lane_select[lane] and bool(data & CLIPPED) for lane in range(2)]
            elif any(lane_select) and offset <= OFFSET_LOCK_COUNT:
                if pending:
                    status = STATUS_BUSY
                else:
                    lane = lane_select.index(True)
                    if offset == OFFSET_DELAY:
                        staged["delay"][lane] = data & 0x1FF
                    elif offset == OFFSET_INT_COUNT:
                        staged["int_count"][lane] = data & 0x1FF
            else:
                fail(case, "no rule for a write of %03x" % address)
            case.expected.append((edge, write, address, data, status, mask, value))

        if in_reset[edge]:
            lost = [0, 0]
            clipped = [0, 0]
            pending = 0
            commits = 0
            for name in staged:
                staged[name] = [RESET_DELAY if name == "delay" else RESET_INT_COUNT] * 2
                active[name] = list(staged[name])
            continue

        for lane in range(2):
            if fall[lane]:
                lost[lane] = 1
            elif clear[lane]:
                lost[lane] = 0
            if clip_set[lane]:
                clipped[lane] = 1
            elif clip_clear[lane]:
                clipped[lane] = 0
        if edge in commit_at:
            if not pending or edge - switch_edge < SWITCH_TO_COMMIT:
                fail(case, "commit at %d with no switch ready" % edge)
            case.commit_delays.append((commit_at[edge], edge, active["delay"][0], staged["delay"][0]))
            for name in staged:
                active[name] = list(staged[name])
            pending = 0
            commits += 1
        if accept:
            pending = 1
            switch_edge = edge


def check_rules():
    # Outcomes of one access around a fall at D
    outcomes = []
    for offset in (0, 1, 2, 5):
        case = Case("rule_read", "rule")
        case.lose(0, BODY + 20)
        case.read(BODY + 20 + offset, lock_address(0))
        evaluate(case)
        outcomes.append(case.expected[0][6])
    for offset in (0, 1, 2):
        case = Case("rule_clear", "rule")
        case.lose(0, BODY + 20)
        case.write(BODY + 20 + offset, lock_address(0), 2)
        case.read(BODY + 40, lock_address(0))
        evaluate(case)
        outcomes.append(case.expected[1][6])
    if outcomes != [1, 2, 2, 2, 2, 2, 0]:
        sys.exit("rec_regs_gen: the LOST rules give %s" % outcomes)

    # Outcomes of one access around a set of CLIPPED at C
    outcomes = []
    for offset in (-1, 0, 1, 5):
        case = Case("rule_clipped_read", "rule")
        case.clip(BODY + 20, 0)
        case.read(BODY + 20 + offset, lock_address(0))
        evaluate(case)
        outcomes.append(case.expected[0][6])
    for offset in (-1, 0, 1):
        case = Case("rule_clipped_clear", "rule")
        case.clip(BODY + 20, 0)
        case.write(BODY + 20 + offset, lock_address(0), CLIPPED)
        case.read(BODY + 40, lock_address(0))
        evaluate(case)
        outcomes.append(case.expected[1][6])
    if outcomes != [0, 0, 4, 4, 4, 4, 0]:
        sys.exit("rec_regs_gen: the CLIPPED rules give %s" % outcomes)


# ============================================================================
# Case groups
# ============================================================================

def reset_cases():
    cases = []

    case = Case("reset_value", "reset")
    case.read(BODY, lock_address(0))
    case.read(BODY + 12, lock_address(1))
    case.read(BODY + 24, STATUS)
    case.lock(BODY + 30, 0, 1)
    case.lock(BODY + 31, 1, 1)
    case.read(BODY + 40, lock_address(0))
    case.read(BODY + 52, lock_address(1))
    cases.append(case)

    # Both flags set, lane 0 locked again, then a core reset
    case = Case("reset_clears_lost", "reset")
    case.lose(0, BODY + 5, regain=True)
    case.lose(1, BODY + 6)
    case.read(BODY + 20, lock_address(0))
    case.read(BODY + 32, lock_address(1))
    case.reset(BODY + 50)
    after = BODY + 50 + RESET_EDGES + 2
    case.read(after, lock_address(0))
    case.read(after + 12, lock_address(1))
    case.lose(0, after + 30)
    case.read(after + 40, lock_address(0))
    cases.append(case)

    # The reset itself clears the lanes' lock at its first edge X
    case = Case("reset_fall_at_reset_edge", "reset", RUN_GAPS)
    case.lock(BODY + 5, 0, 1)
    case.lock(BODY + 6, 1, 1)
    case.read(BODY + 20, lock_address(0))
    case.reset(BODY + 40)
    after = BODY + 40 + RESET_EDGES + 2
    case.read(after, lock_address(0))
    case.read(after + 12, lock_address(1))
    cases.append(case)

    # Falls recorded at X (lane 0) and at X - 1 (lane 1)
    for name, mode in (("reset_fall_before_reset_edge", RUN_EVERY), ("reset_fall_before_reset_edge_idle", RUN_IDLE)):
        case = Case(name, "reset", mode)
        start = BODY + 40
        case.lose(0, start - 1)
        case.lose(1, start - 2)
        case.reset(start)
        after = start + RESET_EDGES + 2
        case.read(after, lock_address(0))
        case.read(after + 12, lock_address(1))
        cases.append(case)

    # Both pins together: the registers behave as under the core reset
    case = Case("reset_both_pins", "reset")
    case.lose(0, BODY + 5)
    case.lose(1, BODY + 6, regain=True)
    case.reset(BODY + 30)
    case.ring_reset(BODY + 30, RESET_EDGES + 10)
    after = BODY + 30 + RESET_EDGES + 10
    case.read(after, lock_address(0))
    case.read(after + 12, lock_address(1))
    cases.append(case)
    return cases


def commit_cases():
    cases = []

    # Lane 0 falls at C - 1 (recorded at C), lane 1 falls at C itself
    for name, mode in (("commit_falls", RUN_EVERY), ("commit_falls_gaps", RUN_GAPS)):
        case = Case(name, "commit", mode)
        switch = case.switch(BODY)
        commit = switch + SWITCH_TO_COMMIT + 4
        case.lock(BODY + 2, 0, 1)
        case.lock(BODY + 3, 1, 1)
        case.lock(commit - 1, 0, 0)
        case.lock(commit, 1, 0)
        case.commit(commit)
        case.read(commit + 12, lock_address(0))
        case.read(commit + 24, lock_address(1))
        case.read(commit + 36, STATUS)
        cases.append(case)

    # Reads at E = C
    for name, lane_fall in (("commit_read_fall_before", -1), ("commit_read_fall_at", 0)):
        case = Case(name, "commit")
        switch = case.switch(BODY)
        commit = switch + SWITCH_TO_COMMIT + 2
        case.lock(BODY + 2, 0, 1)
        case.lock(commit + lane_fall, 0, 0)
        case.commit(commit)
        case.read(commit, lock_address(0))
        case.read(commit + 12, lock_address(0))
        cases.append(case)

    case = Case("commit_keeps_lost", "commit")
    case.lose(0, BODY + 5, regain=True)
    case.lose(1, BODY + 6)
    switch = case.switch(BODY + 12)
    commit = switch + SWITCH_TO_COMMIT
    case.commit(commit)
    case.read(commit + 12, lock_address(0))
    case.read(commit + 24, lock_address(1))
    cases.append(case)

    # Clearing writes that meet the commit
    case = Case("commit_clear_meets_fall", "commit")
    switch = case.switch(BODY)
    commit = switch + SWITCH_TO_COMMIT + 3
    case.lose(0, commit - 1)
    case.commit(commit)
    case.write(commit, lock_address(0), 2)
    case.read(commit + 12, lock_address(0))
    cases.append(case)

    case = Case("commit_clear_at_edge", "commit")
    case.lose(1, BODY + 5, regain=True)
    switch = case.switch(BODY + 12)
    commit = switch + SWITCH_TO_COMMIT + 1
    case.commit(commit)
    case.write(commit, lock_address(1), 2)
    case.read(commit + 12, lock_address(1))
    case.read(commit + 24, STATUS)
    cases.append(case)
    return cases


def anchor_cases():
    # Edge anchors without the LOST bit
    cases = []
    for offset in (0, 1):
        case = Case("anchor_status_at_commit_plus_%d" % offset, "anchor")
        switch = case.switch(BODY)
        commit = switch + SWITCH_TO_COMMIT
        case.commit(commit)
        case.read(commit + offset, STATUS)
        case.read(commit + offset + 12, COMMIT_COUNT)
        cases.append(case)
    for lane in range(2):
        for offset in (0, 1):
            case = Case("anchor_dump_count_lane%d_plus_%d" % (lane, offset), "anchor", RUN_IDLE)
            case.lose(lane, BODY + 10)
            case.read(BODY + 10 + offset, LANE_BASE[lane] + OFFSET_DUMP_COUNT)
            cases.append(case)
    return cases


def ring_reset_cases():
    cases = []

    # The last access before the reset clears lane 0 at its dump edge, and
    # lane 1 takes lock, loses it and takes it again while no access arrives
    case = Case("ring_reset_falls", "ring_reset")
    start = BODY + 20
    case.lock(BODY + 2, 0, 1)
    case.write(start, lock_address(0), 2)
    case.lock(start, 0, 0)
    quiet = start + 1
    case.ring_reset(quiet)
    case.lock(quiet + 10, 1, 1)
    case.lock(quiet + 30, 1, 0)
    case.lock(quiet + 40, 0, 1)
    case.lock(quiet + 50, 1, 1)
    case.lock(quiet + 60, 0, 0)
    after = quiet + RING_RESET_EDGES
    case.read(after, lock_address(0))
    case.read(after + 12, lock_address(1))
    case.write(after + 24, lock_address(0), 2)
    case.write(after + 36, lock_address(1), 2)
    case.read(after + 48, lock_address(0))
    case.read(after + 60, lock_address(1))
    cases.append(case)

    # A pending switch commits during the reset, with a fall recorded at C
    case = Case("ring_reset_commit", "ring_reset")
    case.lose(1, BODY + 5, regain=True)
    case.lock(BODY + 6, 0, 1)
    switch = case.switch(BODY + 12)
    quiet = switch + 4
    case.ring_reset(quiet)
    commit = quiet + 40
    case.commit(commit)
    case.lock(commit - 1, 0, 0)
    after = quiet + RING_RESET_EDGES
    case.read(after, STATUS)
    case.read(after + 12, COMMIT_COUNT)
    case.read(after + 24, lock_address(0))
    case.read(after + 36, lock_address(1))
    cases.append(case)
    return cases


def two_lane_cases():
    cases = []
    fall = BODY + 20
    for lane in range(2):
        for offset in (0, 1, 2):
            case = Case("two_lanes_clear_lane%d_plus_%d" % (lane, offset), "two_lanes",
                        (RUN_EVERY, RUN_IDLE)[lane])
            case.lose(0, fall)
            case.lose(1, fall)
            case.write(fall + offset, lock_address(lane), 2)
            case.read(fall + 14, lock_address(0))
            case.read(fall + 26, lock_address(1))
            cases.append(case)

    # One lane falls while the other, set before, is cleared
    for falling in range(2):
        other = 1 - falling
        case = Case("two_lanes_lane%d_falls_lane%d_cleared" % (falling, other), "two_lanes")
        case.lose(other, BODY + 5, regain=True)
        case.lose(falling, fall)
        case.write(fall + 1, lock_address(other), 2)
        case.read(fall + 14, lock_address(0))
        case.read(fall + 26, lock_address(1))
        cases.append(case)

    case = Case("two_lanes_read_at_record", "two_lanes", RUN_GAPS)
    case.lose(0, fall)
    case.lose(1, fall)
    case.read(fall + 1, lock_address(1))
    case.read(fall + 13, lock_address(0))
    cases.append(case)
    return cases


def pending_cases():
    cases = []

    # ADC idle: the switch stays pending to the end of the case
    case = Case("pending_idle", "pending", RUN_IDLE)
    case.lose(0, BODY + 5, regain=True)
    case.lose(1, BODY + 6)
    switch = case.switch(BODY + 12)
    steps = [
        ("read", STATUS, 0),
        ("write", lock_address(0), 0x2),
        ("write", lock_address(1), 0x1),
        ("write", LANE_BASE[0] + OFFSET_LOCK_THRESH, 0x100),
        ("write", CONTROL, 1),
        ("read", lock_address(0), 0),
        ("read", lock_address(1), 0),
        ("write", lock_address(1), 0xFFFFFFFF),
        ("read", lock_address(1), 0),
        ("read", STATUS, 0),
    ]
    for index, (kind, address, data) in enumerate(steps):
        edge = switch + ACCESS_SPACING * (index + 1)
        if kind == "read":
            case.read(edge, address)
        else:
            case.write(edge, address, data)
    cases.append(case)

    # ADC running: writes during the profile load and at a fall, then commit
    for name, mode, clear_offset in (("pending_running", RUN_EVERY, 1), ("pending_gaps", RUN_GAPS, 2)):
        case = Case(name, "pending", mode)
        case.lose(0, BODY + 5, regain=True)
        switch = case.switch(BODY + 12)
        case.write(switch + 12, lock_address(0), 2)
        fall = switch + 30
        case.lose(1, fall)
        case.write(fall + clear_offset, lock_address(1), 2)
        case.read(fall + 14, lock_address(1))
        case.read(fall + 26, lock_address(0))
        case.read(fall + 38, STATUS)
        commit = fall + 44
        case.commit(commit)
        case.read(commit + 12, STATUS)
        cases.append(case)
    return cases


def exact_cases():
    cases = []
    fall = BODY + 20
    modes = (RUN_EVERY, RUN_IDLE, RUN_GAPS)
    for lane in range(2):
        address = lock_address(lane)
        count = 0

        def new(name):
            nonlocal count
            count += 1
            return Case("exact_lane%d_%s" % (lane, name), "exact", modes[(count + lane) % 3])

        for offset in (-1, 0, 1, 2):
            case = new("read_%+d" % offset)
            case.lose(lane, fall)
            case.read(fall + offset, address)
            cases.append(case)

        # LOST already set when the lock falls again
        for offset in (0, 1):
            case = new("read_set_%+d" % offset)
            case.lose(lane, BODY + 5, regain=True)
            case.lose(lane, fall)
            case.read(fall + offset, address)
            cases.append(case)

        for offset in (-1, 0, 1, 2, 3):
            case = new("clear_%+d" % offset)
            case.lose(lane, fall)
            case.write(fall + offset, address, 2)
            case.read(fall + offset + ACCESS_SPACING + 1, address)
            cases.append(case)

        case = new("write_bit1_clear")
        case.lose(lane, fall)
        case.write(fall + 1, address, 0xFFFFFFFD)
        case.read(fall + 14, address)
        cases.append(case)

        # Lock low for one cycle only
        for offset in (1, 12):
            case = new("lose_regain_read_%+d" % offset)
            case.lock(fall - 3, lane, 1)
            case.lock(fall, lane, 0)
            case.lock(fall + 1, lane, 1)
            case.read(fall + offset, address)
            cases.append(case)

        case = new("lose_regain_clear_+1")
        case.lock(fall - 3, lane, 1)
        case.lock(fall, lane, 0)
        case.lock(fall + 1, lane, 1)
        case.write(fall + 1, address, 2)
        case.read(fall + 14, address)
        cases.append(case)
    return cases


def clipped_cases():
    cases = []

    # Edge clip is a gap of RUN_GAPS, and clip + 1 a run edge of it
    clip = BODY + 20

    case = Case("clipped_id", "clipped")
    case.read(BODY, ID)
    case.read(BODY + 12, lock_address(0))
    case.read(BODY + 24, lock_address(1))
    cases.append(case)

    # Set at C, held through later reads, and the other lane untouched
    for lane in range(2):
        case = Case("clipped_set_hold_lane%d" % lane, "clipped", (RUN_EVERY, RUN_GAPS)[lane])
        case.clip(clip + 1, lane)
        case.read(clip + 12, lock_address(lane))
        case.read(clip + 24, lock_address(1 - lane))
        case.read(clip + 400, lock_address(lane))
        cases.append(case)

    # Exact edges of the first read and of a clear around a set at C
    for lane in range(2):
        for offset in (-1, 0, 1, 2):
            case = Case("clipped_lane%d_read_%+d" % (lane, offset), "clipped", (RUN_EVERY, RUN_GAPS)[lane])
            case.clip(clip + 1, lane)
            case.read(clip + 1 + offset, lock_address(lane))
            cases.append(case)
        for offset in (-1, 0, 1, 2):
            case = Case("clipped_lane%d_clear_%+d" % (lane, offset), "clipped", (RUN_GAPS, RUN_EVERY)[lane])
            case.clip(clip + 1, lane)
            case.write(clip + 1 + offset, lock_address(lane), CLIPPED)
            case.read(clip + 1 + offset + ACCESS_SPACING + 1, lock_address(lane))
            cases.append(case)

    # Clears by 0x4 and 0x6 but not by 0x2, in the addressed lane alone,
    # with LOST and CLIPPED set in both lanes
    for lane in range(2):
        for data in (LOST, CLIPPED, LOST | CLIPPED, 0xFFFFFFFB, 0xFFFFFFFF):
            case = Case("clipped_write_%08x_lane%d" % (data, lane), "clipped")
            case.lose(0, clip - 10)
            case.lose(1, clip - 9)
            case.clip(clip, 0)
            case.clip(clip + 1, 1)
            case.read(clip + 12, lock_address(lane))
            case.write(clip + 24, lock_address(lane), data)
            case.read(clip + 36, lock_address(lane))
            case.read(clip + 48, lock_address(1 - lane))
            cases.append(case)

    # A held fir_clip sets nothing in cycles without run
    case = Case("clipped_without_run_idle", "clipped", RUN_IDLE)
    case.clip(clip, 0, 40)
    case.clip(clip + 5, 1, 40)
    case.read(clip + 10, lock_address(0))
    case.read(clip + 22, lock_address(1))
    case.read(clip + 50, lock_address(0))
    case.read(clip + 62, lock_address(1))
    cases.append(case)

    case = Case("clipped_without_run_gaps", "clipped", RUN_GAPS)
    case.clip(clip, 0)
    case.clip(clip + 3, 1)
    case.read(clip + 12, lock_address(0))
    case.read(clip + 24, lock_address(1))
    case.clip(clip + 31, 0)
    case.read(clip + 36, lock_address(0))
    cases.append(case)

    # While fir_clip stays high in run cycles a clear is lost, and once it
    # falls a clear holds
    case = Case("clipped_held_clear", "clipped")
    case.clip(clip, 0, 30)
    case.write(clip + 10, lock_address(0), CLIPPED)
    case.read(clip + 22, lock_address(0))
    case.write(clip + 40, lock_address(0), CLIPPED)
    case.read(clip + 52, lock_address(0))
    cases.append(case)

    # A clear while a switch is pending, and a set at the commit edge
    case = Case("clipped_pending", "clipped")
    switch = case.switch(BODY)
    commit = switch + SWITCH_TO_COMMIT + 12
    case.clip(switch + 4, 0)
    case.write(switch + 12, lock_address(0), CLIPPED)
    case.read(switch + 24, lock_address(0))
    case.read(switch + 36, STATUS)
    case.commit(commit)
    case.clip(commit, 1)
    case.read(commit + 12, lock_address(1))
    case.read(commit + 24, STATUS)
    cases.append(case)

    # Core reset clears both lanes, also with fir_clip and run high in it
    case = Case("clipped_reset", "clipped")
    case.clip(clip, 0)
    case.clip(clip, 1)
    case.read(clip + 12, lock_address(0))
    case.reset(clip + 30)
    case.clip(clip + 40, 0, 10)
    after = clip + 30 + RESET_EDGES + 2
    case.read(after, lock_address(0))
    case.read(after + 12, lock_address(1))
    cases.append(case)

    # Lane 0 set at X - 1, lane 1 at the reset edge X
    case = Case("clipped_reset_edge", "clipped")
    case.clip(clip - 1, 0)
    case.clip(clip, 1)
    case.reset(clip)
    after = clip + RESET_EDGES + 2
    case.read(after, lock_address(0))
    case.read(after + 12, lock_address(1))
    cases.append(case)

    # A ring reset alone keeps both flags
    case = Case("clipped_ring_reset", "clipped")
    case.clip(clip, 0)
    case.lose(1, clip)
    case.ring_reset(clip + 12)
    after = clip + 12 + RING_RESET_EDGES
    case.read(after, lock_address(0))
    case.read(after + 12, lock_address(1))
    cases.append(case)
    return cases


def spacing_cases():
    cases = []

    # The stream starts once the first switch's loads are done, so it
    # commits at word 1, and the next is written just after that commit
    start = BODY + ACCESS_SPACING + SWITCH_TO_COMMIT + 2

    def first_commit(case, stream):
        case.follow(stream)
        switch = case.switch(BODY)
        words = commit_words(stream, switch)
        if words != [1, 1]:
            fail(case, "first commit at words %s" % words)
        case.commit(stream.edge(1))
        return 1

    # Held back by the spacing, on a continuous stream and with idle cycles
    # before the words around q + 1090
    held = [("spacing_every", 0, 0)]
    held += [("spacing_gap%d_before_q1090" % length, 1090, length) for length in (1, 2, 3, 5, 8, 40)]
    held += [("spacing_gap5_before_q1089", 1089, 5), ("spacing_gap5_before_q1092", 1092, 5)]
    held += [("spacing_gap3_before_q%d" % word, word, 3) for word in (1086, 1087, 1088, 1091)]
    held += [("spacing_gap1_before_q1091", 1091, 1)]
    for name, before, length in held:
        case = Case(name, "spacing", RUN_STREAM)
        stream = Stream(start, {1 + before: length} if length else {})
        previous = first_commit(case, stream)
        switch = case.switch(stream.edge(previous) + 1, delay=200)
        words = commit_words(stream, switch, previous)
        if words != [previous + COMMIT_SPACING_WORDS] * 2:
            fail(case, "the spacing does not hold the switch back")
        commit = stream.edge(words[0])
        case.commit(commit)
        case.read(commit - 1, STATUS)
        case.read(commit + ACCESS_SPACING, COMMIT_COUNT)
        cases.append(case)

    # Written long after the spacing is over: the continuous stream commits
    # at the first Q word after the loads, and the gapped one at the first
    # word after the idle stretch that holds the switch
    for name, idle, written in (("spacing_late_every", {}, 1500), ("spacing_late_gaps", {1091: 5, 1601: 60}, 1600)):
        case = Case(name, "spacing", RUN_STREAM)
        stream = Stream(start, idle)
        previous = first_commit(case, stream)
        switch = case.switch(stream.edge(written) + 1, delay=200)
        words = commit_words(stream, switch, previous)
        if words[0] <= previous + COMMIT_SPACING_WORDS:
            fail(case, "the switch is not written late")
        case.commit(stream.edge(words[0]), stream.edge(words[1]))
        case.read(stream.edge(words[1]) + ACCESS_SPACING, COMMIT_COUNT)
        cases.append(case)
    return cases


# ============================================================================
# Case file
# ============================================================================

def write_cases(path, cases):
    lines = []
    for case in cases:
        evaluate(case)
        lines.append("case %s %s %d %d" % (case.name, case.group, case.mode, case.end))
        for start, length in case.resets:
            lines.append("reset %d %d" % (start, length))
        for start, length in case.quiet:
            lines.append("quiet %d %d" % (start, length))
        for start, length in case.gaps:
            lines.append("gap %d %d" % (start, length))
        for edge, lane, value in sorted(case.status):
            lines.append("lock %d %d %d" % (edge, lane, value))
        for edge, lane, length in sorted(case.clips):
            lines.append("clip %d %d %d" % (edge, lane, length))
        for edge, last, before, after in case.commit_delays:
            lines.append("commit %d %d %x %x" % (edge, last, before, after))
        for edge, write, address, data, status, mask, value in case.expected:
            lines.append("access %d %d %03x %08x %d %08x %08x" % (edge, write, address, data, status, mask, value))
    lines.append("total %d" % len(cases))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: rec_regs_gen.py FOLDER")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    check_rules()
    cases = reset_cases() + commit_cases() + anchor_cases() + ring_reset_cases() + two_lane_cases() \
        + pending_cases() + exact_cases() + clipped_cases() + spacing_cases()
    names = [case.name for case in cases]
    if len(set(names)) != len(names):
        sys.exit("rec_regs_gen: case names repeat")
    write_cases(os.path.join(folder, "cases.txt"), cases)
    accesses = sum(len(case.expected) for case in cases)
    edges = sum(case.end + 1 for case in cases)
    print("rec_regs: %d cases, %d accesses, %d clk_core edges" % (len(cases), accesses, edges))


if __name__ == "__main__":
    main()
