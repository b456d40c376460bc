import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model.acs import Acs  # noqa: E402
from model.equalizer import Equalizer  # noqa: E402
from model.npbm import Npbm  # noqa: E402

TAPS = 10
TARGET = 40
AMPLITUDE = 40.0
RESPONSES = ([0.08, 1.0, 0.85, 0.25, 0.08], [0.05, 1.0, 0.9, 0.3, 0.05])
DETECTOR_DELAY = 3

# LIMITS
BER_LIMIT = 2e-3
MSE_RATIO_LIMIT = 1.15
MSE_GAIN_LIMIT = 0.8


def channel(seed, cycles, sigma):
    # Bit n has its main cursor in z(n - 3), which the main tap (index 2) brings to y(n).
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, cycles + 8)
    levels = 2.0 * bits - 1.0
    samples = []
    for response in RESPONSES:
        signal = np.zeros(cycles)
        for index, weight in enumerate(response):
            signal += weight * levels[4 - index:4 - index + cycles]
        noisy = np.rint(AMPLITUDE * signal + rng.normal(0.0, sigma, cycles))
        samples.append(np.clip(noisy, -128, 127).astype(int))
    return bits[:cycles], samples


def least_squares(bits, samples, fixed=None):
    # Coefficients that bring p0 + p1 to the target, with taps 2 and 3 optionally held.
    cycles = len(bits)
    levels = 2.0 * bits - 1.0
    rows = np.array([[samples[reader][n - 1 - tap] for reader in range(2) for tap in range(TAPS)]
                     for n in range(20, cycles)], dtype=float)
    target = TARGET * (levels[20:] + levels[19:-1])
    if fixed is None:
        solution, *_ = np.linalg.lstsq(rows, target, rcond=None)
    else:
        held = [index for index in range(2 * TAPS) if index % TAPS in (2, 3)]
        free = [index for index in range(2 * TAPS) if index % TAPS not in (2, 3)]
        remainder = target - rows[:, held] @ fixed[held]
        partial, *_ = np.linalg.lstsq(rows[:, free], remainder, rcond=None)
        solution = fixed.copy()
        solution[free] = partial
    return np.rint(256.0 * solution).astype(int).reshape(2, TAPS)


def run(bits, samples, coef, adapt, lms_shift=4, window=2000):
    equalizer = Equalizer(TAPS)
    npbm = Npbm()
    acs = Acs()
    cfg = {"adapt_en": adapt, "lms_shift": lms_shift, "g0": TARGET, "g1": TARGET,
           "pred1": [0] * 8, "pred2": [0] * 8}
    levels = 2 * bits - 1
    cycles = len(bits)
    errors = 0
    counted = 0
    squares = []
    mse = []
    for cycle in range(cycles):
        equalizer_out = equalizer.outputs()
        npbm_out = npbm.outputs()
        acs_out = acs.outputs()
        mode = {"run": 1, "acq": 0, "restart": int(cycle == 0), "replay": 0}
        equalizer.step({"rst": 0, "cfg": cfg, "mode": mode, "cfg_coef": coef.tolist(),
                        "z0": int(samples[0][cycle]), "z1": int(samples[1][cycle]),
                        "early_bit": acs_out["early_bit"]})
        npbm.step({"rst": 0, "cfg": cfg, "p0": equalizer_out["p0"], "p1": equalizer_out["p1"]})
        acs.step({"rst": 0, "bm": npbm_out["bm"]})

        if cycle >= 20:
            error = equalizer_out["p0"] + equalizer_out["p1"] - TARGET * (levels[cycle] + levels[cycle - 1])
            squares.append(error * error)
            if len(squares) == window:
                mse.append(float(np.mean(squares)))
                squares = []
        if cycle >= cycles // 2:
            counted += 1
            errors += int(acs_out["early_bit"] != bits[cycle - DETECTOR_DELAY])
    return errors, counted, mse, np.array(equalizer.outputs()["coef_now"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sigma", type=float, default=14.0, help="noise of the error-rate check, in z units")
    parser.add_argument("--cycles", type=int, default=40000)
    args = parser.parse_args()
    failures = []

    # EQUALIZER DESIGN
    train_bits, train_samples = channel(11, 20000, 8.0)
    full = least_squares(train_bits, train_samples)
    design = least_squares(train_bits, train_samples, full.reshape(-1) / 256.0)
    print("designed coefficients, reader 0:", design[0].tolist())
    print("designed coefficients, reader 1:", design[1].tolist())

    # EARLY DECISIONS
    for sigma in sorted({args.sigma, 12.0, 16.0, 18.0}):
        bits, samples = channel(21, args.cycles, sigma)
        errors, counted, mse, _ = run(bits, samples, design, adapt=0)
        rate = errors / counted
        checked = sigma == args.sigma
        print("sigma %.1f: early-decision errors %d of %d (%.2e), MSE of y %.1f%s"
              % (sigma, errors, counted, rate, np.mean(mse), "" if checked else ", not checked"))
        if checked and rate > BER_LIMIT:
            failures.append("early-decision error rate %.2e above %.0e" % (rate, BER_LIMIT))

    # LMS FROM A PERTURBED START
    rng = np.random.default_rng(31)
    perturbed = design.copy()
    for reader in range(2):
        for tap in range(TAPS):
            if tap not in (2, 3):
                perturbed[reader, tap] += int(rng.choice([-1, 1]) * rng.integers(8, 17))
    bits, samples = channel(41, args.cycles, 10.0)
    _, _, reference_mse, _ = run(bits, samples, design, adapt=0)
    _, _, stuck_mse, _ = run(bits, samples, perturbed, adapt=0)
    errors, counted, adapted_mse, final = run(bits, samples, perturbed, adapt=1)
    reference = float(np.mean(reference_mse))
    stuck = float(np.mean(stuck_mse))
    settled = float(np.mean(adapted_mse[-3:]))
    print("LMS at sigma 10.0: MSE of y %.1f at the perturbed start, %.1f after %d cycles, %.1f for the design"
          % (stuck, settled, args.cycles, reference))
    print("MSE by window of 2000 cycles:", " ".join("%.0f" % value for value in adapted_mse))
    print("main taps after adaptation:", final[:, 2:4].tolist(), "programmed:", perturbed[:, 2:4].tolist())
    print("early-decision errors while adapting, second half: %d of %d" % (errors, counted))
    if settled > MSE_RATIO_LIMIT * reference:
        failures.append("LMS settled at MSE %.1f, above %.2f times the design's %.1f"
                        % (settled, MSE_RATIO_LIMIT, reference))
    if settled > MSE_GAIN_LIMIT * stuck:
        failures.append("LMS gained too little over the perturbed start")
    if not np.array_equal(final[:, 2:4], perturbed[:, 2:4]):
        failures.append("main taps moved")
    if errors / counted > BER_LIMIT:
        failures.append("error rate while adapting above %.0e" % BER_LIMIT)

    for failure in failures:
        print("FAIL:", failure)
    print("channel check", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
