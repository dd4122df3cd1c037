--- a/rtl/slsc.sv
+++ b/rtl/slsc.sv
@@ -42,6 +42,7 @@
   logic [2:0]         max_lag;
   logic               window_16;
   logic               truncate;
+  logic               clamp;
   logic [7:0]         lines_active;
   logic               frame_error;
   logic               frame_error_set;
@@ -68,6 +69,7 @@
   logic [3:0]         row_slot;
   logic [2:0]         row_max_lag;
   logic               row_truncate;
+  logic               row_clamp;
   logic               align_truncate;
   logic [255:0]       new_row;
   logic [255:0]       departing_row;
@@ -83,6 +85,7 @@
   logic               row_tag_valid;
   logic [2:0]         row_tag_line;
   logic [2:0]         row_tag_max_lag;
+  logic               row_tag_clamp;
   logic               recip_valid;
   logic [4:0]         recip_step;
   logic [15:0]        recip_mantissa;
@@ -142,6 +145,7 @@
     .max_lag(max_lag),
     .window_16(window_16),
     .truncate(truncate),
+    .clamp(clamp),
     .lines_active(lines_active),
     .status_clear(status_clear)
   );
@@ -209,6 +213,7 @@
     .ready_slot(ready_slot),
     .max_lag(max_lag),
     .truncate(truncate),
+    .clamp(clamp),
     .start(start),
     .start_delay(start_delay),
     .next_running(next_running),
@@ -220,6 +225,7 @@
     .row_slot(row_slot),
     .row_max_lag(row_max_lag),
     .row_truncate(row_truncate),
+    .row_clamp(row_clamp),
     .sum_valid(sum_valid),
     .sum_step(sum_step)
   );
@@ -267,6 +273,7 @@
     .lane_sum(lane_sum),
     .row_line(row_line),
     .row_max_lag(row_max_lag),
+    .row_clamp(row_clamp),
     .energy_valid(energy_valid),
     .energy_step(energy_step),
     .energy(energy),
@@ -275,7 +282,8 @@
     .pair_sum(pair_sum),
     .row_tag_valid(row_tag_valid),
     .row_tag_line(row_tag_line),
-    .row_tag_max_lag(row_tag_max_lag)
+    .row_tag_max_lag(row_tag_max_lag),
+    .row_tag_clamp(row_tag_clamp)
   );
 
   slsc_rsqrt u_rsqrt (
@@ -444,6 +452,7 @@
     .row_tag_valid(row_tag_valid),
     .row_tag_line(row_tag_line),
     .row_tag_max_lag(row_tag_max_lag),
+    .row_tag_clamp(row_tag_clamp),
     .mean_valid(mean_valid),
     .mean(mean),
     .m_pix_tvalid(m_pix_tvalid),
--- a/rtl/slsc_pixel.sv
+++ b/rtl/slsc_pixel.sv
@@ -5,6 +5,7 @@
   input  logic          row_tag_valid,
   input  logic [2:0]    row_tag_line,
   input  logic [2:0]    row_tag_max_lag,
+  input  logic          row_tag_clamp,
   input  logic [5:0]    mean_valid,
   input  logic [6*21-1:0] mean,
   output logic          m_pix_tvalid,
@@ -20,6 +21,7 @@
   logic [5:0] lag_mask;
   logic [5:0] row_lags;
   logic [2:0] row_line;
+  logic       row_clamp;
 
   always_comb begin
     case (row_tag_max_lag)
@@ -36,9 +38,11 @@
     if (!rst_n) begin
       row_lags <= '0;
       row_line <= '0;
+      row_clamp <= 1'b0;
     end else if (row_tag_valid) begin
       row_lags <= lag_mask;
       row_line <= row_tag_line;
+      row_clamp <= row_tag_clamp;
     end
   end
 
@@ -70,6 +74,14 @@
     lag_sum <= 16'(lag_total >> 8);
   end
 
+  // negative-pixel clamp
+  // With the row's clamp set, a pixel with its sign bit set is sent as 0.
+  // The bits are gated ahead of the output register, so that a pixel held
+  // at the port never changes.
+  logic [15:0] pixel;
+
+  assign pixel = (row_clamp && lag_sum[15]) ? 16'd0 : lag_sum;
+
   // pixel stream
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -79,7 +91,7 @@
     end else begin
       m_pix_tvalid <= sum_valid;
       if (sum_valid) begin
-        m_pix_tdata <= lag_sum;
+        m_pix_tdata <= pixel;
         m_pix_tuser <= row_line;
       end
     end
--- a/rtl/slsc_pair_buffer.sv
+++ b/rtl/slsc_pair_buffer.sv
@@ -9,6 +9,7 @@
   input  logic [LANES*24-1:0] lane_sum,
   input  logic [2:0]         row_line,
   input  logic [2:0]         row_max_lag,
+  input  logic               row_clamp,
   output logic               energy_valid,
   output logic [4:0]         energy_step,
   output logic [18:0]        energy,
@@ -17,7 +18,8 @@
   output logic [119:0]       pair_sum,
   output logic               row_tag_valid,
   output logic [2:0]         row_tag_line,
-  output logic [2:0]         row_tag_max_lag
+  output logic [2:0]         row_tag_max_lag,
+  output logic               row_tag_clamp
 );
 
   localparam int LAGS = 6;
@@ -95,11 +97,13 @@
       row_tag_valid <= 1'b0;
       row_tag_line <= '0;
       row_tag_max_lag <= '0;
+      row_tag_clamp <= 1'b0;
     end else begin
       row_tag_valid <= sum_valid && sum_step == 5'd31;
       if (sum_valid && sum_step == 5'd0) begin
         row_tag_line <= row_line;
         row_tag_max_lag <= row_max_lag;
+        row_tag_clamp <= row_clamp;
       end
     end
   end
--- a/rtl/slsc_reg_if.sv
+++ b/rtl/slsc_reg_if.sv
@@ -24,6 +24,7 @@
   output logic [2:0]  max_lag,
   output logic        window_16,
   output logic        truncate,
+  output logic        clamp,
   output logic [7:0]  lines_active,
   output logic [1:0]  status_clear
 );
@@ -55,6 +56,7 @@
   logic [2:0] max_lag_next;
   logic       window_16_next;
   logic       truncate_next;
+  logic       clamp_next;
   logic [7:0] lines_active_next;
   logic [8:0] read_select;
 
@@ -110,7 +112,7 @@
   always_comb begin
     read_select = 9'd0;
     case (read_word)
-      CTRL: read_select = {window_16, 3'd0, truncate, 1'b0, max_lag};
+      CTRL: read_select = {window_16, 2'd0, clamp, truncate, 1'b0, max_lag};
       LINES: read_select = {1'b0, lines_active};
       STATUS: read_select = {7'd0, saturated, frame_error};
       default: read_select = 9'd0;
@@ -170,6 +172,23 @@
     lines_active <= lines_active_next;
   end
 
+  // clamp
+  // CTRL bit 5 shares the byte lane of max_lag and resets through D as the
+  // register file does. It is clocked by reg_clk itself, with its write
+  // enable in D, so that it holds between writes without the file's gate.
+  always_comb begin
+    clamp_next = clamp;
+    if (!rst_sync_n) begin
+      clamp_next = 1'b0;
+    end else if (write_ctrl && s_axil_wstrb[0]) begin
+      clamp_next = s_axil_wdata[5];
+    end
+  end
+
+  always_ff @(posedge reg_clk) begin
+    clamp <= clamp_next;
+  end
+
   // writes of one to the STATUS flags, or the register reset
   always_ff @(posedge reg_clk) begin
     if (!rst_sync_n) begin
--- a/rtl/slsc_sched.sv
+++ b/rtl/slsc_sched.sv
@@ -8,6 +8,7 @@
   input  logic [3:0] ready_slot,
   input  logic [2:0] max_lag,
   input  logic       truncate,
+  input  logic       clamp,
   output logic       start,
   output logic [4:0] start_delay,
   output logic       next_running,
@@ -19,6 +20,7 @@
   output logic [3:0] row_slot,
   output logic [2:0] row_max_lag,
   output logic       row_truncate,
+  output logic       row_clamp,
   output logic       sum_valid,
   output logic [4:0] sum_step
 );
@@ -56,12 +58,14 @@
       row_slot <= 4'd0;
       row_max_lag <= 3'd0;
       row_truncate <= 1'b0;
+      row_clamp <= 1'b0;
     end else if (start) begin
       row_line <= ready_line;
       row_first <= ready_first;
       row_slot <= ready_slot;
       row_max_lag <= max_lag;
       row_truncate <= truncate;
+      row_clamp <= clamp;
     end
   end
 
