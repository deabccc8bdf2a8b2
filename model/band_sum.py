# ----------------------------------------------------------------------------
# band_sum.py    Band sum and output register model
# ----------------------------------------------------------------------------

from model.common import sat16


class BandSum:
    """rp_valid here is its value in the cycle right after the last run
    cycle. The register is low in every other cycle."""

    def __init__(self, latency_fill):
        self.latency_fill = latency_fill
        self.sum_i = 0
        self.sum_q = 0
        self.rp_i = 0
        self.rp_q = 0
        self.rp_valid = 0
        self.run_count = 0
        self.filled = False

    def outputs(self):
        return {"rp_valid": self.rp_valid, "rp_i": self.rp_i, "rp_q": self.rp_q}

    def step(self, inputs):
        # Output register, then the sum stage
        self.rp_i = self.sum_i
        self.rp_q = self.sum_q
        self.sum_i = sat16(inputs["lane0_mix_i"] + inputs["lane1_mix_i"])
        self.sum_q = sat16(inputs["lane0_mix_q"] + inputs["lane1_mix_q"])

        # Fill count includes this run cycle
        self.run_count += 1
        delay = max(inputs["delay0"], inputs["delay1"])
        if self.run_count >= self.latency_fill + 2 * delay:
            self.filled = True
        self.rp_valid = int(self.filled)

        return self.outputs()
