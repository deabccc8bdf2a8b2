# ----------------------------------------------------------------------------
# koel_rec_model.py    Reference model of the whole recombiner
# ----------------------------------------------------------------------------

from model.align_delay import AlignDelay
from model.band_sum import BandSum
from model.common import wrap
from model.halfband import Halfband
from model.nco_mixer import Mixer, Nco
from model.regs import RegisterBlock
from model.tracking import RecLoop
from model.xover_fir import XoverFir

TAPS = 24

# Run cycles from the port register to the first output that word 0 reaches
LATENCY_FILL = 19

# clk_core cycles that a ring access leaves the registers to settle
ACCESS_CYCLES = 4

STATUS_NAMES = {0: "done", 1: "busy", 2: "not ready", 3: "failed"}


class Lane:
    """One subband, stepped in run cycles."""

    def __init__(self, taps):
        self.fir = XoverFir(taps)
        self.align = AlignDelay()
        self.loop = RecLoop()
        self.halfband = Halfband()
        self.nco = Nco()
        self.mixer = Mixer()

    def step(self, port_word, port_commit, coef_shadow, cfg):
        fir = self.fir.outputs()
        align = self.align.outputs()
        loop = self.loop.outputs()
        halfband = self.halfband.outputs()
        nco = self.nco.outputs()

        # Inputs as they stand in this run cycle
        fir_inputs = {"port_word": port_word, "port_commit": port_commit, "coef_shadow": coef_shadow}
        align_inputs = {"fir_word": fir["fir_word"], "fir_commit": fir["fir_commit"], "cfg_delay": cfg["cfg_delay"]}
        loop_inputs = dict(cfg)
        loop_inputs.update({
            "fir_word": fir["fir_word"],
            "fir_commit": fir["fir_commit"],
            "lookup_pos": align["lookup_pos"],
            "lookup_valid": align["lookup_valid"],
        })
        halfband_inputs = {
            "lane_word": align["lane_word"],
            "lane_commit": align["lane_commit"],
            "lookup_corr": loop["lookup_corr"],
        }
        nco_inputs = {
            "cfg_nco_freq": cfg["cfg_nco_freq"],
            "cfg_nco_offset": cfg["cfg_nco_offset"],
            "hb_corr": halfband["hb_corr"],
            "hb_commit": halfband["hb_commit"],
        }
        mixer_inputs = {
            "hb_i": halfband["hb_i"],
            "hb_q": halfband["hb_q"],
            "nco_sin": nco["nco_sin"],
            "nco_cos": nco["nco_cos"],
        }

        self.fir.step(fir_inputs)
        self.align.step(align_inputs)
        self.loop.step(loop_inputs)
        self.halfband.step(halfband_inputs)
        self.nco.step(nco_inputs)
        self.mixer.step(mixer_inputs)

        return fir, loop


class KoelRec:
    """Ports as the bench sees them, one clk_core cycle per cycle() call."""

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.regs = RegisterBlock()
        self.rp = []
        self.clip = []
        self.rp_register = []
        self.reset_core()

    # Resets
    def reset_core(self):
        self.regs.reset()
        self.lanes = [Lane(self.taps), Lane(self.taps)]
        self.band = BandSum(LATENCY_FILL)
        self.shadow = [0, 0]
        self.expect_q = 0
        self.run = 0
        self.commit = 0
        self.fir_clip = (0, 0)
        self.run_cycles = 0
        self._status()

    def reset_ring(self):
        # The clk_core side keeps its state; an outstanding access is the bench's
        pass

    # Ring access with the ADC idle
    def ring(self, kind, address, data=0):
        status, value = self.ring_now(kind, address, data)
        for _ in range(ACCESS_CYCLES):
            self._regs_cycle()
        return status, value

    def ring_now(self, kind, address, data=0):
        """Access performed at the clk_core edge of the next cycle() call.

        A read gives the registers as they stand before that edge. A history read
        takes the memory two edges later (Koel-REC Interface, section 4.4), so the
        caller reads its word from history after the next two cycle() calls.
        """
        write = kind == "write"
        was_pending = self.regs.pending
        status, value = self.regs.access(write, address & 0xFFF, data & 0xFFFFFFFF)
        if self.regs.pending and not was_pending:
            self._load_shadows()
        return status, value

    def _load_shadows(self):
        profiles = self.regs.profiles()
        for lane in range(2):
            base = 16 * (profiles[lane] & 0xF)
            shadow = 0
            for tap in range(self.taps // 2):
                shadow |= (self.regs.coef_memory[lane][base + tap] & 0xFFFF) << (16 * tap)
            self.shadow[lane] = shadow

    def _regs_cycle(self):
        # Lane status reaches the registers one edge after the lane step
        self.regs.edge_status()
        self._status()
        self.regs.step({"run": self.run, "port_commit": self.commit,
                        "lane0_fir_clip": self.fir_clip[0], "lane1_fir_clip": self.fir_clip[1]})
        self.run = 0
        self.commit = 0

    # One clk_core cycle at the west pins
    def cycle(self, valid, iq, d0, d1):
        ready = self.regs.ready()
        self._regs_cycle()
        accept = bool(valid) and int(iq) == self.expect_q
        if not accept:
            return
        commit = int(bool(iq) and ready)
        self.expect_q ^= 1
        self.run = 1
        self.commit = commit
        self._run_cycle(wrap(d0, 12), wrap(d1, 12), commit)

    def _run_cycle(self, d0, d1, commit):
        active = self.regs.outputs()
        mix = []
        clips = []
        for lane, (unit, word) in enumerate(zip(self.lanes, (d0, d1))):
            cfg = {name[6:]: value for name, value in active.items() if name.startswith("lane%d_" % lane)}
            mixer = unit.mixer.outputs()
            mix.append(mixer)
            fir, loop = unit.step(word, commit, self.shadow[lane], cfg)
            clips.append(fir["fir_clip"])

            # History writes of this run cycle
            if loop["hist_we"]:
                address = loop["hist_addr"] & 0xFF
                self.regs.history[lane][address] = loop["hist_data0"]
                self.regs.history[lane][256 + address] = loop["hist_data1"]

        self.band.step({
            "lane0_mix_i": mix[0]["mix_i"],
            "lane0_mix_q": mix[0]["mix_q"],
            "lane1_mix_i": mix[1]["mix_i"],
            "lane1_mix_q": mix[1]["mix_q"],
            "delay0": active["lane0_cfg_delay"],
            "delay1": active["lane1_cfg_delay"],
        })
        self.run_cycles += 1
        self.clip.append(tuple(clips))
        self.fir_clip = tuple(clips)
        band = self.band.outputs()
        self.rp_register.append((band["rp_valid"], band["rp_i"], band["rp_q"]))
        if band["rp_valid"]:
            self.rp.append((band["rp_i"], band["rp_q"]))

    def _status(self):
        for lane in range(2):
            loop = self.lanes[lane].loop.outputs()
            self.regs.stat[lane] = {
                "lock": loop["stat_lock"],
                "dump_count": loop["stat_dump_count"],
                "correction": loop["stat_correction"],
            }
