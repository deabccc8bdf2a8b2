#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rec_band_sum_gen.py    Band sum unit test vectors
# ----------------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.band_sum import BandSum  # noqa: E402

LATENCY_FILL = 18
RUN_CYCLES = 4000
RESET_AT = (1500, 2600)


def lane_value(rng):
    kind = rng.randint(0, 9)
    if kind < 6:
        return rng.randint(-32768, 32767)
    if kind < 8:
        return rng.choice([32767, -32768, 32766, -32767])
    return rng.randint(-300, 300)


def delay_schedule(rng):
    """Delay pair per run cycle, changed now and then within each segment."""
    schedule = []
    segments = [
        (0, [(37, 120), (120, 37), (200, 5)]),
        (RESET_AT[0], [(500, 499), (3, 500), (0, 0)]),
        (RESET_AT[1], [(0, 0), (250, 250)]),
    ]
    for number, (start, pairs) in enumerate(segments):
        end = segments[number + 1][0] if number + 1 < len(segments) else RUN_CYCLES
        for cycle in range(start, end):
            step = (cycle - start) * len(pairs) // (end - start)
            schedule.append(pairs[step])
    return schedule


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(7)
    delays = delay_schedule(rng)
    model = BandSum(LATENCY_FILL)
    lines = []
    for cycle in range(RUN_CYCLES + 1):
        reset = int(cycle in RESET_AT)
        before = model.outputs()
        if reset:
            model = BandSum(LATENCY_FILL)

        if cycle == RUN_CYCLES:
            lanes = [0, 0, 0, 0]
            delay0, delay1 = 0, 0
        else:
            lanes = [lane_value(rng) for _ in range(4)]
            delay0, delay1 = delays[cycle]
            model.step({
                "lane0_mix_i": lanes[0],
                "lane0_mix_q": lanes[1],
                "lane1_mix_i": lanes[2],
                "lane1_mix_q": lanes[3],
                "delay0": delay0,
                "delay1": delay1,
            })

        fields = [f"{reset:x}"] + [f"{value & 0xFFFF:04x}" for value in lanes]
        fields += [f"{delay0:03x}", f"{delay1:03x}"]
        fields += [f"{before['rp_valid']:x}", f"{before['rp_i'] & 0xFFFF:04x}", f"{before['rp_q'] & 0xFFFF:04x}"]
        lines.append(" ".join(fields))

    with open(os.path.join(folder, "band_sum.vec"), "w") as handle:
        handle.write(f"{RUN_CYCLES:x} {LATENCY_FILL:x}\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
