import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import maggiore_model as model


def make_job(start, step, count, beats, kernel=0, threshold=4095):
    job = model.Job(point_count=count, segment_beats=beats, kernel=kernel, threshold=threshold)
    job.set_start(start)
    job.set_step(step)
    return job


def unit_table():
    table = model.CoefficientTable()
    for row in range(256):
        table.write_row(row, [0, 0, 0, 4096, 0, 0, 0, 0])
    return table


# WEIGHTS AND ROUNDING

def test_linear_weights_phase_0():
    samples = [10, 20, 40, 70, 110, 160, 220, 290] + [300] * 8
    job = make_job(5 << 16, 1 << 16, 1, 2, threshold=0)
    p = model.point(job, samples, unit_table(), 0)
    assert p.mode == model.MODE_LINEAR
    assert p.value == 160


def test_linear_weights_phase_64():
    samples = [10, 20, 40, 70, 110, 165, 220, 290] + [300] * 8
    job = make_job((4 << 16) + (64 << 9), 1 << 16, 1, 2, threshold=0)
    p = model.point(job, samples, unit_table(), 0)
    assert p.mode == model.MODE_LINEAR
    assert p.value == 138


def test_threshold_edge():
    samples = [0, 0, 0, 0, 0, 37, 37, 37] + [37] * 8
    at_edge = make_job(4 << 16, 1 << 16, 1, 2, threshold=37)
    below = make_job(4 << 16, 1 << 16, 1, 2, threshold=36)
    assert model.point(at_edge, samples, unit_table(), 0).mode == model.MODE_SINC
    assert model.point(below, samples, unit_table(), 0).mode == model.MODE_LINEAR


def test_rounding_half_lsb():
    assert model.round_saturate(2048) == 1
    assert model.round_saturate(2047) == 0
    assert model.round_saturate(-2048) == 0
    assert model.round_saturate(-2049) == -1
    assert model.round_saturate(6143) == 1
    assert model.round_saturate(6144) == 2


def test_saturation():
    assert model.round_saturate(2047 * 4096) == 2047
    assert model.round_saturate(2048 * 4096 - 2048) == 2047
    assert model.round_saturate(-2048 * 4096) == -2048
    assert model.round_saturate(-2048 * 4096 - 2049) == -2048
    table = model.CoefficientTable()
    table.write_row(0, [8191] * 8)
    high = make_job(3 << 16, 1 << 16, 1, 1)
    assert model.point(high, [2047] * 8, table, 0).value == 2047
    assert model.point(high, [-2048] * 8, table, 0).value == -2048


def test_half_coefficient_rounds_up():
    table = model.CoefficientTable()
    table.write_row(0, [0, 0, 0, 2048, 0, 0, 0, 0])
    job = make_job(3 << 16, 1 << 16, 1, 1)
    assert model.point(job, [0, 0, 0, 1, 0, 0, 0, 0], table, 0).value == 1
    assert model.point(job, [0, 0, 0, -1, 0, 0, 0, 0], table, 0).value == 0
    assert model.point(job, [0, 0, 0, -3, 0, 0, 0, 0], table, 0).value == -1


# WINDOW EDGES

def test_window_at_start_0():
    samples = list(range(100, 116))
    assert model.window(samples, 0) == [100, 100, 100, 100, 101, 102, 103, 104]
    assert model.window(samples, 1) == [100, 100, 100, 101, 102, 103, 104, 105]


def test_window_past_end():
    samples = list(range(100, 116))
    assert model.window(samples, 14) == [111, 112, 113, 114, 115, 115, 115, 115]
    assert model.window(samples, 1000) == [115] * 8


def test_point_past_end_reads_last_sample():
    samples = list(range(-8, 8))
    job = make_job(50 << 16, 1 << 16, 2, 2)
    points = model.job_points(job, samples, unit_table())
    assert [p.value for p in points] == [7, 7]
    assert (points[1].minimum, points[1].maximum) == (7, 7)


# CUBIC ROW

def catmull_rom(phase):
    t = phase / 128
    taps = [
        (-t ** 3 + 2 * t ** 2 - t) / 2,
        (3 * t ** 3 - 5 * t ** 2 + 2) / 2,
        (-3 * t ** 3 + 4 * t ** 2 + t) / 2,
        (t ** 3 - t ** 2) / 2,
    ]
    return [0, 0] + [round(4096 * c) for c in taps] + [0, 0]


def test_cubic_row_phase_64():
    assert catmull_rom(64) == [0, 0, -256, 2304, 2304, -256, 0, 0]
    table = model.CoefficientTable()
    table.write_row(128 + 64, catmull_rom(64))
    samples = [0, 0, 100, 200, 300, 500, 0, 0]
    job = make_job((3 << 16) + (64 << 9), 1 << 16, 1, 1, kernel=1)
    p = model.point(job, samples, table, 0)
    assert p.mode == model.MODE_CUBIC
    assert p.value == 244


# ENVELOPE

def test_envelope_step_1_128():
    samples = [0, 0, 0, 0, 500, -700, 0, 0]
    job = make_job(3 << 16, 1 << 9, 130, 1)
    points = model.job_points(job, samples, unit_table())
    assert (points[0].minimum, points[0].maximum) == (0, 0)
    assert (points[127].minimum, points[127].maximum) == (0, 0)
    assert points[128].value == 500
    assert (points[128].minimum, points[128].maximum) == (500, 500)
    assert (points[129].minimum, points[129].maximum) == (500, 500)


def test_envelope_step_3():
    samples = [0, 0, 0, 0, 900, -900, 0, 5, 6, 7, 8, 9, 10, 11, 12, 13]
    job = make_job(3 << 16, 3 << 16, 3, 2)
    points = model.job_points(job, samples, unit_table())
    assert [p.value for p in points] == [0, 0, 7]
    assert (points[0].minimum, points[0].maximum) == (0, 0)
    assert (points[1].minimum, points[1].maximum) == (-900, 900)
    assert (points[2].minimum, points[2].maximum) == (5, 7)


def test_step_clamp():
    assert model.clamp_step(0) == 512
    assert model.clamp_step(100) == 512
    assert model.clamp_step(513) == 513
    assert model.clamp_step((3 << 16) + 1) == 3 << 16
    job = make_job(0, 0, 3, 1)
    assert model.position(job, 2) == 1024


# PACKING

def test_odd_count_leaves_last_beat_half_empty():
    samples = [1, 2, 3, 4, 5, 6, 7, 8]
    job = make_job(3 << 16, 1 << 16, 3, 1)
    beats = model.pack_beats(model.job_points(job, samples, unit_table()))
    assert len(beats) == 2
    assert beats[1] >> 48 == 0
    slot = model.decode_slot(beats[1])
    assert slot["valid"] == 1 and slot["value"] == 6 and slot["mode"] == 0
    assert (slot["minimum"], slot["maximum"]) == (6, 6)


def test_slot_fields():
    p = model.Point(value=-1, mode=2, minimum=-5, maximum=7)
    assert model.slot_word(p) == 0x0007_FFFB_AFFF


def test_zero_counts():
    assert model.job_points(make_job(0, 1 << 16, 5, 0), [], unit_table()) == []
    assert model.job_points(make_job(0, 1 << 16, 0, 1), [0] * 8, unit_table()) == []


# BEATS AND RING WORDS

def test_coefficient_beat_round_trip():
    coefficients = [-8192, 8191, 0, -1, 4096, -4096, 1, 77]
    beat = model.coefficient_beat(201, coefficients, spare=0xA5)
    assert model.decode_coefficient_beat(beat) == (201, coefficients)
    assert (beat >> 14) & 3 == 201 & 3
    assert (beat >> (16 * 3 + 14)) & 3 == 201 >> 6


def test_sample_beat_ignores_upper_bits():
    samples = [-2048, 2047, 0, -1, 5, -5, 1000, -1000]
    beat = model.sample_beat(samples, upper=[0xA, 0x5, 0xF, 0x0, 0x3, 0xC, 0x9, 0x6])
    assert model.beat_samples(beat) == samples
    assert model.beat_samples(model.sample_beat(samples)) == samples


def test_segment_word_fields():
    job = model.Job(0x1234, 0xABCDE, 0x8000, 2, 0x54321, 0x1ABCD, 1, 0xFED)
    word = model.segment_word(job, go=1, clear=1)
    assert word & 0xFFFF == 0x1234
    assert (word >> 16) & 0xFFFFF == 0xABCDE
    assert (word >> 52) & 3 == 2
    assert (word >> 74) & 0x1FFFF == 0x1ABCD
    assert (word >> 92) & 0xFFF == 0xFED
    assert (word >> 104) & 3 == 3
    assert model.decode_job_bits(word) == job


def test_readback_word():
    job = model.Job(7, 8, 9, 1, 10, 11, 0, 12)
    word = model.readback_word(model.job_bits(job), busy=1, go_refused=1)
    status = model.decode_status(word)
    assert status["job"] == model.job_bits(job)
    assert (status["busy"], status["pending"], status["go_lost"]) == (1, 0, 0)
    assert (status["go_refused"], status["coefficient_error"]) == (1, 0)
    assert word >> 104 == 0b0100100


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    for name, test in tests:
        test()
        print(f"{name} passed")
    print(f"{len(tests)} passed")


if __name__ == "__main__":
    main()
