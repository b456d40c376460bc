import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model.frontend import AnalogFrontEnd, Frontend, saturate  # noqa: E402

DETECTOR_DELAY = 3       # early_bit of cycle n + 3 decides p_own of cycle n
EQUALIZER_TAPS = 10
MAIN_TAP = 2


def default_cfg(**changes):
    cfg = {
        "gain_ref": 32,
        "gain_shift": 10,
        "offset_shift": 10,
        "kp_acq": 9,
        "ki_acq": 4,
        "kp_trk": 11,
        "ki_trk": 9,
        "g0": 40,
        "g1": 40,
    }
    cfg.update(changes)
    return cfg


def bit_response(t, pw50):
    """Response to one NRZ bit of a channel whose transition response is an error function."""
    kappa = 2.0 * math.sqrt(math.log(2.0)) / pw50
    erf = np.vectorize(math.erf)
    return 0.5 * (erf(kappa * (t + 0.5)) - erf(kappa * (t - 0.5)))


class Channel:
    """Samples of a recorded NRZ sequence taken by a clock with a frequency and phase error."""

    def __init__(self, cycles, pw50=2.0, amplitude=32.0, gain_error=1.0, offset=0.0,
                 noise=0.0, ppm=0.0, phase_step=0.0, step_cycle=0, initial_phase=0.0,
                 preamble=0, seed=1):
        rng = np.random.default_rng(seed)
        span = 5
        bits = rng.integers(0, 2, cycles + 2 * span + 64)
        pattern = np.array([1, 1, 0, 0])
        for j in range(min(preamble + span, len(bits))):
            bits[j] = pattern[j % 4]
        self.levels = 2 * bits - 1

        k = np.arange(cycles)
        time = k * (1.0 + ppm * 1e-6) + initial_phase + span
        time = time + np.where(k >= step_cycle, phase_step, 0.0)
        signal = np.zeros(cycles)
        for shift in range(-span, span + 1):
            index = np.floor(time).astype(int) + shift
            signal += self.levels[index] * bit_response(time - index, pw50)
        analog = 16.0 * (gain_error * amplitude * signal + offset)
        analog += rng.normal(0.0, 16.0 * noise, cycles)
        self.x = np.rint(analog).astype(int).tolist()
        self.time = time


def design_equalizer(pw50, amplitude, g0, g1, delay=0.5):
    """Least-squares equalizer to the target, for z sampled half a bit off the bit centres."""
    rng = np.random.default_rng(7)
    count = 20000
    levels = 2 * rng.integers(0, 2, count) - 1
    span = 5
    taps = np.arange(-span, span + 1)
    response = bit_response(taps + delay, pw50)
    z = 2.0 * amplitude * np.convolve(levels, response, mode="same")
    best = None
    rows = np.stack([2.0 * z[19 - k:count - 21 - k] / 256.0 for k in range(EQUALIZER_TAPS)], axis=1)
    for lag in range(-4, 8):
        targets = g0 * levels[20 - lag:count - 20 - lag] + g1 * levels[19 - lag:count - 21 - lag]
        coef, *_ = np.linalg.lstsq(rows, targets, rcond=None)
        error = np.mean((rows @ coef - targets) ** 2)
        if np.argmax(np.abs(coef)) != MAIN_TAP:
            continue
        if best is None or error < best[0]:
            best = (error, lag, coef)
    error, lag, coef = best
    return [int(round(c)) for c in coef], lag, error


class Equalizer:
    """Registered partial sum of one reader, main tap three registers behind z."""

    def __init__(self, coefficients):
        self.coefficients = coefficients
        self.history = [0] * len(coefficients)
        self.p = 0

    def clock(self, z):
        self.history = [z] + self.history[:-1]
        total = sum(c * v for c, v in zip(self.coefficients, self.history))
        self.p = saturate((total + 128) >> 8, 9)


class Detector:
    """Two-state Viterbi on y = 2 p with the best state as the early decision."""

    def __init__(self, g0, g1):
        self.g0 = g0
        self.g1 = g1
        self.metric = [0, 0]
        self.pipe = [0] * DETECTOR_DELAY

    def clock(self, y):
        new = []
        for bit in (0, 1):
            a = 2 * bit - 1
            candidates = []
            for previous in (0, 1):
                level = self.g0 * a + self.g1 * (2 * previous - 1)
                candidates.append(self.metric[previous] + abs(y - level))
            new.append(min(candidates))
        low = min(new)
        self.metric = [m - low for m in new]
        decision = 0 if new[0] <= new[1] else 1
        self.pipe = self.pipe[1:] + [decision]

    @property
    def early_bit(self):
        return self.pipe[0]


def sector_mode(cycle, start, acquisition):
    run = cycle >= start
    return {
        "run": int(run),
        "acq": int(start <= cycle < start + acquisition),
        "restart": int(cycle == start),
        "replay": 0,
    }


def run_loop(channel, cfg, cycles, start=4, acquisition=1000, coefficients=None,
             hook=None, record=None):
    """Run the closed loop, returning per-cycle outputs; record gets (inputs, outputs) pairs."""
    frontend = Frontend()
    afe = AnalogFrontEnd()
    equalizer = Equalizer(coefficients)
    detector = Detector(cfg["g0"], cfg["g1"])
    trace = []
    for cycle in range(cycles):
        outputs = frontend.outputs()
        inputs = {
            "rst": int(cycle < start - 1),
            "cfg": cfg,
            "mode": sector_mode(cycle, start, acquisition),
            "afe_sample": afe.sample(channel.x[cycle]),
            "replay_sample": 0,
            "p_own": equalizer.p,
            "early_bit": detector.early_bit,
            "clear_sticky": 0,
        }
        if hook is not None:
            hook(cycle, inputs)
        if record is not None:
            record.append((inputs, outputs))
        trace.append(outputs)
        frontend.step(inputs)
        detector.clock(2 * equalizer.p)
        equalizer.clock(outputs["z"])
        afe.clock(outputs["afe_gain"], outputs["afe_offset"])
    return trace, frontend
