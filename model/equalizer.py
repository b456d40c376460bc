MAIN_TAPS = (2, 3)


def wrap_signed(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(high, max(low, value))


def sign(value):
    return (value > 0) - (value < 0)


class Equalizer:
    def __init__(self, taps=10):
        if not 8 <= taps <= 14:
            raise ValueError("EQ_TAPS must be 8 to 14")
        self.taps = taps
        self.adapted = [(reader, tap) for reader in range(2) for tap in range(taps) if tap not in MAIN_TAPS]
        self.line_depth = taps + 4
        self.reset()

    def reset(self):
        taps = self.taps

        # CHAIN
        self.chain = [[0] * taps for _ in range(2)]
        self.partial = [0, 0]

        # COEFFICIENTS
        self.store = [[0] * taps for _ in range(2)]
        self.pointer = 0

        # ERROR SIGN PIPELINE
        self.y_sum = 0
        self.candidate = [[0, 0], [0, 0]]
        self.half = [0, 0]
        self.error_sign = 0

        # REGRESSOR LINES, index d holds the sign of z(m - d)
        self.regressor = [[0] * (self.line_depth + 1) for _ in range(2)]

    def outputs(self):
        return {
            "p0": self.partial[0],
            "p1": self.partial[1],
            "coef_now": [[value >> 6 for value in self.store[reader]] for reader in range(2)],
        }

    def step(self, inputs):
        if inputs["rst"]:
            self.reset()
            return

        cfg = inputs["cfg"]
        mode = inputs["mode"]
        taps = self.taps
        samples = (wrap_signed(inputs["z0"], 8), wrap_signed(inputs["z1"], 8))
        early_bit = inputs["early_bit"] & 1

        # CHAIN
        next_chain = []
        next_partial = []
        for reader in range(2):
            sample = samples[reader]
            coef = [value >> 6 for value in self.store[reader]]
            chain = self.chain[reader]
            updated = [0] * taps
            updated[taps - 1] = coef[taps - 1] * sample
            for tap in range(1, taps - 1):
                updated[tap] = chain[tap + 1] + coef[tap] * sample
            total = chain[1] + coef[0] * sample
            next_chain.append(updated)
            next_partial.append(saturate((total + 128) >> 8, 9))

        # ERROR SIGN PIPELINE
        g0 = wrap_signed(cfg["g0"], 8)
        g1 = wrap_signed(cfg["g1"], 8)
        next_y_sum = self.partial[0] + self.partial[1]
        next_candidate = [
            [sign(self.y_sum - g0 * (2 * newest - 1) - g1 * (2 * previous - 1)) for previous in range(2)]
            for newest in range(2)
        ]
        next_half = [self.candidate[newest][early_bit] for newest in range(2)]
        next_error_sign = self.half[early_bit]

        # REGRESSOR LINES
        next_regressor = []
        for reader in range(2):
            line = self.regressor[reader]
            next_regressor.append([0, sign(samples[reader])] + line[1:self.line_depth])

        # COEFFICIENT UPDATE
        next_store = [list(row) for row in self.store]
        next_pointer = self.pointer
        if mode["restart"]:
            for reader in range(2):
                for tap in range(taps):
                    next_store[reader][tap] = wrap_signed(inputs["cfg_coef"][reader][tap], 10) << 6
            next_pointer = 0
        elif mode["run"] and not mode["acq"] and cfg["adapt_en"]:
            reader, tap = self.adapted[self.pointer]
            direction = self.error_sign * self.regressor[reader][tap + 5]
            step = direction << (cfg["lms_shift"] & 15)
            next_store[reader][tap] = saturate(self.store[reader][tap] - step, 16)
            next_pointer = (self.pointer + 1) % len(self.adapted)

        # COMMIT
        self.chain = next_chain
        self.partial = next_partial
        self.y_sum = next_y_sum
        self.candidate = next_candidate
        self.half = next_half
        self.error_sign = next_error_sign
        self.regressor = next_regressor
        self.store = next_store
        self.pointer = next_pointer
