from .interp_table import COEFFICIENTS, TAPS

# PHASE REGISTER
FRACTION_BITS = 18
PHASE_MAX = 96 * (1 << FRACTION_BITS) - 1
PHASE_START = 48 * (1 << FRACTION_BITS)      # offset 1, phase 16

# LOOP FILTER
SHIFT_BASE = 15                             # gain 2^(15 - k)
PROPORTIONAL_BITS = 26
INCREMENT_BITS = 27
INTEGRATOR_BITS = 26
INTEGRATOR_EXTRA = 12                       # integrator LSB is 2^-12 of a phase_acc LSB

# GAIN AND OFFSET CODES
CODE_BITS = 6
CODE_FRACTION_BITS = 16
CODE_INTEGRATOR_MAX = (1 << (CODE_BITS + CODE_FRACTION_BITS)) - 1
CODE_RESET = 32 << CODE_FRACTION_BITS

# ANALOG FRONT END
AFE_DELAY = 4

# Edges from the input register to the phase update, by window offset
LOOP_EDGES = (13, 14, 15)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sign(value):
    return (value > 0) - (value < 0)


def afe_response(x, gain, offset):
    """Port sample for analog value x (1/16 LSB) under the given codes."""
    return saturate((x * (32 + gain) + 512 * (offset - 32) + 512) >> 10, 7)


class AnalogFrontEnd:
    """Converter whose codes take effect AFE_DELAY cycles after they leave the port."""

    def __init__(self):
        self.history = [(32, 32)] * AFE_DELAY

    def sample(self, x):
        gain, offset = self.history[0]
        return afe_response(x, gain, offset)

    def clock(self, gain, offset):
        self.history = self.history[1:] + [(gain, offset)]


class Frontend:

    def __init__(self):
        self.reset()

    def reset(self):
        # window, position 0 is the input register
        self.window = [0] * 8
        self.product = [0] * TAPS
        self.z = 0
        self.z_magnitude = 0

        # detector alignment
        self.p_delay = [0, 0]
        self.early_prev = 0
        self.g0p = 0
        self.g1p = 0
        self.g0p_prev = 0
        self.g1p_prev = 0
        self.g0p_old = 0
        self.partial = 0
        self.hypotheses = [(0, 0), (0, 0)]

        # timing loop
        self.proportional = 0
        self.increment = 0
        self.integrator = 0
        self.phase_acc = PHASE_START
        self.lock_lost = 0

        # gain and offset
        self.gain_acc = CODE_RESET
        self.offset_acc = CODE_RESET

    def outputs(self):
        return {
            "z": self.z,
            "sample_q": self.window[0],
            "afe_gain": self.gain_acc >> CODE_FRACTION_BITS,
            "afe_offset": self.offset_acc >> CODE_FRACTION_BITS,
            "lock_lost": self.lock_lost,
            "window_offset": self.phase_acc >> (FRACTION_BITS + 5),
            "phase": (self.phase_acc >> FRACTION_BITS) & 31,
        }

    def step(self, inputs):
        if inputs["rst"]:
            self.reset()
            return

        cfg = inputs["cfg"]
        mode = inputs["mode"]
        p_own = to_signed(inputs["p_own"], 9)
        early_bit = inputs["early_bit"] & 1
        g0 = to_signed(cfg["g0"], 8)
        g1 = to_signed(cfg["g1"], 8)

        # INTERPOLATOR
        offset = self.phase_acc >> (FRACTION_BITS + 5)
        phase = (self.phase_acc >> FRACTION_BITS) & 31
        row = COEFFICIENTS[phase]
        window = self.window
        product = [window[offset + k] * row[k] for k in range(TAPS)]
        z = saturate((sum(self.product) + 16) >> 5, 8)
        z_magnitude = abs(self.z)

        if mode["replay"]:
            sample = to_signed(inputs["replay_sample"], 7)
        else:
            sample = to_signed(inputs["afe_sample"], 7)

        # DETECTOR ALIGNMENT
        # early_bit decides p_own of three cycles before
        a_now = 2 * early_bit - 1
        a_prev = 2 * self.early_prev - 1
        partial = a_now * (self.g1p_prev - self.g0p) - a_prev * self.g1p
        hypotheses = []
        for newest in (-1, 1):
            level = g0 * newest + g1 * a_now
            hypotheses.append((sign(level), sign(2 * self.p_delay[1] - level)))

        # TIMING LOOP
        proportional = self.proportional
        increment = self.increment
        integrator = self.integrator
        phase_acc = self.phase_acc
        lock_lost = self.lock_lost and not inputs["clear_sticky"]
        if mode["restart"]:
            proportional = 0
            increment = 0
            integrator = 0
            phase_acc = PHASE_START
        elif mode["run"]:
            if mode["acq"]:
                kp = cfg["kp_acq"]
                ki = cfg["ki_acq"]
            else:
                kp = cfg["kp_trk"]
                ki = cfg["ki_trk"]
            error = self.partial + a_now * self.g0p_old
            proportional = saturate(error << (SHIFT_BASE - kp), PROPORTIONAL_BITS)
            increment = saturate(error << (SHIFT_BASE - ki), INCREMENT_BITS)
            integrator = saturate(self.integrator + self.increment, INTEGRATOR_BITS)
            rounded = (self.integrator + (1 << (INTEGRATOR_EXTRA - 1))) >> INTEGRATOR_EXTRA
            total = self.phase_acc + self.proportional + rounded
            if total < 0:
                phase_acc = 0
                lock_lost = True
            elif total > PHASE_MAX:
                phase_acc = PHASE_MAX
                lock_lost = True
            else:
                phase_acc = total

        # GAIN AND OFFSET
        gain_acc = self.gain_acc
        offset_acc = self.offset_acc
        if mode["run"] and not mode["replay"]:
            if mode["acq"]:
                offset_error = sign(self.z)
                gain_error = sign(max(z_magnitude, self.z_magnitude) - cfg["gain_ref"])
            else:
                level_sign, deviation_sign = self.hypotheses[early_bit]
                offset_error = deviation_sign
                gain_error = level_sign * deviation_sign
            gain_acc -= gain_error << cfg["gain_shift"]
            offset_acc -= offset_error << cfg["offset_shift"]
            gain_acc = min(max(gain_acc, 0), CODE_INTEGRATOR_MAX)
            offset_acc = min(max(offset_acc, 0), CODE_INTEGRATOR_MAX)

        # COMMIT
        self.window = [sample] + window[:7]
        self.product = product
        self.z = z
        self.z_magnitude = z_magnitude
        self.g0p_old = self.g0p_prev
        self.g0p_prev = self.g0p
        self.g1p_prev = self.g1p
        self.g0p = g0 * self.p_delay[0]
        self.g1p = g1 * self.p_delay[0]
        self.p_delay = [p_own, self.p_delay[0]]
        self.early_prev = early_bit
        self.partial = partial
        self.hypotheses = hypotheses
        self.proportional = proportional
        self.increment = increment
        self.integrator = integrator
        self.phase_acc = phase_acc
        self.lock_lost = int(lock_lost)
        self.gain_acc = gain_acc
        self.offset_acc = offset_acc
