# ----------------------------------------------------------------------------
# tracking.py    Pilot tracking model, cycle exact in run cycles
# ----------------------------------------------------------------------------

from model.common import MASK16, MASK32, rnd15, sin_cos, wrap

ATAN_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

QUEUE_DEPTH = 8
SUM_BITS = 26

# Run cycles from the last Q word of a window until each result is visible.
# The push follows the specification, the others the processing pipeline.
PHASE0_VISIBLE = 22
ERROR_VISIBLE = 39
STATUS_VISIBLE = 40
PUSH_VISIBLE = 65

RESET_SETTINGS = {
    "freq0": 0,
    "freq1": 0,
    "ref0": 0,
    "ref1": 0,
    "kp": 4,
    "ki": 8,
    "int_count": 64,
    "lock_thresh": 0x400,
    "lock_count": 8,
}

CONFIG_PORTS = {
    "freq0": "cfg_pilot0_freq",
    "freq1": "cfg_pilot1_freq",
    "ref0": "cfg_pilot0_ref",
    "ref1": "cfg_pilot1_ref",
    "kp": "cfg_kp",
    "ki": "cfg_ki",
    "int_count": "cfg_int_count",
    "lock_thresh": "cfg_lock_thresh",
    "lock_count": "cfg_lock_count",
}

CONFIG_MASKS = {
    "freq0": MASK32,
    "freq1": MASK32,
    "ref0": MASK16,
    "ref1": MASK16,
    "kp": 0x1F,
    "ki": 0x1F,
    "int_count": 0x1FF,
    "lock_thresh": MASK16,
    "lock_count": 0xFF,
}


def rotate(word_i, word_q, phase):
    """Pilot correlator product of one FIR sample."""
    sine, cosine = sin_cos(phase)
    real = rnd15(word_i * cosine + word_q * sine)
    imag = rnd15(word_q * cosine - word_i * sine)
    return real, imag


def cordic_phase(x, y):
    """Vectoring CORDIC of one dump, 16-bit binary angle."""
    x = wrap(x, 28)
    y = wrap(y, 28)
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 0x8000
    for step, angle in enumerate(ATAN_TABLE):
        x_old = x
        if y >= 0:
            x = wrap(x + (y >> step), 28)
            y = wrap(y - (x_old >> step), 28)
            z += angle
        else:
            x = wrap(x - (y >> step), 28)
            y = wrap(y + (x_old >> step), 28)
            z -= angle
    return z & MASK16


def loop_error(phase0, phase1, ref0, ref1):
    """Half-difference phase detector, signed 16-bit error."""
    diff0 = (phase0 - ref0) & MASK16
    diff1 = (phase1 - ref1) & MASK16
    error = diff0 + (wrap(diff1 - diff0, 16) >> 1)
    return wrap(error, 16)


def queue_lookup(queue, position):
    """Correction of the newest entry at or before position, else 0."""
    for tag, correction in queue:
        if ((position - tag) & MASK16) < (1 << 15):
            return correction
    return 0


class PilotWindow:
    """Integrate-and-dump state of one pilot correlator."""

    def __init__(self):
        self.base = 0
        self.sum_real = 0
        self.sum_imag = 0

    def add(self, word_i, word_q, correction, freq):
        phase = (self.base + correction) & MASK32
        real, imag = rotate(word_i, word_q, phase)
        self.sum_real = wrap(self.sum_real + real, SUM_BITS)
        self.sum_imag = wrap(self.sum_imag + imag, SUM_BITS)
        self.base = (self.base + freq) & MASK32

    def clear(self):
        self.sum_real = 0
        self.sum_imag = 0


class RecLoop:
    """Tracking unit of one lane. A dump is taken from the run cycle of the
    Q word of its window's last sample, and its results appear at the
    *_VISIBLE offsets from that cycle."""

    def __init__(self):
        self.cycle = 0
        self.settings = dict(RESET_SETTINGS)
        self.pilots = [PilotWindow(), PilotWindow()]
        self.word_i = 0

        # Window of the sample now at the input
        self.window_count = 0
        self.window_start = 0

        # Loop state
        self.integrator = 0
        self.lock_run = 0
        self.locked = 0

        # Newest first, (tag, correction)
        self.queue = []
        self.events = []

        self.lookup_position = 0
        self.lookup_valid = 0

        self.state = {
            "lookup_corr": 0,
            "stat_lock": 0,
            "stat_dump_count": 0,
            "stat_correction": 0,
            "hist_we": 0,
            "hist_addr": 0,
        }
        self.pilot_phase = [0, 0]
        self.error = 0

    def outputs(self):
        result = dict(self.state)
        result["hist_data0"] = (self.pilot_phase[0] << 16) | self.error
        result["hist_data1"] = (self.pilot_phase[1] << 16) | self.error
        return result

    def pilot_correction(self):
        return self.queue[0][1] if self.queue else 0

    # Dump processing, visible later at a fixed number of run cycles
    def process_dump(self, sums, settings, tag):
        phase0 = cordic_phase(*sums[0])
        phase1 = cordic_phase(*sums[1])
        error = loop_error(phase0, phase1, settings["ref0"], settings["ref1"])

        scaled = error << 16
        self.integrator = (self.integrator + (scaled >> settings["ki"])) & MASK32
        correction = (self.integrator + (scaled >> settings["kp"])) & MASK32

        # LOCK_COUNT 0 locks on any dump inside the threshold
        if abs(error) <= settings["lock_thresh"]:
            self.lock_run = min(self.lock_run + 1, 255)
        else:
            self.lock_run = 0
        # A set lock holds while the dumps stay inside
        inside = self.lock_run > 0
        locked = int(inside and (self.locked or self.lock_run >= settings["lock_count"]))
        self.locked = locked

        status = {"stat_lock": locked, "stat_correction": correction}
        self.events.append((self.cycle + PHASE0_VISIBLE, "phase0", phase0))
        self.events.append((self.cycle + ERROR_VISIBLE, "error", (phase1, error & MASK16)))
        self.events.append((self.cycle + STATUS_VISIBLE, "status", status))
        self.events.append((self.cycle + PUSH_VISIBLE, "push", (tag, correction)))

    def step(self, inputs):
        state = self.state
        state["hist_we"] = 0
        parity = self.cycle & 1
        sample = (self.cycle - 4) >> 1
        word = wrap(inputs["fir_word"], 16)
        commit = bool(inputs["fir_commit"]) and parity == 1

        # Correlators, one sample per Q word
        if parity == 0:
            self.word_i = word
        elif sample >= 0:
            correction = self.pilot_correction()
            for index, pilot in enumerate(self.pilots):
                freq = self.settings["freq%d" % index]
                pilot.add(self.word_i, word, correction, freq)

            # Window end, full or cut short by a commit
            full = self.window_count + 1 == self.settings["int_count"]
            if full:
                sums = [(pilot.sum_real, pilot.sum_imag) for pilot in self.pilots]
                self.process_dump(sums, dict(self.settings), self.window_start)
            if full or commit:
                for pilot in self.pilots:
                    pilot.clear()
                self.window_count = 0
                self.window_start = (sample + 1) & MASK16
            else:
                self.window_count += 1

        # Settings of the commit sample
        if commit:
            for name, port in CONFIG_PORTS.items():
                self.settings[name] = int(inputs[port]) & CONFIG_MASKS[name]

        # Status and queue updates due at the end of this run cycle
        self.cycle += 1
        due = [event for event in self.events if event[0] == self.cycle]
        self.events = [event for event in self.events if event[0] != self.cycle]
        for _, kind, payload in due:
            if kind == "phase0":
                self.pilot_phase[0] = payload
            elif kind == "error":
                self.pilot_phase[1], self.error = payload
            elif kind == "status":
                state["hist_addr"] = state["stat_dump_count"] & 0xFF
                state["stat_dump_count"] = (state["stat_dump_count"] + 1) & MASK16
                state["hist_we"] = 1
                state.update(payload)
            else:
                self.queue = ([payload] + self.queue)[:QUEUE_DEPTH]

        # Lookup against the queue as it stands when the result is visible
        if self.lookup_valid:
            state["lookup_corr"] = queue_lookup(self.queue, self.lookup_position)
        else:
            state["lookup_corr"] = 0
        self.lookup_position = int(inputs["lookup_pos"]) & MASK16
        self.lookup_valid = int(inputs["lookup_valid"]) & 1

        return self.outputs()
