# ----------------------------------------------------------------------------
# nco_mixer.py    Mixer NCO and complex mixer models
# ----------------------------------------------------------------------------

from model.common import MASK32, rnd15, sat16, sin_cos

# Run cycles from hb_* to mix_* for the pair
LATENCY = 4


class Nco:
    """acc is acc[t] while output t is on hb_*. It is 0 after reset and
    acc[t] = acc[t-1] + F(t), so the phase of output t uses acc after the
    add of F(t). F and B of output t + 1 are taken from the configuration
    ports in the run cycle where hb_commit marks output t."""

    def __init__(self):
        self.acc = 0
        self.freq = 0
        self.offset = 0
        self.phase = 0
        self.nco_sin = 0
        self.nco_cos = 0

    def outputs(self):
        return {"nco_sin": self.nco_sin, "nco_cos": self.nco_cos}

    def step(self, inputs):
        # Table stage
        self.nco_sin, self.nco_cos = sin_cos(self.phase)

        # Phase stage
        self.phase = (self.acc - self.offset - inputs["hb_corr"]) & MASK32

        # Settings of the next output
        if inputs["hb_commit"]:
            self.freq = inputs["cfg_nco_freq"] & MASK32
            self.offset = inputs["cfg_nco_offset"] & MASK32
        self.acc = (self.acc + self.freq) & MASK32

        return self.outputs()


def mix(in_i, in_q, sine, cosine):
    out_i = sat16(rnd15(in_i * cosine - in_q * sine))
    out_q = sat16(rnd15(in_i * sine + in_q * cosine))
    return out_i, out_q


class Mixer:
    """Takes hb_* two run cycles before the NCO outputs that belong to it."""

    def __init__(self):
        self.delay = [(0, 0), (0, 0)]
        self.products = (0, 0, 0, 0)
        self.mix_i = 0
        self.mix_q = 0

    def outputs(self):
        return {"mix_i": self.mix_i, "mix_q": self.mix_q}

    def step(self, inputs):
        # Sum stage
        i_cos, q_sin, i_sin, q_cos = self.products
        self.mix_i = sat16(rnd15(i_cos - q_sin))
        self.mix_q = sat16(rnd15(i_sin + q_cos))

        # Product stage
        in_i, in_q = self.delay[-1]
        sine = inputs["nco_sin"]
        cosine = inputs["nco_cos"]
        self.products = (in_i * cosine, in_q * sine, in_i * sine, in_q * cosine)

        self.delay = [(inputs["hb_i"], inputs["hb_q"])] + self.delay[:-1]

        return self.outputs()


def phase_reference(frequencies, offsets, corrections):
    """phi[t] from per-output F(t), B(t) and corr[t], for cross-checks."""
    acc = 0
    phases = []
    for freq, offset, corr in zip(frequencies, offsets, corrections):
        acc = (acc + freq) & MASK32
        phases.append((acc - offset - corr) & MASK32)
    return phases
