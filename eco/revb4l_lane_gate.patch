# ============================================================================
# revb4l_lane_gate.patch : lane clock gates of the four-lane derivative
# ============================================================================

diff -ruN a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -7,6 +7,7 @@
   parameter int INDEX = 0
 ) (
   input  logic         clk,
+  input  logic         clk_table,
   input  logic         rst_n,
   input  logic         scan_en,
 
@@ -22,6 +23,7 @@
   // Step control
   input  logic         step_start,
   input  logic         step_end,
+  output logic         busy,
 
   // Link-in beats
   input  logic         voc_valid,
@@ -159,7 +161,8 @@
     .clear_all        (clear_all),
     .limit_enable     (limit_enable),
     .bounds_capture   (bounds_capture),
-    .bounds_element   (bounds_element)
+    .bounds_element   (bounds_element),
+    .busy             (busy)
   );
 
   // ----------------------------------------------------------------------------
@@ -300,8 +303,10 @@
   logic [2:0]  seg_nonzero;
   logic [71:0] current_q;
 
+  // The table stays on the free-running clock, so that host accesses
+  // between steps reach the macros while the lane gate is closed
   lane_table u_table (
-    .clk          (clk),
+    .clk          (clk_table),
     .rst_n        (rst_n),
     .scan_en      (scan_en),
     .search_read  (search_read),
diff -ruN a/rtl/lane_ctrl.sv b/rtl/lane_ctrl.sv
--- a/rtl/lane_ctrl.sv
+++ b/rtl/lane_ctrl.sv
@@ -78,7 +78,10 @@
   // Limiter
   output logic        limit_enable,
   output logic        bounds_capture,
-  output logic [1:0]  bounds_element
+  output logic [1:0]  bounds_element,
+
+  // Lane gate
+  output logic        busy
 );
 
   // ----------------------------------------------------------------------------
@@ -311,13 +314,15 @@
 
   // The pivot test acts one cycle after the reciprocal starts, which keeps
   // the MAC rounding out of the control paths. No current changes before it.
+  // pivot_low_q is held low outside a test, so that pivmin, emask and the MAC
+  // results cannot change it while the lane gate is closed.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pivot_check_q <= '0;
       pivot_low_q   <= 1'b0;
     end else begin
       pivot_check_q <= pivot_check;
-      pivot_low_q   <= pivot_low;
+      pivot_low_q   <= pivot_low && (pivot_check != 3'b000);
     end
   end
 
@@ -334,6 +339,28 @@
   assign search_stop = stop_q;
 
   // ----------------------------------------------------------------------------
+  // Lane gate
+  // ----------------------------------------------------------------------------
+  // The gate stays open for DRAIN cycles after the lane stops, while its
+  // pipelines still load registers. The longest is a pivot failure in the
+  // cycle after a reciprocal starts, whose last stage loads five cycles later.
+  localparam logic [2:0] DRAIN = 3'd5;
+
+  logic [2:0] drain_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drain_q <= '0;
+    end else if (running_q) begin
+      drain_q <= DRAIN;
+    end else if (drain_q != 3'd0) begin
+      drain_q <= drain_q - 3'd1;
+    end
+  end
+
+  assign busy = running_q || (drain_q != 3'd0);
+
+  // ----------------------------------------------------------------------------
   // Held currents
   // ----------------------------------------------------------------------------
   assign clear_masked = step_start;
diff -ruN a/rtl/nlsolver.sv b/rtl/nlsolver.sv
--- a/rtl/nlsolver.sv
+++ b/rtl/nlsolver.sv
@@ -336,8 +336,31 @@
   // Lanes
   // ==========================================================================
   for (genvar l = 0; l < LANES; l++) begin : g_lane
+    logic lane_open;
+    logic lane_clk;
+    logic lane_busy;
+
+    // Lane gate. The enable takes each event in its own cycle, never from a
+    // registered copy, because a lane that misses a one-cycle step_start or
+    // clear keeps the last step's results. Settings need no term, since the
+    // lane samples them only in these cycles or while it is busy, and host
+    // table accesses are clocked outside the gate.
+    assign lane_open = lane_busy
+                     | step_start
+                     | step_end
+                     | beat_valid
+                     | (z_valid & (z_group == 2'(l)));
+
+    icg u_icg_lane (
+      .clk     (clk_core),
+      .enable  (lane_open),
+      .scan_en (scan_en),
+      .gclk    (lane_clk)
+    );
+
     lane #(.INDEX(l)) u_lane (
-      .clk         (clk_core),
+      .clk         (lane_clk),
+      .clk_table   (clk_core),
       .rst_n       (core_rst_n),
       .scan_en     (scan_en),
       .emask       (emask[ELEMENTS*l +: ELEMENTS]),
@@ -349,6 +372,7 @@
       .limiter     (limiter),
       .step_start  (step_start),
       .step_end    (step_end),
+      .busy        (lane_busy),
       .voc_valid   (beat_valid),
       .voc_beat    (beat_index),
       .voc_data    (beat_data),
