--- a/model/maggiore_model.py
+++ b/model/maggiore_model.py
@@ -206,6 +206,7 @@
     maximum: int
     position: int = 0
     slope: int = 0
+    clipped: int = 0
 
 
 def clamp_step(step):
@@ -237,9 +238,16 @@
     return table.row(128 * job.kernel + phase)
 
 
+def round_sum(total):
+    return (total + 2048) >> 12
+
+
 def round_saturate(total):
-    value = (total + 2048) >> 12
-    return min(max(value, -2048), 2047)
+    return min(max(round_sum(total), -2048), 2047)
+
+
+def clips(total):
+    return not -2048 <= round_sum(total) <= 2047
 
 
 def point(job, samples, table, k):
@@ -252,6 +260,7 @@
     c = weights(job, table, phase, linear)
     total = sum(c[j] * taps[j] for j in range(TAPS))
     value = round_saturate(total)
+    clipped = int(clips(total) and not linear)
     mode = MODE_LINEAR if linear else job.kernel
     minimum = maximum = value
     if k > 0:
@@ -260,7 +269,7 @@
             raw = sample_at(samples, index)
             minimum = min(minimum, raw)
             maximum = max(maximum, raw)
-    return Point(value, mode, minimum, maximum, here, steepest)
+    return Point(value, mode, minimum, maximum, here, steepest, clipped)
 
 
 def job_points(job, samples, table):
@@ -277,6 +286,7 @@
     return (
         unsigned(p.value, 12)
         | (p.mode << 12)
+        | (p.clipped << 14)
         | (1 << 15)
         | (unsigned(p.minimum, 16) << 16)
         | (unsigned(p.maximum, 16) << 32)
@@ -288,7 +298,7 @@
         "valid": (slot >> 15) & 1,
         "value": signed(slot, 12),
         "mode": (slot >> 12) & 3,
-        "zero": (slot >> 14) & 1,
+        "clipped": (slot >> 14) & 1,
         "minimum": signed(slot >> 16, 16),
         "maximum": signed(slot >> 32, 16),
     }
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -177,6 +177,118 @@
     assert model.job_points(make_job(0, 1 << 16, 0, 1), [0] * 8, unit_table()) == []
 
 
+# CLIP FLAG
+
+def edge_table(kernel, phase, coefficients):
+    table = unit_table()
+    table.write_row(128 * kernel + phase, coefficients)
+    return table
+
+
+def test_sinc_clips_high_and_low():
+    table = model.CoefficientTable()
+    table.write_row(0, [8191] * 8)
+    job = make_job(3 << 16, 1 << 16, 1, 1)
+    high = model.point(job, [2047] * 8, table, 0)
+    low = model.point(job, [-2048] * 8, table, 0)
+    assert (high.value, high.mode, high.clipped) == (2047, model.MODE_SINC, 1)
+    assert (low.value, low.mode, low.clipped) == (-2048, model.MODE_SINC, 1)
+
+
+def test_cubic_clips_high_and_low():
+    table = edge_table(1, 64, [0, 0, -256, 2304, 2304, -256, 0, 0])
+    job = make_job((3 << 16) + (64 << 9), 1 << 16, 1, 1, kernel=1)
+    high = model.point(job, [0, 0, -2048, 2047, 2047, -2048, 0, 0], table, 0)
+    low = model.point(job, [0, 0, 2047, -2048, -2048, 2047, 0, 0], table, 0)
+    assert (high.value, high.mode, high.clipped) == (2047, model.MODE_CUBIC, 1)
+    assert (low.value, low.mode, low.clipped) == (-2048, model.MODE_CUBIC, 1)
+
+
+def test_clip_follows_the_rounded_sum():
+    # Sum 4096 * w[3] + 2048 * w[4] + w[5], so each case sits one count from a rounding edge
+    cases = [
+        ((2047, 1, 0), 2047, 1),
+        ((2047, 1, -1), 2047, 0),
+        ((2047, 0, 0), 2047, 0),
+        ((-2048, -1, 0), -2048, 0),
+        ((-2048, -1, -1), -2048, 1),
+        ((-2048, 0, 0), -2048, 0),
+    ]
+    for kernel in (0, 1):
+        table = edge_table(kernel, 5, [0, 0, 0, 4096, 2048, 1, 0, 0])
+        job = make_job((3 << 16) + (5 << 9), 1 << 16, 1, 1, kernel=kernel)
+        for (w3, w4, w5), value, clipped in cases:
+            p = model.point(job, [0, 0, 0, w3, w4, w5, 0, 0], table, 0)
+            assert (p.value, p.mode, p.clipped) == (value, kernel, clipped), (kernel, w3, w4, w5)
+
+
+def test_in_range_kernel_point_is_clean():
+    samples = [0, 0, 100, 200, 300, 500, 0, 0]
+    for kernel in (0, 1):
+        table = edge_table(kernel, 64, [0, 0, -256, 2304, 2304, -256, 0, 0])
+        job = make_job((3 << 16) + (64 << 9), 1 << 16, 1, 1, kernel=kernel)
+        p = model.point(job, samples, table, 0)
+        assert (p.value, p.mode, p.clipped) == (244, kernel, 0)
+    job = make_job(3 << 16, 1 << 16, 1, 1)
+    full_scale = model.point(job, [2047] * 8, unit_table(), 0)
+    assert (full_scale.value, full_scale.clipped) == (2047, 0)
+
+
+def test_linear_point_never_clips():
+    table = model.CoefficientTable()
+    for row in range(256):
+        table.write_row(row, [8191] * 8)
+    samples = [2047, -2048] * 4 + [-2048, 2047] * 4
+    for kernel in (0, 1):
+        kernel_job = make_job(3 << 16, 1 << 9, 1024, 2, kernel=kernel, threshold=4095)
+        linear_job = make_job(3 << 16, 1 << 9, 1024, 2, kernel=kernel, threshold=4094)
+        kernel_points = model.job_points(kernel_job, samples, table)
+        linear_points = model.job_points(linear_job, samples, table)
+        overshoots = [k for k, p in enumerate(kernel_points) if p.clipped]
+        assert len(overshoots) > 100
+        assert all(p.mode == model.MODE_LINEAR and p.clipped == 0 for p in linear_points)
+        assert all((model.slot_word(linear_points[k]) >> 14) & 1 == 0 for k in overshoots)
+
+
+def test_slot_clip_bit():
+    p = model.Point(value=-1, mode=2, minimum=-5, maximum=7, clipped=1)
+    assert model.slot_word(p) == 0x0007_FFFB_EFFF
+    slot = model.decode_slot(model.slot_word(p))
+    assert slot["clipped"] == 1 and slot["valid"] == 1
+    clean = model.decode_slot(model.slot_word(model.Point(value=2047, mode=0, minimum=0, maximum=2047)))
+    assert clean["clipped"] == 0
+
+
+def test_clip_bit_in_both_slots():
+    table = model.CoefficientTable()
+    table.write_row(0, [0, 0, 0, 8191, 0, 0, 0, 0])
+    table.write_row(64, [0, 0, 0, 4096, 0, 0, 0, 0])
+    samples = [0, 0, 0, 2047, 2047, -2048, -2048, 0] + [0] * 8
+    job = make_job(3 << 16, 1 << 15, 4, 2)
+    points = model.job_points(job, samples, table)
+    assert [p.clipped for p in points] == [1, 0, 1, 0]
+    beats = model.pack_beats(points)
+    assert [(beat >> 14) & 1 for beat in beats] == [1, 1]
+    assert [(beat >> 62) & 1 for beat in beats] == [0, 0]
+    swapped = model.pack_beats(points[1:] + [points[0]])
+    assert [(beat >> 14) & 1 for beat in swapped] == [0, 0]
+    assert [(beat >> 62) & 1 for beat in swapped] == [1, 1]
+
+
+def test_invalid_slot_stays_zero():
+    table = model.CoefficientTable()
+    table.write_row(0, [8191] * 8)
+    job = make_job(3 << 16, 1 << 16, 3, 2)
+    points = model.job_points(job, [2047] * 16, table)
+    assert [p.clipped for p in points] == [1, 1, 1]
+    beats = model.pack_beats(points)
+    assert len(beats) == 2
+    assert beats[1] >> 48 == 0
+    assert (beats[1] >> 14) & 1 == 1
+    for beat in beats:
+        assert beat >> 96 == 0
+
+
 # BEATS AND RING WORDS
 
 def test_coefficient_beat_round_trip():
