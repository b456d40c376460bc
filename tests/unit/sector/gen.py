import argparse
import pathlib
import re
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.sector import SAMPLE_TO_Z, Sector  # noqa: E402

CFG_SLOTS = 16
STIMULUS_FIELDS = [
    ("rst", 1), ("fmt_read_gate", 1), ("fmt_servo_gate", 1), ("configured", 1),
    ("replay_cmd", 1), ("clear_sticky", 1), ("sova_busy", 1),
    ("sample_q0", 7), ("sample_q1", 7), ("z0", 8), ("z1", 8), ("cfg_index", 4),
]
EXPECTED_FIELDS = [
    ("mode", 4), ("replay_sample0", 7), ("replay_sample1", 7), ("data_flag", 1),
    ("first_flag", 1), ("dec_sync_found", 1), ("cfg_ok", 1), ("sync_found", 1),
    ("sync_missed", 1), ("replay_busy", 1), ("capture_wrapped", 1),
    ("sector_count", 16), ("miss_count", 16),
]


# CONFIGURATION LAYOUT
def cfg_layout(package):
    """Fields of cfg_t in declaration order, read from the package source."""
    text = package.read_text()
    match = re.search(r"typedef struct packed \{(.*?)\}\s*cfg_t;", text, re.S)
    if not match:
        raise SystemExit("cfg_t not found in " + str(package))
    field = re.compile(r"logic(\s+signed)?((?:\s*\[\d+:\d+\])*)\s+(\w+);")
    layout = []
    for line in match.group(1).splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        parsed = field.fullmatch(line)
        if not parsed:
            raise SystemExit("unparsed cfg_t line: " + line)
        dims = [int(high) - int(low) + 1 for high, low in re.findall(r"\[(\d+):(\d+)\]", parsed.group(2))]
        if len(dims) > 2:
            raise SystemExit("unsupported cfg_t field: " + line)
        if len(dims) == 2:
            count, width = dims
        elif len(dims) == 1:
            count, width = 1, dims[0]
        else:
            count, width = 1, 1
        layout.append((parsed.group(3), count, width, bool(dims) and len(dims) == 2))
    return layout


def pack_cfg(cfg, layout):
    value = 0
    for name, count, width, is_array in layout:
        items = cfg[name] if is_array else [cfg[name]]
        if len(items) != count:
            raise SystemExit("cfg field %s needs %d elements" % (name, count))
        field = 0
        for index, item in enumerate(items):
            field |= (item & ((1 << width) - 1)) << (index * width)
        value = (value << (count * width)) | field
    return value


def pack(values, fields):
    word = 0
    for name, width in fields:
        word = (word << width) | (values[name] & ((1 << width) - 1))
    return word


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# FRONT-END STAND-IN
class FrontEndStandIn:
    # Input register with the replay select in front of it, and z = 2 * sample five cycles later

    def __init__(self):
        self.reset()

    def reset(self):
        self.history = [0] * SAMPLE_TO_Z
        self.z = 0

    def outputs(self):
        return self.history[0] & 0x7F, self.z

    def step(self, rst, afe, replay, replay_sample, noise, polarity):
        if rst:
            self.reset()
            return
        sample = replay_sample if replay else afe
        sample = sample - 128 if sample >= 64 else sample
        self.z = clamp(2 * polarity * self.history[-1] + noise, -128, 127)
        self.history = [sample] + self.history[:-1]


# SCENARIO
class Scenario:
    def __init__(self, seed):
        self.random = np.random.default_rng(seed)
        self.rows = []
        self.cfgs = []
        self.cfg_index = 0
        self.configured = 0
        self.busy_left = 0

    def add_cfg(self, **fields):
        cfg = {
            "adapt_en": 1, "miss_replay_en": 0, "acq_len": 100, "search_len": 200,
            "gain_ref": 40, "gain_shift": 4, "offset_shift": 4, "kp_acq": 7, "ki_acq": 3,
            "kp_trk": 10, "ki_trk": 9, "lms_shift": 4, "g0": 40, "g1": 40,
            "pred1": [0] * 8, "pred2": [0] * 8, "sync_template": TEMPLATE,
            "sync_threshold": 1400, "rel_scale": 64,
        }
        cfg.update(fields)
        self.cfgs.append(cfg)
        return len(self.cfgs) - 1

    def noise_sample(self):
        return int(self.random.integers(-6, 7))

    def row(self, read=0, servo=0, afe=None, replay_cmd=0, clear=0, rst=0, polarity=1, z_noise=2):
        if afe is None:
            afe = (self.noise_sample(), self.noise_sample())
        if self.busy_left:
            self.busy_left -= 1
        elif self.random.random() < 0.004:
            self.busy_left = int(self.random.integers(1, 400))
        self.rows.append({
            "rst": rst, "fmt_read_gate": read, "fmt_servo_gate": servo,
            "configured": self.configured, "replay_cmd": replay_cmd, "clear_sticky": clear,
            "sova_busy": 1 if self.busy_left else 0, "cfg_index": self.cfg_index,
            "afe": afe, "polarity": polarity, "z_noise": z_noise,
        })

    def idle(self, cycles, **options):
        for _ in range(cycles):
            self.row(**options)

    def sector_samples(self, length, preamble, mark, noise=True, amplitude=20):
        samples = []
        for index in range(length):
            if index < preamble:
                level = (1, 1, -1, -1)[index % 4]
            elif mark and index < preamble + 32:
                level = MARK_LEVELS[index - preamble]
            else:
                level = 1 if self.random.random() < 0.5 else -1
            samples.append(tuple(clamp(level * amplitude + (self.noise_sample() if noise else 0), -64, 63)
                                 for _ in range(2)))
        return samples

    def gate(self, length, preamble=150, mark=True, servo=None, polarity=1, replay_cmd_at=None, clear_at=None,
             quiet=False, tail=2):
        # Read gate high at the port for length cycles, sample i of the sector at the port 2 cycles later.
        # A polarity of -1 inverts z of the live samples only, so the mark is missed live and found in a replay.
        samples = self.sector_samples(length + tail, preamble, mark, noise=not quiet)
        for index in range(length + tail):
            read = 1 if index < length else 0
            servo_level = 1 if servo and servo[0] <= index < servo[1] else 0
            afe = samples[index - 2] if index >= 2 else (self.noise_sample(), self.noise_sample())
            self.row(read=read, servo=servo_level, afe=afe, polarity=polarity, z_noise=0 if quiet else 2,
                     replay_cmd=1 if index == replay_cmd_at else 0, clear=1 if index == clear_at else 0)


LEVEL_OF_CODE = {0: 0, 1: 1, 2: 0, 3: -1}
TEMPLATE = [1, 3, 1, 1, 3, 3, 1, 0, 3, 1, 3, 3, 1, 1, 1, 3,
            3, 1, 2, 3, 1, 3, 1, 1, 3, 3, 3, 1, 1, 0, 3, 1]
MARK_LEVELS = [LEVEL_OF_CODE[code] for code in TEMPLATE]


def build(scenario, random_sectors):
    s = scenario
    base = s.add_cfg()
    replay_on_miss = s.add_cfg(miss_replay_en=1)
    short = s.add_cfg(acq_len=0, search_len=0, sync_threshold=-5)
    tiny = s.add_cfg(acq_len=3, search_len=60, sync_threshold=1400, miss_replay_en=1)
    long_window = s.add_cfg(acq_len=900, search_len=1100, sync_threshold=1200, miss_replay_en=1)
    loose = s.add_cfg(acq_len=40, search_len=400, sync_threshold=300)
    no_search = s.add_cfg(acq_len=20, search_len=0, miss_replay_en=1)
    beyond = s.add_cfg(acq_len=2047, search_len=2047, sync_threshold=32767)
    edges = s.add_cfg(acq_len=40, search_len=100, miss_replay_en=1)
    exact = s.add_cfg(sync_threshold=2 * 40 * sum(1 for level in MARK_LEVELS if level))

    # RESET AND CONFIGURATION
    s.idle(3, rst=1)
    s.idle(10)
    s.gate(30, preamble=5)
    s.idle(5, replay_cmd=1)
    s.idle(5)
    s.gate(8)
    s.gate(300)
    for row in s.rows[-150:]:
        row["configured"] = 1
    s.configured = 1
    s.gate(400)
    s.idle(20)
    s.gate(600)
    s.idle(40)

    # FOUND, MISS AND REPLAY OF A MISS
    s.gate(900, preamble=150, mark=True)
    s.idle(30)
    s.cfg_index = replay_on_miss
    s.idle(5)
    s.gate(800, preamble=150, mark=True, polarity=-1)
    s.idle(2600)
    s.gate(500, preamble=150, mark=False)
    s.idle(30, clear=1)
    s.idle(2600)

    # WRAPPED CAPTURE AND ITS REPLAY
    s.cfg_index = base
    s.gate(3200, preamble=120, mark=True)
    s.idle(20)
    s.idle(1, replay_cmd=1)
    s.idle(2300)
    s.idle(1, replay_cmd=1)
    s.idle(600)
    s.gate(40, preamble=10)

    # ABORT
    s.idle(10)
    s.gate(700, preamble=150, mark=True)
    s.idle(10)
    s.idle(1, replay_cmd=1)
    s.idle(300)
    s.gate(500, preamble=150, mark=True)
    s.idle(3)
    s.idle(1, replay_cmd=1)
    s.idle(5)
    s.gate(200)
    s.idle(50)

    # SERVO GATE
    s.gate(900, preamble=150, mark=True, servo=(400, 450))
    s.idle(30)
    s.idle(50, servo=1)
    s.gate(300, servo=(0, 100))
    s.idle(20)
    s.idle(1, replay_cmd=1)
    s.idle(200, read=1, servo=1)
    s.idle(2000)

    # COMMANDS DURING SECTORS AND REPLAYS
    s.gate(700, preamble=150, mark=True, replay_cmd_at=300)
    s.idle(100)
    s.idle(1, replay_cmd=1)
    s.idle(200)
    s.idle(1, replay_cmd=1)
    s.idle(1000)

    # SHORT GATES AND GAPS
    s.cfg_index = short
    for length in (1, 2, 3, 4, 5, 9, 1, 1):
        s.gate(length)
        s.idle(1 + length % 3)
    s.idle(50)
    s.cfg_index = tiny
    s.gate(120, preamble=5, mark=True)
    s.idle(1)
    s.gate(90, preamble=5, mark=False)
    s.idle(300)
    s.cfg_index = no_search
    s.gate(200, preamble=5)
    s.idle(400)
    s.cfg_index = long_window
    s.gate(2100, preamble=1500, mark=True)
    s.idle(100)
    s.gate(2100, preamble=1900, mark=False)
    s.idle(2500)
    s.cfg_index = beyond
    s.gate(300)
    s.idle(50)
    s.cfg_index = loose
    s.gate(800, preamble=60)
    s.idle(40)

    # WINDOW EDGES AND THE EXACT THRESHOLD
    # The mark ends on sector sample preamble + 31, and the window takes mark ends on samples 40 to 139
    s.cfg_index = edges
    for preamble in (9, 8, 108, 109):
        s.gate(400, preamble=preamble, mark=True)
        s.idle(2300)
    s.cfg_index = exact
    s.gate(400, preamble=150, mark=True, quiet=True)
    s.idle(30)
    s.gate(400, preamble=150, mark=True, quiet=True, polarity=-1)
    s.idle(30)

    # RISE IN THE LAST CYCLE OF A SECTOR
    # One low cycle at the port puts the next rise in the last cycle of the sector before
    s.cfg_index = edges
    s.gate(100, preamble=30, mark=False, tail=0)
    s.idle(1)
    s.gate(300, preamble=30, mark=True, tail=0)
    s.idle(1)
    s.cfg_index = base
    s.gate(191, preamble=150, mark=True, tail=0)
    s.idle(1)
    s.gate(300)
    s.idle(2300)

    # RESETS IN MID-TRAFFIC
    s.cfg_index = replay_on_miss
    s.gate(300, mark=False)
    s.idle(1, replay_cmd=1)
    s.idle(30)
    s.idle(1, rst=1)
    s.configured = 0
    s.idle(20)
    s.configured = 1
    s.gate(500, mark=True)
    s.idle(10)
    s.gate(600, mark=True)
    s.rows[-300]["rst"] = 1
    s.idle(50)

    # RANDOM TRAFFIC
    random = s.random
    choices = [base, replay_on_miss, short, tiny, long_window, loose, no_search]
    for _ in range(random_sectors):
        if random.random() < 0.3:
            s.cfg_index = int(random.choice(choices))
        kind = random.random()
        if kind < 0.2:
            length = int(random.integers(1, 40))
        elif kind < 0.85:
            length = int(random.integers(200, 1600))
        else:
            length = int(random.integers(2050, 3000))
        preamble = int(random.integers(20, 400))
        servo = None
        if random.random() < 0.15:
            begin = int(random.integers(0, max(length, 1)))
            servo = (begin, begin + int(random.integers(1, 60)))
        command = int(random.integers(0, length)) if random.random() < 0.15 else None
        clear = int(random.integers(0, length)) if random.random() < 0.1 else None
        s.gate(length, preamble=preamble, mark=random.random() < 0.7, servo=servo,
               polarity=-1 if random.random() < 0.2 else 1, replay_cmd_at=command, clear_at=clear, tail=0)
        gap = int(random.integers(1, 12)) if random.random() < 0.3 else int(random.integers(12, 400))
        for index in range(gap):
            command = 1 if random.random() < 0.01 else 0
            s.row(replay_cmd=command, servo=1 if random.random() < 0.02 else 0)
        if random.random() < 0.1:
            s.idle(2600)
        if random.random() < 0.02:
            s.rows[-int(random.integers(1, len(s.rows) // 50 + 2))]["rst"] = 1


# CLOSED LOOP
def run(scenario):
    sector = Sector()
    front_ends = [FrontEndStandIn(), FrontEndStandIn()]
    random = scenario.random
    stimulus = []
    expected = []
    events = {"replay aborts": 0, "replays of a wrapped capture": 0}
    for row in scenario.rows:
        outputs = sector.outputs()
        front = [front_end.outputs() for front_end in front_ends]
        inputs = {
            "rst": row["rst"],
            "fmt_read_gate": row["fmt_read_gate"],
            "fmt_servo_gate": row["fmt_servo_gate"],
            "configured": row["configured"],
            "replay_cmd": row["replay_cmd"],
            "clear_sticky": row["clear_sticky"],
            "sova_busy": row["sova_busy"],
            "sample_q0": front[0][0],
            "sample_q1": front[1][0],
            "z0": front[0][1],
            "z1": front[1][1],
            "cfg": scenario.cfgs[row["cfg_index"]],
        }
        stimulus.append(dict(inputs, cfg_index=row["cfg_index"]))
        expected.append(outputs)
        replaying = sector.replaying
        sector.step(inputs)
        events["replay aborts"] += replaying and not sector.replaying and sector.gate_rise
        events["replays of a wrapped capture"] += sector.wrapped_first
        mode = outputs["mode"]
        for reader, front_end in enumerate(front_ends):
            noise = int(random.integers(-row["z_noise"], row["z_noise"] + 1))
            polarity = 1 if mode["replay"] else row["polarity"]
            front_end.step(row["rst"], row["afe"][reader] & 0x7F, mode["replay"],
                           outputs["replay_sample%d" % reader], noise, polarity)
    return stimulus, expected, events


def mode_word(mode):
    return (mode["run"] << 3) | (mode["acq"] << 2) | (mode["restart"] << 1) | mode["replay"]


def coverage(expected, events):
    counts = dict(events)
    counts.update({"sectors found": 0, "misses": 0, "replays": 0, "first flags": 0, "data flags": 0,
                   "wrapped captures": 0, "cfg_ok rises": 0})
    previous = expected[0]
    for outputs in expected[1:]:
        counts["sectors found"] += (outputs["sector_count"] - previous["sector_count"]) & 0xFFFF == 1
        counts["misses"] += (outputs["miss_count"] - previous["miss_count"]) & 0xFFFF == 1
        counts["replays"] += outputs["mode"]["replay"] and not previous["mode"]["replay"]
        counts["first flags"] += outputs["first_flag"]
        counts["data flags"] += outputs["data_flag"]
        counts["wrapped captures"] += outputs["capture_wrapped"] and not previous["capture_wrapped"]
        counts["cfg_ok rises"] += outputs["cfg_ok"] and not previous["cfg_ok"]
        previous = outputs
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--sectors", type=int, default=120)
    parser.add_argument("--corrupt", type=int, default=-1, help="flip one expected bit in this cycle")
    args = parser.parse_args()

    layout = cfg_layout(ROOT / "rtl" / "rdch_pkg.sv")
    scenario = Scenario(args.seed)
    build(scenario, args.sectors)
    if len(scenario.cfgs) > CFG_SLOTS:
        raise SystemExit("too many configurations")
    stimulus, expected, events = run(scenario)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "cfg.hex", "w") as handle:
        for cfg in scenario.cfgs:
            handle.write("%x\n" % pack_cfg(cfg, layout))
    with open(out / "stimulus.hex", "w") as handle:
        for inputs in stimulus:
            handle.write("%x\n" % pack(inputs, STIMULUS_FIELDS))
    with open(out / "expected.hex", "w") as handle:
        for index, outputs in enumerate(expected):
            values = dict(outputs, mode=mode_word(outputs["mode"]))
            word = pack(values, EXPECTED_FIELDS)
            if index == args.corrupt:
                word ^= 1 << 26
            handle.write("%x\n" % word)

    counts = coverage(expected, events)
    for name, value in counts.items():
        print("- %s: %d" % (name, value), file=sys.stderr)
    missing = [name for name, value in counts.items() if value == 0]
    if missing:
        raise SystemExit("scenario does not reach: " + ", ".join(missing))
    print(len(stimulus))


if __name__ == "__main__":
    main()
