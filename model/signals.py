import numpy as np

from cr_model import APSK16, LANES, SYMBOL_RATE, pack_group

QPSK_RADIUS = 300
APSK_OUTER = 400
APSK_INNER = 400 / 2.85
FULL_SCALE = 512


def constellation(modulation):
    if modulation == APSK16:
        inner = APSK_INNER * np.exp(1j * np.deg2rad(45 + 90 * np.arange(4)))
        outer = APSK_OUTER * np.exp(1j * np.deg2rad(15 + 30 * np.arange(12)))
        return np.concatenate([inner, outer])
    return QPSK_RADIUS * np.exp(1j * np.deg2rad(45 + 90 * np.arange(4)))


def quantize(samples):
    """Round to the 10-bit input format with saturation."""
    real = np.clip(np.floor(samples.real + 0.5), -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)
    imag = np.clip(np.floor(samples.imag + 0.5), -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)
    return real, imag


class Source:
    """Symbols on a carrier whose phase runs on across calls."""

    def __init__(self, modulation, seed, es_n0_db=None, offset_hz=0.0, rate_hz_per_s=0.0,
                 phase=0.0, linewidth_hz=0.0, symbol_rate=SYMBOL_RATE):
        self.points = constellation(modulation)
        self.rng = np.random.default_rng(seed)
        self.es_n0_db = es_n0_db
        self.offset_hz = offset_hz
        self.rate_hz_per_s = rate_hz_per_s
        self.phase = phase
        self.linewidth_hz = linewidth_hz
        self.symbol_rate = symbol_rate

    def retune(self, offset_hz):
        self.offset_hz = offset_hz

    def carrier(self, count):
        step = np.arange(count)
        frequency = self.offset_hz + self.rate_hz_per_s * step / self.symbol_rate
        increment = 2 * np.pi * frequency / self.symbol_rate
        if self.linewidth_hz:
            spread = np.sqrt(2 * np.pi * self.linewidth_hz / self.symbol_rate)
            increment = increment + self.rng.normal(0.0, spread, count)
        phase = self.phase + np.concatenate([[0.0], np.cumsum(increment[:-1])])
        self.phase = phase[-1] + increment[-1]
        self.offset_hz = frequency[-1] + self.rate_hz_per_s / self.symbol_rate
        return phase

    def take(self, count):
        """Returns (I, Q, symbols, carrier phase) of the next count symbols."""
        symbols = self.points[self.rng.integers(len(self.points), size=count)]
        phase = self.carrier(count)
        samples = symbols * np.exp(1j * phase)
        if self.es_n0_db is not None:
            es = np.mean(np.abs(self.points) ** 2)
            sigma = np.sqrt(es / 10 ** (self.es_n0_db / 10) / 2)
            samples = samples + sigma * (self.rng.standard_normal(count) + 1j * self.rng.standard_normal(count))
        real, imag = quantize(samples)
        return real, imag, symbols, phase


def burst_pattern(rng, cycles, longest_burst=40, longest_gap=40):
    """Random bursts and gaps, about half duty, starting with a burst."""
    valid = np.zeros(cycles, dtype=bool)
    cycle = 0
    while cycle < cycles:
        burst = int(rng.integers(1, longest_burst + 1))
        valid[cycle:cycle + burst] = True
        cycle += burst + int(rng.integers(1, longest_gap + 1))
    return valid


def frame(real, imag, valid, idle_rng=None):
    """Packs LANES symbols into every valid cycle. Idle cycles carry zero or random data."""
    valid = np.asarray(valid, dtype=bool)
    groups = int(valid.sum())
    if len(real) < groups * LANES:
        raise ValueError("not enough symbols for the valid cycles")
    lanes_i = np.asarray(real[:groups * LANES]).reshape(groups, LANES).tolist()
    lanes_q = np.asarray(imag[:groups * LANES]).reshape(groups, LANES).tolist()
    tdata = []
    group = 0
    for present in valid:
        if present:
            tdata.append(pack_group(lanes_i[group], lanes_q[group]))
            group += 1
        elif idle_rng is not None:
            tdata.append(int(idle_rng.integers(0, 1 << 40)) << 40 | int(idle_rng.integers(0, 1 << 40)))
        else:
            tdata.append(0)
    return tdata
