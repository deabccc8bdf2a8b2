# ----------------------------------------------------------------------------
# rec_halfband_gen.py    Halfband interpolator unit vectors
# ----------------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.halfband import LATENCY, ODD_TAPS, Halfband, design_odd_taps, interpolate  # noqa: E402

SEED = 3571
SAMPLES = 1600
TAIL_WORDS = 48


def segment(rng, kind, length):
    if kind == "random":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(length)]
    if kind == "small":
        return [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(length)]
    if kind == "constant":
        value = (rng.choice((32767, -32768)), rng.choice((32767, -32768)))
        return [value] * length

    # Alternating full scale with one phase slip drives the odd sum past full scale
    slip = rng.randint(4, length - 4)
    result = []
    high = True
    for index in range(length):
        if index != slip:
            high = not high
        value = 32767 if high else -32768
        result.append((value, -1 - value))
    return result


def stimulus(rng):
    samples = []
    while len(samples) < SAMPLES:
        kind = rng.choice(("random", "random", "small", "constant", "alternate"))
        samples += segment(rng, kind, rng.randint(20, 120))
    samples = samples[:SAMPLES]

    commits = set()
    position = rng.randint(10, 40)
    while position < SAMPLES:
        commits.add(position)
        position += rng.randint(1, 160)
    return samples, commits


def main():
    folder = sys.argv[1]
    rng = random.Random(SEED)

    assert design_odd_taps() == ODD_TAPS, "tap table differs from its design"

    samples, commits = stimulus(rng)
    words = []
    for index, (word_i, word_q) in enumerate(samples):
        words.append((word_i, 0))
        words.append((word_q, int(index in commits)))
    words += [(0, 0)] * TAIL_WORDS

    model = Halfband()
    lines = []
    trace = []
    for word, commit in words:
        corr = rng.getrandbits(32)
        expected = model.outputs()
        trace.append((expected, corr))
        lines.append("%04x %x %08x %04x %04x %08x %x" % (
            word & 0xFFFF, commit, corr,
            expected["hb_i"] & 0xFFFF, expected["hb_q"] & 0xFFFF,
            expected["hb_corr"], expected["hb_commit"]))
        model.step({"lane_word": word, "lane_commit": commit, "lookup_corr": corr})

    # Register model against the stream formula at the stated latency
    reference = interpolate(samples)
    marked = 0
    for index, (even, odd) in enumerate(reference):
        first = 2 * index + LATENCY
        if first + 1 >= len(trace):
            break
        even_out, _ = trace[first]
        odd_out, _ = trace[first + 1]
        corr = trace[2 * index][1]
        assert (even_out["hb_i"], even_out["hb_q"]) == even, "even output %d" % index
        assert (odd_out["hb_i"], odd_out["hb_q"]) == odd, "odd output %d" % index
        assert even_out["hb_corr"] == corr and odd_out["hb_corr"] == corr, "correction %d" % index
        assert even_out["hb_commit"] == 0
        assert odd_out["hb_commit"] == int(index in commits), "marker %d" % index
        marked += odd_out["hb_commit"]

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "vectors.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("rec_halfband: %d run cycles, %d markers" % (len(lines), marked))


if __name__ == "__main__":
    main()
