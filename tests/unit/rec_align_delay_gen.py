#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rec_align_delay_gen.py    Stimulus and expected outputs of rec_align_delay
# ----------------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.align_delay import AlignDelay, DELAY_RESET  # noqa: E402

SEED = 3101

# Each segment starts from reset: (samples to run, [(commit sample, DELAY)])
SEGMENTS = [
    (3300, [(300, 64), (700, 500), (1500, 64), (1800, 500), (2400, 300), (2440, 77), (2700, 500)]),
    (1300, [(40, 64), (100, 500), (700, 64)]),
    (33400, [(33100, 64)]),
]


def main():
    folder = sys.argv[1]
    generator = random.Random(SEED)
    rows = []

    for index, (samples, commits) in enumerate(SEGMENTS):
        model = AlignDelay()
        active = DELAY_RESET
        changes = {2 * sample: delay for sample, delay in commits}
        markers = {2 * sample + 3 for sample, delay in commits}

        for cycle in range(2 * samples):
            # The active DELAY changes after the port's marked run cycle and
            # reaches this unit with the FIR word three run cycles later.
            if cycle in changes:
                active = changes[cycle]
            inputs = {
                "fir_word": generator.getrandbits(16),
                "fir_commit": int(cycle in markers),
                "cfg_delay": active,
            }
            expected = model.outputs()
            reset = int(index > 0 and cycle == 0)
            rows.append(
                f"{reset:01x}{inputs['fir_word']:04x}{inputs['fir_commit']:01x}{inputs['cfg_delay']:03x}"
                f"{expected['lane_word']:04x}{expected['lane_commit']:01x}"
                f"{expected['lookup_pos']:04x}{expected['lookup_valid']:01x}"
            )
            model.step(inputs)

    with open(os.path.join(folder, "rows.hex"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    with open(os.path.join(folder, "count.hex"), "w") as handle:
        handle.write(f"{len(rows):08x}\n")


if __name__ == "__main__":
    main()
