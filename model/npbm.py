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

    def reset(self):
        self.error_prev = [[0, 0], [0, 0]]
        self.first = [0] * 8
        self.second = [0] * 16
        self.bm = [0] * 16

    def outputs(self):
        return {"bm": list(self.bm)}

    def step(self, inputs):
        if inputs["rst"]:
            self.reset()
            return

        cfg = inputs["cfg"]
        y = wrap_signed(inputs["p0"], 9) + wrap_signed(inputs["p1"], 9)
        level = target_levels(cfg)
        pred1 = [wrap_signed(value, 6) for value in cfg["pred1"]]
        pred2 = [wrap_signed(value, 6) for value in cfg["pred2"]]

        # BRANCH METRICS OF THIS y
        first = self.first
        second = self.second
        next_bm = [0] * 16
        for branch in range(16):
            value = 32 * y - first[branch >> 1] - second[branch]
            next_bm[branch] = min(63, (abs(value) + 16) >> 5)

        # TERMS FOR THE NEXT y
        # error[b][c]  = y - t(b, c)
        # first[s]     = pred1[s] error[b1][b2]
        # second[2s+d] = pred2[s] error_prev[b2][d] + 32 t(b0, b1)
        error = [[y - level[newer][older] for older in range(2)] for newer in range(2)]
        next_first = [0] * 8
        next_second = [0] * 16
        for state in range(8):
            b0 = (state >> 2) & 1
            b1 = (state >> 1) & 1
            b2 = state & 1
            next_first[state] = pred1[state] * error[b1][b2]
            for origin in range(2):
                next_second[2 * state + origin] = pred2[state] * self.error_prev[b2][origin] + 32 * level[b0][b1]

        # COMMIT
        self.bm = next_bm
        self.first = next_first
        self.second = next_second
        self.error_prev = error
