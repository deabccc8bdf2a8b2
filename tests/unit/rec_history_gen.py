#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rec_history_gen.py    Stimulus and expected outputs of rec_history
# ----------------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.memories import History, WORDS  # noqa: E402

SEED = 5077
TRAFFIC_CYCLES = 6000
RESET_CYCLE = 3500


def main():
    folder = sys.argv[1]
    generator = random.Random(SEED)
    model = History()
    rows = []

    def cycle(rst=0, hist_we=0, hist_addr=None, mem_req=0, mem_addr=None):
        # Fields without meaning in this cycle carry noise
        inputs = {
            "rst": rst,
            "hist_we": hist_we,
            "hist_addr": generator.getrandbits(8) if hist_addr is None else hist_addr,
            "hist_data0": generator.getrandbits(32),
            "hist_data1": generator.getrandbits(32),
            "mem_req": mem_req,
            "mem_addr": generator.getrandbits(9) if mem_addr is None else mem_addr,
        }
        expected = model.outputs()
        rows.append(
            f"{rst:01x}{hist_we:01x}{inputs['hist_addr']:02x}{inputs['hist_data0']:08x}{inputs['hist_data1']:08x}"
            f"{mem_req:01x}{inputs['mem_addr']:03x}{expected['mem_ack']:01x}{expected['mem_rdata']:08x}"
        )
        model.step(inputs)
        return expected

    for _ in range(3):
        cycle(rst=1)

    # Fill both memories
    for address in range(WORDS):
        cycle(hist_we=1, hist_addr=address)
        for _ in range(generator.randrange(3)):
            cycle()

    # Ring reads among bursts of dump writes, one read outstanding
    waiting = False
    burst = 0
    for index in range(TRAFFIC_CYCLES):
        if index == RESET_CYCLE:
            for _ in range(2):
                cycle(rst=1, hist_we=generator.getrandbits(1), mem_req=generator.getrandbits(1))
            waiting = False
            burst = 0
        if burst == 0 and generator.random() < 0.08:
            burst = generator.randrange(1, 5)
        hist_we = int(burst > 0 or generator.random() < 0.15)
        burst = max(0, burst - 1)
        mem_req = int(not waiting and generator.random() < 0.4)
        expected = cycle(hist_we=hist_we, mem_req=mem_req)
        if expected["mem_ack"]:
            waiting = False
        if mem_req:
            waiting = True

    for _ in range(8):
        cycle()

    with open(os.path.join(folder, "rows.hex"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    with open(os.path.join(folder, "count.hex"), "w") as handle:
        handle.write(f"{len(rows):08x}\n")


if __name__ == "__main__":
    main()
