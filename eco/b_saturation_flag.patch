--- a/rtl/slsc.sv
+++ b/rtl/slsc.sv
@@ -44,7 +44,9 @@
   logic [7:0]         lines_active;
   logic               frame_error;
   logic               frame_error_set;
-  logic               status_clear;
+  logic               saturated;
+  logic               saturated_set;
+  logic [1:0]         status_clear;
   logic               fetch_request;
   logic               fetched;
   logic               row_ready;
@@ -88,6 +90,7 @@
   logic [23:0]        lag_exp_j;
   logic [5:0]         mean_valid;
   logic [125:0]       mean;
+  logic [5:0]         clip;
 
   // scan chains are stitched in the layout
   assign scan_out = 8'd0;
@@ -132,6 +135,7 @@
     .s_axil_rdata(s_axil_rdata),
     .s_axil_rresp(s_axil_rresp),
     .frame_error(frame_error),
+    .saturated(saturated),
     .max_lag(max_lag),
     .window_16(window_16),
     .lines_active(lines_active),
@@ -143,8 +147,10 @@
     .rst_sync_n(core_rst_sync_n),
     .scan_en(scan_en),
     .frame_error_set(frame_error_set),
+    .saturated_set(saturated_set),
     .status_clear(status_clear),
-    .frame_error(frame_error)
+    .frame_error(frame_error),
+    .saturated(saturated)
   );
 
   // channel stream and line state
@@ -310,7 +316,8 @@
     .mant_j(lag_mant_j[0 +: 16]),
     .exp_j(lag_exp_j[0 +: 4]),
     .mean_valid(mean_valid[0]),
-    .mean(mean[0 +: 21])
+    .mean(mean[0 +: 21]),
+    .clip(clip[0])
   );
 
   slsc_lag_unit #(
@@ -327,7 +334,8 @@
     .mant_j(lag_mant_j[16 +: 16]),
     .exp_j(lag_exp_j[4 +: 4]),
     .mean_valid(mean_valid[1]),
-    .mean(mean[21 +: 21])
+    .mean(mean[21 +: 21]),
+    .clip(clip[1])
   );
 
   slsc_lag_unit #(
@@ -344,7 +352,8 @@
     .mant_j(lag_mant_j[32 +: 16]),
     .exp_j(lag_exp_j[8 +: 4]),
     .mean_valid(mean_valid[2]),
-    .mean(mean[42 +: 21])
+    .mean(mean[42 +: 21]),
+    .clip(clip[2])
   );
 
   slsc_lag_unit #(
@@ -361,7 +370,8 @@
     .mant_j(lag_mant_j[48 +: 16]),
     .exp_j(lag_exp_j[12 +: 4]),
     .mean_valid(mean_valid[3]),
-    .mean(mean[63 +: 21])
+    .mean(mean[63 +: 21]),
+    .clip(clip[3])
   );
 
   slsc_lag_unit #(
@@ -378,7 +388,8 @@
     .mant_j(lag_mant_j[64 +: 16]),
     .exp_j(lag_exp_j[16 +: 4]),
     .mean_valid(mean_valid[4]),
-    .mean(mean[84 +: 21])
+    .mean(mean[84 +: 21]),
+    .clip(clip[4])
   );
 
   slsc_lag_unit #(
@@ -395,9 +406,13 @@
     .mant_j(lag_mant_j[80 +: 16]),
     .exp_j(lag_exp_j[20 +: 4]),
     .mean_valid(mean_valid[5]),
-    .mean(mean[105 +: 21])
+    .mean(mean[105 +: 21]),
+    .clip(clip[5])
   );
 
+  // any accumulator clip sets the saturated flag
+  assign saturated_set = |clip;
+
   slsc_pixel u_pixel (
     .core_clk(core_clk),
     .rst_n(rst_n),
--- a/rtl/slsc_lag_unit.sv
+++ b/rtl/slsc_lag_unit.sv
@@ -12,7 +12,8 @@
   input  logic [15:0] mant_j,
   input  logic [3:0]  exp_j,
   output logic        mean_valid,
-  output logic [20:0] mean
+  output logic [20:0] mean,
+  output logic        clip
 );
 
   localparam logic [4:0] FIRST_STEP = 5'(LAG);
@@ -203,6 +204,7 @@
   end
 
   assign mean = acc_mean;
+  assign clip = term_valid && acc_clip;
 
   // pairs arrive in step order from LAG to 31
   always_ff @(posedge core_clk) begin
--- a/rtl/slsc_reg_if.sv
+++ b/rtl/slsc_reg_if.sv
@@ -20,10 +20,11 @@
   output logic [31:0] s_axil_rdata,
   output logic [1:0]  s_axil_rresp,
   input  logic        frame_error,
+  input  logic        saturated,
   output logic [2:0]  max_lag,
   output logic        window_16,
   output logic [7:0]  lines_active,
-  output logic        status_clear
+  output logic [1:0]  status_clear
 );
 
   localparam logic [5:0] CTRL = 6'h00;
@@ -47,6 +48,7 @@
   logic       write_ctrl;
   logic       write_lines;
   logic       write_status_clear;
+  logic       write_saturated_clear;
   logic       file_enable;
   logic       file_clk;
   logic [2:0] max_lag_next;
@@ -65,6 +67,7 @@
   assign write_ctrl = write_fire && write_word == CTRL;
   assign write_lines = write_fire && write_word == LINES;
   assign write_status_clear = write_fire && write_word == STATUS && s_axil_wstrb[0] && s_axil_wdata[0];
+  assign write_saturated_clear = write_fire && write_word == STATUS && s_axil_wstrb[0] && s_axil_wdata[1];
 
   // write channel
   always_ff @(posedge reg_clk) begin
@@ -107,7 +110,7 @@
     case (read_word)
       CTRL: read_select = {window_16, 5'd0, max_lag};
       LINES: read_select = {1'b0, lines_active};
-      STATUS: read_select = {8'd0, frame_error};
+      STATUS: read_select = {7'd0, saturated, frame_error};
       default: read_select = 9'd0;
     endcase
   end
@@ -161,12 +164,12 @@
     lines_active <= lines_active_next;
   end
 
-  // write of one to frame_error, or the register reset
+  // writes of one to the STATUS flags, or the register reset
   always_ff @(posedge reg_clk) begin
     if (!rst_sync_n) begin
-      status_clear <= 1'b1;
+      status_clear <= 2'b11;
     end else begin
-      status_clear <= write_status_clear;
+      status_clear <= {write_saturated_clear, write_status_clear};
     end
   end
 
--- a/rtl/slsc_status.sv
+++ b/rtl/slsc_status.sv
@@ -1,38 +1,47 @@
 module slsc_status (
-  input  logic core_clk,
-  input  logic rst_sync_n,
-  input  logic scan_en,
-  input  logic frame_error_set,
-  input  logic status_clear,
-  output logic frame_error
+  input  logic       core_clk,
+  input  logic       rst_sync_n,
+  input  logic       scan_en,
+  input  logic       frame_error_set,
+  input  logic       saturated_set,
+  input  logic [1:0] status_clear,
+  output logic       frame_error,
+  output logic       saturated
 );
 
   // clear on its first cycle
   // A clear lasts at least two core cycles. Acting on its first cycle only
   // keeps a set in that cycle, which must win. A set at the edge that
   // accepted the write also wins, because software could not have seen it.
+  // For saturated, one flop holds a set or a clear of the cycle before and
+  // stands in for both of these.
   logic clear_seen;
   logic set_seen;
   logic clear_start;
+  logic saturated_seen;
+  logic saturated_clear;
 
   always_ff @(posedge core_clk) begin
     if (!rst_sync_n) begin
       clear_seen <= 1'b0;
       set_seen <= 1'b0;
+      saturated_seen <= 1'b0;
     end else begin
-      clear_seen <= status_clear;
+      clear_seen <= status_clear[0];
       set_seen <= frame_error_set;
+      saturated_seen <= saturated_set || status_clear[1];
     end
   end
 
-  assign clear_start = status_clear && !clear_seen && !set_seen;
+  assign clear_start = status_clear[0] && !clear_seen && !set_seen;
+  assign saturated_clear = status_clear[1] && !saturated_seen;
 
   // status flags
   logic status_clk;
 
   slsc_clock_gate u_status_gate (
     .clk       (core_clk),
-    .enable    (frame_error_set || status_clear || !rst_sync_n),
+    .enable    (frame_error_set || saturated_set || status_clear != 2'b00 || !rst_sync_n),
     .scan_en   (scan_en),
     .gated_clk (status_clk)
   );
@@ -49,4 +58,16 @@
     end
   end
 
+  always_ff @(posedge status_clk) begin
+    if (!rst_sync_n) begin
+      saturated <= 1'b0;
+    end else if (saturated_set) begin
+      saturated <= 1'b1;
+    end else if (saturated_clear) begin
+      saturated <= 1'b0;
+    end else begin
+      saturated <= saturated;
+    end
+  end
+
 endmodule
--- a/tb/slsc_tb.sv
+++ b/tb/slsc_tb.sv
@@ -12,6 +12,8 @@
   localparam int AXI_TIMEOUT = 64;
   localparam int WATCHDOG_CYCLES = 120000;
   localparam int MAX_MESSAGES = 40;
+  // the accumulator of step s loads 33 - s edges before the pixel register
+  localparam int ACCUMULATE_TO_PIXEL = 33;
   localparam logic [1:0] OKAY = 2'b00;
 
   // clocks and resets
@@ -219,6 +221,12 @@
   int frame_trials = 0;
   int clear_meets_set = 0;
 
+  // saturated timing trials, by the last clip's edge against the clear's
+  int clip_trials = 0;
+  int clip_before_clear = 0;
+  int clip_at_clear = 0;
+  int clip_after_clear = 0;
+
   // driver handshakes with the reset and write threads
   bit core_reset_busy = 1'b0;
   bit reg_reset_busy = 1'b0;
@@ -560,6 +568,8 @@
                              field[4]);
         "H": count = $sscanf(text, "H %d %h %h %h %h", field[0], field[1], field[2], field[3],
                              field[4]);
+        "S": count = $sscanf(text, "S %d %d", field[0], field[1]);
+        "T": count = $sscanf(text, "T %d", field[0]);
         "D", "J", "K", "X": count = 0;
         default: begin
           $display("ERROR: unknown record %s", text);
@@ -899,6 +909,56 @@
       fail("no clear of frame_error met its set");
   endtask
 
+  // saturated timing trial: a write of one to STATUS bit 1 offered against the
+  // clips of the next row, which set the flag at the edges that load the
+  // accumulator. A clip at the accepting edge or the edge after wins.
+  task automatic clip_trial_start(int delay, int phase);
+    while (reg_clk != 1'(phase))
+      @(negedge core_clk);
+    async_write(8'h08, 32'h2, 4'h1, OKAY, delay);
+  endtask
+
+  task automatic clip_trial_check(int step);
+    logic [31:0] data;
+    logic [1:0] resp;
+    logic [31:0] expected;
+    int accepted;
+    int clip_cycle;
+    int relative;
+    wait (!async_busy);
+    drain();
+    if (pixel_delay < 0) begin
+      fail("saturated trial before any pixel");
+      return;
+    end
+    clip_cycle = latest_start + pixel_delay - ACCUMULATE_TO_PIXEL + step;
+    relative = aw_cycle - clip_cycle;
+    expected = relative <= 0 ? 32'h2 : 32'h0;
+    axi_read(8'h08, 0, data, resp, accepted);
+    if (verbose)
+      $display("saturated trial: last clip at %0d, clear at %0d, STATUS %08h", clip_cycle, aw_cycle,
+               data);
+    if (data != expected || resp != OKAY)
+      fail($sformatf("last clip at edge %0d, clear of saturated accepted at edge %0d: STATUS %08h/%0d, expected %08h",
+                     clip_cycle, aw_cycle, data, resp, expected));
+    case (relative)
+      1: clip_before_clear++;
+      0: clip_at_clear++;
+      -1: clip_after_clear++;
+      default: ;
+    endcase
+    clip_trials++;
+  endtask
+
+  task automatic check_clip_trials();
+    if (clip_trials == 0)
+      return;
+    $display("saturated trials: %0d, last clip at the edge before the clear %0d, at it %0d, after it %0d",
+             clip_trials, clip_before_clear, clip_at_clear, clip_after_clear);
+    if (clip_before_clear == 0 || clip_at_clear == 0 || clip_after_clear == 0)
+      fail("the clips did not meet a clear of saturated at the edge before, at and after it");
+  endtask
+
   // end of run
   task automatic finish_run();
     real cycles_per_pixel;
@@ -906,6 +966,7 @@
       forever @(negedge core_clk);
     finished = 1'b1;
     check_frame_trials();
+    check_clip_trials();
     if (pending.size() > 0)
       fail($sformatf("%0d pixels missing at the end", pending.size()));
     $display("test %s: %0d pixels, %0d lost to core resets, latency %0d to %0d cycles, %0d from row start",
@@ -977,6 +1038,8 @@
                             record.arg[3][7:0], record.arg[4][31:0]);
         "F": frame_trial(int'(record.arg[0]), int'(record.arg[1]), int'(record.arg[2]),
                          int'(record.arg[3]), int'(record.arg[4]));
+        "S": clip_trial_start(int'(record.arg[0]), int'(record.arg[1]));
+        "T": clip_trial_check(int'(record.arg[0]));
         "X": begin
           drain();
           repeat (2 * LATENCY_LIMIT) @(negedge core_clk);
