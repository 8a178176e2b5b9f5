--- a/tb/maggiore_tb.sv
+++ b/tb/maggiore_tb.sv
@@ -9,7 +9,7 @@
   localparam int MAX_JOBS = 64;
   localparam int MAX_COEFFICIENTS = 2048;
   localparam int MAX_SAMPLES = 4096;
-  localparam int MAX_EXPECTED = 4096;
+  localparam int MAX_EXPECTED = 8192;
   localparam int SWEEP_LAST = 70;                  // core cycles from the update to an idle handshake, with margin
 
   localparam int BUSY = 106;
@@ -289,6 +289,9 @@
   int measure_points;
   int first_valid_cycle;
   bit watch_first_valid;
+  int clipped_points [LANES][2];
+  int clean_points [LANES][2];
+  int linear_points [LANES];
 
   function automatic void expect_job(int job);
     for (int i = 0; i < expected_count(job); i++) begin
@@ -326,6 +329,7 @@
       return;
     end
     received_beats++;
+    count_clips(beat);
     if (job == measure_job) begin
       if (measure_first_edge < 0)
         measure_first_edge = edge_number;
@@ -335,6 +339,26 @@
     end
   endfunction
 
+  function automatic void count_clips(logic [191:0] beat);
+    logic [47:0] slot;
+    for (int lane = 0; lane < LANES; lane++) begin
+      slot = beat[48 * lane +: 48];
+      if (slot[15] && slot[13:12] == 2'd2)
+        linear_points[lane]++;
+      else if (slot[15] && slot[13] == 1'b0 && slot[14])
+        clipped_points[lane][slot[12]]++;
+      else if (slot[15] && slot[13] == 1'b0)
+        clean_points[lane][slot[12]]++;
+    end
+  endfunction
+
+  function automatic void report_clips();
+    for (int lane = 0; lane < LANES; lane++)
+      $display("INFO slot %0d: %0d clipped points (sinc %0d, cubic %0d), %0d clean kernel points, %0d linear points", lane,
+               clipped_points[lane][0] + clipped_points[lane][1], clipped_points[lane][0], clipped_points[lane][1],
+               clean_points[lane][0] + clean_points[lane][1], linear_points[lane]);
+  endfunction
+
   function automatic void start_measure(int job);
     measure_job = job;
     measure_first_edge = -1;
@@ -1072,6 +1096,64 @@
     final_poll(1);
   endtask
 
+  // TEST: CLIPPING
+  // Each go is written once the previous job has started, so that its update lands while that job runs.
+  task automatic test_clipping();
+    int jobs;
+    int start;
+    int remaining;
+    for (jobs = 0; jobs < MAX_JOBS; jobs++)
+      if (job_table[jobs] == '0)
+        break;
+    for (int job = 0; job < jobs; job++) begin
+      send_job_beats(job);
+      expect_job(job);
+    end
+    ready_mode = READY_RANDOM;
+    ready_percent = 75;
+
+    for (int job = 0; job < jobs; job++) begin
+      start = core_cycle;
+      while (job > 0 && expected_queue.size() > 0 && expected_job[0] < job - 1) begin
+        @(core_tick);
+        if (core_cycle - start > 20000) begin
+          fail($sformatf("job %0d gave no output beat", job - 1));
+          halt();
+        end
+      end
+      ring_write(segment(job), status(job, 1, 1, 0, 0, 0), FULL, $sformatf("the go of clipping job %0d", job));
+      remaining = 0;
+      foreach (expected_job[i])
+        remaining += expected_job[i] == job - 1;
+      if (job > 0) begin
+        $display("INFO go of clipping job %0d written with %0d beats of job %0d outstanding", job, remaining, job - 1);
+        if (remaining <= 2)
+          fail($sformatf("job %0d ended before the go of job %0d", job - 1, job));
+      end
+    end
+    wait_done("the clipping jobs", 40000);
+    ready_mode = READY_HIGH;
+    final_poll(jobs - 1);
+  endtask
+
+  // A clipping run that saw no clipped or no clean point of some slot and kernel proves nothing.
+  function automatic void check_clip_coverage();
+    string kernel_name;
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int kernel = 0; kernel < 2; kernel++) begin
+        if (kernel == 0)
+          kernel_name = "sinc";
+        else
+          kernel_name = "cubic";
+        if (clipped_points[lane][kernel] == 0 || clean_points[lane][kernel] == 0)
+          fail($sformatf("slot %0d saw %0d clipped and %0d clean %s points", lane, clipped_points[lane][kernel],
+                         clean_points[lane][kernel], kernel_name));
+      end
+      if (linear_points[lane] == 0)
+        fail($sformatf("slot %0d saw no linear point", lane));
+    end
+  endfunction
+
   // CLOCKS
   task automatic core_clock();
     forever begin
@@ -1173,6 +1255,9 @@
     measure_points = 0;
     first_valid_cycle = -1;
     watch_first_valid = 0;
+    clipped_points = '{default: '{default: 0}};
+    clean_points = '{default: '{default: 0}};
+    linear_points = '{default: 0};
     ring_clear_edges = 0;
     ring_low_samples = 0;
     host_shift = 1'b0;
@@ -1216,7 +1301,7 @@
 
     for (int i = 0; i < MAX_JOBS; i++)
       job_table[i] = '0;
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {"tests/cases/eco1/", test_name, "/"};
     $readmemh({folder, "jobs.hex"}, job_table);
     $readmemh({folder, "coefficients.hex"}, coefficient_store);
     $readmemh({folder, "samples.hex"}, sample_store);
@@ -1256,6 +1341,7 @@
       "both_resets":  test_both_resets();
       "random_1":     test_sequence(1);
       "random_2":     test_sequence(1);
+      "clipping":     test_clipping();
       default:        fail({"unknown test ", test_name});
     endcase
 
@@ -1263,6 +1349,9 @@
     if (expected_queue.size() != 0)
       fail($sformatf("%0d expected output beats never arrived", expected_queue.size()));
     $display("INFO %0d output beats checked, %0d core resets, %0d core cycles", received_beats, core_resets, core_cycle);
+    report_clips();
+    if (test_name == "clipping")
+      check_clip_coverage();
     if (!failed)
       $display("BENCH PASS");
     $finish;
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1,3 +1,4 @@
+import dataclasses
 import math
 import random
 import shutil
@@ -9,7 +10,7 @@
 
 import maggiore_model as model
 
-CASES = ROOT / "tests" / "cases"
+CASES = ROOT / "tests" / "cases" / "eco1"
 ONE = 1 << 16
 
 
@@ -181,8 +182,8 @@
         store.extend(items)
         return first, len(items)
 
-    def write(self):
-        folder = CASES / self.name
+    def write(self, cases):
+        folder = cases / self.name
         folder.mkdir(parents=True, exist_ok=True)
         lines = []
         for entry in self.entries:
@@ -408,7 +409,101 @@
     return run
 
 
+def clipping():
+    run = Run("clipping", 23)
+    rng = run.rng
+    step = ONE // 4 + 37
+    count = 2201
+
+    # Gibbs overshoot of a near full-scale square wave clips, a 4000-count edge takes the linear path
+    def mixed_trace(length):
+        regions = [
+            lambda n: square_trace(n, rng.randint(6, 14), 1800, -2048),
+            lambda n: scope_trace(rng, n, amplitude=900, glitches=1),
+            lambda n: square_trace(n, rng.randint(6, 14), 2000, -2000),
+            lambda n: square_trace(n, rng.randint(6, 14), 2047, -1800),
+            lambda n: scope_trace(rng, n, amplitude=1900, noise=60, glitches=2),
+        ]
+        trace = []
+        while len(trace) < length:
+            trace += rng.choice(regions)(rng.randint(40, 90))
+        return trace[:length]
+
+    # Linear points whose kernel sum would have clipped, by slot
+    def overshoots(job, samples):
+        kernel_job = dataclasses.replace(job, threshold=4095)
+        pairs = zip(model.job_points(job, samples, run.table), model.job_points(kernel_job, samples, run.table))
+        return {k % model.LANES for k, (p, q) in enumerate(pairs) if p.mode == model.MODE_LINEAR and q.clipped}
+
+    beats = (count * step // ONE + 16) // 8 + 1
+    table = coefficient_beats(rng, realistic_table())
+    full_range = coefficient_beats(rng, random_cubic_rows(rng, range(128)), spare=True)
+    for start, kernel, threshold, samples, coefficients in (
+        (3 * ONE + 1234, 0, 3900, mixed_trace(8 * beats), table),
+        (3 * ONE + 777, 1, 3900, mixed_trace(8 * beats), ()),
+        (3 * ONE + 4321, 1, 3000, random_trace(rng, 8 * beats), full_range),
+    ):
+        job = run.job(start, step, count, beats, kernel=kernel, threshold=threshold)
+        run.add(job, samples=samples, coefficients=coefficients, upper_bits=kernel == 1)
+        if overshoots(job, samples) != set(range(model.LANES)):
+            raise SystemExit(f"clipping: job {len(run.entries) - 1} has no overshooting linear point in some slot")
+
+    # Row 4096 w[3] + 2048 w[4] + w[5] puts each triple one count from a rounding edge; step 3 gives each point its own
+    edges = [
+        (2047, 1, 0), (2047, 1, -1), (2047, 0, 0), (-2048, -1, 0), (-2048, -1, -1), (-2048, 0, 0),
+        (2047, 2047, 2047), (-2048, -2048, -2048), (0, 0, 0),
+    ]
+    phase = 5
+    rows = coefficient_beats(rng, [(phase, [0, 0, 0, 4096, 2048, 1, 0, 0]), (128 + phase, [0, 0, 0, 4096, 2048, 1, 0, 0])])
+    for kernel, points in ((0, count), (1, 111)):
+        samples = [0, 0, 0]
+        for k in range(points):
+            if k % 11 < len(edges):
+                samples += edges[k % 11]
+            else:
+                samples += [rng.randint(-2048, 2047) for _ in range(3)]
+        beats = len(samples) // 8 + 2
+        samples += [0] * (8 * beats - len(samples))
+        run.add(run.job(3 * ONE + (phase << 9) + 99, 3 * ONE, points, beats, kernel=kernel, threshold=4095),
+                samples=samples, coefficients=rows if kernel == 0 else ())
+    return run
+
+
+def clip_counts(run):
+    counts = {}
+    for beat in run.expected:
+        for slot in range(model.LANES):
+            fields = model.decode_slot(beat >> (model.SLOT_BITS * slot))
+            if fields["valid"]:
+                key = (slot, fields["mode"], fields["clipped"])
+                counts[key] = counts.get(key, 0) + 1
+    return counts
+
+
+def clip_summary(run):
+    counts = clip_counts(run)
+    parts = []
+    for slot in range(model.LANES):
+        clipped = sum(counts.get((slot, mode, 1), 0) for mode in (model.MODE_SINC, model.MODE_CUBIC))
+        clean = sum(counts.get((slot, mode, 0), 0) for mode in (model.MODE_SINC, model.MODE_CUBIC))
+        linear = counts.get((slot, model.MODE_LINEAR, 0), 0)
+        parts.append(f"slot {slot} {clipped} clipped, {clean} clean, {linear} linear")
+    return f"{run.name}: " + "; ".join(parts)
+
+
+def check_clipping(run):
+    counts = clip_counts(run)
+    for slot in range(model.LANES):
+        for mode in (model.MODE_SINC, model.MODE_CUBIC):
+            for clipped in (0, 1):
+                if not counts.get((slot, mode, clipped)):
+                    raise SystemExit(f"clipping: slot {slot} has no {'clipped' if clipped else 'clean'} mode {mode} point")
+        if not counts.get((slot, model.MODE_LINEAR, 0)) or counts.get((slot, model.MODE_LINEAR, 1)):
+            raise SystemExit(f"clipping: slot {slot} has no linear point, or a clipped one")
+
+
 def main():
+    cases = Path(sys.argv[1]).resolve() if len(sys.argv) > 1 else CASES
     runs = [
         workload(),
         stalls(),
@@ -422,16 +517,22 @@
         both_resets(),
         random_regression("random_1", 21, 14),
         random_regression("random_2", 22, 14),
+        clipping(),
     ]
-    if CASES.exists():
-        for folder in CASES.iterdir():
+    check_clipping(runs[-1])
+    if cases.exists():
+        for folder in cases.iterdir():
             if folder.is_dir():
                 shutil.rmtree(folder)
     for run in runs:
-        run.write()
-    (CASES / "README").write_text("Generated by tests/gen_cases.py from the reference model; do not edit.\n")
-    total = sum(path.stat().st_size for path in CASES.rglob("*") if path.is_file())
-    print(f"{len(runs)} runs, {total} bytes in {CASES.relative_to(ROOT)}")
+        run.write(cases)
+    (cases / "README").write_text(
+        "Generated by build/eco1/tests/gen_cases.py, which is tests/gen_cases.py with eco/eco1/bench.patch applied,\n"
+        "from model/maggiore_model.py with eco/eco1/model.patch applied; do not edit.\n")
+    for run in runs:
+        print(clip_summary(run))
+    total = sum(path.stat().st_size for path in cases.rglob("*") if path.is_file())
+    print(f"{len(runs)} runs, {total} bytes in {cases}")
 
 
 if __name__ == "__main__":
