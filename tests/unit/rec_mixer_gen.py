# ----------------------------------------------------------------------------
# rec_mixer_gen.py    NCO and mixer lane stage unit vectors
# ----------------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.common import sin_cos  # noqa: E402
from model.nco_mixer import LATENCY, Mixer, Nco, mix, phase_reference  # noqa: E402

SEED = 8209
OUTPUTS = 3000


def samples(rng, count):
    result = []
    while len(result) < count:
        kind = rng.choice(("random", "random", "full", "small"))
        length = rng.randint(10, 80)
        for _ in range(length):
            if kind == "random":
                result.append((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
            elif kind == "full":
                result.append((rng.choice((32767, -32768)), rng.choice((32767, -32768))))
            else:
                result.append((rng.randint(-64, 64), rng.randint(-64, 64)))
    return result[:count]


def main():
    folder = sys.argv[1]
    rng = random.Random(SEED)

    data = samples(rng, OUTPUTS)
    corr = rng.getrandbits(32)
    freq = rng.getrandbits(32)
    offset = rng.getrandbits(32)
    next_commit = rng.randint(4, 30)
    inputs = []
    for index in range(OUTPUTS):
        # Corrections hold for a few outputs, like queue entries
        if rng.random() < 0.1:
            corr = rng.getrandbits(32)
        commit = int(index == next_commit)
        if commit:
            next_commit = index + rng.randint(1, 200)
        inputs.append({
            "hb_i": data[index][0],
            "hb_q": data[index][1],
            "hb_corr": corr,
            "hb_commit": commit,
            "cfg_nco_freq": freq,
            "cfg_nco_offset": offset,
        })

        # The active set moves on around the marker, never on it
        if commit or rng.random() < 0.05:
            freq = rng.getrandbits(32)
            offset = rng.getrandbits(32)

    nco = Nco()
    mixer = Mixer()
    trace = []
    lines = []
    for step in inputs:
        expected = dict(nco.outputs())
        expected.update(mixer.outputs())
        trace.append(expected)
        lines.append("%04x %04x %08x %x %08x %08x %04x %04x %04x %04x" % (
            step["hb_i"] & 0xFFFF, step["hb_q"] & 0xFFFF, step["hb_corr"], step["hb_commit"],
            step["cfg_nco_freq"], step["cfg_nco_offset"],
            expected["nco_sin"] & 0xFFFF, expected["nco_cos"] & 0xFFFF,
            expected["mix_i"] & 0xFFFF, expected["mix_q"] & 0xFFFF))
        mixer_inputs = {"hb_i": step["hb_i"], "hb_q": step["hb_q"]}
        mixer_inputs.update(nco.outputs())
        nco.step(step)
        mixer.step(mixer_inputs)

    # Register models against phi[t] = acc[t] - B - corr[t] at the stated latency
    frequencies = []
    offsets = []
    freq = 0
    offset = 0
    for step in inputs:
        frequencies.append(freq)
        offsets.append(offset)
        if step["hb_commit"]:
            freq = step["cfg_nco_freq"]
            offset = step["cfg_nco_offset"]
    phases = phase_reference(frequencies, offsets, [step["hb_corr"] for step in inputs])
    saturated = 0
    for index, phase in enumerate(phases[:OUTPUTS - LATENCY]):
        sine, cosine = sin_cos(phase)
        assert (trace[index + 2]["nco_sin"], trace[index + 2]["nco_cos"]) == (sine, cosine), "NCO output %d" % index
        out_i, out_q = mix(inputs[index]["hb_i"], inputs[index]["hb_q"], sine, cosine)
        got = trace[index + LATENCY]
        assert (got["mix_i"], got["mix_q"]) == (out_i, out_q), "mixer output %d" % index
        saturated += abs(out_i) == 32768 or abs(out_q) == 32768 or out_i == 32767 or out_q == 32767

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "vectors.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    commits = sum(step["hb_commit"] for step in inputs)
    print("rec_mixer: %d run cycles, %d markers, %d full-scale outputs" % (len(lines), commits, saturated))


if __name__ == "__main__":
    main()
