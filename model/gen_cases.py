#!/usr/bin/env python3
import argparse
import copy
import shutil
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import cr_model as model
import signals
from cr_model import APSK16, LANES, OQPSK, QPSK, Config

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
HEADER = "// model/gen_cases.py"
IDLE_TAIL = 16
# Longest pause that the bench leaves between the input of two segments without the flag
# that a pass ends between them
PAUSE_MAX = 600
PASS_ENDS = 4
BIN_HZ = model.SYMBOL_RATE / (4 * LANES * model.FFT_POINTS)
ONE_BIN = model.SEED_STEP
QUARTER_TURN = 1 << 30

# TUNED DEFAULTS
GAINS = dict(k1=11, k2=22)
APSK_LOCK_TH = 8
# Inside the inner ring's noise spread, and off the multiples of 4096, so that the ring
# compare turns on the low bits of I² + Q² as well
GAPS_RING_TH = 0x5800


@dataclass
class Segment:
    valid: np.ndarray
    tdata: list
    writes: list
    outputs: list
    lock_flags: list
    estimate: list
    spectrum: list
    flags: int


# INPUT PATTERNS

def full_rate(cycles):
    valid = np.ones(cycles, dtype=bool)
    valid[-IDLE_TAIL:] = False
    return valid


def pattern(*runs):
    """Alternating valid and idle run lengths, starting with valid, then the idle tail."""
    parts = [np.full(length, index % 2 == 0) for index, length in enumerate(runs)]
    return np.concatenate(parts + [np.zeros(IDLE_TAIL, dtype=bool)])


def modulated(source, valid, idle_rng=None):
    real, imag, _, phase = source.take(int(np.sum(valid)) * LANES)
    return signals.frame(real, imag, valid, idle_rng), phase


def fourth_power_tones(groups, tones):
    """Lane 0 values whose fourth power holds the given (bin, amplitude, phase) tones."""
    n = np.arange(groups)
    target = sum(a * np.exp(1j * (2 * np.pi * b * n / model.FFT_POINTS + p)) for b, a, p in tones)
    root = np.abs(target * 2 ** 22) ** 0.25 * np.exp(1j * np.angle(target) / 4)
    return signals.quantize(root)


def lane0_frame(real, imag, valid):
    """Every lane repeats lane 0, which is all the estimator reads."""
    return signals.frame(np.repeat(real, LANES), np.repeat(imag, LANES), valid)


# MODEL OF THE CORE ACROSS SEGMENTS

class Bench:
    def __init__(self, name):
        self.name = name
        self.path = model.TrackingPath()
        self.registers = Config().registers()
        self.completed = None
        self.segments = []
        self.notes = []
        self.lock_unknown = False
        self.seed_loaded = False

    def writes(self, config, frequency, start):
        writes = [(address, value) for address, value in config.registers().items()
                  if self.registers[address] != value]
        self.registers.update(config.registers())
        if frequency is not None:
            writes.append((model.F_MANUAL, frequency))
        if start:
            writes.append((model.EST_CMD, 1))
        return writes

    def pass_ends(self, valid, config, new_pass):
        """Whether a pass may end between the previous segment and this one. The bench then waits
        for ABORT_GAP cycles before the input, so that the lock detector surely clears."""
        if not self.segments:
            return False
        previous = self.segments[-1]
        tail = len(previous.valid) - int(np.flatnonzero(previous.valid)[-1]) - 1 if previous.valid.any() else 0
        lead = int(np.argmax(valid)) if valid.any() else len(valid)
        limits = [max(gap, model.GAP_MIN) for gap in (self.path.config.abort_gap, config.abort_gap) if gap]
        long_pause = previous.estimate is not None or previous.spectrum is not None or previous.flags & 1
        may_clear = new_pass or long_pause or any(limit <= tail + PAUSE_MAX + lead for limit in limits)
        if may_clear and not config.abort_gap:
            # Either outcome may follow, so the lock stays unknown until a pass surely ends
            self.lock_unknown = True
            return False
        if may_clear:
            self.lock_unknown = False
        return may_clear

    def segment(self, valid, tdata, config, frequency=None, start=False, stream=True, lock=True, wait=True,
                new_pass=False):
        pass_ends = self.pass_ends(valid, config, new_pass)
        if self.lock_unknown and (lock or (stream and config.apsk)):
            raise ValueError(f"{self.name}: the lock flag is unknown after a pause with ABORT_GAP at 0")
        writes = self.writes(config, frequency, start)
        self.seed_loaded = False
        self.path.configure(config)
        if pass_ends:
            self.path.end_pass()
            self.path.gap = max(config.abort_gap, model.GAP_MIN)
        if frequency is not None:
            self.path.load_frequency(frequency)
        before = copy.deepcopy(self.path)
        result = self.path.run(valid, tdata)

        estimate = timing = None
        if start:
            timing = model.run_timing(valid, config)
            groups = [model.unpack_group(word) for word, present in zip(tdata, valid) if present]
            lane0_i = np.array([lanes_i[0] for lanes_i, _ in groups])
            lane0_q = np.array([lanes_q[0] for _, lanes_q in groups])
            if not timing.aborted:
                estimate = model.estimate(lane0_i, lane0_q, config)
                if config.auto_seed and estimate.seed_valid:
                    result = self.seed_load(before, valid, tdata, result, estimate, timing, stream)

        words = spectrum = None
        flags = 0
        if timing is not None and timing.aborted:
            words = self.completed.words(aborted=True) if self.completed else [0, 0, 0, model.ABORTED]
            flags |= 2
        elif estimate is not None:
            self.completed = estimate
            words = estimate.words()
            spectrum = [int(value) for value in estimate.accumulated]
        if start and wait:
            flags |= 1
        if pass_ends:
            flags |= PASS_ENDS

        self.segments.append(Segment(
            valid=valid, tdata=tdata, writes=writes,
            outputs=result.outputs if stream else None,
            lock_flags=result.lock_flags if lock else None,
            estimate=words, spectrum=spectrum, flags=flags))
        return result, estimate

    def seed_load(self, before, valid, tdata, result, estimate, timing, stream):
        """Applies the auto-seed rule, which must give one answer over the whole window of done times."""
        first = min(timing.last_capture_cycle + model.RUN_TAIL_MIN, len(result.frequency) - 1)
        last = min(timing.last_capture_cycle + model.RUN_TAIL, len(result.frequency) - 1)
        decisions = {
            not result.lock[cycle]
            or abs(model.signed(estimate.seed - result.frequency[cycle], 32)) > ONE_BIN
            for cycle in range(first, last + 1)}
        if len(decisions) != 1:
            raise ValueError(f"{self.name}: seed load decision changes while the run may finish")
        self.seed_loaded = decisions.pop()
        if not self.seed_loaded:
            return result
        if stream:
            raise ValueError(f"{self.name}: a seed load leaves the stream unchecked")

        # replay with the load at the latest done time
        cut = last + 1
        self.path = before
        head = self.path.run(valid[:cut], tdata[:cut], drain=False)
        self.path.load_frequency(estimate.seed)
        tail = self.path.run(valid[cut:], tdata[cut:])
        tail.lock_cycles = [cycle + cut for cycle in tail.lock_cycles]
        joined = model.TrackResult()
        for name in vars(joined):
            setattr(joined, name, getattr(head, name) + getattr(tail, name))
        return joined


# SUMMARIES

def phase_error_deg(result, carrier_phase):
    index = np.array(result.index).reshape(-1)
    residual = carrier_phase[:len(index)] - 2 * np.pi * index / 256
    return np.degrees((residual + np.pi / 4) % (np.pi / 2) - np.pi / 4)


def rms(values):
    return float(np.sqrt(np.mean(np.square(values))))


def flags_text(flags):
    return "".join(str(flag) for flag in flags) if flags else "-"


def estimate_text(estimate):
    if estimate is None:
        return ""
    state = "valid" if estimate.seed_valid else "no peak"
    return f", peak bin {estimate.peak_bin} ({model.bin_to_hertz(estimate.peak_bin) / 1e6:+.3f} MHz) {state}"


# CASES

def workload():
    bench = Bench("workload")
    offset = 3.25e6
    source = signals.Source(APSK16, seed=101, es_n0_db=16, offset_hz=offset, rate_hz_per_s=4e6,
                            phase=0.05, linewidth_hz=1e3)
    config = Config(loop_enable=1, modulation=APSK16, spectra_m1=7, peak_th=64, lock_th=APSK_LOCK_TH, **GAINS)
    valid = full_rate(27000)
    tdata, phase = modulated(source, valid)
    result, estimate = bench.segment(valid, tdata, config, frequency=model.frequency_word(offset + 3e3), start=True)
    error = phase_error_deg(result, phase)
    bench.notes.append(f"lock {flags_text(result.lock_flags)}, phase error {rms(error[len(error) // 2:]):.1f} deg rms"
                       + estimate_text(estimate))
    return bench


def qpsk():
    bench = Bench("qpsk")
    offset = -2.2e6
    source = signals.Source(QPSK, seed=201, es_n0_db=10, offset_hz=offset, rate_hz_per_s=3e6, phase=1.0)
    config = Config(loop_enable=1, modulation=QPSK, **GAINS)
    valid = full_rate(6000)
    tdata, phase = modulated(source, valid)
    result, _ = bench.segment(valid, tdata, config, frequency=model.frequency_word(offset + 12e3))
    error = phase_error_deg(result, phase)
    bench.notes.append(f"lock {flags_text(result.lock_flags)}, phase error {rms(error[len(error) // 2:]):.1f} deg rms")
    return bench


def oqpsk():
    bench = Bench("oqpsk")
    offset = 1.7e6
    source = signals.Source(QPSK, seed=301, es_n0_db=7, offset_hz=offset, rate_hz_per_s=-3e6, phase=-0.4)
    config = Config(loop_enable=1, modulation=OQPSK)
    valid = full_rate(4000)
    tdata, phase = modulated(source, valid)
    result, _ = bench.segment(valid, tdata, config, frequency=model.frequency_word(offset - 8e3))
    error = phase_error_deg(result, phase)
    bench.notes.append(f"reset gains, lock {flags_text(result.lock_flags)}, "
                       f"phase error {rms(error[len(error) // 2:]):.1f} deg rms")
    return bench


def gaps():
    bench = Bench("gaps")
    offset = 15e6
    rng = np.random.default_rng(401)
    source = signals.Source(APSK16, seed=402, es_n0_db=16, offset_hz=offset, rate_hz_per_s=4e6, phase=0.1)
    config = Config(loop_enable=1, modulation=APSK16, lock_th=APSK_LOCK_TH, **GAINS)
    valid = np.concatenate([signals.burst_pattern(rng, 9000 - IDLE_TAIL), np.zeros(IDLE_TAIL, dtype=bool)])
    tdata, phase = modulated(source, valid, idle_rng=rng)
    result, _ = bench.segment(valid, tdata, config, frequency=model.frequency_word(offset))
    error = phase_error_deg(result, phase)[4 * 256:]
    if rms(error) > 3 or np.max(np.abs(error)) > 20:
        raise ValueError(f"gaps: phase error {rms(error):.1f} deg rms, {np.max(np.abs(error)):.1f} deg peak")
    bench.notes.append(f"duty {np.mean(valid):.2f}, lock {flags_text(result.lock_flags)}, "
                       f"phase error {rms(error):.1f} deg rms, {np.max(np.abs(error)):.1f} deg peak")

    # many symbols near RING_TH, with the loop locked
    config = Config(loop_enable=1, modulation=APSK16, lock_th=APSK_LOCK_TH, ring_th=GAPS_RING_TH, **GAINS)
    valid = full_rate(4000)
    tdata, _ = modulated(source, valid)
    result, _ = bench.segment(valid, tdata, config)
    radius2 = np.square(np.array(result.y_i)) + np.square(np.array(result.y_q))
    near = np.mean(np.abs(radius2 - GAPS_RING_TH) <= 2048)
    bench.notes.append(f"RING_TH {GAPS_RING_TH:#x}: {100 * near:.0f}% of symbols within 2048 of it, "
                       f"lock {flags_text(result.lock_flags)}")
    return bench


def acquire():
    bench = Bench("acquire")
    offset = -6.83e6
    source = signals.Source(QPSK, seed=501, es_n0_db=10, offset_hz=offset, rate_hz_per_s=4e6, phase=0.7)
    config = Config(loop_enable=1, modulation=QPSK, auto_seed=1, spectra_m1=1, peak_th=64, **GAINS)
    valid = full_rate(10000)
    tdata, _ = modulated(source, valid)
    result, estimate = bench.segment(valid, tdata, config, start=True, stream=False, lock=False)
    timing = model.run_timing(valid, config)
    load = timing.last_capture_cycle + model.RUN_TAIL
    closes = [cycle for cycle, flag in zip(result.lock_cycles, result.lock_flags) if flag]
    if not bench.seed_loaded or not closes or closes[0] < load or result.lock_flags[-1] != 1:
        raise ValueError(f"acquire: lock {result.lock_flags} at {result.lock_cycles}, load at {load}")
    bench.notes.append(f"seed loaded by cycle {load}, lock {flags_text(result.lock_flags)}, "
                       f"locked {len(valid) - closes[0]} cycles before the end"
                       + estimate_text(estimate)
                       + f", offset error {offset - model.word_to_hertz(estimate.seed):+.0f} Hz")
    return bench


def lowsnr():
    bench = Bench("lowsnr")
    runs = [(QPSK, 4, 2.6e6, 3300, 3300, 48, 601), (APSK16, 9, -1.9e6, 11000, 10000, APSK_LOCK_TH, 611)]
    for modulation, es_n0_db, offset, locked, lost, lock_th, seed in runs:
        config = Config(loop_enable=1, modulation=modulation, lock_th=lock_th, **GAINS)
        start_phase = 2 * np.pi * bench.path.phase / model.WORD
        source = signals.Source(modulation, seed=seed, es_n0_db=es_n0_db, offset_hz=offset,
                                rate_hz_per_s=4e6, phase=start_phase + 0.05)
        valid = full_rate(locked + lost)
        real, imag, _, _ = source.take(locked * LANES)
        source.retune(offset + 7.3e6)
        real2, imag2, _, _ = source.take((int(valid.sum()) - locked) * LANES)
        tdata = signals.frame(np.concatenate([real, real2]), np.concatenate([imag, imag2]), valid)
        result, _ = bench.segment(valid, tdata, config, frequency=model.frequency_word(offset + 2e3))
        bench.notes.append(f"{es_n0_db} dB lock {flags_text(result.lock_flags)}")
    return bench


def est_edges():
    bench = Bench("est_edges")

    # zero spectrum, every symbol on the outer ring
    source = signals.Source(APSK16, seed=701, es_n0_db=30)
    config = Config(modulation=APSK16, ring_th=0x1000, spectra_m1=0, peak_th=64, abort_gap=0)
    valid = pattern(model.FFT_POINTS)
    tdata, _ = modulated(source, valid)
    _, estimate = bench.segment(valid, tdata, config, start=True, stream=False, lock=False)
    bench.notes.append("zero" + estimate_text(estimate))

    # full-scale tone over sixteen spectra
    config = Config(modulation=QPSK, spectra_m1=15, peak_th=64, abort_gap=0)
    groups = model.SPECTRUM_STRIDE * 15 + model.FFT_POINTS
    n = np.arange(groups)
    real, imag = signals.quantize(800 * np.exp(1j * (np.pi / 4 + 2 * np.pi * 100 * n / (4 * model.FFT_POINTS))))
    valid = pattern(groups)
    _, estimate = bench.segment(valid, lane0_frame(real, imag, valid), config, start=True, stream=False, lock=False)
    bench.notes.append(f"full scale{estimate_text(estimate)} value {estimate.peak_value:#x}")

    # tone in bin 1
    config = Config(modulation=QPSK, spectra_m1=0, peak_th=64, abort_gap=0)
    n = np.arange(model.FFT_POINTS)
    real, imag = signals.quantize(300 * np.exp(1j * (np.pi / 4 + 2 * np.pi * n / (4 * model.FFT_POINTS))))
    valid = pattern(model.FFT_POINTS)
    _, estimate = bench.segment(valid, lane0_frame(real, imag, valid), config, start=True, stream=False, lock=False)
    bench.notes.append("bin 1" + estimate_text(estimate))

    # two tones that tie, bin 64 visited before bin 2
    real, imag, trials = tied_tones(2, 64)
    valid = pattern(model.FFT_POINTS)
    _, estimate = bench.segment(valid, lane0_frame(real, imag, valid), config, start=True, stream=False, lock=False)
    bench.notes.append(f"tie after {trials} trials" + estimate_text(estimate))

    # gap of exactly ABORT_GAP cycles aborts
    source = signals.Source(QPSK, seed=721, es_n0_db=10, offset_hz=-9.1e6)
    config = Config(modulation=QPSK, spectra_m1=0, peak_th=64, abort_gap=256)
    valid = pattern(300, 256, 300)
    tdata, _ = modulated(source, valid)
    bench.segment(valid, tdata, config, start=True, stream=False, lock=False, wait=False)
    bench.notes.append("aborted")

    # gap one cycle short of ABORT_GAP does not
    valid = pattern(300, 255, 3700)
    tdata, _ = modulated(source, valid)
    _, estimate = bench.segment(valid, tdata, config, start=True, stream=False, lock=False)
    bench.notes.append("clean" + estimate_text(estimate))

    # a gap of ABORT_GAP cycles before the last two samples still aborts
    last = model.FFT_POINTS - 2
    valid = pattern(last, 256, 2)
    tdata, _ = modulated(source, valid)
    bench.segment(valid, tdata, config, start=True, stream=False, lock=False, wait=False)
    bench.notes.append("aborted before the last two samples")

    # a gap longer than a load before the last two samples: they still enter the spectrum
    config = Config(modulation=QPSK, spectra_m1=0, peak_th=64, abort_gap=1024)
    valid = pattern(last, 700, 2)
    tdata, _ = modulated(source, valid)
    _, estimate = bench.segment(valid, tdata, config, start=True, stream=False, lock=False)
    bench.notes.append("late last samples" + estimate_text(estimate))
    return bench


def tied_tones(low, high):
    rng = np.random.default_rng(731)
    config = Config(modulation=QPSK, spectra_m1=0, peak_th=64)
    for trial in range(1, 2001):
        amplitude = rng.uniform(50, 70)
        tones = [(low, amplitude, rng.uniform(0, 2 * np.pi)), (high, amplitude, rng.uniform(0, 2 * np.pi))]
        real, imag = fourth_power_tones(model.FFT_POINTS, tones)
        accumulated = model.estimate(real, imag, config).accumulated
        others = np.delete(accumulated, [low, high])
        if accumulated[low] == accumulated[high] and accumulated[low] > others.max():
            return real, imag, trial
    raise ValueError("no exact tie found")


def seedlock():
    bench = Bench("seedlock")
    offset = 75 * BIN_HZ + 3e3
    source = signals.Source(QPSK, seed=801, es_n0_db=10, offset_hz=offset, rate_hz_per_s=2e6, phase=0.3)
    config = Config(loop_enable=1, modulation=QPSK, auto_seed=1, spectra_m1=0, peak_th=64, **GAINS)
    for index in range(2):
        valid = full_rate(4300)
        tdata, phase = modulated(source, valid)
        frequency = model.frequency_word(offset + 10e3) if index == 0 else None
        result, estimate = bench.segment(valid, tdata, config, frequency=frequency, start=True)
        bench.notes.append(f"run {index}: lock {flags_text(result.lock_flags)}" + estimate_text(estimate)
                           + (", seed loaded" if bench.seed_loaded else ", seed not loaded"))

    # F a quarter turn per symbol away: QPSK's 90° symmetry keeps the lock, and the seed is far from F
    valid = full_rate(4300)
    tdata, _ = modulated(source, valid)
    frequency = (bench.path.frequency + QUARTER_TURN) & model.MASK
    result, estimate = bench.segment(valid, tdata, config, frequency=frequency, start=True, stream=False, lock=False)
    first = model.run_timing(valid, config).last_capture_cycle + model.RUN_TAIL_MIN
    if not bench.seed_loaded or not all(result.lock[first:]):
        raise ValueError(f"seedlock: seed loaded {bench.seed_loaded}, lock {result.lock_flags} from the load on")
    bench.notes.append("run 2: F preset a quarter turn away, locked" + estimate_text(estimate) + ", seed loaded")
    return bench


def passes():
    bench = Bench("passes")
    offset = 1.3e6
    gap = 300
    source = signals.Source(QPSK, seed=901, es_n0_db=10, offset_hz=offset, phase=0.4)
    config = Config(loop_enable=1, modulation=QPSK, abort_gap=gap, **GAINS)
    valid = full_rate(6000)
    tdata, _ = modulated(source, valid)
    result, _ = bench.segment(valid, tdata, config, frequency=model.frequency_word(offset + 6e3))
    bench.notes.append(f"pass 1: lock {flags_text(result.lock_flags)}")

    # The next pass comes 500 kHz away from the F that the first one left, and the flag must start low
    offset += 500e3
    source.retune(offset)
    source.phase += 2.0
    valid = full_rate(3000)
    tdata, _ = modulated(source, valid)
    result, _ = bench.segment(valid, tdata, config, new_pass=True)
    bench.notes.append(f"pass 2: lock {flags_text(result.lock_flags)}")

    # With F set near the carrier the loop locks. A gap one cycle short of ABORT_GAP keeps the flag,
    # and a gap of exactly ABORT_GAP clears it and restarts the window.
    source.phase += 1.0
    valid = pattern(5000, gap - 1, 3000, gap, 3000)
    tdata, _ = modulated(source, valid)
    result, _ = bench.segment(valid, tdata, config, frequency=model.frequency_word(offset + 6e3))
    bench.notes.append(f"pass 3: lock {flags_text(result.lock_flags)}")
    return bench


def reset_config():
    # Every field of the configuration copy away from its reset value, for a core reset in mid-input
    bench = Bench("reset_config")
    offset = 2.1e6
    source = signals.Source(APSK16, seed=1001, es_n0_db=16, offset_hz=offset, rate_hz_per_s=3e6, phase=0.2)
    config = Config(loop_enable=1, modulation=APSK16, k1=10, k2=21, ring_th=0x11800, lock_th=12, lock_win=9,
                    spectra_m1=3, peak_th=0x60, abort_gap=2000)
    valid = full_rate(8000)
    tdata, _ = modulated(source, valid)
    result, _ = bench.segment(valid, tdata, config, frequency=model.frequency_word(offset + 4e3))
    bench.notes.append(f"lock {flags_text(result.lock_flags)}")
    return bench


CASES = {
    "workload": workload,
    "qpsk": qpsk,
    "oqpsk": oqpsk,
    "gaps": gaps,
    "acquire": acquire,
    "lowsnr": lowsnr,
    "est_edges": est_edges,
    "seedlock": seedlock,
    "passes": passes,
    "reset_config": reset_config,
}


# WRITERS

def write_words(path, words, digits):
    lines = [HEADER] + [f"{word:0{digits}X}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def write_segment(folder, segment):
    folder.mkdir(parents=True)
    outputs = segment.outputs or []
    lock_flags = segment.lock_flags or []
    estimate = segment.estimate or []
    spectrum = segment.spectrum or []
    meta = [len(segment.valid), len(outputs), len(lock_flags), 1 if estimate else 0,
            1 if spectrum else 0, segment.flags]
    write_words(folder / "meta.memh", meta, 8)
    registers = [word for pair in segment.writes for word in pair] + [0xFFFFFFFF, 0]
    write_words(folder / "regs.memh", registers, 8)
    stream = [int(present) << 80 | word for present, word in zip(segment.valid, segment.tdata)]
    write_words(folder / "input.memh", stream, 21)
    write_words(folder / "output.memh", outputs, 20)
    write_words(folder / "lock.memh", lock_flags, 1)
    write_words(folder / "est.memh", estimate, 8)
    write_words(folder / "spectrum.memh", spectrum, 8)


def write_case(root, name, bench):
    folder = root / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    write_words(folder / "meta.memh", [len(bench.segments)], 8)
    for index, segment in enumerate(bench.segments):
        write_segment(folder / f"seg{index}", segment)


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of the carrier recovery slice.")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("cases", nargs="*", help="case names, all when none are given")
    args = parser.parse_args()
    unknown = set(args.cases) - set(CASES)
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")

    args.out.mkdir(parents=True, exist_ok=True)
    write_words(args.out / "twiddle.memh", model.twiddle_words(), 8)
    for name in args.cases or CASES:
        bench = CASES[name]()
        write_case(args.out, name, bench)
        cycles = sum(len(segment.valid) for segment in bench.segments)
        print(f"{name}: {len(bench.segments)} segment(s), {cycles} cycles; " + "; ".join(bench.notes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
