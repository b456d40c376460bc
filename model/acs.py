METRIC_MODULUS = 1024


def metric_below(first, second):
    # Modular comparison, exact while the spread stays below half the modulus
    return (first - second) % METRIC_MODULUS >= METRIC_MODULUS // 2


class Acs:
    def __init__(self):
        self.reset()

    def reset(self):
        self.path_metric = [0] * 8
        self.word = 0
        self.early_bit = 0
        self.rel_metric = [0] * 8

    def outputs(self):
        return {
            "early_bit": self.early_bit,
            "word": self.word,
            "rel_metric": list(self.rel_metric),
        }

    def step(self, inputs):
        if inputs["rst"]:
            self.reset()
            return

        bm = inputs["bm"]
        metric = self.path_metric

        # ADD COMPARE SELECT
        next_metric = [0] * 8
        word = 0
        for state in range(8):
            origin = (2 * state) % 8
            candidate0 = (metric[origin] + bm[2 * state]) % METRIC_MODULUS
            candidate1 = (metric[origin + 1] + bm[2 * state + 1]) % METRIC_MODULUS
            delta = (candidate1 - candidate0) % METRIC_MODULUS
            if delta >= METRIC_MODULUS // 2:
                next_metric[state] = candidate1
                word |= 1 << state
                magnitude = METRIC_MODULUS - delta
            else:
                next_metric[state] = candidate0
                magnitude = delta
            word |= min(127, magnitude) << (8 + 7 * state)

        # BEST STATE
        best = 0
        for state in range(1, 8):
            if metric_below(metric[state], metric[best]):
                best = state
        spread = max((value - metric[best]) % METRIC_MODULUS for value in metric)
        if spread >= METRIC_MODULUS // 2:
            raise AssertionError("path metric spread %d reaches half the modulus" % spread)

        # COMMIT
        self.path_metric = next_metric
        self.word = word
        self.early_bit = (best >> 2) & 1
        self.rel_metric = [min(255, (value - metric[best]) % METRIC_MODULUS) for value in metric]
