--- a/tb/maggiore_tb.sv
+++ b/tb/maggiore_tb.sv
@@ -366,6 +366,26 @@
     measure_points = 0;
   endfunction
 
+  // HELD LAST BEATS
+  int held_jobs [$];
+  int release_edge;
+  bit beat_held;
+  int leave_edge;
+  real leave_time;
+
+  function automatic bit last_beat_at_head(int job);
+    return expected_queue.size() > 0 && expected_job[0] == job &&
+           (expected_queue.size() == 1 || expected_job[1] != job);
+  endfunction
+
+  function automatic void note_leave(int edge_number);
+    leave_edge = edge_number;
+    leave_time = core_edge_at(edge_number);
+    void'(held_jobs.pop_front());
+    release_edge = -1;
+    beat_held = 0;
+  endfunction
+
   // CORE CYCLE
   int core_cycle;
   real core_edge_time;
@@ -479,6 +499,10 @@
       tile_data = tile_queue[0].data;
     end
     out_ready = next_out_ready();
+    if (held_jobs.size() > 0 && valid_now === 1'b1 && last_beat_at_head(held_jobs[0])) begin
+      beat_held = 1;
+      out_ready = core_cycle + 1 == release_edge;
+    end
 
     // TRANSFERS AT THE NEXT EDGE
     if (tile_offered && ready_now === 1'b1) begin
@@ -487,8 +511,11 @@
       if (beat.last)
         last_sample_edge = core_cycle + 1;
     end
-    if (checks_armed && valid_now === 1'b1 && out_ready)
+    if (checks_armed && valid_now === 1'b1 && out_ready) begin
+      if (held_jobs.size() > 0 && last_beat_at_head(held_jobs[0]))
+        note_leave(core_cycle + 1);
       check_beat(data_now, core_cycle + 1);
+    end
   endfunction
 
   // RING CYCLE
@@ -550,6 +577,19 @@
     end
   endfunction
 
+  // EDGE TIMES
+  function automatic real core_edge_at(int edge_number);
+    return core_edge_time + (edge_number - core_cycle) * core_period;
+  endfunction
+
+  function automatic int core_edge_after(real moment);
+    return core_cycle + int'($floor((moment - core_edge_time) / core_period)) + 1;
+  endfunction
+
+  function automatic int ring_edge_after(real moment, int count);
+    return ring_cycle + int'($floor((moment - ring_edge_time) / RING_PERIOD)) + count;
+  endfunction
+
   // RING HOST
   function automatic void compare_read(logic [111:0] read, logic [111:0] word, logic [111:0] mask, string label);
     if (((read ^ word) & mask) != '0)
@@ -617,6 +657,25 @@
     check_label = "a shift of zeros";
   endtask
 
+  // The word is already in the segment, and the call follows a ring tick.
+  task automatic ring_update_at(input int update_edge, input logic [111:0] expected, input logic [111:0] mask,
+                                input string label);
+    if (update_edge < ring_cycle + 2)
+      fail($sformatf("ring edge %0d is too early for an update", update_edge));
+    while (ring_cycle < update_edge - 2)
+      @(ring_tick);
+    host_update = 1'b1;
+    @(ring_tick);
+    host_update = 1'b0;
+    if (ring_cycle != update_edge - 1)
+      fail($sformatf("the update planned for ring edge %0d landed on edge %0d", update_edge, ring_cycle + 1));
+    check_word = expected;
+    check_mask = mask;
+    check_valid = 1;
+    check_from_reset = 0;
+    check_label = label;
+  endtask
+
   task automatic ring_idle(input int cycles);
     repeat (cycles) @(ring_tick);
   endtask
@@ -711,6 +770,89 @@
     ring_read_back(read);
   endtask
 
+  // HELD JOBS
+  // The samples go ahead of the go, and the job's last beat stays in the output queue until it is released.
+  task automatic held_go(input int job, output logic [111:0] read);
+    held_jobs.push_back(job);
+    push_samples(job);
+    expect_job(job);
+    @(ring_tick);
+    ring_shift_word(segment(job), read);
+    ring_update_at(ring_cycle + 2, status(job, 1, 1, 0, 0, last_error), FULL, $sformatf("the go of job %0d", job));
+    last_error = job_error(job);
+  endtask
+
+  task automatic wait_held(input int job, input int limit);
+    int start = core_cycle;
+    while (!(held_jobs.size() > 0 && held_jobs[0] == job && beat_held)) begin
+      @(core_tick);
+      if (core_cycle - start > limit) begin
+        fail($sformatf("the last beat of job %0d did not reach the output queue in %0d cycles", job, limit));
+        halt();
+      end
+    end
+  endtask
+
+  function automatic void check_held(int job);
+    if (!(held_jobs.size() > 0 && held_jobs[0] == job && beat_held))
+      fail($sformatf("the last beat of job %0d is not waiting in the output queue", job));
+  endfunction
+
+  // The poll word is shifted in while the beat waits. The beat then leaves phase cycles after the first core edge
+  // past the next ring edge but one, so that eleven phases give every gap to the following ring edge, and the
+  // update lands on the given ring edge after the leave edge. With another job behind it busy must stay high.
+  task automatic release_with_poll(input int job, input int phase, input int ring_edges, input bit followed,
+                                   output real gap);
+    logic [111:0] read;
+    int leave;
+    int update;
+    int counted;
+    string label;
+    label = $sformatf("an update at ring edge %0d after the last beat of job %0d left", ring_edges, job);
+    if (followed)
+      label = {label, ", with the next job behind it"};
+    @(ring_tick);
+    ring_shift_word(poll_word(job), read);
+    check_held(job);
+    leave = core_edge_after(ring_edge_time + 2 * RING_PERIOD) + phase;
+    update = ring_edge_after(core_edge_at(leave), ring_edges);
+    gap = ring_edge_time + (update - ring_cycle - ring_edges + 1) * RING_PERIOD - core_edge_at(leave);
+    release_edge = leave;
+    ring_update_at(update, status(job, followed || ring_edges <= 2, 0, 0, 0, last_error),
+                   ring_edges == 3 && !followed ? all_but(BUSY) : FULL, label);
+    if (leave_edge != leave)
+      fail($sformatf("the last beat of job %0d left at edge %0d, not at edge %0d", job, leave_edge, leave));
+    counted = int'($floor((update_edge_time - leave_time) / RING_PERIOD)) + 1;
+    if (counted != ring_edges)
+      fail($sformatf("the update landed on ring edge %0d after the leave edge, not on edge %0d", counted, ring_edges));
+  endtask
+
+  // The core reset is placed so that edge k + 2, at which the core clears its control registers, comes phase cycles
+  // after the first core edge past the next ring edge but one.
+  task automatic reset_with_poll(input int job, input int phase, input int ring_edges, input int length);
+    logic [111:0] read;
+    int reference;
+    int update;
+    int resets;
+    @(ring_tick);
+    ring_shift_word(poll_word(job), read);
+    check_held(job);
+    reference = core_edge_after(ring_edge_time + 2 * RING_PERIOD) + phase;
+    update = ring_edge_after(core_edge_at(reference), ring_edges);
+    resets = core_resets;
+    core_reset_from = reference - 3;
+    core_reset_length = length;
+    ring_update_at(update, status(job, ring_edges <= 2, 0, 0, 0, last_error), FULL,
+                   $sformatf("an update at ring edge %0d after edge k + 2 of a core reset behind the last beat of job %0d",
+                             ring_edges, job));
+    if (core_resets != resets + 1)
+      fail("the placed core reset did not start before the update");
+    wait_core_reset_done();
+    held_jobs.delete();
+    release_edge = -1;
+    beat_held = 0;
+  endtask
+
   task automatic random_traffic();
     int modes [5] = '{100, 95, 80, 60, 30};
     int gaps [4] = '{0, 0, 10, 50};
@@ -741,6 +883,9 @@
     real rate;
     int job;
     int offset;
+    logic [111:0] read;
+    real gap;
+    int third_high;
     send_job_beats(0);
     expect_job(0);
     ready_mode = READY_LOW;
@@ -803,6 +948,40 @@
       wait_done($sformatf("the job held from cycle a + %0d", offset), 4000);
       last_error = job_error(job);
     end
+
+    // last beat held in the output queue
+    // Job 4 ends with its beat in the queue. Job 5's go follows, and its job must start at once behind that beat.
+    held_go(4, read);
+    wait_held(4, 4000);
+    ring_write(poll_word(4), status(4, 1, 0, 0, 0, last_error), FULL, "a poll while the last beat of job 4 waits");
+    held_jobs.push_back(5);
+    push_samples(5);
+    expect_job(5);
+    ring_write(segment(5), status(5, 1, 1, 0, 0, last_error), FULL, "the go of job 5 behind the waiting beat of job 4");
+    last_error = job_error(5);
+    ring_write(poll_word(5), status(5, 1, 0, 0, 0, last_error), FULL,
+               "a poll with job 5 started behind the waiting beat of job 4");
+    release_with_poll(4, 0, 4, 1, gap);
+    wait_held(5, 4000);
+    ring_write(poll_word(5), status(5, 1, 0, 0, 0, last_error), FULL, "a poll while the last beat of job 5 waits");
+    release_with_poll(5, 0, 4, 0, gap);
+
+    // busy after the last beat leaves
+    // The third ring edge after the leave edge may read either value, so its reading is only reported.
+    third_high = 0;
+    for (int phase = 0; phase < 11; phase++)
+      for (int ring_edges = 2; ring_edges <= 4; ring_edges++) begin
+        job = 4 + (3 * phase + ring_edges) % 4;
+        held_go(job, read);
+        if (ring_edges == 4) begin
+          $display("INFO leave edge phase %0d: first ring edge %.3f ns after the leave edge, busy %b at the third", phase,
+                   gap, read[BUSY]);
+          third_high += read[BUSY];
+        end
+        release_with_poll(job, phase, ring_edges, 0, gap);
+      end
+    $display("INFO busy read high at the third ring edge after the leave edge in %0d of 11 phases", third_high);
+    wait_done("the held jobs", 4000);
     final_poll(7);
   endtask
 
@@ -918,6 +1097,7 @@
 
   // TEST: CORE RESET
   task automatic test_core_reset();
+    logic [111:0] read;
     int mid_lengths [2] = '{4, 13};
     int offset;
     bit lost_known;
@@ -952,6 +1132,16 @@
     wait_tile_idle(1000);
     run_job(1);
 
+    // last beat waiting at a core reset
+    // The second reset is held past its update, so that busy must read low while the core is still in reset.
+    held_go(1, read);
+    reset_with_poll(1, 0, 2, 4);
+    wait_tile_idle(1000);
+    held_go(1, read);
+    reset_with_poll(1, 5, 4, 64);
+    wait_tile_idle(1000);
+    run_job(1);
+
     // idle
     core_cycles(20);
     core_reset_now(4);
@@ -1255,6 +1445,11 @@
     measure_points = 0;
     first_valid_cycle = -1;
     watch_first_valid = 0;
+    held_jobs.delete();
+    release_edge = -1;
+    beat_held = 0;
+    leave_edge = -1;
+    leave_time = 0.0;
     clipped_points = '{default: '{default: 0}};
     clean_points = '{default: '{default: 0}};
     linear_points = '{default: 0};
