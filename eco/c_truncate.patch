--- a/rtl/slsc.sv
+++ b/rtl/slsc.sv
@@ -41,6 +41,7 @@
   logic               reg_rst_sync_n;
   logic [2:0]         max_lag;
   logic               window_16;
+  logic               truncate;
   logic [7:0]         lines_active;
   logic               frame_error;
   logic               frame_error_set;
@@ -66,6 +67,8 @@
   logic               row_first;
   logic [3:0]         row_slot;
   logic [2:0]         row_max_lag;
+  logic               row_truncate;
+  logic               align_truncate;
   logic [255:0]       new_row;
   logic [255:0]       departing_row;
   logic               sum_valid;
@@ -138,6 +141,7 @@
     .saturated(saturated),
     .max_lag(max_lag),
     .window_16(window_16),
+    .truncate(truncate),
     .lines_active(lines_active),
     .status_clear(status_clear)
   );
@@ -204,6 +208,7 @@
     .ready_first(ready_first),
     .ready_slot(ready_slot),
     .max_lag(max_lag),
+    .truncate(truncate),
     .start(start),
     .start_delay(start_delay),
     .next_running(next_running),
@@ -214,6 +219,7 @@
     .row_first(row_first),
     .row_slot(row_slot),
     .row_max_lag(row_max_lag),
+    .row_truncate(row_truncate),
     .sum_valid(sum_valid),
     .sum_step(sum_step)
   );
@@ -301,6 +307,18 @@
     .lag_exp_j(lag_exp_j)
   );
 
+  // align stage setting
+  // Lag 1's pair valid is low only at step 0 of a row and between rows, so
+  // the register takes a new row's setting in the cycle before that row's
+  // first pair reaches a lag unit and holds it through the row's last pair.
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      align_truncate <= 1'b0;
+    end else if (!pair_valid[0]) begin
+      align_truncate <= row_truncate;
+    end
+  end
+
   // lag units
   slsc_lag_unit #(
     .LAG(1)
@@ -315,6 +333,7 @@
     .exp_i(lag_exp_i[0 +: 4]),
     .mant_j(lag_mant_j[0 +: 16]),
     .exp_j(lag_exp_j[0 +: 4]),
+    .truncate(align_truncate),
     .mean_valid(mean_valid[0]),
     .mean(mean[0 +: 21]),
     .clip(clip[0])
@@ -333,6 +352,7 @@
     .exp_i(lag_exp_i[4 +: 4]),
     .mant_j(lag_mant_j[16 +: 16]),
     .exp_j(lag_exp_j[4 +: 4]),
+    .truncate(align_truncate),
     .mean_valid(mean_valid[1]),
     .mean(mean[21 +: 21]),
     .clip(clip[1])
@@ -351,6 +371,7 @@
     .exp_i(lag_exp_i[8 +: 4]),
     .mant_j(lag_mant_j[32 +: 16]),
     .exp_j(lag_exp_j[8 +: 4]),
+    .truncate(align_truncate),
     .mean_valid(mean_valid[2]),
     .mean(mean[42 +: 21]),
     .clip(clip[2])
@@ -369,6 +390,7 @@
     .exp_i(lag_exp_i[12 +: 4]),
     .mant_j(lag_mant_j[48 +: 16]),
     .exp_j(lag_exp_j[12 +: 4]),
+    .truncate(align_truncate),
     .mean_valid(mean_valid[3]),
     .mean(mean[63 +: 21]),
     .clip(clip[3])
@@ -387,6 +409,7 @@
     .exp_i(lag_exp_i[16 +: 4]),
     .mant_j(lag_mant_j[64 +: 16]),
     .exp_j(lag_exp_j[16 +: 4]),
+    .truncate(align_truncate),
     .mean_valid(mean_valid[4]),
     .mean(mean[84 +: 21]),
     .clip(clip[4])
@@ -405,6 +428,7 @@
     .exp_i(lag_exp_i[20 +: 4]),
     .mant_j(lag_mant_j[80 +: 16]),
     .exp_j(lag_exp_j[20 +: 4]),
+    .truncate(align_truncate),
     .mean_valid(mean_valid[5]),
     .mean(mean[105 +: 21]),
     .clip(clip[5])
--- a/rtl/slsc_lag_unit.sv
+++ b/rtl/slsc_lag_unit.sv
@@ -11,6 +11,7 @@
   input  logic [3:0]  exp_i,
   input  logic [15:0] mant_j,
   input  logic [3:0]  exp_j,
+  input  logic        truncate,
   output logic        mean_valid,
   output logic [20:0] mean,
   output logic        clip
@@ -87,7 +88,7 @@
   assign align_shift = 5'(exp_i) + 5'(exp_j);
   assign align_shifted = 21'({read_sum[19], read_sum} << align_shift);
   assign align_truncated = align_shifted[20:4];
-  assign align_round = align_shifted[3];
+  assign align_round = align_shifted[3] && !truncate;
 
   // saturating increment: +65535 holds where a plain one would wrap to -65536
   assign align_rounded = 18'(align_truncated) + 18'(align_round);
--- a/rtl/slsc_reg_if.sv
+++ b/rtl/slsc_reg_if.sv
@@ -23,6 +23,7 @@
   input  logic        saturated,
   output logic [2:0]  max_lag,
   output logic        window_16,
+  output logic        truncate,
   output logic [7:0]  lines_active,
   output logic [1:0]  status_clear
 );
@@ -53,6 +54,7 @@
   logic       file_clk;
   logic [2:0] max_lag_next;
   logic       window_16_next;
+  logic       truncate_next;
   logic [7:0] lines_active_next;
   logic [8:0] read_select;
 
@@ -108,7 +110,7 @@
   always_comb begin
     read_select = 9'd0;
     case (read_word)
-      CTRL: read_select = {window_16, 5'd0, max_lag};
+      CTRL: read_select = {window_16, 3'd0, truncate, 1'b0, max_lag};
       LINES: read_select = {1'b0, lines_active};
       STATUS: read_select = {7'd0, saturated, frame_error};
       default: read_select = 9'd0;
@@ -140,14 +142,17 @@
   always_comb begin
     max_lag_next = max_lag;
     window_16_next = window_16;
+    truncate_next = truncate;
     lines_active_next = lines_active;
     if (!rst_sync_n) begin
       max_lag_next = 3'd6;
       window_16_next = 1'b1;
+      truncate_next = 1'b0;
       lines_active_next = 8'hFF;
     end else begin
       if (write_ctrl && s_axil_wstrb[0]) begin
         max_lag_next = s_axil_wdata[2:0];
+        truncate_next = s_axil_wdata[4];
       end
       if (write_ctrl && s_axil_wstrb[1]) begin
         window_16_next = s_axil_wdata[8];
@@ -161,6 +166,7 @@
   always_ff @(posedge file_clk) begin
     max_lag <= max_lag_next;
     window_16 <= window_16_next;
+    truncate <= truncate_next;
     lines_active <= lines_active_next;
   end
 
--- a/rtl/slsc_sched.sv
+++ b/rtl/slsc_sched.sv
@@ -7,6 +7,7 @@
   input  logic       ready_first,
   input  logic [3:0] ready_slot,
   input  logic [2:0] max_lag,
+  input  logic       truncate,
   output logic       start,
   output logic [4:0] start_delay,
   output logic       next_running,
@@ -17,6 +18,7 @@
   output logic       row_first,
   output logic [3:0] row_slot,
   output logic [2:0] row_max_lag,
+  output logic       row_truncate,
   output logic       sum_valid,
   output logic [4:0] sum_step
 );
@@ -53,11 +55,13 @@
       row_first <= 1'b0;
       row_slot <= 4'd0;
       row_max_lag <= 3'd0;
+      row_truncate <= 1'b0;
     end else if (start) begin
       row_line <= ready_line;
       row_first <= ready_first;
       row_slot <= ready_slot;
       row_max_lag <= max_lag;
+      row_truncate <= truncate;
     end
   end
 
