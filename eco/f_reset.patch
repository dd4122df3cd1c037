--- a/rtl/slsc_reset_sync.sv
+++ b/rtl/slsc_reset_sync.sv
@@ -6,25 +6,18 @@
   output logic rst_sync_n
 );
 
-  logic [1:0] release_stages;
   logic [1:0] sync_stages;
 
-  // asynchronous assertion, synchronous release
-  always_ff @(posedge clk or negedge rst_in_n) begin
-    if (!rst_in_n) begin
-      release_stages <= 2'b00;
-    end else begin
-      release_stages <= {release_stages[0], 1'b1};
-    end
-  end
-
-  // Plain flops synchronize assertion too, so no asynchronous edge reaches a
-  // flop that the other clock samples.
+  // Plain flops synchronize both edges of the reset, so that the domain's
+  // reset asserts and releases just after a clock edge and never reaches a
+  // port, or a flop that the other clock samples, between edges.
   always_ff @(posedge clk) begin
     sync_stages <= {sync_stages[0], rst_in_n};
   end
 
-  assign rst_n = test_mode ? rst_in_n : release_stages[1];
-  assign rst_sync_n = test_mode ? rst_in_n : sync_stages[1];
+  // rst_n drives the asynchronous clears and the ports' gates, rst_sync_n the
+  // synchronous resets; both come from the same stages.
+  assign rst_n = test_mode ? rst_in_n : sync_stages[1];
+  assign rst_sync_n = rst_n;
 
 endmodule
--- a/rtl/slsc_pixel.sv
+++ b/rtl/slsc_pixel.sv
@@ -71,7 +71,9 @@
   end
 
   // pixel stream
-  always_ff @(posedge core_clk or negedge rst_n) begin
+  // The output register resets synchronously, so that a core reset changes
+  // the pixel outputs only at a core_clk edge, as the receiver samples them.
+  always_ff @(posedge core_clk) begin
     if (!rst_n) begin
       m_pix_tvalid <= 1'b0;
       m_pix_tdata <= '0;
