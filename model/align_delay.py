# ----------------------------------------------------------------------------
# align_delay.py    Alignment delay model, cycle-exact in run cycles
# ----------------------------------------------------------------------------

MASK16 = (1 << 16) - 1

DELAY_RESET = 128
DELAY_MASK = (1 << 9) - 1

# Run cycle of the I word of lane sample n is 2n + OUTPUT_OFFSET
OUTPUT_OFFSET = 8
FIR_OFFSET = 4
MARKER_LATENCY = 4
LOOKUP_LEAD = 2
KEEP_WORDS = 2048
KEEP_DELAYS = 3


class AlignDelay:

    def __init__(self):
        self.cycle = 0
        self.words = {}
        self.delays = [(-KEEP_WORDS, DELAY_RESET)]
        self.markers = []

    def delay_of(self, sample):
        delay = DELAY_RESET
        for first, value in self.delays:
            if sample >= first:
                delay = value
        return delay

    def source_of(self, sample):
        return sample - self.delay_of(sample)

    def outputs(self):
        cycle = self.cycle

        # Lane word of sample n, I in even and Q in odd run cycles
        sample = (cycle - OUTPUT_OFFSET) // 2
        part = cycle & 1
        source = self.source_of(sample)
        if sample < 0 or source < 0:
            lane_word = 0
        else:
            lane_word = self.words[2 * source + part]

        # Lookup held for the two run cycles before the sample's I word
        if cycle < LOOKUP_LEAD:
            lookup_pos = 0
            lookup_valid = 0
        else:
            ahead = (cycle - OUTPUT_OFFSET + LOOKUP_LEAD) // 2
            ahead_source = self.source_of(ahead)
            lookup_pos = ahead_source & MASK16
            lookup_valid = int(ahead_source >= 0)

        lane_commit = int((cycle - MARKER_LATENCY) in self.markers)

        return {
            "lane_word": lane_word,
            "lane_commit": lane_commit,
            "lookup_pos": lookup_pos,
            "lookup_valid": lookup_valid,
        }

    def step(self, inputs):
        cycle = self.cycle
        self.words[cycle - FIR_OFFSET] = inputs["fir_word"]
        self.words.pop(cycle - FIR_OFFSET - KEEP_WORDS, None)

        # The marker's DELAY applies from the next sample whose read address
        # is formed, which is s_c for a marker on the Q word of s_c - 1.
        if inputs["fir_commit"]:
            first = (cycle - 2) // 2
            self.delays = [entry for entry in self.delays if entry[0] < first][-KEEP_DELAYS:]
            self.delays.append((first, inputs["cfg_delay"] & DELAY_MASK))
            self.markers.append(cycle)
            self.markers = [marker for marker in self.markers if marker > cycle - 2 * MARKER_LATENCY]

        self.cycle = cycle + 1
