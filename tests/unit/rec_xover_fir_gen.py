#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rec_xover_fir_gen.py    Crossover FIR unit test vectors
# ----------------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.xover_fir import XoverFir  # noqa: E402

RUN_CYCLES = 3000
RESET_AT = 1900
TAP_COUNTS = (24, 8)


def coefficient_set(rng, half):
    kind = rng.choice(["uniform", "filter", "full_positive", "full_negative", "alternating"])
    if kind == "uniform":
        return [rng.randint(-32768, 32767) for _ in range(half)]
    if kind == "filter":
        return [int(rng.gauss(0, 6000)) for _ in range(half)]
    if kind == "full_positive":
        return [32767] * half
    if kind == "full_negative":
        return [-32768] * half
    return [32767 if index % 2 else -32768 for index in range(half)]


def pack(half):
    value = 0
    for index, coefficient in enumerate(half):
        value |= (coefficient & 0xFFFF) << (16 * index)
    return value


def word_block(rng, length):
    kind = rng.choice(["uniform", "small", "full_positive", "full_negative", "pairs", "signs"])
    if kind == "uniform":
        return [rng.randint(-2048, 2047) for _ in range(length)]
    if kind == "small":
        return [rng.randint(-64, 64) for _ in range(length)]
    if kind == "full_positive":
        return [2047] * length
    if kind == "full_negative":
        return [-2048] * length

    # Sign patterns at the two-word tap spacing drive the sum to full scale
    if kind == "pairs":
        return [2047 if (index // 4) % 2 else -2048 for index in range(length)]
    return [rng.choice([2047, -2048]) for _ in range(length)]


def stimulus(rng, taps):
    words = []
    while len(words) < RUN_CYCLES:
        words += word_block(rng, rng.randint(20, 120))
    words = words[:RUN_CYCLES]

    # Commits on Q words, at random spacing, each with a fresh set
    commits = {}
    index = 1
    while index < RUN_CYCLES:
        commits[index] = pack(coefficient_set(rng, taps // 2))
        index += 2 * rng.randint(5, 80)

    return words, commits


def write_vectors(folder, taps, rng):
    words, commits = stimulus(rng, taps)
    shadow_bits = 8 * taps
    model = XoverFir(taps)
    lines = []
    for cycle in range(RUN_CYCLES + 1):
        reset = int(cycle == RESET_AT)
        if reset:
            before = model.outputs()
            model = XoverFir(taps)
        else:
            before = model.outputs()

        if cycle == RUN_CYCLES:
            word, commit, shadow = 0, 0, 0
        else:
            word = words[cycle]
            commit = int(cycle in commits)

            # Off the marked cycle the shadow is noise, which the FIR must ignore
            shadow = commits[cycle] if commit else rng.getrandbits(shadow_bits)
            model.step({"port_word": word, "port_commit": commit, "coef_shadow": shadow})

        lines.append(
            f"{reset:x} {word & 0xFFF:03x} {commit:x} {shadow:0{shadow_bits // 4}x} "
            f"{before['fir_word'] & 0xFFFF:04x} {before['fir_clip']:x} {before['fir_commit']:x}"
        )

    path = os.path.join(folder, f"fir{taps}.vec")
    with open(path, "w") as handle:
        handle.write(f"{RUN_CYCLES:x}\n")
        handle.write("\n".join(lines) + "\n")


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(24)
    for taps in TAP_COUNTS:
        write_vectors(folder, taps, rng)


if __name__ == "__main__":
    main()
