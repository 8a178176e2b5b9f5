--- a/rtl/maggiore.sv
+++ b/rtl/maggiore.sv
@@ -68,6 +68,7 @@
   logic         job_start;
   logic [103:0] job_params;
   logic         job_running;
+  logic         core_busy;
   logic         core_idle;
   logic         coefficient_error;
 
@@ -100,10 +101,19 @@
     .core_idle              (core_idle),
     .job_start              (job_start),
     .job_params             (job_params),
-    .core_busy              (job_running),
+    .core_busy              (core_busy),
     .coefficient_error      (coefficient_error)
   );
 
+  // Busy covers the output queue as well as the job, so that a host polling
+  // it learns when the last beat of the job has left the output port.
+  always_ff @(posedge core_clk) begin
+    if (core_reset[RESET_SYNC])
+      core_busy <= 1'b0;
+    else
+      core_busy <= job_running | out_valid;
+  end
+
   // FRONT END
   logic                    job_loaded;
   logic                    points_pending;
