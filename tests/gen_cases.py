import math
import random
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import maggiore_model as model

CASES = ROOT / "tests" / "cases"
ONE = 1 << 16


# COEFFICIENT TABLES

def sinc_row(phase):
    fraction = phase / 128
    row = []
    for j in range(8):
        distance = (j - 3) - fraction
        if distance == 0:
            value = 1.0
        else:
            value = math.sin(math.pi * distance) / (math.pi * distance)
        window = 0.42 + 0.5 * math.cos(math.pi * distance / 4) + 0.08 * math.cos(2 * math.pi * distance / 4)
        row.append(round(4096 * value * window))
    return row


def cubic_row(phase):
    t = phase / 128
    taps = [
        (-t ** 3 + 2 * t ** 2 - t) / 2,
        (3 * t ** 3 - 5 * t ** 2 + 2) / 2,
        (-3 * t ** 3 + 4 * t ** 2 + t) / 2,
        (t ** 3 - t ** 2) / 2,
    ]
    return [0, 0] + [round(4096 * c) for c in taps] + [0, 0]


def realistic_table():
    return [(p, sinc_row(p)) for p in range(128)] + [(128 + p, cubic_row(p)) for p in range(128)]


def random_sinc_rows(rng, rows, limit=8191):
    return [(row, [rng.randint(-limit - 1, limit) for _ in range(8)]) for row in rows]


def random_cubic_rows(rng, phases, limit=8191):
    return [(128 + p, [0, 0] + [rng.randint(-limit - 1, limit) for _ in range(4)] + [0, 0]) for p in phases]


def coefficient_beats(rng, rows, spare=False):
    return [model.coefficient_beat(row, c, rng.getrandbits(8) if spare else 0) for row, c in rows]


# SAMPLE DATA

def clip(value):
    return max(-2048, min(2047, int(round(value))))


def scope_trace(rng, count, amplitude=1400, period=None, noise=25, glitches=3):
    period = period or rng.uniform(20, 90)
    phase = rng.uniform(0, 2 * math.pi)
    trace = [
        clip(amplitude * math.sin(2 * math.pi * i / period + phase)
             + 0.3 * amplitude * math.sin(2 * math.pi * i / (period / 3.1))
             + rng.gauss(0, noise))
        for i in range(count)
    ]
    for _ in range(glitches if count else 0):
        where = rng.randrange(count)
        trace[where] = clip(trace[where] + rng.choice([-1, 1]) * rng.randint(600, 1800))
    return trace


def random_trace(rng, count):
    return [rng.randint(-2048, 2047) for _ in range(count)]


def square_trace(count, half_period=12, high=2047, low=-2048):
    return [high if (i // half_period) % 2 == 0 else low for i in range(count)]


# Segments too long for the case files use this formula, which the bench repeats.
def sawtooth_trace(count):
    return [model.signed((i * 37) ^ (i >> 9), 12) for i in range(count)]


def beats_from_samples(samples, rng=None):
    beats = []
    for first in range(0, len(samples), 8):
        upper = [rng.getrandbits(4) for _ in range(8)] if rng else None
        beats.append(model.sample_beat(samples[first:first + 8], upper))
    return beats


# RUN CONTENTS

class Run:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.table = model.CoefficientTable()
        self.entries = []
        self.coefficients = []
        self.samples = []
        self.expected = []

    def job(self, start, step, count, beats, kernel=0, threshold=4095):
        job = model.Job(point_count=count, segment_beats=beats, kernel=kernel, threshold=threshold)
        job.set_start(start)
        job.set_step(step)
        return job

    def add(self, job, samples=None, coefficients=(), late=(), late_after=0, upper_bits=False, sawtooth=False):
        if sawtooth:
            samples = sawtooth_trace(8 * job.segment_beats)
        if samples is None:
            samples = scope_trace(self.rng, 8 * job.segment_beats)
        if len(samples) != 8 * job.segment_beats:
            raise ValueError(f"{self.name}: sample count does not match segment_beats")
        sample_beats = beats_from_samples(samples, self.rng if upper_bits else None)

        for beat in coefficients:
            self.table.write_beat(beat)
        coefficient_error = 0
        deferred = []
        if late:
            if late_after == 0:
                for beat in late:
                    self.table.write_beat(beat)
            elif late_after < job.segment_beats:
                coefficient_error = 1
            else:
                deferred = list(late)

        expected = model.run_job(job, sample_beats, self.table)
        for beat in deferred:
            self.table.write_beat(beat)

        entry = {
            "word": model.segment_word(job, go=1),
            "coefficient_error": coefficient_error,
            "coefficients": self.extend(self.coefficients, coefficients),
            "samples": (0, job.segment_beats) if sawtooth else self.extend(self.samples, sample_beats),
            "sawtooth": int(sawtooth),
            "expected": self.extend(self.expected, expected),
            "late": self.extend(self.coefficients, late),
            "late_after": late_after,
        }
        self.entries.append(entry)
        return len(self.entries) - 1

    def add_word(self, word):
        self.entries.append({
            "word": word,
            "coefficient_error": 0,
            "coefficients": (0, 0),
            "samples": (0, 0),
            "sawtooth": 0,
            "expected": (0, 0),
            "late": (0, 0),
            "late_after": 0,
        })
        return len(self.entries) - 1

    def add_coefficient_set(self, beats):
        index = self.add_word(0)
        self.entries[index]["coefficients"] = self.extend(self.coefficients, beats)
        for beat in beats:
            self.table.write_beat(beat)
        return index

    @staticmethod
    def extend(store, items):
        first = len(store)
        store.extend(items)
        return first, len(items)

    def write(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        lines = []
        for entry in self.entries:
            fields = [
                entry["coefficients"][0], entry["coefficients"][1],
                entry["samples"][0], entry["samples"][1],
                entry["expected"][0], entry["expected"][1],
                entry["late"][0], entry["late"][1],
                entry["late_after"],
            ]
            value = entry["word"] | (entry["coefficient_error"] << 112) | (entry["sawtooth"] << 113)
            for i, field in enumerate(fields):
                value |= field << (128 + 32 * i)
            lines.append(f"{value:0104x}")
        write_lines(folder / "jobs.hex", lines)
        write_lines(folder / "coefficients.hex", [f"{beat:032x}" for beat in self.coefficients])
        write_lines(folder / "samples.hex", [f"{beat:032x}" for beat in self.samples])
        write_lines(folder / "expected.hex", [f"{beat:048x}" for beat in self.expected])


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines) if lines else "0\n")


# RUNS

def workload():
    run = Run("workload", 11)
    table = coefficient_beats(run.rng, realistic_table())
    run.add(run.job(0, 3 * ONE, 2772, 1040, threshold=900), coefficients=table)
    run.add(run.job(3 * ONE + ONE // 4, ONE, 2000, 1040, kernel=1, threshold=900))
    return run


def stalls():
    run = Run("stalls", 12)
    rng = run.rng
    run.add(run.job(7 * ONE + 19661, 5 * 512, 400, 16, threshold=1800),
            coefficients=coefficient_beats(rng, realistic_table()))
    sinc = coefficient_beats(rng, random_sinc_rows(rng, range(128), limit=3000))
    run.add(run.job(10 * ONE + 6554, 5 * 512, 2400, 16, threshold=3800),
            samples=random_trace(rng, 128), coefficients=sinc)
    cubic = coefficient_beats(rng, random_cubic_rows(rng, range(128), limit=4000))
    run.add(run.job(3 * ONE + 45875, 5 * 512 + 1, 800, 8, kernel=1, threshold=2500), coefficients=cubic)
    run.add(run.job(12 * ONE, 512, 600, 4, threshold=1200))

    # One group each, and a late row that the group does not read
    for i in range(4):
        start = (20 + 3 * i) * ONE + rng.randrange(ONE)
        phase = (start % ONE) >> 9
        waiting = coefficient_beats(rng, random_sinc_rows(rng, [(phase + 64) % 128], limit=5000))
        run.add(run.job(start, ONE // 3, 2, 4), late=waiting, late_after=4)
    return run


def latency():
    run = Run("latency", 13)
    table = coefficient_beats(run.rng, realistic_table())
    run.add(run.job(0, ONE, 64, 512), coefficients=table)
    run.add(run.job(2 * ONE + ONE // 2, ONE // 2, 10, 1))
    run.add(run.job(1200 * ONE + ONE // 4, 5 * ONE // 2, 40, 300))
    run.add(run.job(4000 * ONE, 3 * ONE, 30, 512))
    return run


def kernels():
    run = Run("kernels", 14)
    rng = run.rng
    run.add(run.job(10 * ONE, 512, 300, 4), coefficients=coefficient_beats(rng, realistic_table()))
    run.add(run.job(2 * ONE + ONE // 2 + 1234, ONE, 100, 16))
    run.add(run.job(ONE + 777, 5 * ONE // 2, 40, 16, threshold=0))

    ramp = []
    level = -600
    for i in range(64):
        level += rng.randint(-5, 5)
        ramp.append(level)
    for i in range(30, 64):
        ramp[i] += 300
    largest = max(abs(ramp[i + 1] - ramp[i]) for i in range(63))
    assert largest == ramp[30] - ramp[29] and largest > 5
    run.add(run.job(20 * ONE, ONE // 4, 80, 8, threshold=largest), samples=ramp)
    run.add(run.job(20 * ONE, ONE // 4, 80, 8, threshold=largest - 1), samples=ramp)

    run.add(run.job(3 * ONE + 19661, ONE, 100, 16, kernel=1))
    run.add(run.job(ONE * 7 // 10, 5 * ONE // 2, 45, 16, kernel=1, threshold=2000))
    run.add(run.job(ONE + 6554, 3 * ONE, 60, 24, threshold=2500))
    run.add(run.job(3 * ONE, ONE // 8, 200, 4), samples=square_trace(32))
    run.add(run.job(3 * ONE, ONE, 0, 3))
    run.add(run.job(5 * ONE + 100, ONE, 1, 2))
    run.add(run.job(5 * ONE, 0, 150, 2))
    run.add(run.job(5 * ONE + 300, 100, 130, 2))
    run.add(run.job(2 * ONE, 3 * ONE + ONE // 2, 20, 10, threshold=3000))
    run.add(run.job(ONE // 3, 3 * ONE + 0xFFFF, 21, 10, kernel=1))

    full_range = coefficient_beats(rng, random_sinc_rows(rng, range(128)), spare=True)
    run.add(run.job(4 * ONE + 999, 5 * 512, 200, 8), samples=random_trace(rng, 64),
            coefficients=full_range)
    halves = [(128 + p, [0, 0, 0, 2048 if p % 2 else -2048, 0, 0, 0, 0]) for p in range(128)]
    odd = [2 * rng.randint(-1024, 1022) + 1 for _ in range(32)]
    run.add(run.job(3 * ONE, 512 * 3, 120, 4, kernel=1), samples=odd,
            coefficients=coefficient_beats(rng, halves))
    return run


def edges():
    run = Run("edges", 15)
    run.add(run.job(0, ONE // 4, 40, 8, threshold=2000), coefficients=coefficient_beats(run.rng, realistic_table()))
    run.add(run.job(ONE, ONE // 2, 20, 8))
    run.add(run.job(ONE // 2, 3 * ONE, 20, 4, kernel=1))
    run.add(run.job(1000 * ONE, ONE, 10, 2))
    run.add(run.job((1 << 36) - 1, 3 * ONE, 7, 3))
    run.add(run.job(0, ONE, 10, 0))
    run.add(run.job(0, ONE, 16, 1))
    run.add(run.job(0, 3 * ONE, 1366, 512, threshold=1500))
    run.add(run.job(3990 * ONE + 11111, 3 * ONE, 44, 513))
    run.add(run.job(8180 * ONE, ONE, 100, 1100, kernel=1))
    run.add(run.job(0, 512, 100, 513))

    # Long segment, points across row 65536 and past the last sample
    run.add(run.job(524000 * ONE + 12345, 2 * ONE + 3 * ONE // 4, 120, 65540, threshold=1000), sawtooth=True)
    return run


def coefficients():
    run = Run("coefficients", 16)
    rng = run.rng
    run.add(run.job(ONE, 5 * 512, 200, 8), coefficients=coefficient_beats(rng, realistic_table()))
    run.add(run.job(3 * ONE, 5 * 512, 400, 4))
    before = coefficient_beats(rng, random_sinc_rows(rng, range(0, 128, 6), limit=5000))
    after = coefficient_beats(rng, random_sinc_rows(rng, range(3, 128, 6), limit=5000))
    run.add(run.job(4 * ONE, 5 * 512, 256, 6), coefficients=before, late=after, late_after=0)
    dropped = coefficient_beats(rng, random_sinc_rows(rng, [40], limit=5000))
    run.add(run.job(2 * ONE, ONE // 16, 300, 20), late=dropped, late_after=5)
    waiting = coefficient_beats(rng, random_sinc_rows(rng, [77], limit=5000))
    run.add(run.job(ONE, 512, 300, 2), late=waiting, late_after=2)
    run.add(run.job(ONE + 19661, 512, 300, 2))
    return run


def ring():
    run = Run("ring", 17)
    rng = run.rng
    full = (1 << 104) - 1
    run.add_word(full | (0x3F << 106))
    run.add_word(0)
    run.add_word(int("5" * 26, 16))
    run.add_word(int("A" * 26, 16))
    run.add_word(rng.getrandbits(104))
    run.add_word(rng.getrandbits(104) | (0x15 << 106))
    table = coefficient_beats(rng, realistic_table())
    run.add(run.job(3 * ONE, ONE // 2, 100, 4), coefficients=table)
    run.add(run.job(5 * ONE + 4321, ONE, 30, 4, kernel=1))
    run.add_word(model.segment_word(run.job(7 * ONE, 2 * ONE, 99, 9, kernel=0, threshold=7)))
    run.add_word(model.segment_word(run.job(9 * ONE, 3 * ONE, 55, 5, kernel=1, threshold=9), go=1))
    return run


def core_reset():
    run = Run("core_reset", 18)
    rng = run.rng
    run.add(run.job(0, 3 * ONE, 400, 700, threshold=1500), coefficients=coefficient_beats(rng, realistic_table()))
    run.add(run.job(ONE, ONE // 2, 40, 4))
    run.add_coefficient_set(coefficient_beats(rng, random_cubic_rows(rng, range(0, 128, 16), limit=4000)))
    run.add(run.job(2 * ONE, ONE // 8, 50, 4, kernel=1))
    run.add(run.job(ONE, ONE, 60, 24))
    return run


def ring_reset():
    run = Run("ring_reset", 19)
    rng = run.rng
    run.add(run.job(2 * ONE, ONE // 8, 200, 4), coefficients=coefficient_beats(rng, realistic_table()))
    run.add(run.job(3 * ONE, ONE, 30, 4))
    run.add(run.job(ONE, ONE // 2, 40, 4, kernel=1))
    run.add(run.job(4 * ONE, 512, 600, 8, threshold=1000))
    return run


def both_resets():
    run = Run("both_resets", 20)
    rng = run.rng
    run.add(run.job(ONE, ONE, 60, 24), coefficients=coefficient_beats(rng, realistic_table()))
    run.add(run.job(ONE, ONE // 2, 40, 4))
    run.add(run.job(0, 5 * ONE // 2, 300, 600))
    return run


def random_regression(name, seed, jobs):
    run = Run(name, seed)
    rng = run.rng
    run.add_coefficient_set(coefficient_beats(rng, realistic_table()))
    for _ in range(jobs):
        beats = rng.choice([0, 1, 2, 3, 5, 8, 13, 21, 40, 64, 64])
        length = max(8 * beats, 1)
        start = rng.choice([
            0,
            rng.randrange(length << 16),
            rng.randrange(8 << 16),
            (length + rng.randrange(-4, 8)) << 16 | rng.getrandbits(16),
        ])
        start = max(0, start)
        step = rng.choice([
            rng.randrange(0, 3 * ONE + 4096),
            rng.randrange(0, ONE // 16),
            rng.randrange(ONE, 3 * ONE),
            3 * ONE,
            512,
        ])
        count = rng.choice([0, 1, rng.randrange(1, 40), rng.randrange(40, 300), rng.randrange(40, 300)])
        kernel = rng.randrange(2)
        threshold = rng.choice([0, 4095, rng.randrange(4096), rng.randrange(200, 1200), rng.randrange(2500, 4096)])
        rows = []
        if rng.random() < 0.5:
            phases = rng.sample(range(128), rng.randrange(1, 24))
            if kernel:
                rows = random_cubic_rows(rng, phases, limit=rng.choice([2000, 8191]))
            else:
                rows = random_sinc_rows(rng, phases, limit=rng.choice([2000, 8191]))
        samples = rng.choice([scope_trace, random_trace])(rng, 8 * beats) if beats else []
        run.add(run.job(start, step, count, beats, kernel, threshold), samples=samples,
                coefficients=coefficient_beats(rng, rows, spare=True), upper_bits=rng.random() < 0.5)
    return run


def main():
    runs = [
        workload(),
        stalls(),
        latency(),
        kernels(),
        edges(),
        coefficients(),
        ring(),
        core_reset(),
        ring_reset(),
        both_resets(),
        random_regression("random_1", 21, 14),
        random_regression("random_2", 22, 14),
    ]
    if CASES.exists():
        for folder in CASES.iterdir():
            if folder.is_dir():
                shutil.rmtree(folder)
    for run in runs:
        run.write()
    (CASES / "README").write_text("Generated by tests/gen_cases.py from the reference model; do not edit.\n")
    total = sum(path.stat().st_size for path in CASES.rglob("*") if path.is_file())
    print(f"{len(runs)} runs, {total} bytes in {CASES.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
