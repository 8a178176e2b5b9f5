--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -19,6 +19,7 @@
   output logic         point_valid,
   output logic [11:0]  point_value,
   output logic [1:0]   point_mode,          // 0 sinc, 1 cubic, 2 linear
+  output logic         point_clipped,       // kernel result saturated
   output logic [11:0]  point_min,
   output logic [11:0]  point_max
 );
@@ -433,6 +434,7 @@
   logic p7_valid;
   logic signed [11:0] p7_value;
   logic [1:0] p7_mode;
+  logic p7_clipped;
   raw_range p7_raw;
 
   always_ff @(posedge back_clk) begin
@@ -445,6 +447,7 @@
   always_ff @(posedge back_clk) begin
     p7_value <= p6_steep ? p6_linear_value : kernel_value;
     p7_mode <= p6_steep ? 2'd2 : {1'b0, kernel};
+    p7_clipped <= ~p6_steep & ~kernel_in_range;
     p7_raw <= p6_raw;
   end
 
@@ -466,6 +469,7 @@
   always_ff @(posedge back_clk) begin
     point_value <= p7_value;
     point_mode <= p7_mode;
+    point_clipped <= p7_clipped;
     point_min <= envelope_low;
     point_max <= envelope_high;
   end
--- a/rtl/maggiore.sv
+++ b/rtl/maggiore.sv
@@ -227,6 +227,7 @@
   logic [LANES-1:0]    point_valid;
   logic [LANES*12-1:0] point_value;
   logic [LANES*2-1:0]  point_mode;
+  logic [LANES-1:0]    point_clipped;
   logic [LANES*12-1:0] point_min;
   logic [LANES*12-1:0] point_max;
 
@@ -273,6 +274,7 @@
       .point_valid        (point_valid[i]),
       .point_value        (point_value[12*i +: 12]),
       .point_mode         (point_mode[2*i +: 2]),
+      .point_clipped      (point_clipped[i]),
       .point_min          (point_min[12*i +: 12]),
       .point_max          (point_max[12*i +: 12])
     );
@@ -294,6 +296,7 @@
     .point_valid      (point_valid),
     .point_value      (point_value),
     .point_mode       (point_mode),
+    .point_clipped    (point_clipped),
     .point_min        (point_min),
     .point_max        (point_max)
   );
--- a/rtl/output_port.sv
+++ b/rtl/output_port.sv
@@ -14,6 +14,7 @@
   input  logic [LANES-1:0]     point_valid,
   input  logic [LANES*12-1:0]  point_value,
   input  logic [LANES*2-1:0]   point_mode,
+  input  logic [LANES-1:0]     point_clipped,
   input  logic [LANES*12-1:0]  point_min,
   input  logic [LANES*12-1:0]  point_max
 );
@@ -36,7 +37,7 @@
         beat[SLOT_WIDTH*i +: SLOT_WIDTH] = {
           {4{point_max[12*i+11]}}, point_max[12*i +: 12],
           {4{point_min[12*i+11]}}, point_min[12*i +: 12],
-          1'b1, 1'b0, point_mode[2*i +: 2], point_value[12*i +: 12]
+          1'b1, point_clipped[i], point_mode[2*i +: 2], point_value[12*i +: 12]
         };
   end
 
