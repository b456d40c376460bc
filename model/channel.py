from dataclasses import dataclass

import numpy as np

SPAN = 32               # bits each side of a sample that the response reaches
SAMPLE_MIN = -64
SAMPLE_MAX = 63
ANALOG_SCALE = 16       # analog values are integers in 1/16 LSB
FRONT_END_DELAY = 4     # cycles from a code at the port to the samples it scales


@dataclass
class ChannelSettings:
    pw50: float = 1.6                        # width of the transition response, bits
    amplitude: float = 30.0                  # settled level of a long run of ones, LSB
    main: tuple = (1.0, 0.8)                 # weight of the main track, by reader
    adjacent: tuple = (0.1, 0.3)             # weight of the adjacent track, by reader
    adjacent_shift: float = 0.37             # bit phase of the adjacent track, bits
    reader_phase: float = 0.3                # reader 1 lags reader 0, bits
    noise: tuple = (1.0, 1.0)                # additive noise, LSB rms
    gain: tuple = (1.0, 1.0)                 # gain error before the converter
    offset: tuple = (0.0, 0.0)               # offset error before the converter, LSB
    seed: int = 1


def transition_response(t, pw50):
    # Step of the perpendicular medium; its slope is a Lorentzian pulse of width pw50
    return (2.0 / np.pi) * np.arctan(2.0 * t / pw50)


def bit_response(t, pw50):
    return 0.5 * (transition_response(t + 0.5, pw50) - transition_response(t - 0.5, pw50))


def levels(bits):
    return 2.0 * np.asarray(bits, dtype=np.float64) - 1.0


def readback(bits, times, pw50, shift=0.0):
    """Noise-free signal of one track at the given times; bit m is centred at m + shift."""
    bit_levels = levels(bits)
    count = len(bit_levels)
    times = np.asarray(times, dtype=np.float64) - shift
    result = np.zeros(len(times))
    offsets = np.arange(-SPAN, SPAN + 1)

    # CHUNKS
    for start in range(0, len(times), 8192):
        chunk = times[start:start + 8192]
        base = np.floor(chunk).astype(np.int64)
        index = base[:, None] + offsets[None, :]
        inside = (index >= 0) & (index < count)
        weights = bit_response(chunk[:, None] - index, pw50)
        values = np.where(inside, bit_levels[np.clip(index, 0, count - 1)], 0.0)
        result[start:start + len(chunk)] = np.sum(values * weights, axis=1)
    return result


def timebase(cycles, start_time, ppm):
    """Sample times of reader 0 in bits for cycles 0 .. cycles - 1."""
    return start_time + np.arange(cycles, dtype=np.float64) * (1.0 + ppm * 1e-6)


class Channel:
    def __init__(self, settings=None):
        self.settings = settings or ChannelSettings()
        self.random = np.random.default_rng(self.settings.seed)

    def clean(self, reader, main_bits, adjacent_bits, times):
        """Signal of one reader in LSB before gain and offset errors and noise."""
        s = self.settings
        reader_times = np.asarray(times, dtype=np.float64) - (s.reader_phase if reader == 1 else 0.0)
        main = readback(main_bits, reader_times, s.pw50)
        adjacent = readback(adjacent_bits, reader_times, s.pw50, s.adjacent_shift)
        return s.amplitude * (s.main[reader] * main + s.adjacent[reader] * adjacent)

    def analog(self, main_bits, adjacent_bits, times, gain=None, offset=None):
        """Both readers' analog values in 1/16 LSB; gain and offset are per reader, scalars or per sample."""
        s = self.settings
        gain = s.gain if gain is None else gain
        offset = s.offset if offset is None else offset
        result = []
        for reader in range(2):
            signal = self.clean(reader, main_bits, adjacent_bits, times)
            noise = self.random.normal(0.0, s.noise[reader], len(signal))
            value = gain[reader] * signal + offset[reader] + noise
            result.append(np.rint(ANALOG_SCALE * value).astype(np.int64))
        return result


def converter(analog, gain_code, offset_code):
    """Sample at the port from an analog value in 1/16 LSB and the codes of four cycles earlier."""
    value = (int(analog) * (32 + gain_code) + 512 * (offset_code - 32) + 512) >> 10
    return min(SAMPLE_MAX, max(SAMPLE_MIN, value))


def to_port(sample):
    return sample & 0x7F
