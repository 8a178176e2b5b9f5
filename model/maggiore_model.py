from dataclasses import dataclass

LANES = 2
SLOTS = 4
SLOT_BITS = 48
SEGMENT_BITS = 112
TABLE_ROWS = 256
TAPS = 8

STEP_MIN = 1 << 9
STEP_MAX = 3 << 16

MODE_SINC = 0
MODE_CUBIC = 1
MODE_LINEAR = 2

GO_BIT = 104
CLEAR_BIT = 105
BUSY_BIT = 106
PENDING_BIT = 107
GO_LOST_BIT = 108
GO_REFUSED_BIT = 109
COEFFICIENT_ERROR_BIT = 110

JOB_MASK = (1 << 104) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# JOB REGISTERS

JOB_FIELDS = (
    ("start_fraction", 0, 16),
    ("start_integer", 16, 20),
    ("step_fraction", 36, 16),
    ("step_integer", 52, 2),
    ("point_count", 54, 20),
    ("segment_beats", 74, 17),
    ("kernel", 91, 1),
    ("threshold", 92, 12),
)


@dataclass
class Job:
    start_fraction: int = 0
    start_integer: int = 0
    step_fraction: int = 0
    step_integer: int = 0
    point_count: int = 0
    segment_beats: int = 0
    kernel: int = 0
    threshold: int = 0

    @property
    def start(self):
        return (self.start_integer << 16) | self.start_fraction

    @property
    def step(self):
        return (self.step_integer << 16) | self.step_fraction

    def set_start(self, position):
        self.start_integer = position >> 16
        self.start_fraction = position & 0xFFFF

    def set_step(self, step):
        self.step_integer = step >> 16
        self.step_fraction = step & 0xFFFF


def job_bits(job):
    word = 0
    for name, low, width in JOB_FIELDS:
        value = getattr(job, name)
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= value << low
    return word


def decode_job_bits(word):
    fields = {name: (word >> low) & ((1 << width) - 1) for name, low, width in JOB_FIELDS}
    return Job(**fields)


def segment_word(job, go=0, clear=0, spare=0):
    return job_bits(job) | (go << GO_BIT) | (clear << CLEAR_BIT) | (unsigned(spare, 6) << 106)


def readback_word(job_registers, busy=0, pending=0, go_lost=0, go_refused=0, coefficient_error=0):
    return (
        (job_registers & JOB_MASK)
        | (busy << BUSY_BIT)
        | (pending << PENDING_BIT)
        | (go_lost << GO_LOST_BIT)
        | (go_refused << GO_REFUSED_BIT)
        | (coefficient_error << COEFFICIENT_ERROR_BIT)
    )


def decode_status(word):
    return {
        "job": word & JOB_MASK,
        "busy": (word >> BUSY_BIT) & 1,
        "pending": (word >> PENDING_BIT) & 1,
        "go_lost": (word >> GO_LOST_BIT) & 1,
        "go_refused": (word >> GO_REFUSED_BIT) & 1,
        "coefficient_error": (word >> COEFFICIENT_ERROR_BIT) & 1,
    }


# TILE BEATS

def sample_beat(samples, upper=None):
    if len(samples) != 8:
        raise ValueError("a sample beat carries eight samples")
    beat = 0
    for j, sample in enumerate(samples):
        if not -2048 <= sample <= 2047:
            raise ValueError(f"sample {sample} is outside 12 bits")
        field = unsigned(sample, 16)
        if upper is not None:
            field = (unsigned(upper[j], 4) << 12) | unsigned(sample, 12)
        beat |= field << (16 * j)
    return beat


def beat_samples(beat):
    return [signed(beat >> (16 * j), 12) for j in range(8)]


def segment_samples(beats):
    samples = []
    for beat in beats:
        samples.extend(beat_samples(beat))
    return samples


def coefficient_beat(row, coefficients, spare=0):
    if not 0 <= row < TABLE_ROWS:
        raise ValueError(f"row {row} is outside the table")
    if len(coefficients) != TAPS:
        raise ValueError("a coefficient row carries eight coefficients")
    beat = 0
    for j, coefficient in enumerate(coefficients):
        if not -8192 <= coefficient <= 8191:
            raise ValueError(f"coefficient {coefficient} is outside Q1.12")
        if j < 4:
            top = (row >> (2 * j)) & 3
        else:
            top = (spare >> (2 * (j - 4))) & 3
        beat |= ((top << 14) | unsigned(coefficient, 14)) << (16 * j)
    return beat


def decode_coefficient_beat(beat):
    row = 0
    coefficients = []
    for j in range(TAPS):
        field = (beat >> (16 * j)) & 0xFFFF
        coefficients.append(signed(field, 14))
        if j < 4:
            row |= (field >> 14) << (2 * j)
    return row, coefficients


class CoefficientTable:
    def __init__(self):
        self.rows = [None] * TABLE_ROWS

    def write_row(self, row, coefficients):
        self.rows[row] = list(coefficients)

    def write_beat(self, beat):
        row, coefficients = decode_coefficient_beat(beat)
        self.write_row(row, coefficients)

    def row(self, index):
        if self.rows[index] is None:
            raise ValueError(f"table row {index} is used before it is written")
        return self.rows[index]

    def copy(self):
        other = CoefficientTable()
        other.rows = [None if row is None else list(row) for row in self.rows]
        return other


# POINTS

@dataclass
class Point:
    value: int
    mode: int
    minimum: int
    maximum: int
    position: int = 0
    slope: int = 0


def clamp_step(step):
    return min(max(step, STEP_MIN), STEP_MAX)


def position(job, k):
    return job.start + k * clamp_step(job.step)


def sample_at(samples, index):
    return samples[min(max(index, 0), len(samples) - 1)]


def window(samples, n):
    return [sample_at(samples, n - 3 + j) for j in range(TAPS)]


def slope(taps):
    return max(abs(taps[j + 1] - taps[j]) for j in range(TAPS - 1))


def weights(job, table, phase, linear):
    if linear:
        c = [0] * TAPS
        c[3] = 4096 - 32 * phase
        c[4] = 32 * phase
        return c
    return table.row(128 * job.kernel + phase)


def round_saturate(total):
    value = (total + 2048) >> 12
    return min(max(value, -2048), 2047)


def point(job, samples, table, k):
    here = position(job, k)
    n = here >> 16
    phase = (here & 0xFFFF) >> 9
    taps = window(samples, n)
    steepest = slope(taps)
    linear = steepest > job.threshold
    c = weights(job, table, phase, linear)
    total = sum(c[j] * taps[j] for j in range(TAPS))
    value = round_saturate(total)
    mode = MODE_LINEAR if linear else job.kernel
    minimum = maximum = value
    if k > 0:
        m = position(job, k - 1) >> 16
        for index in range(m + 1, n + 1):
            raw = sample_at(samples, index)
            minimum = min(minimum, raw)
            maximum = max(maximum, raw)
    return Point(value, mode, minimum, maximum, here, steepest)


def job_points(job, samples, table):
    if job.segment_beats == 0:
        return []
    if len(samples) != 8 * job.segment_beats:
        raise ValueError("the samples do not match segment_beats")
    return [point(job, samples, table, k) for k in range(job.point_count)]


# OUTPUT BEATS

def slot_word(p):
    return (
        unsigned(p.value, 12)
        | (p.mode << 12)
        | (1 << 15)
        | (unsigned(p.minimum, 16) << 16)
        | (unsigned(p.maximum, 16) << 32)
    )


def decode_slot(slot):
    return {
        "valid": (slot >> 15) & 1,
        "value": signed(slot, 12),
        "mode": (slot >> 12) & 3,
        "zero": (slot >> 14) & 1,
        "minimum": signed(slot >> 16, 16),
        "maximum": signed(slot >> 32, 16),
    }


def pack_beats(points, lanes=LANES):
    beats = []
    for first in range(0, len(points), lanes):
        beat = 0
        for i, p in enumerate(points[first:first + lanes]):
            beat |= slot_word(p) << (SLOT_BITS * i)
        beats.append(beat)
    return beats


def run_job(job, sample_beats, table):
    return pack_beats(job_points(job, segment_samples(sample_beats), table))
