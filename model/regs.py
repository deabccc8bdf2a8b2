# ----------------------------------------------------------------------------
# regs.py    Register block model as firmware sees it
# ----------------------------------------------------------------------------

MASK32 = (1 << 32) - 1

STATUS_DONE = 0
STATUS_BUSY = 1
STATUS_NOT_READY = 2
STATUS_FAILED = 3

BLOCK_ID = 0x4B520002
# Run cycles from a commit's Q word to the last run cycle before the next one
COMMIT_SPACING = 1090

# clk_core cycles from an accepted switch until it may commit: the profile
# load of TAPS / 2 words and its read pipeline, which outlast the offset
# multiplier
SWITCH_SETTLE = 16

# Global offsets
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
COMMIT_COUNT = 0x03

# Staged lane registers: offset, name, reset value, read-back mask
STAGED = [
    (0x00, "profile", 0, 0x0000000F),
    (0x01, "nco_freq", 0, 0xFFFFFFFF),
    (0x02, "pilot0_freq", 0, 0xFFFFFFFF),
    (0x03, "pilot1_freq", 0, 0xFFFFFFFF),
    (0x04, "pilot0_ref", 0, 0x0000FFFF),
    (0x05, "pilot1_ref", 0, 0x0000FFFF),
    (0x06, "loop_gain", 0x00000804, 0x00001F1F),
    (0x07, "int_count", 64, 0x000001FF),
    (0x08, "delay", 128, 0x000001FF),
    (0x09, "lock_thresh", 0x0400, 0x0000FFFF),
    (0x0A, "lock_count", 8, 0x000000FF),
]
STAGED_BY_OFFSET = {offset: (name, reset, mask) for offset, name, reset, mask in STAGED}

# Lane status registers. LOCK holds the lock status in bit 0, LOST in bit 1
# and CLIPPED in bit 2. A write clears each flag whose bit it sets.
LOCK = 0x10
DUMP_COUNT = 0x11
CORRECTION = 0x12
LOST_BIT = 0x2
CLIPPED_BIT = 0x4

# Memory windows, offsets within a lane's memory space
COEF_WINDOW = 0
HISTORY_WINDOWS = (1, 2)


def window_ok(int_old, int_new, delay_new):
    """Commit window of the Koel-REC specification, section 5.4."""
    low = min(int_old, int_new)
    high = max(int_old, int_new)
    if not 32 <= int_new <= 256:
        return False
    return high + 32 <= delay_new <= min(500, 7 * low + 32)


def nco_offset(delay, freq):
    return (2 * delay * freq) & MASK32


def active_from(staged):
    """Active settings (rec_regs cfg_* names) made from a staged set."""
    gain = staged["loop_gain"]
    return {
        "cfg_nco_freq": staged["nco_freq"],
        "cfg_nco_offset": nco_offset(staged["delay"], staged["nco_freq"]),
        "cfg_pilot0_freq": staged["pilot0_freq"],
        "cfg_pilot1_freq": staged["pilot1_freq"],
        "cfg_pilot0_ref": staged["pilot0_ref"],
        "cfg_pilot1_ref": staged["pilot1_ref"],
        "cfg_kp": gain & 0x1F,
        "cfg_ki": (gain >> 8) & 0x1F,
        "cfg_int_count": staged["int_count"],
        "cfg_delay": staged["delay"],
        "cfg_lock_thresh": staged["lock_thresh"],
        "cfg_lock_count": staged["lock_count"],
    }


ACTIVE_NAMES = list(active_from({name: reset for _, name, reset, _ in STAGED}).keys())


class RegisterBlock:
    """Register map, profile switch and commit of rec_regs.

    Memories keep their contents through a reset. step() follows the RTL's
    commit_ready register, with the coefficient loads and the offset
    multiplier as a fixed settling time after the switch and the commit
    spacing counted in run cycles alone.
    """

    def __init__(self):
        self.coef_memory = [[0] * 256 for _ in range(2)]
        self.history = [[0] * 512 for _ in range(2)]
        self.stat = [{"lock": 0, "dump_count": 0, "correction": 0} for _ in range(2)]
        self.reset()

    def reset(self):
        self.staged = [{name: reset for _, name, reset, _ in STAGED} for _ in range(2)]
        self.active = [active_from(self.staged[lane]) for lane in range(2)]
        self.pending = False
        self.refused = False
        self.commit_count = 0
        self.run_count = COMMIT_SPACING
        self.commit_ready = False
        self.settle = 0
        self.lock_previous = [0, 0]
        self.lost = [0, 0]
        self.clipped = [0, 0]

    # Loss of lock
    def lock_fall(self, lane):
        """The lock status fell at the last edge, as the registers see it."""
        return self.lock_previous[lane] & ~self.stat[lane]["lock"] & 1

    def edge_status(self):
        """LOST and the previous lock status at a clk_core edge.

        Called with the lane status as it stood before the edge. A clearing
        write at this edge has already taken LOST down, and a fall at the
        same edge sets it again.
        """
        for lane in range(2):
            self.lost[lane] |= self.lock_fall(lane)
            self.lock_previous[lane] = self.stat[lane]["lock"] & 1

    # Firmware access
    def access(self, write, address, data=0):
        """One ring access. Returns (status, data) as the answer carries them."""
        space = (address >> 10) & 3
        if space == 0:
            status, value = self._register(write, address, data)
        elif space in (1, 2):
            status, value = self._memory(write, space - 1, address & 0x3FF, data)
        else:
            status, value = STATUS_DONE, 0
        if write:
            value = 0
        return status, value

    def read(self, address):
        return self.access(False, address)

    def write(self, address, data):
        return self.access(True, address, data)[0]

    def _register(self, write, address, data):
        block = (address >> 8) & 3
        offset = address & 0xFF
        if block == 0:
            return self._global(write, offset, data)
        if block in (1, 2):
            return self._lane(write, block - 1, offset, data)
        return STATUS_DONE, 0

    def _global(self, write, offset, data):
        if offset in (ID, STATUS, COMMIT_COUNT):
            if write:
                return STATUS_FAILED, 0
            if offset == ID:
                return STATUS_DONE, BLOCK_ID
            if offset == STATUS:
                return STATUS_DONE, int(self.pending) | (int(self.refused) << 1)
            return STATUS_DONE, self.commit_count & 0xFFFF
        if offset == CONTROL and write and data & 1:
            return self._switch()
        return STATUS_DONE, 0

    def _switch(self):
        if self.pending:
            return STATUS_BUSY, 0
        accepted = all(
            window_ok(self.active[lane]["cfg_int_count"], self.staged[lane]["int_count"], self.staged[lane]["delay"])
            for lane in range(2)
        )
        if not accepted:
            self.refused = True
            return STATUS_FAILED, 0
        self.refused = False
        self.pending = True
        self.settle = SWITCH_SETTLE
        return STATUS_DONE, 0

    def _lane(self, write, lane, offset, data):
        if offset in STAGED_BY_OFFSET:
            name, _, mask = STAGED_BY_OFFSET[offset]
            if not write:
                return STATUS_DONE, self.staged[lane][name]
            if self.pending:
                return STATUS_BUSY, 0
            self.staged[lane][name] = data & mask
            return STATUS_DONE, 0
        if offset == LOCK:
            if write:
                if data & LOST_BIT:
                    self.lost[lane] = 0
                if data & CLIPPED_BIT:
                    self.clipped[lane] = 0
                return STATUS_DONE, 0
            lost = self.lost[lane] | self.lock_fall(lane)
            return STATUS_DONE, (self.stat[lane]["lock"] & 1) | (lost << 1) | (self.clipped[lane] << 2)
        status_values = {
            DUMP_COUNT: self.stat[lane]["dump_count"] & 0xFFFF,
            CORRECTION: self.stat[lane]["correction"] & MASK32,
        }
        if offset in status_values:
            if write:
                return STATUS_FAILED, 0
            return STATUS_DONE, status_values[offset]
        return STATUS_DONE, 0

    def _memory(self, write, lane, offset, data):
        window = offset >> 8
        word = offset & 0xFF
        if window == COEF_WINDOW:
            if not write:
                return STATUS_DONE, self.coef_memory[lane][word]
            if self.pending:
                return STATUS_BUSY, 0
            self.coef_memory[lane][word] = data & MASK32
            return STATUS_DONE, 0
        if window in HISTORY_WINDOWS:
            if write:
                return STATUS_FAILED, 0
            pilot = window - 1
            return STATUS_DONE, self.history[lane][256 * pilot + word]
        return STATUS_DONE, 0

    # Switch and commit
    def profiles(self):
        """Profiles that the coefficient loads of a pending switch select."""
        return [self.staged[lane]["profile"] for lane in range(2)]

    def commit(self):
        for lane in range(2):
            self.active[lane] = active_from(self.staged[lane])
        self.pending = False
        self.commit_count = (self.commit_count + 1) & 0xFFFF
        self.run_count = 0
        self.commit_ready = False

    def step(self, inputs):
        """One clk_core edge with the inputs run, port_commit and laneN_fir_clip.

        A clearing write at this edge has already taken CLIPPED down, and a
        saturation of this run cycle sets it again.
        """
        run = bool(inputs.get("run", 0))
        for lane in range(2):
            if run and inputs.get("lane%d_fir_clip" % lane, 0):
                self.clipped[lane] = 1
        commit = bool(inputs.get("port_commit", 0)) and run and self.ready()
        switch_ready = self.pending and not commit and self.settle == 0
        self.settle = max(0, self.settle - 1)
        if commit:
            self.commit()
        elif run:
            self.run_count = min(self.run_count + 1, COMMIT_SPACING)
        self.commit_ready = switch_ready and self.run_count >= COMMIT_SPACING

    def ready(self):
        """commit_ready in the current clk_core cycle."""
        return self.commit_ready

    def outputs(self):
        values = {}
        for lane in range(2):
            for name, value in self.active[lane].items():
                values["lane%d_%s" % (lane, name)] = value
        return values
