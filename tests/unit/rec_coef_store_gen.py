#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rec_coef_store_gen.py    Stimulus and expected outputs of rec_coef_store
# ----------------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.memories import CoefStore, WORDS  # noqa: E402

SEED = 6113
TAPS = 24
TRAFFIC_CYCLES = 5000
RESET_CYCLE = 2600


def main():
    folder = sys.argv[1]
    generator = random.Random(SEED)
    model = CoefStore(TAPS)
    rows = []

    def cycle(rst=0, mem_req=0, mem_write=0, mem_addr=None, load_start=0, profile=None):
        # Fields without meaning in this cycle carry noise
        inputs = {
            "rst": rst,
            "mem_req": mem_req,
            "mem_write": mem_write if mem_req else generator.getrandbits(1),
            "mem_addr": generator.getrandbits(8) if mem_addr is None else mem_addr,
            "mem_wdata": generator.getrandbits(32),
            "load_start": load_start,
            "profile": generator.getrandbits(4) if profile is None else profile,
        }
        expected = model.outputs()
        request = mem_req | (inputs["mem_write"] << 1)
        rows.append(
            f"{rst:01x}{request:01x}{inputs['mem_addr']:02x}{inputs['mem_wdata']:08x}"
            f"{load_start:01x}{inputs['profile']:01x}"
            f"{expected['mem_ack']:01x}{expected['mem_rdata']:08x}{expected['load_done']:01x}"
            f"{expected['coef_shadow']:048x}"
        )
        model.step(inputs)
        return expected

    for _ in range(3):
        cycle(rst=1)

    # Fill every profile through the ring
    for address in range(WORDS):
        cycle(mem_req=1, mem_write=1, mem_addr=address)
        while not cycle()["mem_ack"]:
            pass

    # Ring reads and writes, one outstanding, with profile loads among them.
    # Some loads start in the cycle of a ring request, so that the request
    # waits for the whole load.
    waiting = False
    loads = 0
    collisions = 0
    for index in range(TRAFFIC_CYCLES):
        if index == RESET_CYCLE:
            for _ in range(2):
                cycle(rst=1, mem_req=generator.getrandbits(1), load_start=generator.getrandbits(1))
            waiting = False
        mem_req = int(not waiting and generator.random() < 0.3)
        load_start = 0
        if model.load_done and generator.random() < (0.3 if mem_req else 0.01):
            load_start = 1
            loads += 1
            collisions += mem_req
        expected = cycle(mem_req=mem_req, mem_write=int(generator.random() < 0.3), load_start=load_start)
        if expected["mem_ack"]:
            waiting = False
        if mem_req:
            waiting = True

    for _ in range(20):
        cycle()

    print(f"{len(rows)} cycles, {loads} loads, {collisions} with a ring request in the same cycle")
    with open(os.path.join(folder, "rows.hex"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    with open(os.path.join(folder, "count.hex"), "w") as handle:
        handle.write(f"{len(rows):08x}\n")


if __name__ == "__main__":
    main()
