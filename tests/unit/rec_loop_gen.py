#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rec_loop_gen.py    Stimulus and expected outputs of the tracking unit
# ----------------------------------------------------------------------------

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.common import MASK16, MASK32, sat16  # noqa: E402
from model.tracking import RESET_SETTINGS, RecLoop  # noqa: E402

SEED = 20261223
TURN = 1 << 32

# Settings as cfg_* port values
RESET_CONFIG = {
    "cfg_pilot0_freq": RESET_SETTINGS["freq0"],
    "cfg_pilot1_freq": RESET_SETTINGS["freq1"],
    "cfg_pilot0_ref": RESET_SETTINGS["ref0"],
    "cfg_pilot1_ref": RESET_SETTINGS["ref1"],
    "cfg_kp": RESET_SETTINGS["kp"],
    "cfg_ki": RESET_SETTINGS["ki"],
    "cfg_int_count": RESET_SETTINGS["int_count"],
    "cfg_lock_thresh": RESET_SETTINGS["lock_thresh"],
    "cfg_lock_count": RESET_SETTINGS["lock_count"],
}

# Hex digits of each field, in line order
INPUT_FIELDS = [
    ("reset", 1),
    ("fir_word", 4),
    ("fir_commit", 1),
    ("cfg_pilot0_freq", 8),
    ("cfg_pilot1_freq", 8),
    ("cfg_pilot0_ref", 4),
    ("cfg_pilot1_ref", 4),
    ("cfg_kp", 2),
    ("cfg_ki", 2),
    ("cfg_int_count", 3),
    ("cfg_lock_thresh", 4),
    ("cfg_lock_count", 2),
    ("lookup_pos", 4),
    ("lookup_valid", 1),
]

OUTPUT_FIELDS = [
    ("lookup_corr", 8),
    ("stat_lock", 1),
    ("stat_dump_count", 4),
    ("stat_correction", 8),
    ("hist_we", 1),
    ("hist_addr", 2),
    ("hist_data0", 8),
    ("hist_data1", 8),
]


def degrees(value):
    return int(round(value / 360.0 * (1 << 16))) & MASK16


def freq_word(cycles_per_sample):
    return int(round(cycles_per_sample * TURN)) & MASK32


class ToneSource:
    """Two pilot tones at the FIR output with a common LO phase error."""

    def __init__(self, rng, amplitudes, offsets, lo_start, lo_drift, noise):
        self.rng = rng
        self.amplitudes = amplitudes
        self.offsets = offsets
        self.lo_start = lo_start
        self.lo_drift = lo_drift
        self.noise = noise
        self.bases = [0, 0]

    def sample(self, index, freqs):
        lo_phase = math.radians(self.lo_start + self.lo_drift * index)
        value = complex(0.0, 0.0)
        for pilot in range(2):
            angle = 2 * math.pi * self.bases[pilot] / TURN + math.radians(self.offsets[pilot]) + lo_phase
            value += self.amplitudes[pilot] * complex(math.cos(angle), math.sin(angle))
            self.bases[pilot] = (self.bases[pilot] + freqs[pilot]) & MASK32
        word_i = sat16(int(round(value.real + self.rng.gauss(0.0, self.noise))))
        word_q = sat16(int(round(value.imag + self.rng.gauss(0.0, self.noise))))
        return word_i, word_q


def run_case(rng, name, cycles, source, commits, dumps=None):
    """commits: list of (commit sample, config dict applied there). Each
    dump's cycle, signed error and lock go to dumps when it is given."""
    model = RecLoop()
    config = dict(RESET_CONFIG)
    schedule = sorted(commits)
    freqs = [config["cfg_pilot0_freq"], config["cfg_pilot1_freq"]]
    words = []
    vectors = []
    locked_from = None
    dumps_seen = 0

    for cycle in range(cycles):
        sample = (cycle - 4) >> 1
        word_index = cycle - 4

        # Active configuration changes four run cycles before the FIR marker
        for commit_sample, change in schedule:
            if cycle == 2 * commit_sample:
                config.update(change)

        commit = any(cycle == 2 * commit_sample + 3 for commit_sample, _ in schedule)

        if word_index >= 0 and word_index % 2 == 0:
            for commit_sample, _ in schedule:
                if sample == commit_sample:
                    freqs = [config["cfg_pilot0_freq"], config["cfg_pilot1_freq"]]
            words = list(source.sample(sample, freqs))
        fir_word = words[word_index % 2] if word_index >= 0 else 0

        # Positions near the read side of the alignment delay, some anywhere
        if rng.random() < 0.15:
            lookup_pos = rng.randrange(1 << 16)
        else:
            lookup_pos = (sample - rng.randrange(0, 520)) & MASK16

        inputs = dict(config)
        inputs["reset"] = 1 if cycle == 0 else 0
        inputs["fir_word"] = fir_word & MASK16
        inputs["fir_commit"] = int(commit)
        inputs["lookup_pos"] = lookup_pos
        inputs["lookup_valid"] = int(rng.random() < 0.9)

        expected = model.outputs()
        vectors.append((inputs, expected))
        model.step(inputs)

        state = model.outputs()
        if state["hist_we"]:
            dumps_seen += 1
            if dumps is not None:
                error = state["hist_data0"] & MASK16
                dumps.append((cycle, error - (1 << 16) if error >> 15 else error, state["stat_lock"]))
        if state["stat_lock"] and locked_from is None:
            locked_from = dumps_seen
        if not state["stat_lock"]:
            locked_from = None

    final = model.outputs()
    print("%-12s %6d run cycles, %4d dumps, lock %d since dump %s, correction 0x%08x"
          % (name, cycles, final["stat_dump_count"], final["stat_lock"], locked_from, final["stat_correction"]))
    return vectors, final


def check_count_raise(dumps, thresh, raise_cycle, step_cycle):
    """Lock rule around a commit that raises LOCK_COUNT above the run."""
    run = 0
    locked = False
    held = 0
    for cycle, error, lock in dumps:
        inside = abs(error) <= thresh
        run = min(run + 1, 255) if inside else 0
        if not inside:
            assert cycle > step_cycle, "dump outside LOCK_THRESH at cycle %d, before the reference step" % cycle
            assert not lock, "lock kept by the dump outside at cycle %d" % cycle
            return held
        if locked:
            assert lock, "lock cleared at cycle %d by a dump inside LOCK_THRESH" % cycle
        locked = bool(lock)
        if locked and cycle > raise_cycle:
            # The run must stay below the raised count, or the case cannot
            # tell a held lock from one taken again
            assert run < 255, "run of %d dumps reaches the raised LOCK_COUNT" % run
            held += 1
    raise AssertionError("no dump outside LOCK_THRESH after the reference step")


def pack(fields, values):
    text = ""
    for name, digits in fields:
        text += "%0*x" % (digits, values[name] & ((1 << (4 * digits)) - 1))
    return text


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(SEED)

    pilot0 = freq_word(0.1875)
    pilot1 = freq_word(-0.203125)
    tracking = {
        "cfg_pilot0_freq": pilot0,
        "cfg_pilot1_freq": pilot1,
        "cfg_kp": 2,
        "cfg_ki": 2,
        "cfg_int_count": 40,
        "cfg_lock_thresh": 0x0300,
        "cfg_lock_count": 4,
    }
    vectors = []
    starts = []

    # Tracking with a drifting LO, then gains and INT_COUNT change mid-stream
    source = ToneSource(rng, [700.0, 650.0], [20.0, -35.0], 50.0, 0.01, 40.0)
    first = dict(tracking, cfg_pilot0_ref=degrees(20.0), cfg_pilot1_ref=degrees(-35.0), cfg_int_count=48)
    second = dict(first, cfg_kp=3, cfg_ki=3, cfg_int_count=37, cfg_lock_count=0, cfg_lock_thresh=0x0800)
    case, final = run_case(rng, "drift", 4200, source, [(60, first), (1003, second)])
    starts.append(("drift", len(vectors)))
    vectors += case

    # Acquisition from an LO error near 180 degrees
    source = ToneSource(rng, [800.0, 800.0], [0.0, 0.0], 178.0, 0.0, 30.0)
    case, final = run_case(rng, "lo_180", 3000, source, [(40, tracking)])
    assert final["stat_lock"], "no lock after an LO error of 178 degrees"
    starts.append(("lo_180", len(vectors)))
    vectors += case

    # Pilots 180 degrees apart at the FIR output, references calibrated
    source = ToneSource(rng, [600.0, 900.0], [10.0, 190.0], -60.0, 0.0, 30.0)
    apart = dict(tracking, cfg_pilot0_ref=degrees(10.0), cfg_pilot1_ref=degrees(190.0))
    case, final = run_case(rng, "pilots_180", 3000, source, [(40, apart)])
    assert final["stat_lock"], "no lock with pilots 180 degrees apart"
    starts.append(("pilots_180", len(vectors)))
    vectors += case

    # Lock taken at LOCK_COUNT 1 and held through a commit that raises
    # LOCK_COUNT to 255, then cleared by the first dump outside LOCK_THRESH
    # after a reference step
    source = ToneSource(rng, [800.0, 800.0], [0.0, 0.0], 5.0, 0.0, 30.0)
    quick = dict(tracking, cfg_lock_thresh=0x0C00, cfg_lock_count=1)
    raised = dict(quick, cfg_lock_count=255)
    stepped = dict(raised, cfg_pilot0_ref=degrees(60.0))
    dumps = []
    case, final = run_case(rng, "count_raise", 4600, source, [(40, quick), (700, raised), (1800, stepped)], dumps)
    held = check_count_raise(dumps, quick["cfg_lock_thresh"], 2 * 700 + 3, 2 * 1800 + 3)
    assert held >= 10, "only %d dumps after the LOCK_COUNT raise" % held
    starts.append(("count_raise", len(vectors)))
    vectors += case

    with open(os.path.join(folder, "vectors.hex"), "w") as handle:
        for inputs, expected in vectors:
            handle.write(pack(INPUT_FIELDS, inputs) + pack(OUTPUT_FIELDS, expected) + "\n")
    with open(os.path.join(folder, "count.hex"), "w") as handle:
        handle.write("%08x\n" % len(vectors))
    with open(os.path.join(folder, "cases.txt"), "w") as handle:
        for name, start in starts:
            handle.write("%s %d\n" % (name, start))


if __name__ == "__main__":
    main()
