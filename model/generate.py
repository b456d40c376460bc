import argparse
import math
import multiprocessing
import pathlib
import re
import sys
import time

import numpy as np

from model.acs import Acs
from model.apb_master import ApbMaster, Transfer
from model.channel import ANALOG_SCALE, FRONT_END_DELAY, Channel, ChannelSettings, converter, levels, timebase, to_port
from model.equalizer import MAIN_TAPS, Equalizer
from model.rdch import Rdch
from model.registers import Registers
from model.sector import Sector
from model.sova import FLAG_DEPTH, Sova, backward_step

ROOT = pathlib.Path(__file__).resolve().parent.parent

# The equalizer size of rdch, from its parameter's default
EQ_TAPS = int(re.search(r"parameter int EQ_TAPS = (\d+)", (ROOT / "rtl" / "rdch.sv").read_text())[1])

CASES = ROOT / "tests" / "cases"
HEADER_MAGIC = 0x52445443

# REGISTER MAP
REG_ID = 0x000
REG_CTRL = 0x004
REG_SECTOR = 0x008
REG_LOOPS_AGC = 0x00C
REG_LOOPS_TIMING = 0x010
REG_LMS = 0x014
REG_TARGET = 0x018
REG_PRED1_LO = 0x01C
REG_PRED1_HI = 0x020
REG_PRED2_LO = 0x024
REG_PRED2_HI = 0x028
REG_TEMPLATE_LO = 0x02C
REG_TEMPLATE_HI = 0x030
REG_THRESHOLD = 0x034
REG_REL_SCALE = 0x038
REG_XFER_STATUS = 0x03C
REG_STATUS = 0x200
REG_CODES = 0x204
REG_PHASE = 0x208
REG_COUNTS = 0x20C
REG_COMMAND = 0x210
ID_VALUE = 0x52444348

# STATUS BITS
STATUS_LOCK_LOST0 = 1 << 0
STATUS_LOCK_LOST1 = 1 << 1
STATUS_SYNC_MISSED = 1 << 2
STATUS_SYNC_FOUND = 1 << 3
STATUS_REPLAY_BUSY = 1 << 4
STATUS_WRAPPED = 1 << 5
STATUS_CONFIGURED = 1 << 6

COMMAND_REPLAY = 1
COMMAND_CLEAR = 2


def coef_address(reader, tap, live=False):
    return (0x300 if live else 0x100) + 4 * (16 * reader + tap)


class ScenarioError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise ScenarioError(message)


# CO-SIMULATION
class Cosim:
    """clk edges at k ns (k = 1 .. cycles), pclk edges at 4j + 0.5 ns, run in time order."""

    AFE_LAG = FRONT_END_DELAY + 1    # codes at the ports in cycle k - 4 are the ones edge k - 5 left
    latest = None

    def __init__(self, name, cycles, settings, seed, eq_taps=EQ_TAPS):
        Cosim.latest = self
        self.name = name
        self.cycles = cycles
        self.pclk_edges = (cycles - 1) // 4 + 1
        self.channel = Channel(settings)
        self.random = np.random.default_rng(seed)
        self.model = Rdch(eq_taps=eq_taps)
        self.master = ApbMaster(seed=seed)

        # CLK-DOMAIN STIMULUS, indexed by edge
        self.rst_n = np.ones(cycles + 1, dtype=np.int64)
        self.read_gate = np.zeros(cycles + 1, dtype=np.int64)
        self.servo_gate = np.zeros(cycles + 1, dtype=np.int64)
        self.times = timebase(cycles + 1, 1000.0, 0.0)
        self.presetn = np.ones(self.pclk_edges, dtype=np.int64)

        # TRACKS, bit m centred at time m
        track_bits = int(1.01 * cycles) + 40000
        self.main_bits = self.random.integers(0, 2, track_bits)
        self.adjacent_bits = self.random.integers(0, 2, track_bits)
        self.analog = [np.zeros(cycles + 1, dtype=np.int64) for _ in range(2)]
        self.refresh(1, cycles + 1)

        # RECORD
        self.clk_in = [0] * (cycles + 1)
        self.clk_out = [0] * (cycles + 1)
        self.pclk_in = [0] * self.pclk_edges
        self.pclk_out = [0] * self.pclk_edges
        self.clk_check_from = 1
        self.pclk_check_from = 0
        self.figure_window = (0, 0)
        self.sectors = []
        self.probes = []
        self.edge = 0
        self.pclk_edge = -1
        self.notes = []
        self.reads = {}
        self.named = {}
        self.design = None
        self.mark = None

    # STIMULUS
    def refresh(self, first, last):
        first = max(1, first)
        last = min(self.cycles + 1, last)
        if last <= first:
            return
        values = self.channel.analog(self.main_bits, self.adjacent_bits, self.times[first:last])
        for reader in range(2):
            self.analog[reader][first:last] = values[reader]

    def bit_at(self, edge):
        return int(np.floor(self.times[edge]))

    def align(self, first, edge, ppm, fraction):
        """Sample times from edge `first` on, so that edge `edge` falls `fraction` bits past a bit centre."""
        step = 1.0 + ppm * 1e-6
        at_edge = np.floor(self.times[first - 1]) + 128.0 + fraction
        self.times[first:] = at_edge + (np.arange(first, self.cycles + 1) - edge) * step

    def sector(self, rise, length, acq_len, preamble_extra=48, mark=None, ppm=None, fraction=None, gate=True):
        """Write a sector under a read gate that rises at edge `rise` and stays high `length` edges.
        With gate False the bits are placed for such a gate, and the read gate is left as it is."""
        require(rise + length + 10 < self.cycles, f"sector at {rise} of {length} cycles runs past the end")
        require(rise > self.edge + 8, f"sector at {rise} scheduled too late (edge {self.edge})")
        if ppm is not None:
            # Sectors already written keep their sample times
            first = max([self.edge + 2] + [record["fall"] + 1 for record in self.sectors])
            require(first < rise - 32, f"sector at {rise} starts too close to the previous one")
            self.align(first, rise, ppm, fraction)
        first_bit = self.bit_at(rise) - 24
        preamble_length = 24 + acq_len + preamble_extra
        preamble = preamble_bits(preamble_length)
        mark_bits = np.array(mark if mark is not None else self.mark, dtype=np.int64)
        mark_start = first_bit + preamble_length
        data_start = mark_start + 32
        data_end = self.bit_at(rise + length) + 64
        data_bits = self.random.integers(0, 2, data_end - data_start)
        self.main_bits[first_bit:mark_start] = preamble
        self.main_bits[mark_start:data_start] = mark_bits
        self.main_bits[data_start:data_start + len(data_bits)] = data_bits
        if gate:
            self.read_gate[rise:rise + length] = 1
        record = {
            "rise": rise,
            "fall": rise + length,
            "mark_start": mark_start,
            "data_start": data_start,
            "first_bit": first_bit,
        }
        self.refresh(max([self.edge + 2] + [previous["fall"] + 1 for previous in self.sectors]), rise + length + 200)
        self.sectors.append(record)
        return record

    def plain_gate(self, rise, length):
        """A read gate over data alone, with no preamble or mark."""
        require(rise > self.edge + 8 and rise + length + 10 < self.cycles, f"gate at {rise} does not fit")
        self.read_gate[rise:rise + length] = 1
        return {"rise": rise, "fall": rise + length}

    def servo_burst(self, first, length, amplitude=30.0):
        """Servo gate high with a servo pattern on both readers, stronger than data and off centre."""
        require(first > self.edge + 8 and first + length + 10 < self.cycles, f"servo burst at {first} does not fit")
        self.servo_gate[first:first + length] = 1
        pattern = ANALOG_SCALE * (amplitude * np.sin(2 * np.pi * np.arange(length) / 6.0) + 8.0)
        for reader in range(2):
            self.analog[reader][first:first + length] = np.rint(pattern).astype(np.int64)

    def reset_clk(self, first, count):
        self.rst_n[first:first + count] = 0

    def reset_pclk(self, first, count):
        self.presetn[first:first + count] = 0

    # RUN
    def run(self, until=None):
        """Runs every edge, or stops after the first clk edge at which `until` holds."""
        model = self.model
        codes = [(32, 32, 32, 32)] * (self.AFE_LAG + 1)
        pclk_next = 0
        for edge in range(1, self.cycles + 1):
            while pclk_next < self.pclk_edges and 4 * pclk_next + 0.5 < edge:
                self.run_pclk(pclk_next)
                pclk_next += 1

            gain0, gain1, offset0, offset1 = codes[-self.AFE_LAG]
            sample0 = converter(self.analog[0][edge], gain0, offset0)
            sample1 = converter(self.analog[1][edge], gain1, offset1)
            inputs = {
                "rst_n": int(self.rst_n[edge]),
                "afe_sample0": to_port(sample0),
                "afe_sample1": to_port(sample1),
                "fmt_read_gate": int(self.read_gate[edge]),
                "fmt_servo_gate": int(self.servo_gate[edge]),
                "scan_en": 0,
                "scan_in": 0,
            }
            model.clk_edge(inputs)
            outputs = model.clk_outputs()
            self.edge = edge
            codes.append((outputs["afe_gain0"], outputs["afe_gain1"], outputs["afe_offset0"], outputs["afe_offset1"]))
            if len(codes) > 16:
                del codes[0]
            self.clk_in[edge] = pack_clk_inputs(inputs)
            self.clk_out[edge] = pack_clk_outputs(outputs)
            for probe in self.probes:
                probe(self, edge, outputs)
            if until is not None and until():
                return
        while pclk_next < self.pclk_edges:
            self.run_pclk(pclk_next)
            pclk_next += 1

    def run_pclk(self, edge):
        presetn = int(self.presetn[edge])
        if not presetn:
            self.master.abort(edge)
        bus = self.master.drive(edge, not presetn)
        self.master.sample(edge, self.model.pclk_outputs())
        inputs = dict(bus)
        inputs["presetn"] = presetn
        self.model.pclk_edge(inputs)
        self.pclk_edge = edge
        self.pclk_in[edge] = pack_pclk_inputs(inputs)
        self.pclk_out[edge] = pack_pclk_outputs(self.model.pclk_outputs())

    # RESULTS
    def clk_series(self, port):
        shift, width = CLK_OUTPUT_FIELDS[port]
        mask = (1 << width) - 1
        return np.array([(word >> shift) & mask for word in self.clk_out], dtype=np.int64)

    def valid_bits(self, first, last):
        """Decisions and reliabilities of the valid cycles in edges first .. last - 1."""
        valid = self.clk_series("dec_valid")[first:last]
        bits = self.clk_series("dec_bit")[first:last]
        rel = self.clk_series("dec_rel")[first:last]
        edges = np.nonzero(valid)[0] + first
        return edges, bits[valid == 1], rel[valid == 1]

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        command = f"python3 -m model.generate {self.name}"
        banner = f"// Generated by model/generate.py ({command}); do not edit."
        lines = [banner]
        lines += [f"{(self.clk_in[edge] << 34) | self.clk_out[edge]:013x}" for edge in range(1, self.cycles + 1)]
        lines.append("7" + "f" * 12)
        (folder / "clk.hex").write_text("\n".join(lines) + "\n")
        lines = [banner]
        lines += [f"{(self.pclk_in[edge] << 34) | self.pclk_out[edge]:021x}" for edge in range(self.pclk_edges)]
        lines.append("3" + "f" * 20)
        (folder / "pclk.hex").write_text("\n".join(lines) + "\n")
        header = [
            HEADER_MAGIC,
            self.cycles,
            self.pclk_edges,
            self.clk_check_from,
            self.pclk_check_from,
            self.figure_window[0],
            self.figure_window[1],
        ]
        lines = [banner] + [f"{value:08x}" for value in header]
        (folder / "run.hex").write_text("\n".join(lines) + "\n")


# PORT PACKING
CLK_INPUT_FIELDS = {
    "rst_n": (16, 1),
    "fmt_read_gate": (15, 1),
    "fmt_servo_gate": (14, 1),
    "afe_sample0": (7, 7),
    "afe_sample1": (0, 7),
}
CLK_OUTPUT_FIELDS = {
    "afe_gain0": (28, 6),
    "afe_gain1": (22, 6),
    "afe_offset0": (16, 6),
    "afe_offset1": (10, 6),
    "dec_valid": (9, 1),
    "dec_bit": (8, 1),
    "dec_rel": (2, 6),
    "dec_sync_found": (1, 1),
    "dec_sector_start": (0, 1),
}
PCLK_INPUT_FIELDS = {
    "presetn": (47, 1),
    "apb_psel": (46, 1),
    "apb_penable": (45, 1),
    "apb_pwrite": (44, 1),
    "apb_paddr": (32, 12),
    "apb_pwdata": (0, 32),
}
PCLK_OUTPUT_FIELDS = {
    "apb_prdata": (2, 32),
    "apb_pready": (1, 1),
    "apb_pslverr": (0, 1),
}


def pack(values, fields):
    word = 0
    for port, (shift, width) in fields.items():
        word |= (int(values[port]) & ((1 << width) - 1)) << shift
    return word


def pack_clk_inputs(values):
    return pack(values, CLK_INPUT_FIELDS)


def pack_clk_outputs(values):
    return pack(values, CLK_OUTPUT_FIELDS)


def pack_pclk_inputs(values):
    return pack(values, PCLK_INPUT_FIELDS)


def pack_pclk_outputs(values):
    return pack(values, PCLK_OUTPUT_FIELDS)


# CONFIGURATION FROM THE CHANNEL
PREAMBLE = (1, 1, 0, 0)


def preamble_bits(count):
    return np.array(PREAMBLE * (count // 4 + 1))[:count]


def ternary(value, zero=0):
    return {1: 1, -1: 3, 0: zero}[value]


def template_word(values, zero=0):
    return sum(ternary(value, zero) << (2 * index) for index, value in enumerate(values))


def predictor_image(pred1, pred2):
    def fields(values):
        return sum((value & 0x3F) << (8 * index) for index, value in enumerate(values))
    return [(REG_PRED1_LO, fields(pred1[0:4])), (REG_PRED1_HI, fields(pred1[4:8])),
            (REG_PRED2_LO, fields(pred2[0:4])), (REG_PRED2_HI, fields(pred2[4:8]))]


MARKS = {}
MARK_LEAD = 128
MARK_CUTS = (0.2, 0.3, 0.45)
MARK_SEED = 5
PHASE_SPREAD = 0.07
SEARCHED_BEFORE = 64      # positions of the preamble inside the search window


def tail(sigmas):
    return 0.5 * math.erfc(sigmas / math.sqrt(2.0))


class Design:
    """Register settings derived from a channel by least squares, at a chosen sampling phase and target."""

    def __init__(self, settings, g0, g1, eq_taps=EQ_TAPS, phase=-0.5, seed=11, noise=None):
        self.settings = settings
        self.g0 = g0
        self.g1 = g1
        self.eq_taps = eq_taps
        self.phase = phase
        self.random = np.random.default_rng(seed)
        self.channel = Channel(settings)
        self.noise = settings.noise if noise is None else noise

        # loops and sector
        self.acq_len = 400
        self.search_len = 400
        self.gain_shift = 11
        self.offset_shift = 11
        self.kp_acq = 8
        self.ki_acq = 12
        self.kp_trk = 10
        self.ki_trk = 14
        self.lms_shift = 3
        self.adapt_en = 1
        self.miss_replay_en = 0
        self.rel_scale = 48

        self.gain_ref = 0
        self.normal = [1.0, 1.0]
        self.coef = [[0] * eq_taps for _ in range(2)]
        self.pred1 = [0] * 8
        self.pred2 = [0] * 8
        self.mark = None
        self.template = [0] * 32
        self.threshold = 0x7FFF
        self.fit_error = 0.0

    # SIGNALS
    def reader_times(self, reader, bits, error=0.0):
        shift = self.settings.reader_phase if reader == 1 else 0.0
        return np.arange(bits, dtype=np.float64) + self.phase + shift + error

    def z_levels(self, reader, main_bits, adjacent_bits, noise=True, error=0.0):
        """Interpolator output of one reader after the gain loop, sample n carrying bit n."""
        times = self.reader_times(reader, len(main_bits), error)
        clean = self.channel.clean(reader, main_bits, adjacent_bits, times)
        if noise:
            clean = clean + self.random.normal(0.0, self.noise[reader], len(clean))
        return 2.0 * self.normal[reader] * clean

    def target(self, bits):
        a = levels(bits)
        previous = np.concatenate(([a[0]], a[:-1]))
        return self.g0 * a + self.g1 * previous

    # DERIVATION
    def derive(self):
        self.derive_gain()
        self.derive_equalizer()
        self.derive_predictors()
        self.derive_mark()
        return self

    def derive_gain(self):
        bits = preamble_bits(2000)
        adjacent = self.random.integers(0, 2, 2000)
        sums = []
        for reader in range(2):
            # The gain loop holds the larger |z| of two cycles at gain_ref
            z = np.abs(2.0 * self.channel.clean(reader, bits, adjacent, self.reader_times(reader, 2000)))[100:-100]
            sums.append(np.median(np.maximum(z[1:], z[:-1])))
        self.gain_ref = int(round(sums[0]))
        self.normal = [self.gain_ref / sums[0], self.gain_ref / sums[1]]

    def derive_equalizer(self, count=30000):
        main = self.random.integers(0, 2, count)
        adjacent = self.random.integers(0, 2, count)
        target = self.target(main)
        taps = self.eq_taps
        residual = 0.0
        for reader in range(2):
            z = self.z_levels(reader, main, adjacent)
            rows = np.arange(taps + 2, count - taps - 2)
            # tap k multiplies the sample k - 2 bits after the main one
            matrix = np.stack([z[rows + 2 - k] for k in range(taps)], axis=1)
            solution, *_ = np.linalg.lstsq(matrix, target[rows] / 2.0, rcond=None)

            # The decision-directed gain loop settles where the median of p on the outer levels
            # is t/2, and least squares under noise sits below that, so scale up to it.
            outer = np.abs(target[rows]) == np.max(np.abs(target))
            level = np.median(np.sign(target[rows][outer]) * (matrix[outer] @ solution))
            solution *= np.max(np.abs(target)) / 2.0 / level
            codes = np.clip(np.rint(256.0 * solution), -512, 511).astype(int)
            self.coef[reader] = [int(value) for value in codes]
            residual += np.mean((matrix @ (codes / 256.0) - target[rows] / 2.0) ** 2)
        self.fit_error = float(np.sqrt(residual))
        self.training = (main, adjacent)

    def equalize(self, main, adjacent, noise=True):
        """Detector input y in the block's fixed point, for bit n at index n."""
        count = len(main)
        y = np.zeros(count, dtype=np.int64)
        for reader in range(2):
            z = np.clip(np.rint(self.z_levels(reader, main, adjacent, noise)), -128, 127).astype(np.int64)
            total = np.zeros(count, dtype=np.int64)
            for k in range(self.eq_taps):
                total += self.coef[reader][k] * np.roll(z, k - 2)
            y += np.clip((total + 128) >> 8, -256, 255)
        return y

    def derive_predictors(self):
        main, adjacent = self.training
        y = self.equalize(main, adjacent)
        error = (y - self.target(main)).astype(np.float64)
        bits = np.asarray(main)
        rows = np.arange(20, len(main) - 20)
        state = 4 * bits[rows] + 2 * bits[rows - 1] + bits[rows - 2]
        for s in range(8):
            chosen = rows[state == s]
            matrix = np.stack([error[chosen - 1], error[chosen - 2]], axis=1)
            solution, *_ = np.linalg.lstsq(matrix, error[chosen], rcond=None)
            p1, p2 = np.clip(np.rint(32.0 * solution), -32, 31).astype(int)
            self.pred1[s] = int(p1)
            self.pred2[s] = int(p2)

    def mark_levels(self, mark, draws, random):
        """Noise-free z of both readers over preamble, mark and random data, per draw."""
        records = []
        for _ in range(draws):
            main = np.concatenate((preamble_bits(MARK_LEAD), mark, random.integers(0, 2, 64)))
            adjacent = random.integers(0, 2, len(main))
            # The loops settle within about 0.07 T of the design phase
            errors = random.uniform(-PHASE_SPREAD, PHASE_SPREAD, 2)
            records.append([self.z_levels(reader, main, adjacent, False, errors[reader]) for reader in range(2)])
        return records

    def mark_figures(self, records, cut, noise_unit):
        """Template, threshold and the larger of the miss and early-detection probabilities."""
        expected = sum(np.stack([z[0][MARK_LEAD:MARK_LEAD + 32], z[1][MARK_LEAD:MARK_LEAD + 32]])
                       for z in records) / len(records)
        combined = expected[0] + expected[1]
        scale = np.max(np.abs(combined))
        template = np.where(combined > cut * scale, 1, np.where(combined < -cut * scale, -1, 0))
        totals = np.array([sum(np.correlate(z[reader], template.astype(np.float64), mode="valid")
                               for reader in range(2)) for z in records])
        noise = noise_unit * np.sqrt(np.sum(template != 0))

        # The adjacent track spreads each position over the draws, the noise adds to that
        peak = totals[:, MARK_LEAD]
        before = totals[:, MARK_LEAD - SEARCHED_BEFORE:MARK_LEAD]
        peak_mean = peak.mean()
        peak_spread = np.hypot(peak.std(), noise)
        before_mean = before.mean(axis=0)
        before_spread = np.hypot(before.std(axis=0), noise)

        def risks(threshold):
            miss = tail((peak_mean - threshold) / peak_spread)
            early = sum(tail((threshold - mean) / spread) for mean, spread in zip(before_mean, before_spread))
            return miss, early

        low = float(before_mean.max())
        high = float(peak_mean)
        for _ in range(40):
            middle = 0.5 * (low + high)
            miss, early = risks(middle)
            if miss > early:
                high = middle
            else:
                low = middle
        threshold = int(round(0.5 * (low + high)))
        return template, threshold, max(risks(threshold)), peak_mean, before_mean.max(), noise

    def random_levels(self, random):
        """Noise-free z of both readers over random data."""
        count = 20000
        main = random.integers(0, 2, count)
        adjacent = random.integers(0, 2, count)
        return [self.z_levels(reader, main, adjacent, noise=False) for reader in range(2)]

    @staticmethod
    def random_spread(template, levels):
        """rms of the correlation over random data."""
        total = sum(np.correlate(z, template.astype(np.float64), mode="valid") for z in levels)
        return float(np.std(total[100:-100]))

    def derive_mark(self, candidates=300):
        s = self.settings
        key = (s.pw50, s.amplitude, s.main, s.adjacent, s.adjacent_shift, s.reader_phase,
               self.g0, self.g1, self.phase, self.noise)

        # Correlation noise per nonzero template position, both readers
        noise_unit = 2.0 * np.sqrt(2.0) * max(self.normal) * max(self.noise)

        # Among marks that the preamble cannot trigger early, take the one whose threshold
        # stands highest over random data
        if key not in MARKS:
            random = np.random.default_rng(MARK_SEED)
            plain = self.random_levels(random)
            ranked = []
            for _ in range(candidates):
                mark = random.integers(0, 2, 32)
                records = self.mark_levels(mark, 8, random)
                for cut in MARK_CUTS:
                    template, threshold, risk, peak, before, noise = self.mark_figures(records, cut, noise_unit)
                    if risk < 1e-6:
                        score = threshold / self.random_spread(template, plain)
                        ranked.append((score, mark, cut))
            ranked.sort(key=lambda entry: -entry[0])

            # Six draws understate the spread, so the leaders are checked again on more
            best = None
            for score, mark, cut in ranked[:12]:
                records = self.mark_levels(mark, 32, np.random.default_rng(MARK_SEED + 2))
                template, threshold, risk, peak, before, noise = self.mark_figures(records, cut, noise_unit)
                if risk < 1e-5:
                    best = (mark, cut)
                    break
            require(best is not None, "no sync mark clears the preamble")
            MARKS[key] = best
        self.mark, cut = MARKS[key]
        random = np.random.default_rng(MARK_SEED + 1)
        template, threshold, risk, peak, before, noise = self.mark_figures(self.mark_levels(self.mark, 32, random), cut, noise_unit)
        self.template = [int(value) for value in template]
        self.threshold = threshold
        spread = self.random_spread(template, self.random_levels(random))
        self.mark_text = (f"mark peak {peak:.0f}, preamble at most {before:.0f}, noise {noise:.0f} rms, "
                          f"threshold {threshold}, miss or early mark {risk:.0e} per sector, "
                          f"random data {spread:.0f} rms, false mark {tail(threshold / spread):.0e} per position")
        require(risk < 2e-4, f"sync mark too weak: {self.mark_text}")

    def template_for(self, mark, cut):
        """Ternary template of another mark, cut at a fraction of its largest expected level."""
        records = self.mark_levels(np.asarray(mark), 32, np.random.default_rng(MARK_SEED + 1))
        template, *_ = self.mark_figures(records, cut, 1.0)
        return [int(value) for value in template]

    # REGISTER IMAGE
    def registers(self):
        image = [
            (REG_CTRL, self.adapt_en | (self.miss_replay_en << 1)),
            (REG_SECTOR, self.acq_len | (self.search_len << 16)),
            (REG_LOOPS_AGC, self.gain_ref | (self.gain_shift << 8) | (self.offset_shift << 12)),
            (REG_LOOPS_TIMING, self.kp_acq | (self.ki_acq << 4) | (self.kp_trk << 8) | (self.ki_trk << 12)),
            (REG_LMS, self.lms_shift),
            (REG_TARGET, (self.g0 & 0xFF) | ((self.g1 & 0xFF) << 8)),
        ]
        image += predictor_image(self.pred1, self.pred2)
        image += [
            (REG_TEMPLATE_LO, template_word(self.template[0:16])),
            (REG_TEMPLATE_HI, template_word(self.template[16:32])),
            (REG_THRESHOLD, self.threshold & 0xFFFF),
            (REG_REL_SCALE, self.rel_scale),
        ]
        for reader in range(2):
            for tap in range(self.eq_taps):
                image.append((coef_address(reader, tap), self.coef[reader][tap] & 0x3FF))
        return image


# SOFT-OUTPUT RULES
def survivor(word, state):
    return (2 * state) % 8 + ((word >> state) & 1)


def difference(word, state):
    return (word >> (8 + 7 * state)) & 127


def max_log_pass(words, initial, t0, length):
    """Bits t0 - 2L + 1 .. t0 - L of one backward pass as (bit, least opposite cost), by time."""
    cost = list(initial)
    result = {}
    for t in range(t0, t0 - 2 * length, -1):
        if t <= t0 - length:
            best = min(state for state in range(8) if cost[state] == 0)
            bit = best >> 2
            result[t] = (bit, min(cost[state] for state in range(8) if (state >> 2) != bit))
        word = words[t]
        previous = [255] * 8
        for q in range(8):
            options = []
            for s in (q >> 1, (q >> 1) + 4):
                options.append(cost[s] + (0 if survivor(word, s) == q else difference(word, s)))
            previous[q] = min(255, min(options))
        cost = previous
    return result


def hagenauer_pass(words, initial, t0, length):
    """The same bits by Hagenauer's rule: only paths that leave the best path once, then follow survivors."""
    def trace(state, t, depth):
        path = {}
        for u in range(t, t - depth, -1):
            path[u] = state
            state = survivor(words[u], state)
        return path

    depth = 2 * length
    start = min(state for state in range(8) if initial[state] == 0)
    best = trace(start, t0, depth)
    low = t0 - 2 * length + 1
    cost = {t: 255 for t in range(low, t0 - length + 1)}

    def update(path, value):
        for u, state in path.items():
            if u in cost and (state >> 2) != (best[u] >> 2):
                cost[u] = min(cost[u], value)

    for state in range(8):
        if state != start:
            update(trace(state, t0, depth), initial[state])
    for t in range(t0, low, -1):
        s = best[t]
        other = (2 * s) % 8 + 1 - ((words[t] >> s) & 1)
        update(trace(other, t - 1, t - low), difference(words[t], s))
    return {t: ((best[t] >> 2), cost[t]) for t in cost}


def scaled(cost, rel_scale):
    return min(31, (cost * rel_scale + 32) >> 6)


# APB PROGRAMS
def poll(sim, address, done, tag):
    def check(transfer):
        sim.reads.setdefault(tag, []).append((sim.edge, transfer.rdata, transfer.error))
        if not done(transfer):
            sim.master.queue.appendleft(Transfer(False, address, 0, tag, check))
    sim.master.read(address, tag, on_done=check)


def poll_front(sim, address, done, tag):
    def check(transfer):
        if not done(transfer):
            sim.master.queue.appendleft(Transfer(False, address, 0, tag, check))
    sim.master.queue.appendleft(Transfer(False, address, 0, tag, check))


def read(sim, address, tag):
    def keep(transfer):
        sim.reads.setdefault(tag, []).append((sim.edge, transfer.rdata, transfer.error))
    sim.master.read(address, tag, on_done=keep)


def write(sim, address, value, tag):
    def keep(transfer):
        sim.reads.setdefault(tag, []).append((sim.edge, transfer.data, transfer.error))
    sim.master.write(address, value, tag, on_done=keep)


def wait_edge(sim, edge):
    sim.master.wait_until(lambda: sim.edge >= edge(), "wait")


def wait_transfer(sim, tag="transfer"):
    poll(sim, REG_XFER_STATUS, lambda transfer: transfer.error == 0 and transfer.rdata & 3 == 0, tag)


def start_sector(sim, tag, delay, length, **options):
    sim.master.call(lambda: sim.named.__setitem__(tag, sim.sector(sim.edge + delay, length, sim.design.acq_len, **options)))


def after(sim, tag, cycles):
    wait_edge(sim, lambda: sim.named[tag]["fall"] + cycles)


def boot(sim, design, clk_reset=24, pclk_reset=6):
    sim.design = design
    sim.mark = design.mark
    sim.reset_clk(1, clk_reset)
    sim.reset_pclk(0, pclk_reset)
    sim.clk_check_from = 12
    sim.pclk_check_from = pclk_reset
    read(sim, REG_ID, "id")
    for address, value in design.registers():
        write(sim, address, value, "configuration")
    wait_transfer(sim, "boot transfer")
    read(sim, REG_STATUS, "boot status")


def last_read(sim, tag):
    require(tag in sim.reads, f"no read tagged '{tag}' completed")
    return sim.reads[tag][-1]


def check_boot(sim):
    edge, value, error = last_read(sim, "id")
    require(value == ID_VALUE and not error, f"ID read 0x{value:08x}")
    edge, value, error = last_read(sim, "boot status")
    require(not error and value & STATUS_CONFIGURED, f"not configured after boot (STATUS 0x{value:x})")
    for edge, value, error in sim.reads["configuration"]:
        require(not error, "a configuration write ended with PSLVERR")


# CHECKS
def found_edges(sim, first, last):
    found = sim.clk_series("dec_sync_found")
    rises = np.nonzero((found[1:] == 1) & (found[:-1] == 0))[0] + 1
    return [int(edge) for edge in rises if first <= edge < last]


def check_sector(sim, tag, bound, end=None, data_start=None, limit=None):
    """The mark of a sector is found and its valid bits match the written data within `bound`."""
    record = sim.named[tag]
    end = end or record["fall"] + 1200
    found = found_edges(sim, record["rise"], record["fall"] + 20)
    require(found, f"{tag}: the mark was not found")

    # A sector's bits run from its own start pulse to the next one
    starts = np.nonzero(sim.clk_series("dec_sector_start"))[0]
    own = [edge for edge in starts if found[0] <= edge < end]
    require(own, f"{tag}: no dec_sector_start after the mark")
    later = [edge for edge in starts if edge > own[0]]
    edges, bits, rel = sim.valid_bits(int(own[0]), min([end] + [int(edge) for edge in later]))
    require(len(bits) > 0, f"{tag}: no valid bits")
    if limit:
        edges, bits, rel = edges[:limit], bits[:limit], rel[:limit]
    start = record["data_start"] if data_start is None else data_start
    written = sim.main_bits[start:start + len(bits)]
    errors = int(np.count_nonzero(bits != written))
    rate = errors / len(bits)
    sim.notes.append(f"{tag}: mark found at edge {found[0]}, {len(bits)} valid bits, {errors} errors ({rate:.1e})")
    require(errors <= allowed_errors(len(bits), bound), f"{tag}: {errors} errors in {len(bits)} bits")
    return edges, bits, rel


def allowed_errors(bits, bound=None):
    # Detector errors come in short bursts, so a short sector gets a few bursts on top of the rate
    return (bound or BER_BOUND) * bits + ERROR_ALLOWANCE


def check_no_data(sim, first, last, tag):
    found = found_edges(sim, first, last)
    require(not found, f"{tag}: a mark was reported at edge {found[0] if found else 0} where none may be found")
    edges, bits, rel = sim.valid_bits(first, last)
    require(len(bits) == 0, f"{tag}: {len(bits)} valid bits where none may leave")


def codes_between(sim, first, last):
    ports = ("afe_gain0", "afe_gain1", "afe_offset0", "afe_offset1")
    return np.stack([sim.clk_series(port)[first:last] for port in ports])


def check_codes_hold(sim, first, last, tag):
    codes = codes_between(sim, first, last)
    moved = np.any(codes != codes[:, :1], axis=1)
    require(not moved.any(), f"{tag}: the front-end codes moved between edges {first} and {last}")


def phase_position(value, reader):
    shift = 16 * reader
    return ((value >> (shift + 5)) & 3) * 32 + ((value >> shift) & 31)


# UNIT ACCESS FOR PROBES
def unit(model, kind):
    """The model's one instance of a unit class, wherever the top model keeps it."""
    found = []
    for value in vars(model).values():
        items = value if isinstance(value, (list, tuple)) else [value]
        found += [item for item in items if isinstance(item, kind)]
    require(len(found) == 1, f"the block model holds {len(found)} instances of {kind.__name__}")
    return found[0]


# CHANNELS
def base_settings(**changes):
    values = dict(
        pw50=1.6,
        amplitude=40.0,
        main=(1.0, 0.8),
        adjacent=(0.1, 0.2),
        adjacent_shift=0.37,
        reader_phase=0.3,
        noise=(2.0, 2.0),
        gain=(1.0, 1.0),
        offset=(0.0, 0.0),
        seed=3,
    )
    values.update(changes)
    return ChannelSettings(**values)


TARGETS = ((32, 32), (36, 28), (40, 24), (28, 36))
PHASES = (-0.7, -0.6, -0.5, -0.4, -0.3)


def best_design(settings, **fields):
    """The target and sampling phase with the least equalizer fit error, then the full derivation."""
    best = None
    for g0, g1 in TARGETS:
        for phase in PHASES:
            design = Design(settings, g0, g1, phase=phase)
            design.derive_gain()
            design.derive_equalizer(8000)
            if best is None or design.fit_error < best[0]:
                best = (design.fit_error, g0, g1, phase)
    design = Design(settings, best[1], best[2], phase=best[3])
    for name, value in fields.items():
        setattr(design, name, value)
    return design.derive()


# SCENARIOS
SCENARIOS = {}
BER_BOUND = 1e-2          # valid bits against the written data, at the default noise
ERROR_ALLOWANCE = 10


def scenario(function):
    SCENARIOS[function.__name__.replace("scenario_", "")] = function
    return function


def start_fraction(design, offset=0.0):
    # Puts the sampling instant of the design at the centre of the window (offset 1, phase 16)
    return (design.phase + 3.5 + offset) % 1.0


def acs_probe(record):
    def probe(sim, edge, outputs):
        if "acs" not in record:
            record["acs"] = unit(sim.model, Acs)
            record["sector"] = unit(sim.model, Sector)
        acs = record["acs"].outputs()
        record["word"].append(acs["word"])
        record["rel"].append(list(acs["rel_metric"]))
        record["flag"].append(record["sector"].outputs()["data_flag"])
    record.update(word=[0], rel=[[0] * 8], flag=[0])
    return probe


def max_log_alignment(sim, record, rel_scale, first=0, last=None, length=128):
    """Replays the backward pass on the recorded ACS words and finds the latency and the pass start
    (mod length) at which every valid bit in edges first .. last - 1 follows the max-log rule."""
    last = len(record["flag"]) if last is None else last
    flags = np.array(record["flag"][first:last])
    valid = sim.clk_series("dec_valid")[first:last]
    flag_rises = np.nonzero(np.diff(flags) == 1)[0] + 1
    valid_rises = np.nonzero(np.diff(valid) == 1)[0] + 1
    require(len(flag_rises) and len(valid_rises), "no data flag or valid bit to align")
    latency = int(valid_rises[0] - flag_rises[0])
    require(np.array_equal(valid[latency:], flags[:len(flags) - latency]),
            "dec_valid is not the data flag at a fixed latency")

    edges = np.nonzero(valid)[0] + first
    bits = sim.clk_series("dec_bit")
    rel = sim.clk_series("dec_rel") & 31
    words = record["word"]

    def evaluate(alignment, budget):
        """Valid bits whose max-log values disagree with the block, for passes at this alignment."""
        wrong = 0
        passes = {}
        for edge in edges[:budget]:
            time_index = edge - latency
            t0 = time_index + length
            t0 += (alignment - t0) % length
            if t0 + 1 >= len(record["rel"]):
                continue
            if t0 not in passes:
                passes[t0] = max_log_pass(words, record["rel"][t0 + 1], t0, length)
            bit, cost = passes[t0][time_index]
            if bit != bits[edge] or scaled(cost, rel_scale) != rel[edge]:
                wrong += 1
        return wrong

    # Most bits do not depend on where a pass starts, so every start that fits the first bits is tried
    candidates = [alignment for alignment in range(length) if evaluate(alignment, 1000) == 0]
    alignment = next((value for value in candidates if evaluate(value, len(edges)) == 0), None)
    require(alignment is not None, "no pass start reproduces the block's reliabilities by the max-log rule")
    return latency, alignment, edges


def soft_output_difference(sim, record, rel_scale, length=128):
    """Checks every valid bit against the max-log rule and returns the first valid bit where
    Hagenauer's rule gives another reliability."""
    latency, alignment, edges = max_log_alignment(sim, record, rel_scale, length=length)
    sim.notes.append(f"soft output: {len(edges)} valid bits follow the max-log rule "
                     f"(latency {latency} cycles, pass start {alignment} mod {length})")

    words = record["word"]
    for index, edge in enumerate(edges):
        time_index = edge - latency
        t0 = time_index + length
        t0 += (alignment - t0) % length
        if t0 + 1 >= len(record["rel"]):
            break
        initial = record["rel"][t0 + 1]
        bit, cost = max_log_pass(words, initial, t0, length)[time_index]
        other_bit, other_cost = hagenauer_pass(words, initial, t0, length)[time_index]
        if scaled(cost, rel_scale) != scaled(other_cost, rel_scale):
            sim.notes.append(f"soft output: valid bit {index} (edge {edge}) has reliability "
                             f"{scaled(cost, rel_scale)} by the max-log rule and {scaled(other_cost, rel_scale)} "
                             f"by Hagenauer's rule")
            return index, int(edge)
    raise ScenarioError("no valid bit where the max-log rule and Hagenauer's rule differ")


def cost_probe(record):
    """Edges at which a backward-pass cost passes 255 before saturation, after the first and after the second step."""
    def probe(sim, edge, outputs):
        sova = record.setdefault("sova", unit(sim.model, Sova))
        middle = backward_step(sova.cost, sova.newer_word)
        end = backward_step(middle, sova.older_word)
        if max(middle) > 255:
            record["middle"].append(edge)
        if max(end) > 255:
            record["end"].append(edge)
    record.update(middle=[], end=[])
    return probe


@scenario
def scenario_workload():
    settings = base_settings(gain=(1.08, 0.93), offset=(1.5, -1.0))
    design = best_design(settings, rel_scale=16)
    length = 40000
    sim = Cosim("workload", length + 2600, settings, seed=101)
    boot(sim, design)
    start_sector(sim, "long", 40, length, ppm=30.0, fraction=start_fraction(design))
    for offset in (2000, 4000, 20000, 39000):
        wait_edge(sim, lambda offset=offset: sim.named["long"]["rise"] + offset)
        read(sim, REG_PHASE, "phase")
        read(sim, REG_CODES, "codes")
    after(sim, "long", 1000)
    read(sim, REG_STATUS, "status")
    read(sim, REG_COUNTS, "counts")
    record = {}
    sim.probes.append(acs_probe(record))
    sim.run()

    check_boot(sim)
    edges, bits, rel = check_sector(sim, "long", BER_BOUND)
    sim.figure_window = (int(edges[0]), int(edges[-1]))
    require(len(bits) == edges[-1] - edges[0] + 1, "the long sector's valid bits are not contiguous")
    edge, status, error = last_read(sim, "status")
    require(not status & (STATUS_LOCK_LOST0 | STATUS_LOCK_LOST1), f"loss of lock at 30 ppm (STATUS 0x{status:x})")
    edge, counts, error = last_read(sim, "counts")
    require(counts & 0xFFFF == 1, f"sector count {counts & 0xFFFF}, not 1")

    # Both loops settle on their own reader: reader 1 lags by 0.3 T, about 10 phases
    lags = [phase_position(value, 0) - phase_position(value, 1) for edge, value, error in sim.reads["phase"]]
    sim.notes.append(f"reader phase difference in 1/32 T at 2k, 4k, 20k and 39k cycles: {lags}")
    require(all(5 <= lag <= 14 for lag in lags), f"reader phase difference {lags} is not 0.3 T")
    sim.notes.append(f"design: target {design.g0}, {design.g1} at sampling phase {design.phase} T; {design.mark_text}")
    soft_output_difference(sim, record, design.rel_scale)
    return sim


def transfer_probe(record):
    """Counts configuration transfers that land in clk, for the parity of the pclk resets."""
    def probe(sim, edge, outputs):
        registers = record.setdefault("registers", unit(sim.model, Registers))
        if registers.cfg_ack and not record["previous"]:
            record["count"] += 1
        record["previous"] = registers.cfg_ack
    record.update(count=0, previous=0)
    return probe


def queue_probe(record):
    """Counts the times the flag queue of the soft-output unit fills, and changes it drops."""
    def probe(sim, edge, outputs):
        sova = record.setdefault("sova", unit(sim.model, Sova))
        pending = list(sova.pending)
        previous = record["pending"]
        pushed = bool(pending) and (not previous or pending[-1] is not previous[-1])
        if sova.flag_level != record["level"] and not pushed:
            record["dropped"] += 1
        if len(pending) == FLAG_DEPTH and len(previous) < FLAG_DEPTH:
            record["fills"] += 1
        record["level"] = sova.flag_level
        record["pending"] = pending
    record.update(level=(0, 0), pending=[], fills=0, dropped=0)
    return probe


def read_coefficients(sim, eq_taps, live, tag):
    for reader in range(2):
        for tap in range(eq_taps):
            read(sim, coef_address(reader, tap, live), tag)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def coefficient_reads(sim, tag):
    values = [signed(value, 10) for edge, value, error in sim.reads[tag]]
    require(not any(error for edge, value, error in sim.reads[tag]), f"a read tagged '{tag}' ended with PSLVERR")
    half = len(values) // 2
    return [values[:half], values[half:]]


def equalizer_limit_probe(record):
    """First edges at which a coefficient store and a partial sum sit at each end of their range."""
    def probe(sim, edge, outputs):
        equalizer = record.setdefault("equalizer", unit(sim.model, Equalizer))
        stores = [value for row in equalizer.store for value in row]
        for key, hit in (("store high", max(stores) == 32767), ("store low", min(stores) == -32768),
                         ("sum high", max(equalizer.partial) == 255), ("sum low", min(equalizer.partial) == -256)):
            if hit and key not in record["first"]:
                record["first"][key] = edge
    record.update(first={})
    return probe


@scenario
def scenario_drift():
    settings = base_settings()
    design = best_design(settings)
    length = 24000
    sim = Cosim("drift", length + 6600, settings, seed=202)
    boot(sim, design)
    start_sector(sim, "track", 40, length, ppm=0.0, fraction=start_fraction(design))
    for offset in range(2000, length, 2000):
        wait_edge(sim, lambda offset=offset: sim.named["track"]["rise"] + offset)
        read(sim, REG_PHASE, "phase")
        read(sim, REG_CODES, "codes")
    after(sim, "track", 1000)
    read(sim, REG_STATUS, "status")
    read_coefficients(sim, design.eq_taps, False, "programmed")
    read_coefficients(sim, design.eq_taps, True, "in use")

    # The largest LMS step moves a coefficient by half its range at every update, so the
    # stores and the partial sums run into their limits
    write(sim, REG_LMS, 15, "steepest step")
    wait_transfer(sim)
    start_sector(sim, "steepest", 40, 2000, ppm=0.0, fraction=start_fraction(design))
    after(sim, "steepest", 600)
    read_coefficients(sim, design.eq_taps, True, "in use after the steepest step")
    limits = {}
    sim.probes.append(equalizer_limit_probe(limits))
    sim.run()

    check_boot(sim)
    check_sector(sim, "track", BER_BOUND)
    edge, status, error = last_read(sim, "status")
    require(not status & (STATUS_LOCK_LOST0 | STATUS_LOCK_LOST1), f"loss of lock (STATUS 0x{status:x})")

    # With no frequency error the readers keep their relative phase and their gains while the LMS runs
    lags = [phase_position(value, 0) - phase_position(value, 1) for edge, value, error in sim.reads["phase"]]
    gains = [(value & 63, (value >> 8) & 63) for edge, value, error in sim.reads["codes"]]
    sim.notes.append(f"reader phase difference every 2,000 cycles: {lags}")
    sim.notes.append(f"gain codes every 2,000 cycles: {gains}")
    # The first 8,000 cycles settle the gain loops against the LMS; after that nothing may keep moving
    settled = slice(3, None)
    require(max(lags[settled]) - min(lags[settled]) <= 3,
            f"the reader phase difference wanders over {lags[settled]} / 32 T after settling")
    for reader in range(2):
        values = [pair[reader] for pair in gains][settled]
        require(max(values) - min(values) <= 3, f"the gain code of reader {reader} wanders over {values} after settling")

    # COEF reads back what was written, COEF_NOW the main taps as written and the others as adapted
    programmed = coefficient_reads(sim, "programmed")
    in_use = coefficient_reads(sim, "in use")
    require(programmed == design.coef, f"COEF reads {programmed}, not the written {design.coef}")
    moved = []
    for reader in range(2):
        for tap in range(design.eq_taps):
            change = in_use[reader][tap] - programmed[reader][tap]
            if tap in MAIN_TAPS:
                require(change == 0, f"main tap {tap} of reader {reader} reads {in_use[reader][tap]} in use")
            else:
                moved.append(change)
    sim.notes.append(f"coefficients in use after tracking, less the written ones: {in_use[0]} and {in_use[1]} "
                     f"less {programmed[0]} and {programmed[1]}")
    require(any(moved), "the LMS moved no coefficient")
    require(max(abs(change) for change in moved) <= 64, f"the LMS moved a coefficient by more than 64: {moved}")

    steepest = sim.named["steepest"]
    steep_use = coefficient_reads(sim, "in use after the steepest step")
    sim.notes.append(f"steepest step: coefficients in use {steep_use[0]} and {steep_use[1]}; "
                     f"first edges at a limit {limits['first']}")
    for key in ("store high", "store low", "sum high", "sum low"):
        edge = limits["first"].get(key)
        require(edge is not None and steepest["rise"] < edge < steepest["fall"], f"steepest step: no {key} limit in the sector")
    for reader in range(2):
        for tap in MAIN_TAPS:
            require(steep_use[reader][tap] == programmed[reader][tap], f"steepest step moved main tap {tap} of reader {reader}")
    return sim


INTEGRATOR_LIMIT = 1 << 25
BEYOND_PPM = 1500.0
LEVEL_SHIFT = 14


def integrator_probe(record):
    """First edge at which each reader's timing integrator sits at a limit."""
    def probe(sim, edge, outputs):
        for reader, frontend in enumerate(sim.model.frontends):
            at_limit = frontend.integrator in (INTEGRATOR_LIMIT - 1, -INTEGRATOR_LIMIT)
            if at_limit and reader not in record:
                record[reader] = edge
    return probe


def timing_word(kp_acq, ki_acq, kp_trk, ki_trk):
    return kp_acq | (ki_acq << 4) | (kp_trk << 8) | (ki_trk << 12)


@scenario
def scenario_window():
    settings = base_settings()
    design = best_design(settings)
    length = 12000
    sim = Cosim("window", 2 * length + 10000, settings, seed=303)
    boot(sim, design)
    for tag, ppm in (("fast", 200.0), ("slow", -200.0)):
        start_sector(sim, tag, 40, length, ppm=ppm, fraction=start_fraction(design))
        for offset in (2000, length - 200):
            wait_edge(sim, lambda offset=offset, tag=tag: sim.named[tag]["rise"] + offset)
            read(sim, REG_PHASE, f"{tag} phase")
            read(sim, REG_STATUS, f"{tag} status")
        after(sim, tag, 1000)
        read(sim, REG_STATUS, f"{tag} status")
        write(sim, REG_COMMAND, COMMAND_CLEAR, "clear")
        read(sim, REG_STATUS, f"{tag} cleared")

    # A frequency error beyond the 977 ppm that the integrator holds, with integral gains
    # raised so that it gets there within the acquisition
    write(sim, REG_LOOPS_TIMING, timing_word(design.kp_acq, 6, design.kp_trk, 8), "fast integrator")
    wait_transfer(sim)
    start_sector(sim, "beyond", 40, 3000, ppm=BEYOND_PPM, fraction=start_fraction(design))
    after(sim, "beyond", 1000)
    read(sim, REG_STATUS, "beyond status")
    write(sim, REG_COMMAND, COMMAND_CLEAR, "clear")
    read(sim, REG_STATUS, "beyond cleared")

    # Gain references that no input meets: the code runs to either end of its range in the
    # acquisition and must stay there, not wrap
    write(sim, REG_LOOPS_TIMING, timing_word(design.kp_acq, design.ki_acq, design.kp_trk, design.ki_trk), "timing")
    for tag, reference in (("floor", 0), ("ceiling", 255)):
        write(sim, REG_LOOPS_AGC, reference | (LEVEL_SHIFT << 8) | (design.offset_shift << 12), f"{tag} reference")
        wait_transfer(sim)
        start_sector(sim, tag, 40, 1000, ppm=0.0, fraction=start_fraction(design))
        after(sim, tag, 100)
    integrator = {}
    sim.probes.append(integrator_probe(integrator))
    sim.run()

    check_boot(sim)
    # The reader that reaches the end first saturates there and sets its bit; the
    # decisions are wrong from then on, so the other reader's phase is not predicted
    for tag, reader, limit in (("fast", 0, 95), ("slow", 1, 0)):
        check_sector(sim, tag, BER_BOUND, limit=6000)
        early, late, final = sim.reads[f"{tag} status"]
        positions = [(phase_position(value, 0), phase_position(value, 1)) for edge, value, error in sim.reads[f"{tag} phase"]]
        sim.notes.append(f"{tag}: window positions at 2,000 and {length - 200} cycles: {positions}, "
                         f"STATUS 0x{late[1]:x}")
        require(not early[1] & 3, f"{tag}: loss of lock after 2,000 cycles at 200 ppm (STATUS 0x{early[1]:x})")
        require(late[1] & (1 << reader), f"{tag}: loss of lock not set for reader {reader} (STATUS 0x{late[1]:x})")
        require(positions[1][reader] == limit, f"{tag}: reader {reader} at {positions[1][reader]}, not saturated at {limit}")
        require(final[1] & (1 << reader), f"{tag}: loss of lock did not stay set")
        edge, value, error = last_read(sim, f"{tag} cleared")
        require(not value & 3, f"{tag}: loss of lock not cleared by the command (STATUS 0x{value:x})")

    beyond = sim.named["beyond"]
    status = last_read(sim, "beyond status")[1]
    sim.notes.append(f"beyond: {BEYOND_PPM:.0f} ppm, integrator at its limit from edges {integrator} "
                     f"(sector from {beyond['rise']}), STATUS 0x{status:x}")
    for reader in range(2):
        edge = integrator.get(reader)
        require(edge is not None and beyond["rise"] < edge < beyond["fall"], f"beyond: integrator {reader} never at its limit")
    require(status & 3 == 3, f"beyond: loss of lock not set for both readers (STATUS 0x{status:x})")
    require(not last_read(sim, "beyond cleared")[1] & 3, "beyond: loss of lock not cleared by the command")

    # The gain code of each reader reaches its limit in the acquisition and holds it to the end
    for tag, code in (("floor", 0), ("ceiling", 63)):
        record = sim.named[tag]
        acquisition_end = record["rise"] + design.acq_len
        for port in ("afe_gain0", "afe_gain1"):
            codes = sim.clk_series(port)[record["rise"]:acquisition_end]
            reached = np.nonzero(codes == code)[0]
            require(len(reached), f"{tag}: {port} never reached code {code} in the acquisition")
            held = codes[reached[0]:]
            sim.notes.append(f"{tag}: {port} at code {code} from {reached[0]} cycles after the rise "
                             f"to the end of the acquisition at {design.acq_len}")
            require(np.all(held == code), f"{tag}: {port} left code {code} in the acquisition")
    return sim


@scenario
def scenario_sync():
    settings = base_settings(noise=(2.5, 2.5))
    design = best_design(settings, search_len=1600)
    sim = Cosim("sync", 18000, settings, seed=404)
    boot(sim, design)
    for index in range(4):
        start_sector(sim, f"mark{index}", 60, 1200, ppm=0.0, fraction=start_fraction(design, 0.1 * index - 0.15))
        after(sim, f"mark{index}", 900)
    read(sim, REG_COUNTS, "counts before")
    for index in range(3):
        # Gates over plain data: no preamble and no mark, searched over the whole window
        sim.master.call(lambda index=index: sim.named.__setitem__(f"random{index}", sim.plain_gate(sim.edge + 60, 2100)))
        after(sim, f"random{index}", 600)
    read(sim, REG_COUNTS, "counts after")
    read(sim, REG_STATUS, "status")
    sim.run()

    check_boot(sim)
    for index in range(4):
        check_sector(sim, f"mark{index}", 2 * BER_BOUND)
    before = last_read(sim, "counts before")[1]
    require(before & 0xFFFF == 4, f"{before & 0xFFFF} marks counted in four sectors")
    false_marks = [found_edges(sim, sim.named[f"random{index}"]["rise"], sim.named[f"random{index}"]["fall"] + 600)
                   for index in range(3)]
    count = sum(len(edges) for edges in false_marks)
    sim.notes.append(f"plain data: {3 * design.search_len} searched positions, false marks at edges "
                     f"{[edge for edges in false_marks for edge in edges]}; {design.mark_text}")
    after_counts = last_read(sim, "counts after")[1]
    require((after_counts >> 16) - (before >> 16) == 3 - count, "a plain gate without a false mark did not end in a miss")
    require(count == 0, f"{count} false marks on plain data")
    for index in range(3):
        record = sim.named[f"random{index}"]
        check_no_data(sim, record["rise"], record["fall"] + 600, f"random{index}")
    require(last_read(sim, "status")[1] & STATUS_SYNC_MISSED, "sync_missed not set after the plain gates")
    return sim


SERVO_FULL_SCALE = 70.0


def interpolator_probe(record):
    """Edges at which an interpolator sum lies outside the 8-bit range of z."""
    def probe(sim, edge, outputs):
        for frontend in sim.model.frontends:
            total = (sum(frontend.product) + 16) >> 5
            if not -128 <= total <= 127:
                record.append(edge)
                break
    return probe


@scenario
def scenario_servo():
    settings = base_settings(gain=(0.9, 1.1), offset=(2.0, -2.0))
    design = best_design(settings)
    sim = Cosim("servo", 14000, settings, seed=505)
    boot(sim, design)
    start_sector(sim, "first", 40, 2500, ppm=0.0, fraction=start_fraction(design))
    after(sim, "first", 900)

    # Servo bursts with the read gate low
    def bursts():
        start = sim.edge + 40
        for index in range(3):
            sim.servo_burst(start + 400 * index, 250)
        sim.named["bursts"] = {"rise": start, "fall": start + 1050}
    sim.master.call(bursts)
    wait_edge(sim, lambda: sim.named["bursts"]["fall"] + 100)

    # Read gate raised under the servo gate: the sector starts when the servo gate falls. This
    # burst drives the converter to full scale, so the interpolator output saturates. The burst
    # is written after the sector, whose channel samples would otherwise replace it.
    def masked():
        fall = sim.edge + 500
        sim.named["masked"] = sim.sector(fall, 2400, design.acq_len, ppm=0.0, fraction=start_fraction(design))
        sim.servo_burst(fall - 400, 400, amplitude=SERVO_FULL_SCALE)
        sim.read_gate[fall - 300:fall] = 1
    sim.master.call(masked)
    after(sim, "masked", 900)

    # Servo gate raised inside a sector: the sector ends there, not where the read gate falls
    start_sector(sim, "cut", 40, 1900, ppm=0.0, fraction=start_fraction(design))
    wait_edge(sim, lambda: sim.named["cut"]["rise"] + 1)
    sim.master.call(lambda: sim.servo_burst(sim.named["cut"]["rise"] + 1800, 300))
    after(sim, "cut", 900)
    read(sim, REG_STATUS, "status")
    read(sim, REG_COUNTS, "counts")
    saturated = []
    sim.probes.append(interpolator_probe(saturated))
    sim.run()

    check_boot(sim)
    check_sector(sim, "first", BER_BOUND)
    bursts = sim.named["bursts"]
    check_codes_hold(sim, bursts["rise"] - 20, bursts["fall"] + 20, "servo bursts")
    check_no_data(sim, bursts["rise"], bursts["fall"] + 400, "servo bursts")
    masked = sim.named["masked"]
    check_codes_hold(sim, masked["rise"] - 400, masked["rise"] + 2, "read gate under the servo gate")
    clipped = [edge for edge in saturated if masked["rise"] - 400 <= edge <= masked["rise"] + 10]
    sim.notes.append(f"masked: interpolator saturated in {len(clipped)} cycles of the full-scale burst")
    require(clipped, "masked: the full-scale burst did not saturate the interpolator")
    check_sector(sim, "masked", BER_BOUND)
    cut = sim.named["cut"]
    stop = cut["rise"] + 1800
    edges, bits, rel = check_sector(sim, "cut", BER_BOUND, end=cut["fall"] + 1200)
    # The last data bit is the one sampled as the servo gate rose
    last_bit = cut["data_start"] + len(bits) - 1
    require(abs(last_bit - sim.bit_at(stop)) <= 12, f"cut: last valid bit {last_bit} for bit {sim.bit_at(stop)} at the servo rise")
    check_codes_hold(sim, stop + 5, stop + 300, "servo gate inside a sector")
    counts = last_read(sim, "counts")[1]
    require(counts & 0xFFFF == 3, f"{counts & 0xFFFF} marks counted for three sectors")
    return sim


@scenario
def scenario_replay():
    # A preamble read 10% low with offsets, as in the review case
    settings = base_settings(gain=(0.9, 0.9), offset=(3.0, -2.5))
    design = best_design(settings)
    sim = Cosim("replay", 15500, settings, seed=606)
    replay_ends = {}
    sim.probes.append(replay_rise_probe(replay_ends))
    boot(sim, design)
    start_sector(sim, "captured", 40, 1700, ppm=10.0, fraction=start_fraction(design))
    after(sim, "captured", 900)
    write(sim, REG_COMMAND, COMMAND_REPLAY, "replay command")
    read(sim, REG_STATUS, "replay status")
    wait_edge(sim, lambda: sim.named["captured"]["fall"] + 900 + 2900)
    read(sim, REG_STATUS, "after replay")

    start_sector(sim, "second", 40, 1700, ppm=-10.0, fraction=start_fraction(design))
    after(sim, "second", 900)
    write(sim, REG_COMMAND, COMMAND_REPLAY, "abort command")
    # The next sector's gate rises 300 cycles into the replay, before its mark, and aborts it
    start_sector(sim, "third", 300, 1700, ppm=0.0, fraction=start_fraction(design))
    after(sim, "third", 900)
    read(sim, REG_STATUS, "final status")
    read(sim, REG_COUNTS, "counts")

    # Rises in and just before the last run cycle of a replay
    edge_program(sim, replay_ends)
    sim.run()

    check_boot(sim)
    captured = sim.named["captured"]
    check_sector(sim, "captured", BER_BOUND)
    command = sim.reads["replay command"][-1][0]
    replay_end = sim.named["second"]["rise"] - 40
    edges, bits, rel = sim.valid_bits(command, replay_end)
    require(len(bits) > 0, "the replay gave no valid bits")
    written = sim.main_bits[captured["data_start"]:captured["data_start"] + len(bits)]
    errors = int(np.count_nonzero(bits != written))
    sim.notes.append(f"replay: {len(bits)} valid bits against the captured sector, {errors} errors")
    require(errors <= allowed_errors(len(bits)), f"replay: {errors} errors in {len(bits)} bits")
    require(found_edges(sim, command, replay_end), "replay: the mark was not found")
    require(last_read(sim, "replay status")[1] & STATUS_REPLAY_BUSY, "replay_busy not seen during the replay")
    check_codes_hold(sim, command, replay_end, "replay")

    second = sim.named["second"]
    third = sim.named["third"]
    check_sector(sim, "second", BER_BOUND, end=third["rise"])
    abort_command = sim.reads["abort command"][-1][0]
    check_codes_hold(sim, abort_command, third["rise"] + 2, "aborted replay")
    check_no_data(sim, abort_command, third["rise"], "aborted replay")
    check_sector(sim, "third", BER_BOUND)
    counts = last_read(sim, "counts")[1]
    require(counts & 0xFFFF == 4, f"sector count {counts & 0xFFFF}: three sectors and one replay")
    check_edges(sim, replay_ends)
    return sim


def correlation_probe(record):
    """The correlator total that the hit compares with the threshold, in every cycle of the search window."""
    def probe(sim, edge, outputs):
        sector = record.setdefault("sector", unit(sim.model, Sector))
        if sector.window:
            record["totals"].append((edge, record["previous"]))
        record["previous"] = sector.total
    record.update(totals=[], previous=0)
    return probe


def window_totals(record, sector):
    return [(edge, value) for edge, value in record["totals"] if sector["rise"] <= edge <= sector["fall"] + 20]


@scenario
def scenario_miss():
    settings = base_settings()
    design = best_design(settings, miss_replay_en=1)

    # The thresholds at a window's peak come from a first run of the same stimulus, in which
    # both threshold sectors are searched with an unreachable threshold
    first, first_record = miss_program(settings, design, None)
    first.run(until=lambda: "at" in first.named and first.edge > first.named["at"]["fall"] + 20)
    first_totals = {tag: window_totals(first_record, first.named[tag]) for tag in ("above", "at")}
    peaks = {tag: max(value for edge, value in totals) for tag, totals in first_totals.items()}
    sim, record = miss_program(settings, design, peaks)
    sim.run()
    check_miss(sim)

    # The second run must see the same totals, up to the detection
    for tag in ("above", "at"):
        totals = window_totals(record, sim.named[tag])
        require(totals == first_totals[tag][:len(totals)], f"{tag}: the correlator totals differ from the first run")
    check_threshold(sim, record, peaks)
    return sim


def miss_program(settings, design, peaks):
    sim = Cosim("miss", 24000, settings, seed=707)
    boot(sim, design)

    # A damaged mark with replay on miss: the replay sees the same samples and misses too
    start_sector(sim, "damaged", 40, 1800, ppm=0.0, fraction=start_fraction(design),
                 mark=1 - np.array(design.mark))
    wait_edge(sim, lambda: sim.named["damaged"]["fall"] + 60)
    read(sim, REG_STATUS, "replay status")
    wait_edge(sim, lambda: sim.named["damaged"]["fall"] + 2600)
    read(sim, REG_COUNTS, "counts after damaged")
    read(sim, REG_STATUS, "status after damaged")

    # A long sector searched with an unreachable threshold, then replayed with the right one
    write(sim, REG_CTRL, design.adapt_en, "replay on miss off")
    write(sim, REG_THRESHOLD, 0x7FFF, "threshold too high")
    wait_transfer(sim)
    start_sector(sim, "long", 40, 5000, ppm=0.0, fraction=start_fraction(design))
    after(sim, "long", 200)
    write(sim, REG_THRESHOLD, design.threshold, "threshold")
    wait_transfer(sim)
    write(sim, REG_COMMAND, COMMAND_REPLAY, "long replay")
    wait_edge(sim, lambda: sim.reads["long replay"][-1][0] + 2600)

    # Back-to-back sectors, then a replay that must play the second one
    start_sector(sim, "first", 40, 1400, ppm=0.0, fraction=start_fraction(design))
    start_sector(sim, "second", 1480, 1400, ppm=0.0, fraction=start_fraction(design, 0.2))
    after(sim, "second", 900)
    write(sim, REG_COMMAND, COMMAND_REPLAY, "second replay")
    wait_edge(sim, lambda: sim.reads["second replay"][-1][0] + 2400)
    read(sim, REG_COUNTS, "counts")

    # The complement of the mark as a second mark. Its template is cut at 5%, so that nearly every
    # position counts, and codes the zero positions as 10. One sector is searched with the
    # threshold one above the peak of its window, the next with the threshold at its peak.
    second_mark = 1 - np.array(design.mark)
    template = design.template_for(second_mark, 0.05)
    write(sim, REG_TEMPLATE_LO, template_word(template[0:16], zero=2), "second template")
    write(sim, REG_TEMPLATE_HI, template_word(template[16:32], zero=2), "second template")
    for tag, above in (("above", 1), ("at", 0)):
        threshold = 0x7FFF if peaks is None else peaks[tag] + above
        write(sim, REG_THRESHOLD, threshold, f"{tag} threshold")
        wait_transfer(sim)
        start_sector(sim, tag, 40, 1000, ppm=0.0, fraction=start_fraction(design), mark=second_mark)
        after(sim, tag, 300)
    read(sim, REG_COUNTS, "threshold counts")
    record = {}
    sim.probes.append(correlation_probe(record))
    return sim, record


def check_miss(sim):
    check_boot(sim)
    damaged = sim.named["damaged"]
    check_no_data(sim, damaged["rise"], damaged["fall"] + 2600, "damaged mark and its replay")
    require(last_read(sim, "replay status")[1] & STATUS_REPLAY_BUSY, "no replay after the miss")
    counts = last_read(sim, "counts after damaged")[1]
    require(counts >> 16 == 2 and counts & 0xFFFF == 0, f"COUNTS 0x{counts:08x} after a missed sector and its replay")
    require(last_read(sim, "status after damaged")[1] & STATUS_SYNC_MISSED, "sync_missed not set")

    long = sim.named["long"]
    check_no_data(sim, long["rise"], long["fall"] + 100, "long sector with a missed mark")
    command = sim.reads["long replay"][-1][0]
    first = sim.named["first"]
    edges, bits, rel = sim.valid_bits(command, first["rise"])
    require(found_edges(sim, command, first["rise"]), "the replay of the long sector did not find the mark")
    written = sim.main_bits[long["data_start"]:long["data_start"] + len(bits)]
    errors = int(np.count_nonzero(bits != written))
    sim.notes.append(f"long sector replay: {len(bits)} valid bits up to the closed window, {errors} errors")
    require(0 < len(bits) < 2048 and errors <= allowed_errors(len(bits)), "long sector replay: wrong data")

    second = sim.named["second"]
    check_sector(sim, "first", BER_BOUND, end=second["rise"] + 400)
    check_sector(sim, "second", BER_BOUND)
    command = sim.reads["second replay"][-1][0]
    edges, bits, rel = sim.valid_bits(command, sim.named["above"]["rise"])
    written = sim.main_bits[second["data_start"]:second["data_start"] + len(bits)]
    errors = int(np.count_nonzero(bits != written))
    sim.notes.append(f"replay after back-to-back sectors: {len(bits)} valid bits of the second sector, {errors} errors")
    require(len(bits) > 500 and errors <= allowed_errors(len(bits)), "the replay did not play the second sector")


def check_threshold(sim, record, peaks):
    before = last_read(sim, "counts")[1]
    above = sim.named["above"]
    check_no_data(sim, above["rise"], above["fall"] + 600, "threshold one above the peak")
    edges, bits, rel = check_sector(sim, "at", BER_BOUND)
    found = found_edges(sim, sim.named["at"]["rise"], sim.named["at"]["fall"] + 20)[0]
    reached = [edge for edge, value in window_totals(record, sim.named["at"]) if value == peaks["at"]]
    sim.notes.append(f"threshold at the peak {peaks['at']}: reached at edge {reached[0]}, mark found at edge {found}; "
                     f"peak {peaks['above']} one below the threshold: no mark")
    require(found == reached[0] + 1, "the mark at the threshold was not found where the total reached it")
    after = last_read(sim, "threshold counts")[1]
    require(after - before == (1 << 16) + 1, f"COUNTS 0x{after:08x} after the threshold sectors, 0x{before:08x} before")


@scenario
def scenario_wrap():
    settings = base_settings(offset=(1.0, 1.0))
    design = best_design(settings)
    sim = Cosim("wrap", 9500, settings, seed=808)
    boot(sim, design)
    start_sector(sim, "long", 40, 3600, ppm=20.0, fraction=start_fraction(design))
    after(sim, "long", 900)
    read(sim, REG_STATUS, "status")
    write(sim, REG_COMMAND, COMMAND_REPLAY, "replay")
    wait_edge(sim, lambda: sim.reads["replay"][-1][0] + 2700)
    read(sim, REG_STATUS, "final status")
    sim.run()

    check_boot(sim)
    long = sim.named["long"]
    edges, bits, rel = check_sector(sim, "long", BER_BOUND)
    require(last_read(sim, "status")[1] & STATUS_WRAPPED, "capture_wrapped not set after a 3,600-cycle sector")
    command = sim.reads["replay"][-1][0]
    replay_edges, replay_bits, replay_rel = sim.valid_bits(command, sim.cycles + 1)
    require(1900 <= len(replay_bits) <= 2048, f"{len(replay_bits)} valid bits from a wrapped replay")

    # All replayed bits are data: they are the last captured bits, in time order
    live_last = long["data_start"] + len(bits) - 1
    best = min(range(-64, 65), key=lambda shift: np.count_nonzero(
        replay_bits != sim.main_bits[live_last - len(replay_bits) + 1 + shift:live_last + 1 + shift]))
    start = live_last - len(replay_bits) + 1 + best
    errors = int(np.count_nonzero(replay_bits != sim.main_bits[start:start + len(replay_bits)]))
    sim.notes.append(f"wrapped replay: {len(replay_bits)} valid bits from bit {start - long['data_start']} "
                     f"of the sector, {errors} errors")
    require(errors <= allowed_errors(len(replay_bits)), f"wrapped replay: {errors} errors")
    require(abs(best) <= 16, f"wrapped replay ends {best} bits away from the live sector's end")
    starts = np.nonzero(sim.clk_series("dec_sector_start")[command:])[0]
    require(len(starts) == 1 and starts[0] + command == replay_edges[0], "dec_sector_start is not on the first replayed bit")
    check_codes_hold(sim, command, sim.cycles, "wrapped replay")
    return sim


SHORT_ACQ = 64
SHORT_SEARCH = 96
SHORT_GATE = 179
SHORT_COUNT = 10
STEEP_PREDICTOR = -16
WEAK_TARGET = 2
WEAK_LENGTH = 10000
WEAK_BOUND = 0.15


def refused_accesses(design):
    return (
        (False, REG_COMMAND, 0, "read of COMMAND"),
        (True, REG_STATUS, 0x7F, "write to STATUS"),
        (True, REG_ID, 0, "write to ID"),
        (True, REG_XFER_STATUS, 3, "write to XFER_STATUS"),
        (True, coef_address(0, 2, live=True), 0x100, "write to COEF_NOW"),
        (False, 0x040, 0, "read of an unmapped pclk address"),
        (False, coef_address(1, design.eq_taps), 0, "read of a coefficient beyond EQ_TAPS"),
        (False, REG_COMMAND + 4, 0, "read of an unmapped clk address"),
        (True, REG_CTRL + 2, 1, "unaligned write"),
        (True, REG_SECTOR, 1200 | (801 << 16), "SECTOR write beyond the window limit"),
    )


def weak_design(design):
    """The equalizer and predictors of a design fitted again to a target of WEAK_TARGET per tap."""
    weak = Design(design.settings, WEAK_TARGET, WEAK_TARGET, eq_taps=design.eq_taps, phase=design.phase)
    weak.derive_gain()
    weak.derive_equalizer()
    weak.derive_predictors()
    return weak


@scenario
def scenario_config():
    settings = base_settings()
    design = best_design(settings, rel_scale=64)
    sim = Cosim("config", 29000, settings, seed=909)
    boot(sim, design)

    # A configuration written during a sector lands after its last valid bit
    start_sector(sim, "old", 40, 2600, ppm=0.0, fraction=start_fraction(design))
    wait_edge(sim, lambda: sim.named["old"]["rise"] + 1200)
    write(sim, REG_REL_SCALE, 2 * design.rel_scale, "new scale")
    poll(sim, REG_XFER_STATUS, lambda transfer: transfer.rdata & 3 == 0, "landing")
    start_sector(sim, "new", 60, 2600, ppm=0.0, fraction=start_fraction(design))
    after(sim, "new", 900)

    # A clk reset just before a gate rise: that gate is ignored, a fresh one runs
    def reset_then_gate():
        rise = sim.edge + 60
        sim.reset_clk(rise - 6, 2)
        sim.named["ignored"] = sim.sector(rise, 1600, design.acq_len, ppm=0.0, fraction=start_fraction(design))
    sim.master.call(reset_then_gate)
    wait_edge(sim, lambda: sim.named["ignored"]["rise"] + 1)
    wait_transfer(sim, "transfer after reset")
    after(sim, "ignored", 100)
    start_sector(sim, "fresh", 40, 1600, ppm=0.0, fraction=start_fraction(design))
    after(sim, "fresh", 900)
    read(sim, REG_COUNTS, "counts")

    # Accesses that must end with PSLVERR and change nothing
    for write_access, address, value, tag in refused_accesses(design):
        if write_access:
            write(sim, address, value, tag)
        else:
            read(sim, address, tag)
    read(sim, REG_SECTOR, "sector after refusals")
    read(sim, REG_XFER_STATUS, "pending after refusals")

    # Short sectors one cycle apart, with a short acquisition at higher gains. Every sector adds
    # three flag changes and starts 180 cycles after the one before, so the queue holds eight
    # changes for a while in each sector, with its write position three entries on each time.
    write(sim, REG_SECTOR, SHORT_ACQ | (SHORT_SEARCH << 16), "short sectors")
    write(sim, REG_LOOPS_TIMING, 7 | (11 << 4) | (design.kp_trk << 8) | (design.ki_trk << 12), "short acquisition")
    wait_transfer(sim, "short transfer")

    def chain():
        rise = sim.edge + 40
        for index in range(SHORT_COUNT):
            alignment = dict(ppm=0.0, fraction=start_fraction(design)) if index == 0 else {}
            sim.named[f"short{index}"] = sim.sector(rise, SHORT_GATE, SHORT_ACQ, preamble_extra=16, **alignment)
            rise += SHORT_GATE + 1
        # Each preamble overwrote the end of the sector before, so the channel is drawn again
        sim.refresh(sim.named["short0"]["rise"] - 40, rise + 200)
    queue = {}
    sim.master.call(lambda: sim.probes.append(queue_probe(queue)))
    sim.master.call(chain)
    after(sim, f"short{SHORT_COUNT - 1}", 900)

    # A negative predictor tap on e(n-1) adds to the branch metrics of wrong paths, so that
    # backward-pass costs pass 255 and saturate
    write(sim, REG_SECTOR, design.acq_len | (design.search_len << 16), "sector")
    write(sim, REG_LOOPS_TIMING, timing_word(design.kp_acq, design.ki_acq, design.kp_trk, design.ki_trk), "timing")
    write(sim, REG_REL_SCALE, design.rel_scale, "scale")
    for address, value in predictor_image([STEEP_PREDICTOR] * 8, design.pred2):
        write(sim, address, value, "steep predictors")
    wait_transfer(sim)
    start_sector(sim, "steep", 40, 2500, ppm=0.0, fraction=start_fraction(design))
    after(sim, "steep", 900)

    # A weak target: branch metrics and metric differences of a few units, so the backward pass
    # meets ties and one-unit margins in most steps
    weak = weak_design(design)
    for address, value in weak.registers():
        if address in (REG_CTRL, REG_TARGET) or REG_PRED1_LO <= address <= REG_PRED2_HI or address >= 0x100:
            write(sim, address, value, "weak target")
    wait_transfer(sim)
    start_sector(sim, "weak", 40, WEAK_LENGTH, ppm=0.0, fraction=start_fraction(design))
    after(sim, "weak", 900)
    record = {}
    sim.probes.append(acs_probe(record))
    costs = {}
    sim.probes.append(cost_probe(costs))
    sim.run()

    check_boot(sim)
    old = sim.named["old"]
    new = sim.named["new"]
    edges_old, bits_old, rel_old = check_sector(sim, "old", BER_BOUND)
    edges_new, bits_new, rel_new = check_sector(sim, "new", BER_BOUND)
    pending = [entry for entry in sim.reads["landing"] if entry[1] & 1]
    landed = sim.reads["landing"][-1][0]
    require(pending and pending[0][0] < old["fall"], "the write during the sector was not seen pending")
    require(landed > edges_old[-1], f"the configuration landed at edge {landed}, before the last valid bit {edges_old[-1]}")
    # At a scale of 1.0 the reliability is the cost itself, at 2.0 it is even below saturation
    odd_old = int(np.count_nonzero((rel_old & 31) % 2 == 1))
    odd_new = int(np.count_nonzero(((rel_new & 31) % 2 == 1) & ((rel_new & 31) != 31)))
    sim.notes.append(f"configuration landed at edge {landed} after the last valid bit at {edges_old[-1]}; "
                     f"odd reliabilities: {odd_old} before, {odd_new} after")
    require(odd_old > 0 and odd_new == 0, "the sectors do not use the scale of their own configuration")

    ignored = sim.named["ignored"]
    transfer = sim.reads["transfer after reset"]
    require(transfer[0][1] & 2, "configuration needed not seen after the clk reset")
    check_no_data(sim, ignored["rise"], ignored["fall"] + 600, "gate after the clk reset")
    check_sector(sim, "fresh", BER_BOUND)
    counts = last_read(sim, "counts")[1]
    require(counts & 0xFFFF == 1, f"{counts & 0xFFFF} marks counted since the clk reset")

    for write_access, address, value, tag in refused_accesses(design):
        transfer = [item for item in sim.master.done if item.tag == tag][-1]
        require(transfer.error and transfer.rdata == 0, f"{tag}: ended without PSLVERR or with read data")
    sector_value = last_read(sim, "sector after refusals")[1]
    require(sector_value == design.acq_len | (design.search_len << 16), f"SECTOR reads 0x{sector_value:x} after the refusals")
    require(last_read(sim, "pending after refusals")[1] == 0, "a refused write left a transfer pending")

    sim.notes.append(f"short sectors: the flag queue filled {queue['fills']} times, {queue['dropped']} changes dropped")
    require(queue["dropped"] == 0, "the flag queue dropped a change")
    require(queue["fills"] >= FLAG_DEPTH, f"the flag queue filled only {queue['fills']} times")

    # The start pulse of a sector comes after the next sector's mark, so pulses are taken in order
    first = sim.named["short0"]
    last = sim.named[f"short{SHORT_COUNT - 1}"]
    starts = [int(edge) for edge in np.nonzero(sim.clk_series("dec_sector_start"))[0]
              if first["rise"] < edge < last["fall"] + 600]
    require(len(starts) == SHORT_COUNT, f"{len(starts)} sector starts for {SHORT_COUNT} short sectors")
    for index, start in enumerate(starts):
        sector = sim.named[f"short{index}"]
        require(found_edges(sim, sector["rise"], sector["fall"] + 20), f"short{index}: the mark was not found")
        end = starts[index + 1] if index + 1 < SHORT_COUNT else last["fall"] + 600
        edges, bits, rel = sim.valid_bits(start, end)
        written = sim.main_bits[sector["data_start"]:sector["data_start"] + len(bits)]
        errors = int(np.count_nonzero(bits != written))
        require(len(bits) > 32 and errors <= allowed_errors(len(bits)), f"short{index}: {errors} errors in {len(bits)} bits")

    steep = sim.named["steep"]
    weak = sim.named["weak"]
    check_sector(sim, "steep", BER_BOUND, end=weak["rise"])
    saturated = {step: [edge for edge in costs[step] if steep["rise"] <= edge < weak["rise"]] for step in ("middle", "end")}
    sim.notes.append(f"steep: backward-pass costs above 255 in {len(saturated['middle'])} cycles after the first step "
                     f"and {len(saturated['end'])} after the second")
    require(saturated["middle"] and saturated["end"], "steep: no backward-pass cost passed 255 after each step")
    for tag, first, last in (("steep", steep["rise"], weak["rise"]), ("weak", weak["rise"], sim.cycles + 1)):
        latency, alignment, edges = max_log_alignment(sim, record, design.rel_scale, first, last)
        sim.notes.append(f"{tag}: {len(edges)} valid bits follow the max-log rule (pass start {alignment} mod 128)")
    check_sector(sim, "weak", WEAK_BOUND)
    return sim


@scenario
def scenario_reset_clk():
    settings = base_settings()
    design = best_design(settings)
    sim = Cosim("reset_clk", 19500, settings, seed=1010)
    boot_under_gate(sim, design)
    for tag, count in (("long", 6), ("pulse", 1)):
        # Status reads keep the bus busy while the sector runs
        start_sector(sim, f"{tag} sector", 40, 2400, ppm=0.0, fraction=start_fraction(design))
        for offset in range(200, 1400, 150):
            wait_edge(sim, lambda offset=offset, tag=tag: sim.named[f"{tag} sector"]["rise"] + offset)
            read(sim, REG_STATUS, f"{tag} traffic")
        sim.master.call(lambda tag=tag, count=count: sim.named.__setitem__(
            f"{tag} reset", {"first": sim.edge + 9, "end": sim.edge + 9 + count}))
        sim.master.call(lambda tag=tag, count=count: sim.reset_clk(sim.edge + 9, count))
        # The access whose setup phase is the first pclk edge after rst_n rises, at end - 0.5 ns
        wait_edge(sim, lambda tag=tag: 4 * ((sim.named[f"{tag} reset"]["end"] - 1) // 4 + 1) - 2)
        read(sim, REG_STATUS, f"{tag} first access")
        read(sim, REG_XFER_STATUS, f"{tag} needed")
        wait_transfer(sim, f"{tag} transfer")
        read(sim, REG_STATUS, f"{tag} status")
        start_sector(sim, f"{tag} after", 40, 1600, ppm=0.0, fraction=start_fraction(design))
        after(sim, f"{tag} after", 900)

    # Gates held high through clk resets
    held_gate_program(sim, design)
    sim.run()

    check_boot_under_gate(sim)
    for tag in ("long", "pulse"):
        reset = sim.named[f"{tag} reset"]
        sector = sim.named[f"{tag} sector"]
        check_no_data(sim, reset["first"] + 4, sim.named[f"{tag} after"]["rise"], f"{tag}: sector cut by the clk reset")
        first_access = sim.reads[f"{tag} first access"][-1]
        transfers = [transfer for transfer in sim.master.done if transfer.tag == f"{tag} first access"]
        setup = transfers[-1].start
        require(setup == (reset["end"] - 1) // 4 + 1,
                f"{tag}: the access after the reset did not start at the first pclk edge after it")
        # It ends with PSLVERR once pclk sees configuration needed, otherwise it reads the block after the reset
        outcome = "PSLVERR" if first_access[2] else f"STATUS 0x{first_access[1]:x}"
        sim.notes.append(f"{tag}: clk-side read in the first pclk cycle after the clk reset ends with {outcome}")
        require(first_access[2] or not first_access[1] & STATUS_CONFIGURED,
                f"{tag}: the read after the clk reset saw the block configured")
        require(sim.reads[f"{tag} needed"][-1][1] & 2, f"{tag}: configuration needed not raised by the clk reset")
        status = last_read(sim, f"{tag} status")[1]
        require(status & STATUS_CONFIGURED, f"{tag}: not configured again after the reset")
        check_sector(sim, f"{tag} after", BER_BOUND)
    check_held_gate(sim)
    return sim


@scenario
def scenario_reset_pclk():
    settings = base_settings()
    design = best_design(settings)
    sim = Cosim("reset_pclk", 17000, settings, seed=1111)
    record = {}
    sim.probes.append(transfer_probe(record))
    boot(sim, design)
    parities = []
    for tag, parity in (("even", 0), ("odd", 1)):
        # One more write and transfer when the count has the wrong parity
        def adjust(parity=parity):
            if record["count"] % 2 != parity:
                poll_front(sim, REG_XFER_STATUS, lambda transfer: transfer.rdata & 3 == 0, "parity wait")
                sim.master.queue.appendleft(Transfer(True, REG_REL_SCALE, design.rel_scale, "parity write"))
        sim.master.call(adjust)
        sim.master.call(lambda tag=tag: sim.named.__setitem__(f"{tag} count", record["count"]))
        start_sector(sim, f"{tag} sector", 40, 2400, ppm=0.0, fraction=start_fraction(design))
        for offset in range(200, 1000, 120):
            wait_edge(sim, lambda offset=offset, tag=tag: sim.named[f"{tag} sector"]["rise"] + offset)
            read(sim, REG_STATUS, f"{tag} traffic")
        # Reset in the middle of a read that waits for clk
        sim.master.call(lambda tag=tag: sim.named.__setitem__(f"{tag} reset", sim.pclk_edge + 3))
        sim.master.call(lambda: sim.reset_pclk(sim.pclk_edge + 3, 3))
        read(sim, REG_STATUS, f"{tag} cut")
        wait_edge(sim, lambda tag=tag: 4 * (sim.named[f"{tag} reset"] + 3) - 2)
        read(sim, REG_ID, f"{tag} first access")
        read(sim, REG_SECTOR, f"{tag} default")
        after(sim, f"{tag} sector", 400)
        wait_transfer(sim, f"{tag} defaults")
        for address, value in design.registers():
            write(sim, address, value, "configuration")
        wait_transfer(sim, f"{tag} transfer")
        start_sector(sim, f"{tag} after", 40, 1600, ppm=0.0, fraction=start_fraction(design))
        after(sim, f"{tag} after", 900)
    sim.run()

    check_boot(sim)
    for tag, parity in (("even", 0), ("odd", 1)):
        count = sim.named[f"{tag} count"]
        require(count % 2 == parity, f"{tag}: {count} transfers before the reset")
        reset = sim.named[f"{tag} reset"]
        transfers = {transfer.tag: transfer for transfer in sim.master.done}
        cut = transfers[f"{tag} cut"]
        require(cut.aborted, f"{tag}: the reset did not fall inside a transfer")
        first = transfers[f"{tag} first access"]
        require(first.start == reset + 3, f"{tag}: the first access after the reset started at pclk edge {first.start}")
        require(first.rdata == ID_VALUE and not first.error, f"{tag}: ID read 0x{first.rdata:08x} after the reset")
        default = transfers[f"{tag} default"]
        require(default.rdata == 0, f"{tag}: SECTOR read 0x{default.rdata:08x} after the reset, not its default")
        # The sector that was running finishes on the configuration it started with
        check_sector(sim, f"{tag} sector", BER_BOUND)
        check_sector(sim, f"{tag} after", BER_BOUND)
        parities.append(count)
    sim.notes.append(f"pclk resets after {parities[0]} and {parities[1]} configuration transfers")
    return sim



ALIGN_CASES = (("lead", -0.3), ("lag", 0.3))
ALIGN_LENGTH = 10000
ALIGN_READS = (2000, 4000, 9800)


def switch_channel(sim, settings, design):
    # Samples already drawn keep the old reader phase, and later ones take the new one
    sim.channel.settings = settings
    sim.design = design
    sim.mark = design.mark


@scenario
def scenario_align():
    settings = {tag: base_settings(reader_phase=phase) for tag, phase in ALIGN_CASES}
    designs = {tag: best_design(settings[tag]) for tag, phase in ALIGN_CASES}
    first = ALIGN_CASES[0][0]
    sim = Cosim("align", 2 * ALIGN_LENGTH + 5000, settings[first], seed=1212)
    boot(sim, designs[first])
    for tag, phase in ALIGN_CASES:
        design = designs[tag]
        if tag != first:
            # The configuration is written again for the new channel. It comes out the same, because
            # each timing loop samples its own reader at the design phase.
            sim.master.call(lambda tag=tag: switch_channel(sim, settings[tag], designs[tag]))
            for address, value in design.registers():
                write(sim, address, value, "configuration")
            wait_transfer(sim, f"{tag} transfer")
        start_sector(sim, tag, 40, ALIGN_LENGTH, ppm=0.0, fraction=start_fraction(design))
        for offset in ALIGN_READS:
            wait_edge(sim, lambda offset=offset, tag=tag: sim.named[tag]["rise"] + offset)
            read(sim, REG_PHASE, f"{tag} phase")
        after(sim, tag, 1000)
        read(sim, REG_STATUS, f"{tag} status")
    sim.run()

    check_boot(sim)
    for tag, phase in ALIGN_CASES:
        design = designs[tag]
        check_sector(sim, tag, BER_BOUND)
        status = last_read(sim, f"{tag} status")[1]
        require(not status & (STATUS_LOCK_LOST0 | STATUS_LOCK_LOST1), f"{tag}: loss of lock (STATUS 0x{status:x})")

        # Each loop settles on its own reader, so the difference is the reader offset in 1/32 T
        positions = [(phase_position(value, 0), phase_position(value, 1)) for edge, value, error in sim.reads[f"{tag} phase"]]
        lags = [first_position - second_position for first_position, second_position in positions]
        expected = 32.0 * phase
        sim.notes.append(f"{tag}: reader 1 {'ahead of' if phase < 0 else 'behind'} reader 0 by {abs(phase)} T; "
                         f"window positions at 2k, 4k and 9.8k cycles {positions}, phase difference in 1/32 T {lags}")
        sim.notes.append(f"{tag} design: target {design.g0}, {design.g1} at sampling phase {design.phase} T; "
                         f"{design.mark_text}")
        require(all(abs(lag - expected) < 5 for lag in lags), f"{tag}: reader phase difference {lags} is not {phase} T")
        require(all(0 < position < 95 for pair in positions for position in pair), f"{tag}: a reader at the window end")
    return sim



# REPLAY END AGAINST A RISE
EDGE_GATE = 20            # read gate after a replay, too short for a mark of its own
EDGE_ACQ = 30
EDGE_SEARCH = 100
EDGE_CASES = (
    # tag, threshold, live gate, rise in cycle p + L + offset
    ("miss", 0x7FFF, 60, 4),
    ("miss early", 0x7FFF, 60, 3),
    ("found", 0x8000, 40, 4),
    ("found early", 0x8000, 40, 3),
)


def replay_rise_probe(record):
    """Once armed, raises the read gate at a set distance from the start of each replay. Keeps the gate rise,
    run and replay of every cycle."""
    def probe(sim, edge, outputs):
        sector = record.setdefault("sector", unit(sim.model, Sector))
        effective = sector.read_gate_q & (1 - sector.servo_gate_q)
        record["rise"].append(effective & (1 - sector.gate))
        record["run"].append(sector.run)
        record["replay"].append(sector.replay)
        if sector.replaying and not record["replaying"] and record["armed"]:
            require(record["case"] is not None, f"a replay started at edge {edge} outside the cases")
            case = sim.named[record["case"]]
            case["start"] = edge - 1
            case["raised"] = case["start"] + case["length"] + case["offset"]
            sim.read_gate[case["raised"]:case["raised"] + EDGE_GATE] = 1
            record["case"] = None
        record["replaying"] = sector.replaying
    record.update(rise=[0], run=[0], replay=[0], replaying=0, case=None, armed=False)
    return probe


def edge_program(sim, record):
    """Live sectors over random data, each followed by its replay with a rise in or just before the replay's
    last run cycle."""
    write(sim, REG_CTRL, 0, "edge control")
    write(sim, REG_SECTOR, EDGE_ACQ | (EDGE_SEARCH << 16), "edge sector")
    threshold = 0x7FFF
    write(sim, REG_THRESHOLD, threshold, "threshold")
    wait_transfer(sim)
    sim.master.call(lambda: record.__setitem__("armed", True))
    for tag, case_threshold, length, offset in EDGE_CASES:
        if case_threshold != threshold:
            threshold = case_threshold
            write(sim, REG_THRESHOLD, threshold, "threshold")
            wait_transfer(sim)
        write(sim, REG_COMMAND, COMMAND_CLEAR, "clear")
        read(sim, REG_COUNTS, f"{tag} counts before")
        sim.master.call(lambda tag=tag, length=length, offset=offset: sim.named.__setitem__(
            tag, dict(sim.plain_gate(sim.edge + 40, length), length=length, offset=offset)))
        after(sim, tag, 10)
        sim.master.call(lambda tag=tag: record.__setitem__("case", tag))
        write(sim, REG_COMMAND, COMMAND_REPLAY, f"{tag} replay")
        wait_edge(sim, lambda tag=tag: sim.named[tag].get("raised", sim.cycles) + EDGE_GATE + 500)
        read(sim, REG_COUNTS, f"{tag} counts")
        read(sim, REG_STATUS, f"{tag} status")


def check_edges(sim, record):
    run = np.array(record["run"])
    replay = np.array(record["replay"])
    rise = np.array(record["rise"])
    starts = np.nonzero(sim.clk_series("dec_sector_start"))[0]
    for tag, threshold, length, offset in EDGE_CASES:
        case = sim.named[tag]
        require("raised" in case, f"{tag}: the replay did not start")
        start = case["start"]
        raised = case["raised"]
        end = last_read(sim, f"{tag} counts")[0]

        # The rise is in the replay's last run cycle, or in the one before
        live = np.nonzero(run[case["rise"]:start])[0] + case["rise"]
        require(len(live) == length and live[0] == case["rise"] + 2, f"{tag}: the live sector ran {len(live)} cycles, not {length}")
        rises = [int(edge) for edge in np.nonzero(rise[case["fall"]:end])[0] + case["fall"]]
        require(rises == [raised], f"{tag}: gate rises at edges {rises}, not at {raised}")
        played = np.nonzero(run[start:raised + 2] & replay[start:raised + 2])[0] + start
        require(list(played) == list(range(start + 5, raised + 1)),
                f"{tag}: the replay of p = {start} ran in edges {played[0]} to {played[-1]}, the rise is at {raised}")
        require(not run[raised + 1] and run[raised + 2], f"{tag}: the sector of the rise does not start at edge {raised + 2}")
        sim.notes.append(f"{tag}: replay started at p = {start}, L = {length}, rise at p + {raised - start}, "
                         f"in run cycle {len(played)} of {length}")

        # The live sector, the replay unless the rise aborts it, and the short gate each count once
        found = threshold == 0x8000
        counted = 2 if offset == 4 else 1
        before = last_read(sim, f"{tag} counts before")[1]
        counts = last_read(sim, f"{tag} counts")[1]
        sectors = ((counts & 0xFFFF) - (before & 0xFFFF)) & 0xFFFF
        misses = ((counts >> 16) - (before >> 16)) & 0xFFFF
        expected = (counted, 1) if found else (0, counted + 1)
        sim.notes.append(f"{tag}: COUNTS 0x{counts:08x}, {sectors} marks and {misses} misses added")
        require((sectors, misses) == expected, f"{tag}: {sectors} marks and {misses} misses counted, not {expected}")
        status = last_read(sim, f"{tag} status")[1]
        require(status & STATUS_SYNC_MISSED, f"{tag}: sync_missed not set (STATUS 0x{status:x})")

        # A detection in the last cycle of a sector leaves dec_sync_found low, but its nine bits still leave
        require(not found_edges(sim, case["rise"], end), f"{tag}: dec_sync_found rose")
        own = [int(edge) for edge in starts if case["rise"] <= edge < end]
        edges, bits, rel = sim.valid_bits(case["rise"], end)
        require(len(own) == (counted if found else 0), f"{tag}: {len(own)} sector starts")
        require(len(bits) == 9 * len(own), f"{tag}: {len(bits)} valid bits for {len(own)} sectors")
        for index, first in enumerate(own):
            require(edges[9 * index] == first and edges[9 * index + 8] == first + 8,
                    f"{tag}: the bits of sector start {first} are not nine in a row")
        if len(own) == 2:
            # The detections are in cycles fall + 1 and p + L + 4, and their bits follow at the same distance
            require(own[0] - (case["fall"] + 1) == own[1] - raised, f"{tag}: the replay's bits leave at {own[1]}")
            sim.notes.append(f"{tag}: nine bits from edges {own[0]} and {own[1]}, the replay's "
                             f"{'equal to' if list(bits[:9]) == list(bits[9:]) else 'other than'} the live sector's")


# GATE HELD THROUGH A CLK RESET
POWER_GATE = 600          # read gate high from power-up
GATE_RESETS = (2, 8)      # rst_n low, in clk cycles
RESET_INTO_SECTOR = 1100  # from the sector's rise to rst_n low
HELD_GATE = 1300          # gate high after the reset, over a preamble and mark


def boot_under_gate(sim, design):
    """Power-up with the read gate high and presetn released four pclk cycles ahead of rst_n. The configuration
    is written once the gate has fallen."""
    sim.design = design
    sim.mark = design.mark
    sim.reset_clk(1, 40)
    sim.reset_pclk(0, 6)
    sim.clk_check_from = 12
    sim.pclk_check_from = 6
    sim.read_gate[1:POWER_GATE] = 1
    read(sim, REG_ID, "id")
    wait_edge(sim, lambda: POWER_GATE - 200)
    read(sim, REG_XFER_STATUS, "power-up waiting")
    read(sim, REG_STATUS, "power-up status")
    wait_edge(sim, lambda: POWER_GATE)
    wait_transfer(sim, "defaults")
    read(sim, REG_COUNTS, "power-up counts")
    for address, value in design.registers():
        write(sim, address, value, "configuration")
    wait_transfer(sim, "boot transfer")
    read(sim, REG_STATUS, "boot status")


def check_boot_under_gate(sim):
    waiting = last_read(sim, "power-up waiting")[1]
    require(waiting == 3, f"XFER_STATUS 0x{waiting:x} with the gate high after power-up, not 3 (defaults waiting)")
    status = last_read(sim, "power-up status")
    require(status[2], f"STATUS read 0x{status[1]:x} with the defaults not landed, not PSLVERR")
    check_codes_hold(sim, 50, POWER_GATE + 2, "gate high from power-up")
    check_no_data(sim, 1, POWER_GATE + 600, "gate high from power-up")
    counts = last_read(sim, "power-up counts")
    require(not counts[2] and counts[1] == 0, f"COUNTS 0x{counts[1]:08x} after the defaults landed, not 0")
    landed = sim.reads["defaults"][-1][0]
    sim.notes.append(f"power-up: gate high to edge {POWER_GATE}, defaults seen landed at edge {landed}, COUNTS 0")
    check_boot(sim)


def held_gate_program(sim, design):
    """A clk reset inside a sector while a transfer waits. The gate stays high through the reset and after it,
    over a preamble and mark placed where a sector started by the reset would find them."""
    for count in GATE_RESETS:
        tag = f"reset {count}"

        def schedule(tag=tag, count=count):
            rise = sim.edge + 40
            first = rise + RESET_INTO_SECTOR
            sim.named[f"{tag} sector"] = sim.sector(rise, first - rise, design.acq_len, ppm=0.0,
                                                    fraction=start_fraction(design))
            sim.reset_clk(first, count)
            held = sim.sector(first + count + 3, HELD_GATE, design.acq_len, gate=False)
            sim.read_gate[first:held["fall"]] = 1
            sim.named[tag] = {"first": first, "end": first + count, "held": held}
        sim.master.call(schedule)
        wait_edge(sim, lambda tag=tag: sim.named[f"{tag} sector"]["rise"] + 600)
        write(sim, REG_REL_SCALE, design.rel_scale, f"{tag} write")
        read(sim, REG_XFER_STATUS, f"{tag} pending")
        wait_edge(sim, lambda tag=tag: sim.named[tag]["end"] + 300)
        read(sim, REG_XFER_STATUS, f"{tag} waiting")
        read(sim, REG_STATUS, f"{tag} status in the gate")
        wait_edge(sim, lambda tag=tag: sim.named[tag]["held"]["fall"] - 60)
        read(sim, REG_XFER_STATUS, f"{tag} waiting")
        wait_edge(sim, lambda tag=tag: sim.named[tag]["held"]["fall"])
        wait_transfer(sim, f"{tag} transfer")
        read(sim, REG_STATUS, f"{tag} status")
        read(sim, REG_COUNTS, f"{tag} counts")
    start_sector(sim, "fresh", 40, 1600, ppm=0.0, fraction=start_fraction(design))
    after(sim, "fresh", 900)
    read(sim, REG_COUNTS, "fresh counts")


def check_held_gate(sim):
    tags = [f"reset {count}" for count in GATE_RESETS]
    following = [f"{tag} sector" for tag in tags[1:]] + ["fresh"]
    for tag, count, next_sector in zip(tags, GATE_RESETS, following):
        reset = sim.named[tag]
        held = reset["held"]
        check_sector(sim, f"{tag} sector", BER_BOUND, end=reset["first"])
        pending = last_read(sim, f"{tag} pending")
        require(pending[0] < reset["first"] and pending[1] & 1, f"{tag}: the write in the sector was not seen waiting")
        waiting = [value for edge, value, error in sim.reads[f"{tag} waiting"]]
        require(waiting == [3, 3], f"{tag}: XFER_STATUS {waiting} with the gate held after the reset, not 3")
        status = last_read(sim, f"{tag} status in the gate")
        require(status[2], f"{tag}: STATUS read 0x{status[1]:x} with the gate held after the reset, not PSLVERR")

        # No sector runs while the gate stays high, so the codes hold and nothing is found or counted
        quiet = (reset["first"] + 4, sim.named[next_sector]["rise"])
        check_codes_hold(sim, reset["end"] + 4, held["fall"] + 2, f"{tag}: gate held through the reset")
        check_no_data(sim, *quiet, f"{tag}: gate held through the reset")
        starts = np.nonzero(sim.clk_series("dec_sector_start")[quiet[0]:quiet[1]])[0]
        require(len(starts) == 0, f"{tag}: {len(starts)} sector starts while the gate was held")
        landed = sim.reads[f"{tag} transfer"][-1][0]
        status = last_read(sim, f"{tag} status")[1]
        require(status & STATUS_CONFIGURED and not status & (STATUS_SYNC_FOUND | STATUS_SYNC_MISSED),
                f"{tag}: STATUS 0x{status:x} after the landing")
        counts = last_read(sim, f"{tag} counts")[1]
        require(counts == 0, f"{tag}: COUNTS 0x{counts:08x} after the gate held through the reset, not 0")
        sim.notes.append(f"{tag}: rst_n low {count} cycles from edge {reset['first']}, gate held to edge {held['fall']} "
                         f"over a preamble and mark placed for a rise at edge {held['rise']}; no sector, "
                         f"transfer still waiting shortly before the fall, seen landed at edge {landed}, COUNTS 0")
    check_sector(sim, "fresh", BER_BOUND)
    counts = last_read(sim, "fresh counts")[1]
    require(counts == 1, f"COUNTS 0x{counts:08x} after the fresh sector, not one mark")


# MAIN
def generate(name, folder):
    started = time.time()
    sim = None
    failure = None
    Cosim.latest = None
    try:
        sim = SCENARIOS[name]()
    except ScenarioError as error:
        # Vectors are written even then: they are still the model's outputs
        failure = str(error)
        sim = Cosim.latest
    if sim is not None:
        sim.write(folder / name)
    lines = list(sim.notes) if sim is not None else []
    return {
        "name": name,
        "failure": failure,
        "notes": lines,
        "cycles": sim.cycles if sim is not None else 0,
        "seconds": time.time() - started,
    }


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench runs into tests/cases.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    names = arguments.runs or list(SCENARIOS)
    unknown = [name for name in names if name not in SCENARIOS]
    if unknown:
        parser.error(f"unknown runs: {', '.join(unknown)}")

    with multiprocessing.Pool(min(arguments.jobs, len(names))) as pool:
        results = pool.starmap(generate, [(name, arguments.out) for name in names])

    failed = 0
    for result in results:
        state = "FAILED" if result["failure"] else "ok"
        print(f"{result['name']}: {state}, {result['cycles']} cycles, {result['seconds']:.0f} s")
        for line in result["notes"]:
            print(f"  {line}")
        if result["failure"]:
            failed += 1
            print(f"  check failed: {result['failure']}")
    if not arguments.runs or arguments.out != CASES:
        write_readme(arguments.out, results)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


def write_readme(folder, results):
    lines = [
        "Generated by model/generate.py; rerun with `python3 -m model.generate` from the repository root.",
        "",
        "Each folder holds one testbench run (+test=NAME): run.hex (counts and check windows),",
        "clk.hex (per clk edge: inputs, then the expected outputs) and pclk.hex (the same per pclk edge).",
        "",
    ]
    for result in results:
        lines.append(f"{result['name']}: {result['cycles']} clk cycles")
        lines += [f"  {line}" for line in result["notes"]]
        if result["failure"]:
            lines.append(f"  check failed: {result['failure']}")
    (folder / "README.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
