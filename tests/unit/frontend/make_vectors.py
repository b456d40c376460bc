import argparse
import pathlib
import random
import sys

from harness import Channel, default_cfg, design_equalizer, run_loop

from model import frontend as fe

STIMULUS_FIELDS = [
    ("early_next", 1), ("rst", 1), ("run", 1), ("acq", 1), ("restart", 1), ("replay", 1),
    ("afe_sample", 7), ("replay_sample", 7), ("p_own", 9), ("early_bit", 1), ("clear_sticky", 1),
    ("gain_ref", 8), ("gain_shift", 4), ("offset_shift", 4),
    ("kp_acq", 4), ("ki_acq", 4), ("kp_trk", 4), ("ki_trk", 4), ("g0", 8), ("g1", 8),
]
EXPECTED_FIELDS = [
    ("check", 1), ("z", 8), ("sample_q", 7), ("afe_gain", 6), ("afe_offset", 6),
    ("lock_lost", 1), ("window_offset", 2), ("phase", 5),
]
CFG_NAMES = ("gain_ref", "gain_shift", "offset_shift", "kp_acq", "ki_acq", "kp_trk", "ki_trk", "g0", "g1")
MODE_NAMES = ("run", "acq", "restart", "replay")


def pack(fields, values):
    word = 0
    for name, width in fields:
        word = (word << width) | (values[name] & ((1 << width) - 1))
    digits = (sum(width for _, width in fields) + 3) // 4
    return f"{word:0{digits}x}"


def flatten(inputs):
    values = {name: inputs[name] for name in ("early_next", "rst", "afe_sample", "replay_sample", "p_own", "early_bit", "clear_sticky")}
    values.update({name: inputs["mode"][name] for name in MODE_NAMES})
    values.update({name: inputs["cfg"][name] for name in CFG_NAMES})
    return values


# CLOSED-LOOP SECTORS

def closed_loop(cycles, cfg, clear_at=(), **channel):
    coefficients, _, _ = design_equalizer(2.0, 32.0, cfg["g0"], cfg["g1"])
    record = []

    def hook(cycle, inputs):
        inputs["clear_sticky"] = int(cycle in clear_at)

    run_loop(Channel(cycles, **channel), cfg, cycles, coefficients=coefficients, hook=hook, record=record)
    return [inputs for inputs, _ in record]


# EXACT ENDS

def exact_ends():
    """Land the phase exactly on both ends, which keeps lock, then step one LSB past each."""
    cfg = default_cfg(g0=1, g1=0, kp_acq=15, ki_acq=15, kp_trk=0, ki_trk=15)
    # With t = 1 the error is p(n-1) - p(n), at gain 1 in acquisition and 2^15 in tracking.
    plan = [("rst", 1, 200)] * 2 + [("idle", 1, 200)] * 8 + [("restart", 1, 200)] + [("run", 1, 200)] * 8
    plan += [("run", 1, 201)] * 10       # error -1
    plan += [("run", 0, -183)] * 10      # error +384, lands on the top end
    plan += [("run", 1, -184)] * 10      # error +1
    plan += [("clear", 1, -184)] + [("restart", 1, -184)] + [("run", 1, -184)] * 8
    plan += [("run", 0, 200)] * 10       # error -384, lands on the bottom end
    plan += [("run", 1, 201)] * 10       # error -1
    stimulus = []
    for control, acq, p_own in plan:
        stimulus.append({
            "rst": int(control == "rst"),
            "cfg": cfg,
            "mode": {"run": int(control != "idle"), "acq": acq, "restart": int(control == "restart"), "replay": 0},
            "afe_sample": 0,
            "replay_sample": 0,
            "p_own": p_own,
            "early_bit": 1,
            "clear_sticky": int(control == "clear"),
        })
    return stimulus


# RANDOM EPISODES

def random_cfg(rng):
    return {
        "gain_ref": rng.choice([0, 255, rng.randrange(256)]),
        "gain_shift": rng.choice([15, 14, rng.randrange(16)]),
        "offset_shift": rng.choice([15, 14, rng.randrange(16)]),
        "kp_acq": rng.choice([0, 15, rng.randrange(16)]),
        "ki_acq": rng.choice([0, 15, rng.randrange(16)]),
        "kp_trk": rng.choice([0, 15, rng.randrange(16)]),
        "ki_trk": rng.choice([0, 15, rng.randrange(16)]),
        "g0": rng.choice([-128, 127, rng.randrange(-128, 128)]),
        "g1": rng.choice([-128, 127, rng.randrange(-128, 128)]),
    }


def random_episode(rng, cycles):
    cfg = random_cfg(rng)
    sample_kind = rng.choice(["uniform", "high", "low", "extreme"])
    p_kind = rng.choice(["uniform", "extreme", "small"])
    mode = {"run": 1, "acq": rng.randrange(2), "restart": 0, "replay": rng.randrange(2)}
    episode = []
    for _ in range(cycles):
        if rng.random() < 0.02:
            mode = dict(mode, run=rng.randrange(2), acq=rng.randrange(2), replay=int(rng.random() < 0.3))
        cycle_mode = dict(mode, restart=int(rng.random() < 0.005))

        def sample():
            if sample_kind == "high":
                return rng.randrange(20, 64)
            if sample_kind == "low":
                return rng.randrange(-64, -20)
            if sample_kind == "extreme":
                return rng.choice([-64, 63])
            return rng.randrange(-64, 64)

        if p_kind == "extreme":
            p_own = rng.choice([-256, 255])
        elif p_kind == "small":
            p_own = rng.randrange(-40, 41)
        else:
            p_own = rng.randrange(-256, 256)
        episode.append({
            "rst": int(rng.random() < 0.002),
            "cfg": cfg,
            "mode": cycle_mode,
            "afe_sample": sample(),
            "replay_sample": sample(),
            "p_own": p_own,
            "early_bit": rng.randrange(2),
            "clear_sticky": int(rng.random() < 0.01),
        })
    return episode


# COVERAGE

class Coverage(fe.Frontend):
    """Model that notes the limit cases the vectors reach."""

    NAMES = (
        "z high", "z low", "proportional high", "proportional low", "increment high", "increment low",
        "integrator high", "integrator low",
        "phase at 0", "phase at max", "exactly 0 in lock", "exactly max in lock", "offset wrap up", "offset wrap down", "lock lost", "lock cleared",
        "gain code 0", "gain code max", "offset code 0", "offset code max", "replay", "restart", "idle hold",
    )

    def __init__(self):
        self.hits = dict.fromkeys(self.NAMES, 0)
        super().__init__()

    def step(self, inputs):
        before = self.outputs()
        super().step(inputs)
        after = self.outputs()
        proportional_max = (1 << (fe.PROPORTIONAL_BITS - 1)) - 1
        increment_max = (1 << (fe.INCREMENT_BITS - 1)) - 1
        integrator_max = (1 << (fe.INTEGRATOR_BITS - 1)) - 1
        events = {
            "z high": self.z == 127,
            "z low": self.z == -128,
            "proportional high": self.proportional == proportional_max,
            "proportional low": self.proportional == -proportional_max - 1,
            "increment high": self.increment == increment_max,
            "increment low": self.increment == -increment_max - 1,
            "integrator high": self.integrator == integrator_max,
            "integrator low": self.integrator == -integrator_max - 1,
            "phase at 0": self.phase_acc == 0,
            "phase at max": self.phase_acc == fe.PHASE_MAX,
            "exactly 0 in lock": self.phase_acc == 0 and not self.lock_lost,
            "exactly max in lock": self.phase_acc == fe.PHASE_MAX and not self.lock_lost,
            "offset wrap up": after["window_offset"] == before["window_offset"] + 1 and not inputs["mode"]["restart"],
            "offset wrap down": after["window_offset"] == before["window_offset"] - 1 and not inputs["mode"]["restart"],
            "lock lost": after["lock_lost"] and not before["lock_lost"],
            "lock cleared": before["lock_lost"] and not after["lock_lost"] and not inputs["rst"],
            "gain code 0": self.gain_acc == 0,
            "gain code max": self.gain_acc == fe.CODE_INTEGRATOR_MAX,
            "offset code 0": self.offset_acc == 0,
            "offset code max": self.offset_acc == fe.CODE_INTEGRATOR_MAX,
            "replay": inputs["mode"]["replay"] and inputs["mode"]["run"],
            "restart": inputs["mode"]["restart"],
            "idle hold": not inputs["mode"]["run"] and not inputs["rst"],
        }
        for name, hit in events.items():
            self.hits[name] += int(bool(hit))


def main():
    parser = argparse.ArgumentParser(description="Write stimulus and expected outputs of the front-end testbench.")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    stimulus = []
    trk = default_cfg()
    stimulus += closed_loop(12000, trk, gain_error=1.15, offset=3.0, noise=0.5, ppm=30.0,
                            initial_phase=0.4, phase_step=-0.3, step_cycle=7000, preamble=1000, seed=2)
    stimulus += closed_loop(5000, trk, clear_at=(3000, 4800), ppm=900.0, noise=0.5, preamble=1000, seed=3)
    stimulus += closed_loop(5000, trk, clear_at=(3500,), ppm=-900.0, noise=0.5, preamble=1000, seed=4)
    stimulus += exact_ends()
    for _ in range(40):
        stimulus += random_episode(rng, rng.randrange(100, 600))
    stimulus[0] = dict(stimulus[0], rst=1)

    # The RTL takes the next cycle's early decision from the detector as well, so it is read ahead here
    for cycle, inputs in enumerate(stimulus):
        following = stimulus[cycle + 1]["early_bit"] if cycle + 1 < len(stimulus) else 0
        stimulus[cycle] = dict(inputs, early_next=following)

    model = Coverage()
    expected = []
    for inputs in stimulus:
        outputs = dict(model.outputs(), check=1)
        expected.append(outputs)
        model.step(inputs)
    expected[0]["check"] = 0

    missing = [name for name, count in model.hits.items() if count == 0]
    for name, count in model.hits.items():
        print(f"  {name:16s} {count}")
    if missing:
        print("error: vectors miss " + ", ".join(missing), file=sys.stderr)
        return 1

    args.folder.mkdir(parents=True, exist_ok=True)
    with open(args.folder / "stimulus.hex", "w") as handle:
        for inputs in stimulus:
            handle.write(pack(STIMULUS_FIELDS, flatten(inputs)) + "\n")
    with open(args.folder / "expected.hex", "w") as handle:
        for outputs in expected:
            handle.write(pack(EXPECTED_FIELDS, outputs) + "\n")
    (args.folder / "cycles.txt").write_text(f"{len(stimulus)}\n")
    print(f"{len(stimulus)} cycles written to {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
