# ----------------------------------------------------------------------------
# memories.py    Pilot history and coefficient store, clock-cycle models
# ----------------------------------------------------------------------------

# Both units run on clk in every cycle, so step() advances one clk cycle. A
# memory word never written reads as None. A reset clears the registers and
# keeps the memory contents.

WORDS = 256
MASK16 = (1 << 16) - 1


class History:

    def __init__(self):
        self.memories = [[None] * WORDS, [None] * WORDS]
        self.reset()

    def reset(self):
        self.pending = False
        self.address = 0
        self.issued = None
        self.answer = None

    def read(self, address):
        return self.memories[(address >> 8) & 1][address & 0xFF]

    def outputs(self):
        if self.answer is None:
            return {"mem_ack": 0, "mem_rdata": 0}
        return {"mem_ack": 1, "mem_rdata": self.answer}

    def step(self, inputs):
        if inputs.get("rst"):
            self.reset()
            return

        issued = None

        # The dump write goes first, and the ring read waits for a free cycle
        if inputs["hist_we"]:
            self.memories[0][inputs["hist_addr"]] = inputs["hist_data0"]
            self.memories[1][inputs["hist_addr"]] = inputs["hist_data1"]
        elif self.pending:
            issued = self.read(self.address)
            self.pending = False

        if inputs["mem_req"]:
            self.pending = True
            self.address = inputs["mem_addr"]

        self.answer = self.issued
        self.issued = issued


class CoefStore:

    def __init__(self, taps=24):
        self.count = taps // 2
        self.memory = [None] * WORDS
        self.reset()

    def reset(self):
        self.loading = False
        self.load_profile = 0
        self.load_index = 0
        self.pending = False
        self.request = (0, 0, 0)
        self.issued = None
        self.answer = None
        self.shadow = [0] * self.count
        self.load_done = 1

    def load(self, profile):
        """Shadow set that a load of the profile gives, as the ring sees it."""
        return [self.memory[16 * profile + index] & MASK16 for index in range(self.count)]

    def outputs(self):
        shadow = 0
        for index, value in enumerate(self.shadow):
            shadow |= (value & MASK16) << (16 * index)
        ack = 0
        rdata = 0
        if self.answer is not None and self.answer[0] == "ring":
            ack = 1
            if self.answer[1]:
                rdata = self.answer[2]
        return {
            "mem_ack": ack,
            "mem_rdata": rdata,
            "load_done": self.load_done,
            "coef_shadow": shadow,
        }

    def step(self, inputs):
        if inputs.get("rst"):
            self.reset()
            return

        # Read data of the access two cycles back, now in the read register
        current = self.answer
        if current is not None and current[0] == "load":
            self.shadow[current[1]] = current[3] & MASK16
        if inputs["load_start"]:
            self.load_done = 0
        elif current is not None and current[0] == "load" and current[2] and not self.loading:
            self.load_done = 1

        # The loader takes every cycle of a load, and a ring access waits
        issued = None
        last = self.load_index == self.count - 1
        if self.loading:
            word = self.memory[16 * self.load_profile + self.load_index]
            issued = ("load", self.load_index, last, word)
        elif self.pending:
            write, address, data = self.request
            if write:
                self.memory[address] = data
                issued = ("ring", False, 0)
            else:
                issued = ("ring", True, self.memory[address])
            self.pending = False

        if inputs["load_start"]:
            self.loading = True
            self.load_profile = inputs["profile"]
            self.load_index = 0
        elif self.loading:
            self.loading = not last
            self.load_index = (self.load_index + 1) & 0xF

        if inputs["mem_req"]:
            self.pending = True
            self.request = (inputs["mem_write"], inputs["mem_addr"], inputs["mem_wdata"])

        self.answer = self.issued
        self.issued = issued
