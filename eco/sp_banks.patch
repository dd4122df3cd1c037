diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -4,7 +4,7 @@
     "rtl/slsc_clock_gate.sv",
     "rtl/slsc_reset_sync.sv",
     "rtl/slsc_sram_1p.sv",
-    "rtl/slsc_sram_2p.sv",
+    "rtl/slsc_bank_1p.sv",
     "rtl/slsc_reg_if.sv",
     "rtl/slsc_input.sv",
     "rtl/slsc_window.sv",
@@ -72,7 +72,7 @@
   "model": "model/slsc_model.py",
   "macros": [
     "RM_IHPSG13_1P_256x64_c2_bm_bist",
-    "RM_IHPSG13_2P_256x32_c2_bm_bist"
+    "RM_IHPSG13_1P_256x48_c2_bm_bist"
   ],
   "platform": "ihp-sg13g2",
   "flow": {
diff -ruN a/rtl/slsc_bank_1p.sv b/rtl/slsc_bank_1p.sv
--- a/rtl/slsc_bank_1p.sv
+++ b/rtl/slsc_bank_1p.sv
@@ -0,0 +1,33 @@
+module slsc_bank_1p (
+  input  logic        clk,
+  input  logic        read,
+  input  logic        write,
+  input  logic [7:0]  address,
+  input  logic [47:0] write_data,
+  output logic [47:0] read_data
+);
+
+  // One port: a read or a write in a cycle, never both. The macro is
+  // enabled only on an access, and its read enable stays low on a write,
+  // so that the read data keep the last word read.
+  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
+    .A_CLK(clk),
+    .A_MEN(read | write),
+    .A_WEN(write),
+    .A_REN(read),
+    .A_ADDR(address),
+    .A_DIN(write_data),
+    .A_DLY(1'b1),
+    .A_DOUT(read_data),
+    .A_BM({48{1'b1}}),
+    .A_BIST_CLK(1'b0),
+    .A_BIST_EN(1'b0),
+    .A_BIST_MEN(1'b0),
+    .A_BIST_WEN(1'b0),
+    .A_BIST_REN(1'b0),
+    .A_BIST_ADDR(8'd0),
+    .A_BIST_DIN(48'd0),
+    .A_BIST_BM(48'd0)
+  );
+
+endmodule
diff -ruN a/rtl/slsc_lane.sv b/rtl/slsc_lane.sv
--- a/rtl/slsc_lane.sv
+++ b/rtl/slsc_lane.sv
@@ -1,6 +1,6 @@
 module slsc_lane #(
   parameter int LANE = 0,
-  parameter int LANES = 8
+  parameter int LANES = 7
 ) (
   input  logic         core_clk,
   input  logic         rst_n,
@@ -22,40 +22,55 @@
   logic [4:0]         select_index;
   logic               operand_active;
   logic [4:0]         operand_step;
+  logic [4:0]         operand_index;
   logic [2:0]         operand_line;
   logic               operand_first;
+  logic               operand_read;
   logic               product_active;
   logic [4:0]         product_step;
+  logic [4:0]         product_index;
   logic [2:0]         product_line;
   logic               product_first;
+  logic               product_high;
   logic               sum_active;
-  logic [4:0]         sum_step;
-  logic [2:0]         sum_line;
   logic signed [7:0]  new_i;
   logic signed [7:0]  new_j;
   logic signed [7:0]  departing_i;
   logic signed [7:0]  departing_j;
   logic signed [15:0] new_product;
   logic signed [15:0] departing_product;
-  logic [23:0]        old_sum;
+  logic [47:0]        read_word;
+  logic [23:0]        old_low;
+  logic [23:0]        old_high;
   logic [23:0]        old_term;
+  logic [23:0]        sum_next;
   logic [23:0]        sum;
   logic               read_enable;
   logic [7:0]         read_address;
-  logic [31:0]        read_data;
+  logic [47:0]        read_data;
+  logic               write_due;
+  logic [6:0]         due_word;
+  logic [47:0]        due_data;
+  logic               write_direct;
+  logic               write_waiting;
   logic               write_enable;
-  logic [7:0]         write_address;
+  logic               wait_capture;
+  logic               wait_valid;
+  logic [6:0]         wait_word;
+  logic [47:0]        wait_data;
+  logic [7:0]         bank_address;
+  logic [47:0]        write_data;
+  logic               read_clk;
   logic               product_clk;
   logic               sum_clk;
+  logic               wait_clk;
 
   // position in the step: 0 is the energy, m the pair of lag m
-  if (LANES == 8) begin : g_rotate
-    assign next_position = 3'(LANE) - next_step[2:0];
-  end else begin : g_fixed
-    assign next_position = 3'(LANE);
-  end
-
-  assign next_active = next_running && next_position != 3'd7 && {2'd0, next_position} <= next_step;
+  // The word map below pairs a lane's steps from its own first step, which
+  // is its position, so it holds for the seven lanes of this engine alone
+  // (LANES = 7: positions do not rotate).
+  assign next_position = 3'(LANE);
+  assign next_active = next_running && {2'd0, next_position} <= next_step;
   assign next_index = next_step - {2'd0, next_position};
 
   // operand selects
@@ -71,9 +86,12 @@
     end
   end
 
-  // old sum read on port A
-  assign read_enable = select_active && !row_first;
-  assign read_address = {row_line, select_step};
+  // Word k of the lane's bank holds its steps LANE+2k (low half) and
+  // LANE+2k+1 (high half) at address {line, k}; step 31 is always in a high
+  // half, also where it is the only step of the lane's last word. A word is
+  // read once, in the select cycle of its first step.
+  assign read_enable = select_active && !row_first && !select_index[0];
+  assign read_address = {1'b0, row_line, select_index[4:1]};
 
   // operand selects beside the row registers
   // The selects sit in their own module so that the floorplan can keep them
@@ -96,19 +114,23 @@
     if (!rst_n) begin
       operand_active <= 1'b0;
       operand_step <= 5'd0;
+      operand_index <= 5'd0;
       operand_line <= 3'd0;
       operand_first <= 1'b0;
+      operand_read <= 1'b0;
     end else begin
       operand_active <= select_active;
       operand_step <= select_step;
+      operand_index <= select_index;
       operand_line <= row_line;
       operand_first <= row_first;
+      operand_read <= read_enable;
     end
   end
 
-  // products and old sum
-  // Bank data arrives about 5.6 ns after the clock, so old_sum takes it with
-  // nothing in front and the first-row zero is applied behind the flop.
+  // products, and the word read
+  // Bank data arrive about 5.3 ns after the clock, so the read word is taken
+  // with nothing in front, once a word, and held for both of its steps.
   slsc_clock_gate u_product_gate (
     .clk(core_clk),
     .enable(operand_active),
@@ -119,25 +141,45 @@
   always_ff @(posedge product_clk) begin
     new_product <= new_i * new_j;
     departing_product <= departing_i * departing_j;
-    old_sum <= read_data[23:0];
+  end
+
+  slsc_clock_gate u_read_gate (
+    .clk(core_clk),
+    .enable(operand_read),
+    .scan_en(scan_en),
+    .gated_clk(read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
+    read_word <= read_data;
   end
 
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
       product_active <= 1'b0;
       product_step <= 5'd0;
+      product_index <= 5'd0;
       product_line <= 3'd0;
       product_first <= 1'b0;
     end else begin
       product_active <= operand_active;
       product_step <= operand_step;
+      product_index <= operand_index;
       product_line <= operand_line;
       product_first <= operand_first;
     end
   end
 
+  // the halves are interleaved bit by bit: bit 2b is the low half's bit b
+  for (genvar b = 0; b < 24; b++) begin : g_halves
+    assign old_low[b] = read_word[2*b];
+    assign old_high[b] = read_word[2*b+1];
+  end
+
   // update, zero old sum at a line's first row
-  assign old_term = product_first ? 24'd0 : old_sum;
+  assign product_high = product_index[0] || product_step == 5'd31;
+  assign old_term = product_first ? 24'd0 : product_high ? old_high : old_low;
+  assign sum_next = old_term + 24'(new_product) - 24'(departing_product);
 
   slsc_clock_gate u_sum_gate (
     .clk(core_clk),
@@ -147,40 +189,74 @@
   );
 
   always_ff @(posedge sum_clk) begin
-    sum <= old_term + 24'(new_product) - 24'(departing_product);
+    sum <= sum_next;
   end
 
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
       sum_active <= 1'b0;
-      sum_step <= 5'd0;
-      sum_line <= 3'd0;
     end else begin
       sum_active <= product_active;
-      sum_step <= product_step;
-      sum_line <= product_line;
     end
   end
 
-  // new sum written on port B and forwarded
-  assign write_enable = sum_active;
-  assign write_address = {sum_line, sum_step};
+  // the sum is forwarded from its register, as with two ports
   assign lane_sum = sum;
 
-  slsc_sram_2p u_bank (
+  // write-back
+  // A word is due in the cycle in which its high half leaves the adder: its
+  // low half is then in the sum register. A read always goes first. A due
+  // word that meets a read waits in the lane's write-back register and is
+  // written in the next cycle that has no read and holds a sum in the sum
+  // register.
+  assign write_due = product_active && product_high;
+  assign due_word = {product_line, product_index[4:1]};
+  for (genvar b = 0; b < 24; b++) begin : g_due
+    assign due_data[2*b] = sum[b];
+    assign due_data[2*b+1] = sum_next[b];
+  end
+
+  assign write_waiting = wait_valid && !read_enable && sum_active;
+  assign write_direct = write_due && !read_enable && !wait_valid;
+  assign write_enable = write_waiting || write_direct;
+  assign wait_capture = write_due && !write_direct;
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      wait_valid <= 1'b0;
+    end else begin
+      wait_valid <= wait_capture || (wait_valid && !write_waiting);
+    end
+  end
+
+  slsc_clock_gate u_wait_gate (
+    .clk(core_clk),
+    .enable(wait_capture),
+    .scan_en(scan_en),
+    .gated_clk(wait_clk)
+  );
+
+  always_ff @(posedge wait_clk) begin
+    wait_word <= due_word;
+    wait_data <= due_data;
+  end
+
+  assign bank_address = read_enable ? read_address : {1'b0, wait_valid ? wait_word : due_word};
+  assign write_data = wait_valid ? wait_data : due_data;
+
+  slsc_bank_1p u_bank (
     .clk(core_clk),
-    .read_enable(read_enable),
-    .read_address(read_address),
-    .read_data(read_data),
-    .write_enable(write_enable),
-    .write_address(write_address),
-    .write_data({8'd0, sum})
+    .read(read_enable),
+    .write(write_enable),
+    .address(bank_address),
+    .write_data(write_data),
+    .read_data(read_data)
   );
 
-  // ports A and B never meet on one word
+  // one access a cycle
   always_ff @(posedge core_clk) begin
-    if (rst_n && read_enable && write_enable) begin
-      assert (read_address != write_address);
+    if (rst_n) begin
+      assert (!(read_enable && write_enable));
     end
   end
 
