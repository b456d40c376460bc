def wrap_signed(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


# Target t(b, b') = g0 (2b - 1) + g1 (2b' - 1), indexed [b][b']
def target_levels(cfg):
    g0 = wrap_signed(cfg["g0"], 8)
    g1 = wrap_signed(cfg["g1"], 8)
    return [[g0 * (2 * newest - 1) + g1 * (2 * previous - 1) for previous in range(2)] for newest in range(2)]


# Direct form of one branch metric, against which the pipelined model is checked
def branch_metric(y, y_prev, y_prev2, branch, cfg):
    level = target_levels(cfg)
    state = branch >> 1
    b0 = (state >> 2) & 1
    b1 = (state >> 1) & 1
    b2 = state & 1
    b3 = branch & 1
    pred1 = wrap_signed(cfg["pred1"][state], 6)
    pred2 = wrap_signed(cfg["pred2"][state], 6)
    value = 32 * (y - level[b0][b1]) - pred1 * (y_prev - level[b1][b2]) - pred2 * (y_prev2 - level[b2][b3])
    return min(63, (abs(value) + 16) >> 5)


class Npbm:
    def __init__(self):
        self.reset()

    def reset(self, cfg=None):
        # History starts at the term of a zero error
        level = target_levels(cfg) if cfg is not None else [[0, 0], [0, 0]]
        self.history = [32 * level[(branch >> 3) & 1][(branch >> 2) & 1] for branch in range(16)]
        self.first = [0] * 8
        self.second = [0] * 16
        self.bm = [0] * 16

    def outputs(self):
        return {"bm": list(self.bm)}

    def step(self, inputs):
        cfg = inputs["cfg"]
        if inputs["rst"]:
            self.reset(cfg)
            return

        y = wrap_signed(inputs["p0"], 9) + wrap_signed(inputs["p1"], 9)
        level = target_levels(cfg)
        pred1 = [wrap_signed(value, 6) for value in cfg["pred1"]]
        pred2 = [wrap_signed(value, 6) for value in cfg["pred2"]]

        # BRANCH METRICS OF THIS y
        next_bm = [0] * 16
        for branch in range(16):
            value = 32 * y - self.first[branch >> 1] - self.second[branch]
            next_bm[branch] = min(63, (abs(value) + 16) >> 5)

        # TERMS OF LATER METRICS
        # error[b][c]   = y - t(b, c)
        # first[s]      = pred1[s] error[b1][b2], used one cycle on
        # history[2s+d] = pred2[s] error[b2][d] + 32 t(b0, b1), copied to second and used two cycles on
        error = [[y - level[newer][older] for older in range(2)] for newer in range(2)]
        next_first = [0] * 8
        next_history = [0] * 16
        for state in range(8):
            b0 = (state >> 2) & 1
            b1 = (state >> 1) & 1
            b2 = state & 1
            next_first[state] = pred1[state] * error[b1][b2]
            for origin in range(2):
                next_history[2 * state + origin] = pred2[state] * error[b2][origin] + 32 * level[b0][b1]

        # COMMIT
        self.bm = next_bm
        self.second = list(self.history)
        self.first = next_first
        self.history = next_history
