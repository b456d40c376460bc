import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model.acs import Acs  # noqa: E402
from model.equalizer import Equalizer  # noqa: E402
from model.npbm import Npbm  # noqa: E402


def pack(fields):
    value = 0
    for field, width in fields:
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def pack_coef(coef, taps):
    return pack([(coef[reader][tap], 10) for reader in (1, 0) for tap in reversed(range(taps))])


# Inputs of the equalizer cycle by cycle, with the detector models closing the LMS loop
class Scenario:

    def __init__(self, taps, seed):
        self.taps = taps
        self.rng = np.random.default_rng(seed)
        self.equalizer = Equalizer(taps)
        self.npbm = Npbm()
        self.acs = Acs()
        self.cycles = []
        self.coef = [[0] * taps for _ in range(2)]
        for reader in range(2):
            self.coef[reader][2] = 128
        self.cfg = {"adapt_en": 0, "lms_shift": 4, "g0": 40, "g1": 40, "pred1": [0] * 8, "pred2": [0] * 8}
        self.first = True

    def cycle(self, z0, z1, rst=0, run=1, acq=0, restart=0, replay=0, early_bit=None):
        equalizer_out = self.equalizer.outputs()
        npbm_out = self.npbm.outputs()
        acs_out = self.acs.outputs()
        if early_bit is None:
            early_bit = acs_out["early_bit"]
        mode = {"run": run, "acq": acq, "restart": restart, "replay": replay}
        inputs = {
            "rst": rst,
            "cfg": dict(self.cfg),
            "mode": mode,
            "cfg_coef": [list(row) for row in self.coef],
            "z0": z0,
            "z1": z1,
            "early_bit": early_bit,
        }
        self.cycles.append((inputs, equalizer_out, not self.first))
        self.first = False
        self.equalizer.step(inputs)
        self.npbm.step({"rst": rst, "cfg": self.cfg, "p0": equalizer_out["p0"], "p1": equalizer_out["p1"]})
        self.acs.step({"rst": rst, "bm": npbm_out["bm"]})

    def write(self, stimulus_path, expected_path, corrupt):
        taps = self.taps
        with open(stimulus_path, "w") as stimulus, open(expected_path, "w") as expected:
            for index, (inputs, outputs, valid) in enumerate(self.cycles):
                cfg = inputs["cfg"]
                mode = inputs["mode"]
                word = pack([
                    (1, 1), (inputs["rst"], 1),
                    (mode["run"], 1), (mode["acq"], 1), (mode["restart"], 1), (mode["replay"], 1),
                    (cfg["adapt_en"], 1), (cfg["lms_shift"], 4), (cfg["g0"], 8), (cfg["g1"], 8),
                    (inputs["z0"], 8), (inputs["z1"], 8), (inputs["early_bit"], 1),
                    (pack_coef(inputs["cfg_coef"], taps), 20 * taps),
                ])
                result = pack([
                    (1, 1), (int(valid), 1), (outputs["p0"], 9), (outputs["p1"], 9),
                    (pack_coef(outputs["coef_now"], taps), 20 * taps),
                ])
                if index == corrupt:
                    result ^= 1 << (20 * taps + 9)
                stimulus.write("%x\n" % word)
                expected.write("%x\n" % result)


# Two readers of a 1+D-like recording channel, main cursor of bit n in z(n - 3)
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


def build(taps, seed):
    scenario = Scenario(taps, seed)
    rng = scenario.rng

    # RESET
    for _ in range(3):
        scenario.cycle(0, 0, rst=1, run=0)

    # SECTOR: ACQUISITION, THEN TRACKING WITH ADAPTATION
    programmed = [[0] * taps for _ in range(2)]
    for reader in range(2):
        programmed[reader][:6] = [3, -10, 129, 19, -49, 28]
        programmed[reader][6:] = [-14, 6, -2, 2][:taps - 6] + [0] * max(0, taps - 10)
    scenario.coef = [[value + int(rng.integers(-12, 13)) if tap not in (2, 3) else value
                      for tap, value in enumerate(row)] for row in programmed]
    scenario.cfg["adapt_en"] = 1
    z = channel(rng, 6000, 10.0)
    for cycle in range(6000):
        scenario.cycle(z[0][cycle], z[1][cycle], restart=int(cycle == 0), acq=int(cycle < 300))
    scenario.cycle(0, 0, run=0)

    # RANDOM TRAFFIC
    # Random samples, coefficients, modes and decisions, with occasional restarts and resets.
    for segment in range(40):
        scenario.coef = [[int(value) for value in rng.integers(-512, 512, taps)] for _ in range(2)]
        if segment % 5 == 0:
            extreme = int(rng.choice([-512, 511]))
            scenario.coef = [[extreme] * taps for _ in range(2)]
        scenario.cfg["g0"] = int(rng.integers(-128, 128))
        scenario.cfg["g1"] = int(rng.integers(-128, 128))
        scenario.cfg["lms_shift"] = int(rng.integers(0, 16))
        scenario.cfg["adapt_en"] = int(rng.random() < 0.8)
        span = int(rng.integers(50, 400))
        for cycle in range(span):
            if segment % 5 == 0:
                z0 = int(rng.choice([-128, 127]))
                z1 = int(rng.choice([-128, 127]))
            else:
                z0 = int(rng.integers(-128, 128))
                z1 = int(rng.integers(-128, 128))
            if rng.random() < 0.05:
                scenario.cfg["lms_shift"] = int(rng.integers(0, 16))
            scenario.cycle(
                z0, z1,
                rst=int(rng.random() < 0.004),
                run=int(rng.random() < 0.9),
                acq=int(rng.random() < 0.15),
                restart=int(cycle == 0 or rng.random() < 0.01),
                replay=int(rng.random() < 0.1),
                early_bit=int(rng.integers(0, 2)),
            )

    # SATURATION OF THE COEFFICIENT STORE
    scenario.cfg["lms_shift"] = 15
    scenario.cfg["adapt_en"] = 1
    for cycle in range(600):
        z0 = 100 if cycle < 300 else -100
        scenario.cycle(z0, -z0, restart=int(cycle == 0), early_bit=int(cycle < 300))

    # RESET IN MID-TRAFFIC, THEN THE FIRST CYCLES AFTER IT
    z = channel(rng, 400, 6.0)
    for cycle in range(400):
        scenario.cycle(z[0][cycle], z[1][cycle], rst=int(cycle == 200), restart=int(cycle in (0, 203)))
    return scenario


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=10)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--corrupt", type=int, default=-1, help="flip one expected bit in this cycle")
    args = parser.parse_args()

    scenario = build(args.taps, args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    scenario.write(args.out / "stimulus.hex", args.out / "expected.hex", args.corrupt)
    print(len(scenario.cycles))


if __name__ == "__main__":
    main()
