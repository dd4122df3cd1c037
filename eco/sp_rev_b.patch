diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-23 17:59:36.261402430 +0000
+++ b/design.json	2026-12-23 18:01:17.183430253 +0000
@@ -10,7 +10,7 @@
     "rtl/slsc_window.sv",
     "rtl/slsc_rows.sv",
     "rtl/slsc_sched.sv",
-    "rtl/slsc_operand_select.sv",
+    "rtl/slsc_operands.sv",
     "rtl/slsc_lane.sv",
     "rtl/slsc_pair_buffer.sv",
     "rtl/slsc_rsqrt.sv",
diff -ruN a/rtl/slsc.sv b/rtl/slsc.sv
--- a/rtl/slsc.sv	2026-12-23 17:59:36.258110265 +0000
+++ b/rtl/slsc.sv	2026-12-23 18:01:15.989205688 +0000
@@ -76,6 +76,14 @@
   logic               sum_valid;
   logic [4:0]         sum_step;
   logic [LANES*24-1:0] lane_sum;
+  logic [4:0]         select_step;
+  logic [4:0]         product_step;
+  logic [2:0]         product_line;
+  logic               product_first;
+  logic [7:0]         new_j;
+  logic [7:0]         departing_j;
+  logic [LANES*8-1:0] new_i;
+  logic [LANES*8-1:0] departing_i;
   logic               energy_valid;
   logic [4:0]         energy_step;
   logic [18:0]        energy;
@@ -242,6 +250,29 @@
     .departing_row(departing_row)
   );
 
+  // operands and step pipeline of the lanes
+  slsc_operands #(
+    .LANES(LANES)
+  ) u_operands (
+    .core_clk(core_clk),
+    .rst_n(rst_n),
+    .scan_en(scan_en),
+    .next_running(next_running),
+    .next_step(next_step),
+    .row_line(row_line),
+    .row_first(row_first),
+    .new_row(new_row),
+    .departing_row(departing_row),
+    .select_step(select_step),
+    .product_step(product_step),
+    .product_line(product_line),
+    .product_first(product_first),
+    .new_j(new_j),
+    .departing_j(departing_j),
+    .new_i(new_i),
+    .departing_i(departing_i)
+  );
+
   // lanes
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     slsc_lane #(
@@ -255,8 +286,14 @@
       .next_step(next_step),
       .row_line(row_line),
       .row_first(row_first),
-      .new_row(new_row),
-      .departing_row(departing_row),
+      .select_step(select_step),
+      .product_step(product_step),
+      .product_line(product_line),
+      .product_first(product_first),
+      .new_i(new_i[lane*8 +: 8]),
+      .new_j(new_j),
+      .departing_i(departing_i[lane*8 +: 8]),
+      .departing_j(departing_j),
       .lane_sum(lane_sum[lane*24 +: 24])
     );
   end
diff -ruN a/rtl/slsc_lane.sv b/rtl/slsc_lane.sv
--- a/rtl/slsc_lane.sv	2026-12-23 17:59:36.261792701 +0000
+++ b/rtl/slsc_lane.sv	2026-12-23 18:01:11.549909840 +0000
@@ -9,34 +9,27 @@
   input  logic [4:0]   next_step,
   input  logic [2:0]   row_line,
   input  logic         row_first,
-  input  logic [255:0] new_row,
-  input  logic [255:0] departing_row,
+  input  logic [4:0]   select_step,
+  input  logic [4:0]   product_step,
+  input  logic [2:0]   product_line,
+  input  logic         product_first,
+  input  logic [7:0]   new_i,
+  input  logic [7:0]   new_j,
+  input  logic [7:0]   departing_i,
+  input  logic [7:0]   departing_j,
   output logic [23:0]  lane_sum
 );
 
   logic [2:0]         next_position;
   logic               next_active;
-  logic [4:0]         next_index;
   logic               select_active;
-  logic [4:0]         select_step;
   logic [4:0]         select_index;
   logic               operand_active;
-  logic [4:0]         operand_step;
-  logic [4:0]         operand_index;
-  logic [2:0]         operand_line;
-  logic               operand_first;
   logic               operand_read;
   logic               product_active;
-  logic [4:0]         product_step;
   logic [4:0]         product_index;
-  logic [2:0]         product_line;
-  logic               product_first;
   logic               product_high;
   logic               sum_active;
-  logic signed [7:0]  new_i;
-  logic signed [7:0]  new_j;
-  logic signed [7:0]  departing_i;
-  logic signed [7:0]  departing_j;
   logic signed [15:0] new_product;
   logic signed [15:0] departing_product;
   logic [47:0]        read_word;
@@ -71,21 +64,20 @@
   // (LANES = 7: positions do not rotate).
   assign next_position = 3'(LANE);
   assign next_active = next_running && {2'd0, next_position} <= next_step;
-  assign next_index = next_step - {2'd0, next_position};
 
-  // operand selects
+  // The step, line and first-row flag of each stage, and the operands, come
+  // from the common operand unit; the lane keeps its active flags and takes
+  // its index as the step less its position.
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
       select_active <= 1'b0;
-      select_step <= 5'd0;
-      select_index <= 5'd0;
     end else begin
       select_active <= next_active;
-      select_step <= next_step;
-      select_index <= next_index;
     end
   end
 
+  assign select_index = select_step - {2'd0, next_position};
+
   // Word k of the lane's bank holds its steps LANE+2k (low half) and
   // LANE+2k+1 (high half) at address {line, k}; step 31 is always in a high
   // half, also where it is the only step of the lane's last word. A word is
@@ -93,37 +85,12 @@
   assign read_enable = select_active && !row_first && !select_index[0];
   assign read_address = {1'b0, row_line, select_index[4:1]};
 
-  // operand selects beside the row registers
-  // The selects sit in their own module so that the floorplan can keep them
-  // next to the 512 row bits and send only the four operands to the lane.
-  slsc_operand_select u_select (
-    .core_clk(core_clk),
-    .scan_en(scan_en),
-    .select_active(select_active),
-    .select_index(select_index),
-    .select_step(select_step),
-    .new_row(new_row),
-    .departing_row(departing_row),
-    .new_i(new_i),
-    .new_j(new_j),
-    .departing_i(departing_i),
-    .departing_j(departing_j)
-  );
-
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
       operand_active <= 1'b0;
-      operand_step <= 5'd0;
-      operand_index <= 5'd0;
-      operand_line <= 3'd0;
-      operand_first <= 1'b0;
       operand_read <= 1'b0;
     end else begin
       operand_active <= select_active;
-      operand_step <= select_step;
-      operand_index <= select_index;
-      operand_line <= row_line;
-      operand_first <= row_first;
       operand_read <= read_enable;
     end
   end
@@ -139,8 +106,8 @@
   );
 
   always_ff @(posedge product_clk) begin
-    new_product <= new_i * new_j;
-    departing_product <= departing_i * departing_j;
+    new_product <= $signed(new_i) * $signed(new_j);
+    departing_product <= $signed(departing_i) * $signed(departing_j);
   end
 
   slsc_clock_gate u_read_gate (
@@ -157,19 +124,13 @@
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
       product_active <= 1'b0;
-      product_step <= 5'd0;
-      product_index <= 5'd0;
-      product_line <= 3'd0;
-      product_first <= 1'b0;
     end else begin
       product_active <= operand_active;
-      product_step <= operand_step;
-      product_index <= operand_index;
-      product_line <= operand_line;
-      product_first <= operand_first;
     end
   end
 
+  assign product_index = product_step - {2'd0, next_position};
+
   // the halves are interleaved bit by bit: bit 2b is the low half's bit b
   for (genvar b = 0; b < 24; b++) begin : g_halves
     assign old_low[b] = read_word[2*b];
diff -ruN a/rtl/slsc_operand_select.sv b/rtl/slsc_operand_select.sv
--- a/rtl/slsc_operand_select.sv	2026-12-23 17:59:36.235171329 +0000
+++ b/rtl/slsc_operand_select.sv	1970-01-01 00:00:00.000000000 +0000
@@ -1,32 +0,0 @@
-module slsc_operand_select (
-  input  logic               core_clk,
-  input  logic               scan_en,
-  input  logic               select_active,
-  input  logic [4:0]         select_index,
-  input  logic [4:0]         select_step,
-  input  logic [255:0]       new_row,
-  input  logic [255:0]       departing_row,
-  output logic signed [7:0]  new_i,
-  output logic signed [7:0]  new_j,
-  output logic signed [7:0]  departing_i,
-  output logic signed [7:0]  departing_j
-);
-
-  logic operand_clk;
-
-  slsc_clock_gate u_operand_gate (
-    .clk(core_clk),
-    .enable(select_active),
-    .scan_en(scan_en),
-    .gated_clk(operand_clk)
-  );
-
-  // operands i = s - p and j = s from both rows
-  always_ff @(posedge operand_clk) begin
-    new_i <= new_row[select_index*8 +: 8];
-    new_j <= new_row[select_step*8 +: 8];
-    departing_i <= departing_row[select_index*8 +: 8];
-    departing_j <= departing_row[select_step*8 +: 8];
-  end
-
-endmodule
diff -ruN a/rtl/slsc_operands.sv b/rtl/slsc_operands.sv
--- a/rtl/slsc_operands.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/slsc_operands.sv	2026-12-23 17:59:53.759312599 +0000
@@ -0,0 +1,83 @@
+module slsc_operands #(
+  parameter int LANES = 7
+) (
+  input  logic                  core_clk,
+  input  logic                  rst_n,
+  input  logic                  scan_en,
+  input  logic                  next_running,
+  input  logic [4:0]            next_step,
+  input  logic [2:0]            row_line,
+  input  logic                  row_first,
+  input  logic [255:0]          new_row,
+  input  logic [255:0]          departing_row,
+  output logic [4:0]            select_step,
+  output logic [4:0]            product_step,
+  output logic [2:0]            product_line,
+  output logic                  product_first,
+  output logic [7:0]            new_j,
+  output logic [7:0]            departing_j,
+  output logic [LANES*8-1:0]    new_i,
+  output logic [LANES*8-1:0]    departing_i
+);
+
+  // step pipeline, common to the lanes
+  // Every lane's steps are the scheduler's next_step, so the lanes keep only
+  // their own active flags and take the step, line and first-row flag here.
+  logic select_active;
+  logic [4:0] operand_step;
+  logic [2:0] operand_line;
+  logic operand_first;
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      select_active <= 1'b0;
+      select_step <= 5'd0;
+      operand_step <= 5'd0;
+      operand_line <= 3'd0;
+      operand_first <= 1'b0;
+      product_step <= 5'd0;
+      product_line <= 3'd0;
+      product_first <= 1'b0;
+    end else begin
+      select_active <= next_running;
+      select_step <= next_step;
+      operand_step <= select_step;
+      operand_line <= row_line;
+      operand_first <= row_first;
+      product_step <= operand_step;
+      product_line <= operand_line;
+      product_first <= operand_first;
+    end
+  end
+
+  // j operands and their taps
+  // Tap 0 holds channel s of both rows at operand stage of step s, and tap m
+  // the channel s-m taken m cycles earlier. A row's steps follow each other
+  // without a gap and the row registers hold for all of them, so at every
+  // step s >= m tap m is channel s-m of the same rows: lane m's i operand.
+  logic operand_clk;
+  logic [15:0] tap [LANES];
+
+  slsc_clock_gate u_operand_gate (
+    .clk(core_clk),
+    .enable(select_active),
+    .scan_en(scan_en),
+    .gated_clk(operand_clk)
+  );
+
+  always_ff @(posedge operand_clk) begin
+    tap[0] <= {new_row[select_step*8 +: 8], departing_row[select_step*8 +: 8]};
+    for (int m = 1; m < LANES; m++) begin
+      tap[m] <= tap[m-1];
+    end
+  end
+
+  assign new_j = tap[0][15:8];
+  assign departing_j = tap[0][7:0];
+
+  for (genvar m = 0; m < LANES; m++) begin : g_tap
+    assign new_i[m*8 +: 8] = tap[m][15:8];
+    assign departing_i[m*8 +: 8] = tap[m][7:0];
+  end
+
+endmodule
diff -ruN a/rtl/slsc_pair_buffer.sv b/rtl/slsc_pair_buffer.sv
--- a/rtl/slsc_pair_buffer.sv	2026-12-23 17:59:36.258750374 +0000
+++ b/rtl/slsc_pair_buffer.sv	2026-12-23 19:12:53.581166428 +0000
@@ -38,16 +38,26 @@
     end
   end
 
-  // input register and pair delay
-  // Entry 0 is the input register, and entry 0's step is energy_step.
+  // input register and pair ring
+  // Entry 0 of the valid and step delay is the input register, and entry 0's
+  // step is energy_step. The sums wait in a ring of five entries instead of
+  // a shift register: the slot advances every cycle, an edge writes the
+  // slot's entry where a step has pairs, and the slot's entry is read, which
+  // is the one written five cycles ago. A row's entries are therefore those
+  // of its own steps after any gap, and the reset, which clears the valids,
+  // leaves no pair to read from an entry of an earlier row.
   logic [5:0] input_pair_valid;
   logic [5:0] delay_valid [DEPTH];
   logic [4:0] delay_step [1:DEPTH-1];
-  logic [119:0] delay_sum [DEPTH];
+  logic [2:0] slot;
+  logic [DEPTH-1:0][119:0] ring_sum;
+  logic [119:0] input_sum;
+  logic [DEPTH-1:0] ring_clk;
 
   always_comb begin
     for (int lag = 1; lag <= LAGS; lag++) begin
       input_pair_valid[lag-1] = sum_valid && sum_step >= 5'(lag);
+      input_sum[(lag-1)*20 +: 20] = position_sum[lag][19:0];
     end
   end
 
@@ -55,6 +65,7 @@
     if (!rst_n) begin
       energy_valid <= 1'b0;
       energy_step <= '0;
+      slot <= '0;
       for (int entry = 0; entry < DEPTH; entry++) begin
         delay_valid[entry] <= '0;
       end
@@ -64,6 +75,7 @@
     end else begin
       energy_valid <= sum_valid;
       energy_step <= sum_step;
+      slot <= slot == 3'(DEPTH - 1) ? 3'd0 : slot + 3'd1;
       delay_valid[0] <= input_pair_valid;
       delay_step[1] <= energy_step;
       for (int entry = 1; entry < DEPTH; entry++) begin
@@ -77,17 +89,33 @@
 
   always_ff @(posedge core_clk) begin
     energy <= position_sum[0][18:0];
-    for (int lag = 1; lag <= LAGS; lag++) begin
-      delay_sum[0][(lag-1)*20 +: 20] <= position_sum[lag][19:0];
-    end
-    for (int entry = 1; entry < DEPTH; entry++) begin
-      delay_sum[entry] <= delay_sum[entry-1];
+  end
+
+  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
+    slsc_clock_gate u_gate (
+      .clk(core_clk),
+      .enable(slot == 3'(entry) && |input_pair_valid),
+      .scan_en(scan_en),
+      .gated_clk(ring_clk[entry])
+    );
+
+    always_ff @(posedge ring_clk[entry]) begin
+      ring_sum[entry] <= input_sum;
     end
   end
 
   assign pair_valid = delay_valid[DEPTH-1];
   assign pair_step = {LAGS{delay_step[DEPTH-1]}};
-  assign pair_sum = delay_sum[DEPTH-1];
+  // The slot never passes 4; entry 0 stands for the codes above it, so that
+  // no code reads outside the ring.
+  always_comb begin
+    pair_sum = ring_sum[0];
+    for (int entry = 1; entry < DEPTH; entry++) begin
+      if (slot == 3'(entry)) begin
+        pair_sum = ring_sum[entry];
+      end
+    end
+  end
 
   // row tag
   // The tag is sent with step 31, after which the pixel unit holds it until
@@ -124,7 +152,4 @@
     end
   end
 
-  logic unused_scan_en;
-  assign unused_scan_en = scan_en;
-
 endmodule
diff -ruN a/rtl/slsc_recip.sv b/rtl/slsc_recip.sv
--- a/rtl/slsc_recip.sv	2026-12-23 17:59:36.235491217 +0000
+++ b/rtl/slsc_recip.sv	2026-12-23 18:01:27.764246824 +0000
@@ -19,9 +19,12 @@
   // reciprocal history
   // Steps arrive one a cycle within a row and pair (s-m, s) meets the
   // reciprocal of step s, so the reciprocal of step s-m is the one that
-  // arrived m cycles earlier. Six history registers replace a 32-entry table.
+  // arrived m cycles earlier. A pair is read at an edge that also shifts
+  // the history (its step's reciprocal arrives with it), so in the lag
+  // units' next cycle, where they use it, entry 1 holds step s and entry
+  // m+1 step s-m: the history itself is the read register.
   logic history_clk;
-  logic [19:0] history [1:LAGS];
+  logic [19:0] history [1:LAGS+1];
   logic [4:0] history_step [1:LAGS];
 
   slsc_clock_gate u_history_gate (
@@ -34,45 +37,21 @@
   always_ff @(posedge history_clk) begin
     history[1] <= {recip_mantissa, recip_exponent};
     history_step[1] <= recip_step;
-    for (int depth = 2; depth <= LAGS; depth++) begin
+    for (int depth = 2; depth <= LAGS + 1; depth++) begin
       history[depth] <= history[depth-1];
+    end
+    for (int depth = 2; depth <= LAGS; depth++) begin
       history_step[depth] <= history_step[depth-1];
     end
   end
 
   // reads for the lag units
-  logic read_clk;
-
-  slsc_clock_gate u_read_gate (
-    .clk       (core_clk),
-    .enable    (|pair_valid),
-    .scan_en   (scan_en),
-    .gated_clk (read_clk)
-  );
-
-  // Channel j = s is the reciprocal arriving in the pair's own cycle, one
-  // edge before the table holds it, so j is taken from the input.
-  logic [15:0] current_mantissa;
-  logic [3:0] current_exponent;
-
-  always_ff @(posedge read_clk) begin
-    current_mantissa <= recip_mantissa;
-    current_exponent <= recip_exponent;
-  end
-
-  assign lag_mant_j = {LAGS{current_mantissa}};
-  assign lag_exp_j = {LAGS{current_exponent}};
+  assign lag_mant_j = {LAGS{history[1][19:4]}};
+  assign lag_exp_j = {LAGS{history[1][3:0]}};
 
   for (genvar lag = 1; lag <= LAGS; lag++) begin : g_lag
-    logic [15:0] mantissa_i;
-    logic [3:0] exponent_i;
-
-    always_ff @(posedge read_clk) begin
-      {mantissa_i, exponent_i} <= history[lag];
-    end
-
-    assign lag_mant_i[(lag-1)*16 +: 16] = mantissa_i;
-    assign lag_exp_i[(lag-1)*4 +: 4] = exponent_i;
+    assign lag_mant_i[(lag-1)*16 +: 16] = history[lag+1][19:4];
+    assign lag_exp_i[(lag-1)*4 +: 4] = history[lag+1][3:0];
   end
 
   // every pair meets the reciprocal of its own step
