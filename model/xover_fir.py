# ----------------------------------------------------------------------------
# xover_fir.py    Crossover FIR model, cycle exact in run cycles
# ----------------------------------------------------------------------------

from collections import deque

from model.common import rnd15, sat16

LATENCY = 4


def split_coefficients(coef_shadow, taps):
    """Programmed half h[0..TAPS/2-1] of a packed shadow word, signed."""
    half = []
    for index in range(taps // 2):
        value = (coef_shadow >> (16 * index)) & 0xFFFF
        if value & 0x8000:
            value -= 1 << 16
        half.append(value)
    return half


def full_set(half):
    return half + half[::-1]


def fir_output(acc):
    rounded = rnd15(acc)
    word = sat16(rounded)
    return word, int(rounded != word)


class XoverFir:
    def __init__(self, taps=24):
        assert taps % 2 == 0 and 8 <= taps <= 32
        self.taps = taps
        self.coefficients = [0] * taps

        # Newest first: (x[w], set(w)), zero words before word 0
        span = 2 * (taps - 1) + 1
        self.history = deque([(0, [0] * taps)] * span, maxlen=span)

        self.pipeline = deque([(0, 0, 0)] * LATENCY, maxlen=LATENCY)

    def outputs(self):
        word, clip, commit = self.pipeline[0]
        return {"fir_word": word, "fir_clip": clip, "fir_commit": commit}

    def step(self, inputs):
        self.history.appendleft((inputs["port_word"], self.coefficients))

        # acc[w] = sum over k of h_set(w-2k)[k] * x[w-2k]
        acc = 0
        for tap in range(self.taps):
            word, coefficients = self.history[2 * tap]
            acc += coefficients[tap] * word

        word, clip = fir_output(acc)
        self.pipeline.append((word, clip, int(inputs["port_commit"])))

        # New set loads at the end of the marked run cycle
        if inputs["port_commit"]:
            half = split_coefficients(inputs["coef_shadow"], self.taps)
            self.coefficients = full_set(half)

        return self.outputs()
