#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rec_ring_gen.py    Ring, crossing and register unit test vectors
# ----------------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import regs  # noqa: E402
from model.regs import STATUS_BUSY, STATUS_DONE, STATUS_FAILED, STATUS_NOT_READY  # noqa: E402

SEED = 20261223

# Operation codes read by the testbench
OP_ACCESS = 1
OP_BUSY_PAIR = 2
OP_CORE_RESET = 3
OP_RING_RESET = 4
OP_BOTH_RESET = 5
OP_NOT_READY = 6
OP_RELEASE_ACCESS = 7
OP_COMMIT = 8

READ = 2
WRITE = 1

# Answer status 4 means that no answer came
NO_ANSWER = 4

# Core cycles from a request to the end of its transfer, swept by the resets
TRANSFER_CORE_CYCLES = 112
SWEEP_STEP = 1


def bit(status):
    return 1 << status


class Vectors:

    def __init__(self, rng):
        self.rng = rng
        self.model = regs.RegisterBlock()
        self.ops = []
        self.sets = [self.active_set()]
        for lane in range(2):
            self.model.coef_memory[lane] = [rng.getrandbits(32) for _ in range(256)]
            self.model.history[lane] = [rng.getrandbits(32) for _ in range(512)]
            self.model.stat[lane] = {
                "lock": rng.getrandbits(1),
                "dump_count": rng.getrandbits(16),
                "correction": rng.getrandbits(32),
            }
        self.initial_coef = [list(memory) for memory in self.model.coef_memory]

    def active_set(self):
        values = []
        for lane in range(2):
            values += [self.model.active[lane][name] for name in regs.ACTIVE_NAMES]
        return values

    def op(self, code, kind=0, address=0, data=0, mask=0, expect=0, parameter=0):
        self.ops.append((code, kind, address, data, mask, expect, parameter))

    # Accesses checked against the model
    def read(self, address):
        status, value = self.model.read(address)
        self.op(OP_ACCESS, READ, address, 0, bit(status), value)

    def write(self, address, data):
        status = self.model.write(address, data)
        self.op(OP_ACCESS, WRITE, address, data, bit(status), 0)

    def busy_pair(self, kind, address, data, second):
        status, value = self.model.access(kind == WRITE, address, data)
        self.op(OP_BUSY_PAIR, kind, address, data, bit(status), value, second)

    def commit(self):
        profiles = self.model.profiles()
        self.model.commit()
        self.sets.append(self.active_set())
        self.op(OP_COMMIT, 0, 0, profiles[0] | (profiles[1] << 4))

    def core_reset(self):
        self.model.reset()
        self.sets.append(self.active_set())

    # Register groups
    def lane_base(self, lane):
        return 0x100 * (lane + 1)

    def read_all(self):
        for offset in range(4):
            self.read(offset)
        for lane in range(2):
            for offset, _, _, _ in regs.STAGED:
                self.read(self.lane_base(lane) + offset)
            for offset in (regs.LOCK, regs.DUMP_COUNT, regs.CORRECTION):
                self.read(self.lane_base(lane) + offset)

    def window_values(self, lane, edge=None):
        int_old = self.model.active[lane]["cfg_int_count"]
        while True:
            int_new = self.rng.randint(32, 256)
            low = min(int_old, int_new)
            high = max(int_old, int_new)
            upper = min(500, 7 * low + 32)
            if high + 32 <= upper:
                break
        if edge == "low":
            delay = high + 32
        elif edge == "high":
            delay = upper
        else:
            delay = self.rng.randint(high + 32, upper)
        return int_new, delay

    def stage_lane(self, lane, edge=None):
        base = self.lane_base(lane)
        int_new, delay = self.window_values(lane, edge)
        self.write(base + 0x00, self.rng.getrandbits(32))
        for offset in range(0x01, 0x07):
            self.write(base + offset, self.rng.getrandbits(32))
        self.write(base + 0x07, int_new)
        self.write(base + 0x08, delay)
        self.write(base + 0x09, self.rng.getrandbits(32))
        self.write(base + 0x0A, self.rng.getrandbits(32))

    def switch(self, edge=None):
        for lane in range(2):
            self.stage_lane(lane, edge)
        self.write(regs.CONTROL, 1)
        self.read(regs.STATUS)
        self.write(self.lane_base(0) + 0x01, self.rng.getrandbits(32))
        self.write(0x400 + self.rng.randrange(256), self.rng.getrandbits(32))
        self.write(0x800 + self.rng.randrange(256), self.rng.getrandbits(32))
        self.write(regs.CONTROL, 1)
        self.read(self.lane_base(1) + 0x08)
        self.read(0x800 + self.rng.randrange(256))
        self.commit()
        self.read(regs.STATUS)
        self.read(regs.COMMIT_COUNT)

    def refused_switch(self, lane, reason):
        base = self.lane_base(lane)
        int_old = self.model.active[lane]["cfg_int_count"]
        if reason == "short":
            self.write(base + 0x07, int_old)
            self.write(base + 0x08, int_old + 31)
        elif reason == "long":
            self.write(base + 0x07, int_old)
            self.write(base + 0x08, min(501, 7 * int_old + 33))
        else:
            self.write(base + 0x07, self.rng.choice([31, 257, 0, 511]))
            self.write(base + 0x08, 300)
        self.write(regs.CONTROL, 1)
        self.read(regs.STATUS)
        self.read(regs.COMMIT_COUNT)

    def staged_readback(self):
        for lane in range(2):
            for offset, _, _, _ in regs.STAGED:
                self.write(self.lane_base(lane) + offset, self.rng.getrandbits(32))
            for offset, _, _, _ in regs.STAGED:
                self.read(self.lane_base(lane) + offset)

    def memories(self, count):
        for _ in range(count):
            lane = self.rng.randrange(2)
            base = 0x400 * (lane + 1)
            word = self.rng.randrange(256)
            self.write(base + word, self.rng.getrandbits(32))
            self.read(base + word)
            self.read(base + 0x100 + self.rng.randrange(256))
            self.read(base + 0x200 + self.rng.randrange(256))

    def failures(self):
        for address in (0x000, 0x002, 0x003, 0x110, 0x111, 0x112, 0x210, 0x211, 0x212,
                        0x500, 0x5FF, 0x600, 0x9AB, 0xA00):
            self.write(address, self.rng.getrandbits(32))

    def unmapped(self):
        for address in (0x004, 0x0FF, 0x10B, 0x10F, 0x113, 0x1FF, 0x20C, 0x300, 0x3FF,
                        0x700, 0x7FF, 0xB00, 0xC00, 0xFFF):
            self.write(address, self.rng.getrandbits(32))
            self.read(address)
        self.write(regs.CONTROL, 0xFFFFFFFE)
        self.read(regs.CONTROL)

    def random_access(self):
        choice = self.rng.randrange(4)
        lane = self.rng.randrange(2)
        if choice == 0:
            self.read(self.lane_base(lane) + self.rng.randrange(0x0B))
        elif choice == 1:
            self.read(0x400 * (lane + 1) + self.rng.randrange(0x300))
        elif choice == 2:
            self.read(regs.ID)
        else:
            self.write(self.lane_base(lane) + 0x09, self.rng.getrandbits(16))

    # Resets
    def reset_sweep(self, code):
        for offset in range(0, TRANSFER_CORE_CYCLES, SWEEP_STEP):
            lane = self.rng.randrange(2)
            address = self.lane_base(lane) + 0x09
            if self.rng.randrange(2):
                value = self.rng.getrandbits(16)
                status = self.model.write(address, value)
                kind, data, expect = WRITE, value, 0
            else:
                status, expect = self.model.read(address)
                kind, data = READ, 0
            if code == OP_CORE_RESET:
                mask = bit(status) | bit(STATUS_FAILED)
            elif code == OP_RING_RESET:
                mask = bit(status) | bit(NO_ANSWER)
            else:
                mask = bit(status) | bit(STATUS_FAILED) | bit(NO_ANSWER)
            self.op(code, kind, address, data, mask, expect, offset)
            if code in (OP_CORE_RESET, OP_BOTH_RESET):
                self.core_reset()
            elif kind == WRITE:
                # The write may or may not have been done: write it again
                self.write(address, data)
            self.read(address)

    def not_ready(self):
        self.op(OP_NOT_READY, READ, regs.ID, 0, bit(STATUS_NOT_READY), 0)
        self.core_reset()
        self.read(regs.ID)

    def release_access(self):
        # Core: the ring may still see the reset in its first cycles
        status, value = self.model.read(regs.ID)
        self.core_reset()
        self.op(OP_RELEASE_ACCESS, READ, regs.ID, 0, bit(status) | bit(STATUS_NOT_READY), value, 0)
        # Ring: taken at once
        address = self.lane_base(1) + 0x0A
        status, value = self.model.read(address)
        self.op(OP_RELEASE_ACCESS, READ, address, 0, bit(status), value, 1)

    def busy(self):
        for _ in range(6):
            lane = self.rng.randrange(2)
            self.busy_pair(READ, self.lane_base(lane) + self.rng.randrange(0x0B), 0,
                           self.rng.randrange(4096))
        self.busy_pair(WRITE, self.lane_base(0) + 0x04, self.rng.getrandbits(16), regs.ID)
        self.read(self.lane_base(0) + 0x04)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(SEED)
    vectors = Vectors(rng)

    vectors.read_all()
    vectors.unmapped()
    vectors.failures()
    vectors.staged_readback()
    vectors.memories(6)
    vectors.busy()
    vectors.refused_switch(0, "short")
    vectors.refused_switch(1, "long")
    vectors.refused_switch(0, "range")
    vectors.switch()
    vectors.switch("low")
    vectors.refused_switch(1, "range")
    vectors.switch("high")
    vectors.read_all()
    vectors.not_ready()
    vectors.release_access()
    vectors.reset_sweep(OP_CORE_RESET)
    vectors.reset_sweep(OP_RING_RESET)
    vectors.reset_sweep(OP_BOTH_RESET)
    vectors.switch()
    vectors.staged_readback()
    vectors.switch()
    for _ in range(20):
        vectors.random_access()
    vectors.read_all()

    model = vectors.model
    with open(os.path.join(folder, "ops.hex"), "w") as handle:
        for fields in vectors.ops:
            handle.write(" ".join("%x" % value for value in fields) + "\n")
    with open(os.path.join(folder, "sets.hex"), "w") as handle:
        for values in vectors.sets:
            handle.write(" ".join("%x" % value for value in values) + "\n")
    with open(os.path.join(folder, "coef.hex"), "w") as handle:
        for lane in range(2):
            handle.write("".join("%08x\n" % value for value in vectors.initial_coef[lane]))
    with open(os.path.join(folder, "history.hex"), "w") as handle:
        for lane in range(2):
            handle.write("".join("%08x\n" % value for value in model.history[lane]))
    with open(os.path.join(folder, "stat.hex"), "w") as handle:
        for lane in range(2):
            stat = model.stat[lane]
            handle.write("%x %x %x\n" % (stat["lock"], stat["dump_count"], stat["correction"]))
    print("rec_ring: %d operations, %d active sets" % (len(vectors.ops), len(vectors.sets)))


if __name__ == "__main__":
    main()
