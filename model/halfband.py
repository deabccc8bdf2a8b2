# ----------------------------------------------------------------------------
# halfband.py    Halfband interpolator model, cycle exact in run cycles
# ----------------------------------------------------------------------------

from model.common import MASK32, rnd15, sat16

# Odd taps g[1], g[3] .. g[15], Q1.15, with g[-j] = g[j]. They come from
# design_odd_taps(): a Kaiser-windowed sinc (beta 4.5) over 31 taps, scaled
# so that the sixteen odd taps sum to exactly 1.0, which gives the odd output
# the same DC gain as the even output. Rounding residue goes to g[1].
ODD_TAPS = (20692, -6424, 3332, -1895, 1065, -556, 250, -80)
KAISER_BETA = 4.5

# Run cycles from the lane I word of sample n to the even output of sample n
LATENCY = 20

# Lane words held behind the current one
TAP_WORDS = 30

# Sample-rate delay of the correction and the marker
SAMPLE_STAGES = 10


def design_odd_taps(beta=KAISER_BETA):
    import numpy

    odd = numpy.arange(1, 16, 2)
    window = numpy.kaiser(31, beta)[15 + odd]
    ideal = numpy.sinc(odd / 2) * window
    taps = numpy.round(ideal / (2 * ideal.sum()) * 32768).astype(int)
    taps[0] += 16384 - taps.sum()
    return tuple(int(tap) for tap in taps)


def odd_sum(window):
    """Rounding-ready sum for x[n-7] .. x[n+8], oldest first."""
    total = 0
    for index, tap in enumerate(ODD_TAPS):
        total += tap * (window[7 - index] + window[8 + index])
    return total


def interpolate(samples):
    """Stream reference: (even, odd) outputs of every complex sample,
    zero samples before 0 and after the end."""
    padded = [(0, 0)] * 7 + list(samples) + [(0, 0)] * 8
    result = []
    for index, centre in enumerate(samples):
        window = padded[index:index + 16]
        odd_i = sat16(rnd15(odd_sum([sample[0] for sample in window])))
        odd_q = sat16(rnd15(odd_sum([sample[1] for sample in window])))
        result.append((centre, (odd_i, odd_q)))
    return result


class Halfband:
    def __init__(self):
        self.parity = 0
        self.taps = [0] * TAP_WORDS
        self.pairs = [0] * len(ODD_TAPS)
        self.products = [0] * len(ODD_TAPS)
        self.total = 0
        self.hold_i = 0
        self.corr_line = [0] * SAMPLE_STAGES
        self.commit_line = [0] * SAMPLE_STAGES
        self.hb_i = 0
        self.hb_q = 0
        self.hb_corr = 0
        self.hb_commit = 0

    def outputs(self):
        return {
            "hb_i": self.hb_i,
            "hb_q": self.hb_q,
            "hb_corr": self.hb_corr,
            "hb_commit": self.hb_commit,
        }

    def step(self, inputs):
        word = inputs["lane_word"]
        parity = self.parity

        # Output register: even output in odd cycles, odd output in even ones
        odd_value = sat16(self.total >> 15)
        if parity:
            self.hb_i = self.taps[18]
            self.hb_q = self.taps[17]
            self.hb_corr = self.corr_line[-1]
            self.hold_i = odd_value
            self.hb_commit = 0
        else:
            self.hb_i = self.hold_i
            self.hb_q = odd_value
            self.hb_commit = self.commit_line[-1]

        # Filter pipeline: pair sums, products, total with rounding constant
        self.total = sum(self.products) + (1 << 14)
        self.products = [tap * pair for tap, pair in zip(ODD_TAPS, self.pairs)]
        words = [word] + self.taps
        self.pairs = [words[14 - 2 * index] + words[16 + 2 * index] for index in range(len(ODD_TAPS))]

        # Correction with I words, marker with Q words
        if parity:
            self.commit_line = [int(inputs["lane_commit"])] + self.commit_line[:-1]
        else:
            self.corr_line = [inputs["lookup_corr"] & MASK32] + self.corr_line[:-1]

        self.taps = [word] + self.taps[:-1]
        self.parity = 1 - parity

        return self.outputs()
