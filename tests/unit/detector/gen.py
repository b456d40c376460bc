import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model.acs import Acs  # noqa: E402
from model.equalizer import Equalizer  # noqa: E402
from model.npbm import Npbm, branch_metric  # noqa: E402


def pack(fields):
    value = 0
    for field, width in fields:
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def pack_list(values, width):
    return pack([(value, width) for value in reversed(values)])


class Scenario:
    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.npbm = Npbm()
        self.acs = Acs()
        self.direct = Acs()
        self.cfg = {"g0": 40, "g1": 40, "pred1": [0] * 8, "pred2": [0] * 8}
        self.rows = []
        self.history = []
        self.formula_checks = 0

    def cycle(self, p0, p1, bm_direct, rst=0):
        npbm_out = self.npbm.outputs()
        acs_out = self.acs.outputs()
        direct_out = self.direct.outputs()
        cfg = {"g0": self.cfg["g0"], "g1": self.cfg["g1"],
               "pred1": list(self.cfg["pred1"]), "pred2": list(self.cfg["pred2"])}
        self.check_formula(npbm_out["bm"])
        self.rows.append((rst, cfg, p0, p1, list(bm_direct), npbm_out, acs_out, direct_out, bool(self.rows)))
        self.history.append((rst, cfg, p0 + p1))
        self.npbm.step({"rst": rst, "cfg": cfg, "p0": p0, "p1": p1})
        self.acs.step({"rst": rst, "bm": npbm_out["bm"]})
        self.direct.step({"rst": rst, "bm": list(bm_direct)})

    def check_formula(self, bm):
        # Where the last three cycles share one configuration and no reset, the pipelined model
        # must equal the direct form of the branch metric.
        if len(self.history) < 3:
            return
        recent = self.history[-3:]
        if any(entry[0] for entry in recent) or any(entry[1] != recent[-1][1] for entry in recent):
            return
        y_prev2, y_prev, y = (entry[2] for entry in recent)
        for branch in range(16):
            reference = branch_metric(y, y_prev, y_prev2, branch, recent[-1][1])
            if bm[branch] != reference:
                raise AssertionError("pipelined branch metric %d differs from the direct form" % branch)
        self.formula_checks += 1

    def write(self, stimulus_path, expected_path, corrupt):
        with open(stimulus_path, "w") as stimulus, open(expected_path, "w") as expected:
            for index, row in enumerate(self.rows):
                rst, cfg, p0, p1, bm_direct, npbm_out, acs_out, direct_out, valid = row
                word = pack([
                    (1, 1), (rst, 1), (cfg["g0"], 8), (cfg["g1"], 8),
                    (pack_list(cfg["pred1"], 6), 48), (pack_list(cfg["pred2"], 6), 48),
                    (p0, 9), (p1, 9), (pack_list(bm_direct, 6), 96),
                ])
                result = pack([
                    (1, 1), (int(valid), 1), (pack_list(npbm_out["bm"], 6), 96),
                    (acs_out["early_bit"], 1), (acs_out["word"], 64), (pack_list(acs_out["rel_metric"], 8), 64),
                    (direct_out["early_bit"], 1), (direct_out["word"], 64),
                    (pack_list(direct_out["rel_metric"], 8), 64),
                ])
                if index == corrupt:
                    result ^= 1 << 200
                stimulus.write("%x\n" % word)
                expected.write("%x\n" % result)


def channel(rng, cycles, sigma, amplitude=40.0):
    bits = rng.integers(0, 2, cycles + 8)
    levels = 2.0 * bits - 1.0
    responses = ([0.08, 1.0, 0.85, 0.25, 0.08], [0.05, 1.0, 0.9, 0.3, 0.05])
    samples = []
    for response in responses:
        signal = np.zeros(cycles)
        for index, weight in enumerate(response):
            signal += weight * levels[4 - index:4 - index + cycles]
        noisy = np.rint(amplitude * signal + rng.normal(0.0, sigma, cycles))
        samples.append(np.clip(noisy, -128, 127).astype(int).tolist())
    return samples


def build(seed):
    scenario = Scenario(seed)
    rng = scenario.rng

    def random_bm():
        return [int(value) for value in rng.integers(0, 64, 16)]

    # RESET
    for _ in range(3):
        scenario.cycle(0, 0, [0] * 16, rst=1)

    # EQUALIZED CHANNEL, WITH AND WITHOUT PREDICTION
    # The partial sums come from the equalizer model on a noisy two-reader channel.
    coef = [[3, -10, 129, 19, -49, 28, -14, 6, -2, 2], [-4, -1, 132, 14, -51, 33, -14, 7, -5, 1]]
    for predictors in (([0] * 8, [0] * 8), ([6, -4, 3, 8, -8, 2, 5, -3], [-2, 3, -5, 1, 4, -6, 2, 0])):
        scenario.cfg["pred1"], scenario.cfg["pred2"] = (list(values) for values in predictors)
        equalizer = Equalizer(10)
        z = channel(rng, 3000, 14.0)
        cfg = {"adapt_en": 0, "lms_shift": 4, "g0": 40, "g1": 40}
        for cycle in range(3000):
            out = equalizer.outputs()
            scenario.cycle(out["p0"], out["p1"], random_bm())
            mode = {"run": 1, "acq": 0, "restart": int(cycle == 0), "replay": 0}
            equalizer.step({"rst": 0, "cfg": cfg, "mode": mode, "cfg_coef": coef, "z0": z[0][cycle],
                            "z1": z[1][cycle], "early_bit": 0})

    # RANDOM TRAFFIC
    # Full-range partial sums and configurations, including the extreme corners, with resets.
    for segment in range(60):
        corner = segment % 6 == 0
        if corner:
            extreme = int(rng.choice([-128, 127]))
            scenario.cfg["g0"] = extreme
            scenario.cfg["g1"] = extreme
            scenario.cfg["pred1"] = [int(rng.choice([-32, 31]))] * 8
            scenario.cfg["pred2"] = [int(rng.choice([-32, 31]))] * 8
        else:
            scenario.cfg["g0"] = int(rng.integers(-128, 128))
            scenario.cfg["g1"] = int(rng.integers(-128, 128))
            scenario.cfg["pred1"] = [int(value) for value in rng.integers(-32, 32, 8)]
            scenario.cfg["pred2"] = [int(value) for value in rng.integers(-32, 32, 8)]
        small = segment % 3 == 1
        for cycle in range(int(rng.integers(100, 400))):
            if corner:
                p0 = int(rng.choice([-256, 255]))
                p1 = int(rng.choice([-256, 255]))
            elif small:
                p0 = int(rng.integers(-40, 41))
                p1 = int(rng.integers(-40, 41))
            else:
                p0 = int(rng.integers(-256, 256))
                p1 = int(rng.integers(-256, 256))
            if rng.random() < 0.02:
                scenario.cfg["pred1"][int(rng.integers(0, 8))] = int(rng.integers(-32, 32))
            if small and rng.random() < 0.3:
                bm_direct = [int(value) for value in rng.integers(0, 4, 16)]
            elif segment % 4 == 3:
                bm_direct = [int(value) for value in rng.choice([0, 1, 2, 61, 62, 63], 16)]
            elif rng.random() < 0.1:
                bm_direct = [int(rng.choice([0, 63]))] * 16
            else:
                bm_direct = random_bm()
            scenario.cycle(p0, p1, bm_direct, rst=int(rng.random() < 0.003))

    # RESET IN MID-TRAFFIC, THEN THE FIRST CYCLES AFTER IT
    scenario.cfg = {"g0": 40, "g1": 40, "pred1": [4] * 8, "pred2": [-3] * 8}
    for cycle in range(200):
        scenario.cycle(int(rng.integers(-60, 61)), int(rng.integers(-60, 61)), random_bm(), rst=int(cycle == 100))
    return scenario


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--corrupt", type=int, default=-1, help="flip one expected bit in this cycle")
    args = parser.parse_args()

    scenario = build(args.seed)
    if scenario.formula_checks < 1000:
        raise AssertionError("only %d cycles checked against the direct form" % scenario.formula_checks)
    args.out.mkdir(parents=True, exist_ok=True)
    scenario.write(args.out / "stimulus.hex", args.out / "expected.hex", args.corrupt)
    print(len(scenario.rows))


if __name__ == "__main__":
    main()
