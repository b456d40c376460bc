"""Bit-exact model of rdch at its ports, one clk or pclk edge at a time."""

from .acs import Acs
from .equalizer import Equalizer
from .frontend import Frontend
from .npbm import Npbm
from .registers import Registers
from .sector import Sector
from .sova import Sova


class ResetSync:
    """Two flops and an inverting output register, as rdch_reset_sync."""

    def __init__(self):
        self.first = 0
        self.second = 0
        self.rst = 1

    def step(self, rst_n):
        self.rst = 1 - self.second
        self.second = self.first
        self.first = rst_n


class Rdch:
    """Clock edges must come in time order: clk at whole nanoseconds, pclk at 4j + 0.5 ns."""

    def __init__(self, eq_taps=10):
        self.eq_taps = eq_taps
        self.frontends = [Frontend(), Frontend()]
        self.equalizer = Equalizer(eq_taps)
        self.npbm = Npbm()
        self.acs = Acs()
        self.sova = Sova()
        self.sector = Sector()
        self.registers = Registers(eq_taps)
        self.clk_reset = ResetSync()
        self.pclk_reset = ResetSync()

    # CLK DOMAIN
    def status(self, front, sector):
        return {
            "lock_lost": [front[0]["lock_lost"], front[1]["lock_lost"]],
            "sync_found": sector["sync_found"],
            "sync_missed": sector["sync_missed"],
            "replay_busy": sector["replay_busy"],
            "capture_wrapped": sector["capture_wrapped"],
            "gain_code": [front[0]["afe_gain"], front[1]["afe_gain"]],
            "offset_code": [front[0]["afe_offset"], front[1]["afe_offset"]],
            "window_offset": [front[0]["window_offset"], front[1]["window_offset"]],
            "phase": [front[0]["phase"], front[1]["phase"]],
            "sector_count": sector["sector_count"],
            "miss_count": sector["miss_count"],
        }

    def clk_edge(self, ports):
        rst = self.clk_reset.rst
        front = [unit.outputs() for unit in self.frontends]
        equalizer = self.equalizer.outputs()
        npbm = self.npbm.outputs()
        acs = self.acs.outputs()
        sova = self.sova.outputs()
        sector = self.sector.outputs()
        registers = self.registers.clk_outputs()
        cfg = registers["cfg"]
        mode = sector["mode"]

        for reader, unit in enumerate(self.frontends):
            unit.step({
                "rst": rst,
                "cfg": cfg,
                "mode": mode,
                "afe_sample": ports[f"afe_sample{reader}"],
                "replay_sample": sector[f"replay_sample{reader}"],
                "p_own": equalizer[f"p{reader}"],
                "early_bit": acs["early_bit"],
                "clear_sticky": registers["clear_sticky"],
            })
        self.equalizer.step({
            "rst": rst,
            "cfg": cfg,
            "mode": mode,
            "cfg_coef": registers["cfg_coef"],
            "z0": front[0]["z"],
            "z1": front[1]["z"],
            "early_bit": acs["early_bit"],
        })
        self.npbm.step({"rst": rst, "cfg": cfg, "p0": equalizer["p0"], "p1": equalizer["p1"]})
        self.acs.step({"rst": rst, "bm": npbm["bm"]})
        self.sova.step({
            "rst": rst,
            "cfg": cfg,
            "word": acs["word"],
            "rel_metric": acs["rel_metric"],
            "data_flag": sector["data_flag"],
            "first_flag": sector["first_flag"],
        })
        self.sector.step({
            "rst": rst,
            "cfg": cfg,
            "configured": registers["configured"],
            "replay_cmd": registers["replay_cmd"],
            "clear_sticky": registers["clear_sticky"],
            "fmt_read_gate": ports["fmt_read_gate"],
            "fmt_servo_gate": ports["fmt_servo_gate"],
            "sample_q0": front[0]["sample_q"],
            "sample_q1": front[1]["sample_q"],
            "z0": front[0]["z"],
            "z1": front[1]["z"],
            "sova_busy": sova["busy"],
        })
        self.registers.clk_step({
            "rst": rst,
            "prst": self.pclk_reset.rst,
            "cfg_ok": sector["cfg_ok"],
            "status": self.status(front, sector),
            "coef_now": equalizer["coef_now"],
        })
        self.clk_reset.step(ports["rst_n"])

    def clk_outputs(self):
        front = [unit.outputs() for unit in self.frontends]
        sova = self.sova.outputs()
        return {
            "afe_gain0": front[0]["afe_gain"],
            "afe_gain1": front[1]["afe_gain"],
            "afe_offset0": front[0]["afe_offset"],
            "afe_offset1": front[1]["afe_offset"],
            "dec_valid": sova["dec_valid"],
            "dec_bit": sova["dec_bit"],
            "dec_rel": sova["dec_rel"],
            "dec_sync_found": self.sector.outputs()["dec_sync_found"],
            "dec_sector_start": sova["dec_sector_start"],
            "scan_out": 0,
        }

    # PCLK DOMAIN
    def pclk_edge(self, ports):
        self.registers.pclk_step({
            "prst": self.pclk_reset.rst,
            "rst": self.clk_reset.rst,
            "apb_psel": ports["apb_psel"],
            "apb_penable": ports["apb_penable"],
            "apb_pwrite": ports["apb_pwrite"],
            "apb_paddr": ports["apb_paddr"],
            "apb_pwdata": ports["apb_pwdata"],
        })
        self.pclk_reset.step(ports["presetn"])

    def pclk_outputs(self):
        return self.registers.pclk_outputs()
