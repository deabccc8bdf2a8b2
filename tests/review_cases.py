#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# review_cases.py    Directed model checks of the review cases
# ----------------------------------------------------------------------------

import copy
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

import model.regs  # noqa: E402
from model.koel_rec_model import KoelRec  # noqa: E402

ID_REGISTER = 0x000
CONTROL = 0x001
LANE_BASE = (0x100, 0x200)
PROFILE_BASE = (0x400, 0x800)
NCO_FREQ = 0x01
INT_COUNT = 0x07
DELAY = 0x08
LOCK = 0x10

# LOCK fields
LOST = 0x2
CLIPPED = 0x4


def lowpass(taps, cutoff):
    half = []
    for index in range(taps // 2):
        offset = index - (taps - 1) / 2
        window = 0.54 - 0.46 * math.cos(2 * math.pi * index / (taps - 1))
        half.append(int(round(32767 * cutoff * math.sin(math.pi * cutoff * offset) / (math.pi * cutoff * offset) * window)))
    return half


def write(dut, address, data):
    status, _ = dut.ring("write", address, data)
    assert status == 0, "write 0x%03x answered %d" % (address, status)


def configure(dut, delay, coefficients, frequency=0x2AAAAAAA):
    for lane in range(2):
        for tap, value in enumerate(coefficients):
            write(dut, PROFILE_BASE[lane] + tap, value & 0xFFFF)
        write(dut, LANE_BASE[lane] + NCO_FREQ, frequency if lane == 0 else (-frequency) & 0xFFFFFFFF)
        write(dut, LANE_BASE[lane] + INT_COUNT, 64)
        write(dut, LANE_BASE[lane] + DELAY, delay)
    write(dut, CONTROL, 1)


def stimulus(count, seed):
    draw = random.Random(seed)
    words = []
    for sample in range(count):
        phase = 2 * math.pi * 0.11 * sample
        words.append((int(900 * math.cos(phase)) + draw.randint(-40, 40),
                      int(900 * math.sin(phase)) + draw.randint(-40, 40)))
    return words


def feed(dut, words):
    for real, imag in words:
        dut.cycle(1, 0, real, -real)
        dut.cycle(1, 1, imag, imag)


# A DELAY change must not move the output phase: the same input through a
# delay four samples longer gives the same outputs eight run cycles later.
def case_delay_phase():
    words = stimulus(1500, 1)
    short = KoelRec()
    configure(short, 200, lowpass(24, 0.4))
    feed(short, words)
    long = KoelRec()
    configure(long, 204, lowpass(24, 0.4))
    feed(long, words)
    # rp_valid rises 2 x DELAY run cycles later with the longer delay, so the
    # two output lists line up index by index
    span = range(200, min(len(short.rp), len(long.rp)))
    differing = sum(short.rp[index] != long.rp[index] for index in span)
    return differing == 0, "%d of %d outputs differ after the DELAY change" % (differing, len(span))


# A commit that changes only the coefficients keeps the finished corrections,
# so the samples still in the delay keep their correction at the mixer.
def case_commit_keeps_corrections():
    words = stimulus(2400, 2)
    coefficients = lowpass(24, 0.4)
    plain = KoelRec()
    configure(plain, 400, coefficients)
    feed(plain, words[:1200])
    switched = KoelRec()
    configure(switched, 400, coefficients)
    feed(switched, words[:1200])
    write(switched, CONTROL, 1)

    trace_plain = []
    trace_switched = []
    for real, imag in words[1200:1500]:
        for dut, trace in ((plain, trace_plain), (switched, trace_switched)):
            feed(dut, [(real, imag)])
            trace.append(dut.lanes[0].halfband.outputs()["hb_corr"])
    differing = sum(first != second for first, second in zip(trace_plain[40:360], trace_switched[40:360]))
    live = sum(value != 0 for value in trace_switched[40:360])
    good = differing == 0 and live > 0
    return good, "%d of 320 corrections at the mixer differ after a coefficient-only commit, %d nonzero" % (differing, live)


# Both FIRs saturate on every word: all coefficients and DC words at full
# scale, with the ADC idle for a few cycles at the end.
def clipping_model():
    dut = KoelRec()
    configure(dut, 128, [32767] * (dut.taps // 2))
    feed(dut, [(2047, 2047)] * 200)
    for _ in range(4):
        dut.cycle(0, 0, 0, 0)
    return dut


def read_lock(dut, lane):
    return dut.ring("read", LANE_BASE[lane] + LOCK)[1]


# A clear in an ADC gap holds, although adc_clip still reads 1, because no
# word has been accepted since the clear. The next word sets CLIPPED again.
def case_clipped_clear_in_gap():
    dut = clipping_model()
    held = dut.clip[-1][0]
    before = read_lock(dut, 0) & CLIPPED
    write(dut, LANE_BASE[0] + LOCK, CLIPPED)
    for _ in range(6):
        dut.cycle(0, 0, 0, 0)
    cleared = read_lock(dut, 0) & CLIPPED
    feed(dut, [(2047, 2047)])
    dut.cycle(0, 0, 0, 0)
    again = read_lock(dut, 0) & CLIPPED
    good = held == 1 and before == CLIPPED and cleared == 0 and again == CLIPPED
    return good, ("adc_clip %d in the gap, CLIPPED %x before the clear, %x after it, %x after the next word"
                  % (held, before, cleared, again))


# Writes of 0x2, 0x4 and 0x6 to one lane's LOCK, with both flags set in both
# lanes, clear the named flags of the addressed lane alone.
def case_lock_clear_per_lane():
    base = clipping_model()

    # LOST is set directly, since a loss of lock takes thousands of words
    base.regs.lost = [1, 1]
    misses = []
    for lane in range(2):
        for data in (LOST, CLIPPED, LOST | CLIPPED):
            dut = copy.deepcopy(base)
            before = [read_lock(dut, index) & (LOST | CLIPPED) for index in range(2)]
            write(dut, LANE_BASE[lane] + LOCK, data)
            after = [read_lock(dut, index) & (LOST | CLIPPED) for index in range(2)]
            wanted = [(LOST | CLIPPED) & ~data if index == lane else LOST | CLIPPED for index in range(2)]
            if before != [LOST | CLIPPED] * 2 or after != wanted:
                misses.append("write %x to lane %d: flags %x %x before, %x %x after, wanted %x %x"
                              % (data, lane, before[0], before[1], after[0], after[1], wanted[0], wanted[1]))
    if misses:
        return False, "; ".join(misses)
    return True, "6 clearing writes, each clears only the addressed lane's named flags"


CASES = [case_delay_phase, case_commit_keeps_corrections, case_clipped_clear_in_gap, case_lock_clear_per_lane]


def main():
    if "--damage" in sys.argv:
        # Show that the phase check fails without the DELAY offset
        model.regs.nco_offset = lambda delay, freq: 0
        import model.koel_rec_model as top
        top.RegisterBlock = model.regs.RegisterBlock
    if "--flush" in sys.argv:
        # Show that the commit check fails when a commit empties the queue
        import model.tracking as tracking
        step = tracking.RecLoop.step

        def flushing_step(self, inputs):
            if inputs["fir_commit"]:
                self.queue = []
            return step(self, inputs)
        tracking.RecLoop.step = flushing_step
    if "--clip-without-run" in sys.argv:
        # Show that the gap check fails when a held fir_clip sets CLIPPED
        # in cycles without an accepted word
        regs_step = model.regs.RegisterBlock.step

        def unqualified_step(self, inputs):
            for lane in range(2):
                self.clipped[lane] |= inputs.get("lane%d_fir_clip" % lane, 0)
            return regs_step(self, inputs)
        model.regs.RegisterBlock.step = unqualified_step
    if "--shared-clear" in sys.argv:
        # Show that the per-lane check fails when a LOCK write clears both lanes
        lane_access = model.regs.RegisterBlock._lane

        def shared_lane(self, write, lane, offset, data):
            if write and offset == model.regs.LOCK:
                lane_access(self, write, 1 - lane, offset, data)
            return lane_access(self, write, lane, offset, data)
        model.regs.RegisterBlock._lane = shared_lane
    if "--clear-bit1" in sys.argv:
        # Show that the per-lane check fails when bit 1 clears CLIPPED
        model.regs.CLIPPED_BIT = model.regs.LOST_BIT
    passed = failed = 0
    for case in CASES:
        good, text = case()
        print("%s  %s: %s" % ("PASS" if good else "FAIL", case.__name__, text))
        passed += good
        failed += not good
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
