import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model.sova import (  # noqa: E402
    PASS_LENGTH, Sova, backward_step, decide, saturate_cost, scale_reliability)

OUTPUT_DELAY = 390       # word input to output registers
DIRECTED_MERGE = 700     # step of the directed case merge, counted from its reset
DIRECTED_DIFF = 40


# ACS STAND-IN
def acs_stream(steps, noise, seed):
    """Words and relative metrics of an 8-state detector on a 4-tap target with noise."""
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, steps + 4)
    levels = 2 * bits - 1
    taps = (12, 8, 3, 1)
    metric = [0] * 8
    words = []
    rels = []
    sent = []
    for n in range(steps):
        history = levels[n:n + 4][::-1]
        sample = sum(tap * level for tap, level in zip(taps, history))
        sample = int(round(sample + rng.normal(0.0, noise)))
        word = 0
        next_metric = [0] * 8
        for state in range(8):
            newest = 2 * (state >> 2) - 1
            previous = 2 * ((state >> 1) & 1) - 1
            oldest = 2 * (state & 1) - 1
            candidate = []
            for decision in (0, 1):
                target = taps[0] * newest + taps[1] * previous + taps[2] * oldest
                target += taps[3] * (2 * decision - 1)
                branch = min(63, abs(sample - target))
                candidate.append(metric[(2 * state) % 8 + decision] + branch)
            choice = 1 if candidate[1] < candidate[0] else 0
            next_metric[state] = candidate[choice]
            word |= choice << state
            word |= min(127, abs(candidate[1] - candidate[0])) << (8 + 7 * state)
        best = min(next_metric)
        metric = [value - best for value in next_metric]
        words.append(word)
        rels.append([min(255, value) for value in metric])
        sent.append(int(bits[n + 3]))
    return words, rels, sent


def directed_stream(steps):
    """All survivors on predecessor 2s mod 8, so the ML path stays in state 0."""
    words = []
    for n in range(steps):
        diffs = [DIRECTED_DIFF] * 8
        if n == DIRECTED_MERGE:
            diffs[0] = 2
        if n == DIRECTED_MERGE - 1:
            diffs[1] = 1
        word = 0
        for state in range(8):
            word |= diffs[state] << (8 + 7 * state)
        words.append(word)
    rels = [[0] + [DIRECTED_DIFF] * 7 for _ in range(steps)]
    return words, rels


def ml_merge_reliability(words, end, bit_step):
    """Least difference over the merges into the ML path whose competitor has the other bit_step."""
    def survivor(state, step):
        return (2 * state) % 8 + ((words[step] >> state) & 1)

    ml_state = {end: 0}
    for step in range(end, bit_step, -1):
        ml_state[step - 1] = survivor(ml_state[step], step)
    best = None
    for merge in range(bit_step + 1, end + 1):
        state = ml_state[merge]
        rival = (2 * state) % 8 + 1 - ((words[merge] >> state) & 1)
        for step in range(merge - 1, bit_step, -1):
            rival = survivor(rival, step)
        if rival >> 2 != ml_state[bit_step] >> 2:
            diff = (words[merge] >> (8 + 7 * state)) & 127
            best = diff if best is None else min(best, diff)
    return best


# STIMULUS
class Stimulus:
    def __init__(self):
        self.cycles = []

    def add(self, rst, word, rel, data, first, scale):
        self.cycles.append((rst, word, rel, data, first, scale))

    def reset(self, length):
        for _ in range(length):
            self.add(1, 0, [0] * 8, 0, 0, 64)

    def segment(self, words, rels, flags, scales):
        # Word of step n in cycle n + 2 and its relative metrics in cycle n + 3, flags by cycle
        for cycle in range(len(words) + 2):
            word = words[cycle - 2] if cycle >= 2 else 0
            rel = rels[cycle - 3] if cycle >= 3 else [0] * 8
            data, first = flags[cycle] if cycle < len(flags) else (0, 0)
            self.add(0, word, rel, data, first, scales(cycle))


def sectors(steps, spans):
    """Flags by cycle for sectors given as (first step, data bits)."""
    flags = [(0, 0)] * (steps + 2)
    for start, length in spans:
        for n in range(start, start + length):
            flags[n + 2] = (1, 1 if n == start else 0)
    return flags


def run_model(stimulus):
    sova = Sova()
    cfg = {"rel_scale": 64}
    observed = []
    for rst, word, rel, data, first, scale in stimulus.cycles:
        observed.append(sova.outputs())
        cfg["rel_scale"] = scale
        sova.step({"rst": rst, "word": word, "rel_metric": rel, "data_flag": data,
                   "first_flag": first, "cfg": cfg, "mode": {}})
    return observed


# REFERENCE CHECKS
def backward_pass(local, newest):
    """Decisions by distance from the newest step of a pass, from cycle-indexed stimulus."""
    cost = list(local[newest + 3][2])
    result = {0: decide(cost)}
    for t in range(newest, max(newest - 2 * PASS_LENGTH + 1, -2), -1):
        cost = [saturate_cost(value) for value in backward_step(cost, local[t + 2][1])]
        result[newest - t + 1] = decide(cost)
    return result


def check_against_definition(stimulus, observed, flag_rule_windows):
    """Bits, reliabilities, flags and busy from the max-log definition, per reset segment."""
    errors = []
    start = 0
    cycles = stimulus.cycles
    for index in range(len(cycles) + 1):
        if index < len(cycles) and not cycles[index][0]:
            continue
        segment = range(start, index)
        start = index + 1
        if not segment:
            continue
        local = [cycles[c] for c in segment]
        passes = {}
        for offset, c in enumerate(segment):
            # The result of the last stimulus cycle is never observed
            if c + 1 == len(observed):
                break
            out = observed[c + 1]
            cycle = offset + 1
            in_rule = any(low <= c <= high for low, high in flag_rule_windows)

            # Busy from the data flags of the last 390 cycles
            busy = any(local[k][3] for k in range(max(0, cycle - OUTPUT_DELAY), cycle))
            if out["busy"] != int(busy):
                errors.append("cycle %d: busy %d, expected %d" % (c + 1, out["busy"], busy))

            if cycle < OUTPUT_DELAY:
                if out["dec_valid"]:
                    errors.append("cycle %d: valid before any step can arrive" % (c + 1))
                continue
            presented = cycle - OUTPUT_DELAY
            if in_rule and (out["dec_valid"], out["dec_sector_start"]) != local[presented][3:5]:
                errors.append("cycle %d: flags %d %d, expected %d %d" % (
                    c + 1, out["dec_valid"], out["dec_sector_start"], *local[presented][3:5]))
            if not out["dec_valid"]:
                if out["dec_bit"] or out["dec_rel"]:
                    errors.append("cycle %d: data not held at 0" % (c + 1))
                continue

            step = presented - 2
            newest = step + PASS_LENGTH + (-(step + PASS_LENGTH)) % PASS_LENGTH
            if newest not in passes:
                passes[newest] = backward_pass(local, newest)
            bit, opposite = passes[newest][newest - step]
            scale = local[newest + 7 + (newest - step) // 2][5]
            expected = bit * 32 + scale_reliability(opposite, scale)
            if (out["dec_bit"], out["dec_rel"]) != (bit, expected):
                errors.append("cycle %d (step %d): bit %d rel %d, expected %d %d" % (
                    c + 1, step, out["dec_bit"], out["dec_rel"], bit, expected))
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    stimulus = Stimulus()
    rule_windows = []
    failures = []

    # Detector traffic with sectors at unit scale
    stimulus.reset(3)
    steps = 6000
    words, rels, sent = acs_stream(steps, noise=2.0, seed=11)
    spans = [(300, 1500), (2200, 1), (2260, 30), (2700, 900), (3700, 1800)]
    origin = len(stimulus.cycles)
    stimulus.segment(words, rels, sectors(steps, spans), lambda cycle: 64)
    rule_windows.append((origin, len(stimulus.cycles) - 1))
    traffic = (origin, sent, spans)

    # Sectors as close as the flag rule allows, three first data bits in every 390 steps
    stimulus.reset(1)
    words, rels, _ = acs_stream(2000, noise=2.0, seed=14)
    starts = [100, 351, 489, 740, 878, 1129, 1267, 1518]
    spans = [(start, 250 if index % 2 == 0 else 2) for index, start in enumerate(starts)]
    origin = len(stimulus.cycles)
    stimulus.segment(words, rels, sectors(2000, spans), lambda cycle: 64)
    rule_windows.append((origin, len(stimulus.cycles) - 1))

    # Directed case where the max-log rule and the ML-merge rule differ
    stimulus.reset(1)
    directed_steps = 1200
    words_directed, rels_directed = directed_stream(directed_steps)
    origin_directed = len(stimulus.cycles)
    stimulus.segment(words_directed, rels_directed,
                     sectors(directed_steps, [(400, 400)]), lambda cycle: 64)
    rule_windows.append((origin_directed, len(stimulus.cycles) - 1))

    # Noisier traffic with scale changes, cut by a one-cycle reset in mid-sector
    stimulus.reset(1)
    words, rels, _ = acs_stream(4000, noise=6.0, seed=12)
    scales = lambda cycle: (64, 100, 255, 0, 17, 1)[(cycle // 700) % 6]  # noqa: E731
    origin = len(stimulus.cycles)
    stimulus.segment(words[:2500], rels[:2500], sectors(2500, [(100, 2400)]), scales)
    rule_windows.append((origin, len(stimulus.cycles) - 1))

    # Data flag set in the first cycle after the reset
    stimulus.reset(1)
    flags = sectors(1500, [(700, 500)])
    flags[:602] = [(1, 1)] + [(1, 0)] * 601
    origin = len(stimulus.cycles)
    stimulus.segment(words[2500:], rels[2500:], flags, scales)
    rule_windows.append((origin, len(stimulus.cycles) - 1))

    # Unconstrained words and flags, flag changes faster than the queue drains
    stimulus.reset(2)
    rng = np.random.default_rng(13)
    steps = 3000
    words = [(int(high) << 32) | int(low) for high, low in
             zip(rng.integers(0, 1 << 32, steps), rng.integers(0, 1 << 32, steps))]
    rels = [[int(value) for value in rng.integers(0, 256, 8)] for _ in range(steps)]
    flags = [(int(rng.random() < 0.5), int(rng.random() < 0.2)) for _ in range(steps + 2)]
    stimulus.segment(words, rels, flags, lambda cycle: int(rng.integers(0, 256)))

    observed = run_model(stimulus)

    # MODEL AGAINST THE DEFINITION
    failures += check_against_definition(stimulus, observed, rule_windows)

    # Hard decisions against the sent bits, step n leaves in cycle n + 392
    origin, sent, spans = traffic
    wrong = 0
    total = 0
    for start, length in spans:
        for n in range(start, start + length):
            out = observed[origin + n + OUTPUT_DELAY + 2]
            total += 1
            wrong += out["dec_bit"] != sent[n] or not out["dec_valid"]
    if wrong:
        failures.append("%d of %d decisions differ from the sent bits" % (wrong, total))

    # Directed case: the bit at merge - 4 costs 3 by max-log and 40 by the ML merges alone
    target = DIRECTED_MERGE - 4
    merge_only = ml_merge_reliability(words_directed, target + 2 * PASS_LENGTH - 1, target)
    if merge_only != DIRECTED_DIFF:
        failures.append("directed case: ML merges give %s" % merge_only)
    for n in range(400, 800):
        out = observed[origin_directed + n + OUTPUT_DELAY + 2]
        expected = {target: 3, target + 1: 2}.get(n, 31)
        if (out["dec_valid"], out["dec_bit"], out["dec_rel"]) != (1, 0, expected):
            failures.append("directed case step %d: valid %d bit %d rel %d, expected rel %d" % (
                n, out["dec_valid"], out["dec_bit"], out["dec_rel"], expected))

    for line in failures[:20]:
        print("model: " + line)
    if failures:
        print("model: %d reference mismatches" % len(failures))
        sys.exit(1)

    # FILES FOR THE TESTBENCH
    with open(folder / "stimulus.hex", "w") as handle:
        for rst, word, rel, data, first, scale in stimulus.cycles:
            packed = 0
            for state in range(8):
                packed |= rel[state] << (8 * state)
            value = (rst << 138) | (data << 137) | (first << 136) | (scale << 128)
            value |= (word << 64) | packed
            handle.write("%035x\n" % value)
    with open(folder / "expected.hex", "w") as handle:
        for o in observed:
            value = (o["dec_valid"] << 9) | (o["dec_bit"] << 8) | (o["dec_rel"] << 2)
            value |= (o["dec_sector_start"] << 1) | o["busy"]
            handle.write("%03x\n" % value)
    (folder / "cycles").write_text("%d\n" % len(stimulus.cycles))
    print("model: %d cycles, reference checks passed" % len(stimulus.cycles))


if __name__ == "__main__":
    main()
