import sys

import numpy as np

from harness import Channel, default_cfg, design_equalizer, run_loop

from model import frontend as fe

START = 4
ACQUISITION = 1000
GAIN_ERROR = 1.15
OFFSET = 3.0
NOISE = 0.5
PHASE_TOLERANCE = 2.0       # phase steps of 1/32 sample
PHASE_LIMIT = 1500          # cycles to settle after the start or the step
CODE_TOLERANCE = 1.0        # codes, on a moving average
CODE_AVERAGE = 256
CODE_LIMIT = 4000           # cycles to settle within the tolerance of the final value

SETTLING = [
    # name, cycles, initial phase, ppm, step, step cycle
    ("start +0.4, +30 ppm", 12000, 0.4, 30.0, 0.0, 0),
    ("start -0.4, -30 ppm", 12000, -0.4, -30.0, 0.0, 0),
    ("step +0.4, -30 ppm", 12000, 0.0, -30.0, 0.4, 5000),
    ("step -0.4, +30 ppm", 12000, 0.0, 30.0, -0.4, 5000),
]

WINDOW = [
    # name, cycles, initial phase, ppm, lock must hold
    ("start 0, +30 ppm", 40000, 0.0, 30.0, True),
    ("start 0, -30 ppm", 40000, 0.0, -30.0, True),
    ("start -0.4, +30 ppm", 40000, -0.4, 30.0, True),
    ("start 0, +40 ppm", 40000, 0.0, 40.0, False),
]


def simulate(cfg, coefficients, cycles, initial_phase, ppm, step=0.0, step_cycle=0):
    channel = Channel(cycles, gain_error=GAIN_ERROR, offset=OFFSET, noise=NOISE, ppm=ppm,
                      initial_phase=initial_phase, phase_step=step, step_cycle=step_cycle,
                      preamble=ACQUISITION, seed=5)
    frontends = []
    phases = []
    original = fe.Frontend.__init__

    def capture(self):
        original(self)
        frontends.append(self)

    def hook(cycle, inputs):
        phases.append(frontends[0].phase_acc / (1 << fe.FRACTION_BITS))

    fe.Frontend.__init__ = capture
    try:
        trace, _ = run_loop(channel, cfg, cycles, start=START, acquisition=ACQUISITION,
                            coefficients=coefficients, hook=hook)
    finally:
        fe.Frontend.__init__ = original

    # Phase steps from the centre that put z half a bit off the bit centres, as the equalizer expects
    ideal = 48.0 + 32.0 * (channel.time - np.arange(cycles) - 5.0)
    error = np.array(phases) - ideal
    slip = np.round((error - error[START]) / 32.0)
    lost = next((n for n, outputs in enumerate(trace) if outputs["lock_lost"]), None)
    return trace, np.array(phases), error, slip, lost


def settled_after(values, target, tolerance, begin):
    outside = np.nonzero(np.abs(values[begin:] - target) > tolerance)[0]
    if len(outside) == 0:
        return 0
    return int(outside[-1]) + 1


def main():
    cfg = default_cfg()
    coefficients, _, _ = design_equalizer(2.0, 32.0, cfg["g0"], cfg["g1"])
    gain_ideal = 64.0 / GAIN_ERROR - 32.0
    offset_ideal = 32.0 - 2.0 * OFFSET * 16.0 * (32.0 + gain_ideal) / 1024.0
    failures = []

    print(f"channel alone needs gain code {gain_ideal:.2f} and offset code {offset_ideal:.2f}")
    print(f"{'case':22s} {'phase':>6s} {'bias':>6s} {'jitter':>6s} {'slips':>6s} {'gain':>6s} {'offset':>6s} "
          f"{'codes':>6s} {'lost':>6s}")
    for name, cycles, initial_phase, ppm, step, step_cycle in SETTLING:
        trace, _, error, slip, lost = simulate(cfg, coefficients, cycles, initial_phase, ppm, step, step_cycle)
        begin = step_cycle if step_cycle else START
        wrapped = error - 32.0 * np.round((error - error[-1]) / 32.0)
        bias = float(np.mean(wrapped[begin + PHASE_LIMIT:]))
        jitter = float(np.std(wrapped[begin + PHASE_LIMIT:]))
        phase_settle = settled_after(wrapped, bias, PHASE_TOLERANCE, begin)
        slips = int(abs(slip[-1] - slip[begin + 1]))

        kernel = np.ones(CODE_AVERAGE) / CODE_AVERAGE
        gain = np.convolve([outputs["afe_gain"] for outputs in trace], kernel, mode="same")
        offset = np.convolve([outputs["afe_offset"] for outputs in trace], kernel, mode="same")
        gain_final = float(np.mean(gain[-cycles // 4:-CODE_AVERAGE]))
        offset_final = float(np.mean(offset[-cycles // 4:-CODE_AVERAGE]))
        gain_settle = settled_after(gain[:-CODE_AVERAGE], gain_final, CODE_TOLERANCE, START)
        offset_settle = settled_after(offset[:-CODE_AVERAGE], offset_final, CODE_TOLERANCE, START)
        codes = f"{gain_final:.1f}/{offset_final:.1f}"
        print(f"{name:22s} {phase_settle:6d} {bias:6.2f} {jitter:6.2f} {slips:6d} {gain_settle:6d} "
              f"{offset_settle:6d} {codes:>6s} {lost if lost is not None else '-':>6}")

        if lost is not None:
            failures.append(f"{name}: lock lost at cycle {lost}")
        if phase_settle > PHASE_LIMIT:
            failures.append(f"{name}: phase settled {phase_settle} cycles after {begin}")
        if step_cycle and slips:
            failures.append(f"{name}: the step slipped the phase by {slips} sample")
        if max(gain_settle, offset_settle) > CODE_LIMIT:
            failures.append(f"{name}: codes settled after {max(gain_settle, offset_settle)} cycles")

    print()
    print(f"{'case':22s} {'start':>6s} {'end':>6s} {'lost':>6s}")
    for name, cycles, initial_phase, ppm, keep_lock in WINDOW:
        trace, phases, _, _, lost = simulate(cfg, coefficients, cycles, initial_phase, ppm)
        settled = phases[START + PHASE_LIMIT]
        final = trace[-1]["window_offset"] * 32 + trace[-1]["phase"]
        print(f"{name:22s} {settled:6.1f} {final:6d} {lost if lost is not None else '-':>6}")
        if keep_lock and lost is not None:
            failures.append(f"{name}: lock lost at cycle {lost}")
        if not keep_lock and lost is None:
            failures.append(f"{name}: drift past the window did not set lock_lost")

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
