--- a/rtl/slsc_lag_unit.sv
+++ b/rtl/slsc_lag_unit.sv
@@ -69,17 +69,29 @@
   // align and first weight
   // The shift by p_i + p_j - 4 is taken as a left shift by p_i + p_j
   // followed by dropping four bits, so both directions use one shifter.
+  // The highest bit dropped rounds to nearest, ties upwards.
   logic align_clk;
   logic align_first;
   logic align_last;
   logic signed [16:0] align_sum;
   logic [15:0] weight;
   logic [4:0] align_shift;
+  logic [20:0] align_shifted;
+  logic signed [16:0] align_truncated;
+  logic align_round;
+  logic signed [17:0] align_rounded;
   logic signed [16:0] align_next;
   logic [15:0] weight_next;
 
   assign align_shift = 5'(exp_i) + 5'(exp_j);
-  assign align_next = 17'(21'({read_sum[19], read_sum} << align_shift) >> 4);
+  assign align_shifted = 21'({read_sum[19], read_sum} << align_shift);
+  assign align_truncated = align_shifted[20:4];
+  assign align_round = align_shifted[3];
+
+  // saturating increment: +65535 holds where a plain one would wrap to -65536
+  assign align_rounded = 18'(align_truncated) + 18'(align_round);
+  assign align_next = align_rounded > 18'sd65535 ? 17'sd65535 : align_rounded[16:0];
+
   assign weight_next = 16'((32'(mant_i) * 32'(mant_j) + 32'h0000_8000) >> 16);
 
   slsc_clock_gate u_align_gate (
--- a/tb/slsc_tb.sv
+++ b/tb/slsc_tb.sv
@@ -134,6 +134,7 @@
   pending_t pending [$];
   int       world [MAX_GROUPS];
   string    test_name = "workload";
+  string    case_folder = "tests/cases";
   bit       verbose = 1'b0;
   bit       finished = 1'b0;
 
@@ -941,8 +942,9 @@
     foreach (world[i])
       world[i] = -1;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", case_folder));
     verbose = $test$plusargs("verbose");
-    load_case({"tests/cases/", test_name, ".txt"});
+    load_case({case_folder, "/", test_name, ".txt"});
     idle_stream();
 
     // both resets from time zero
