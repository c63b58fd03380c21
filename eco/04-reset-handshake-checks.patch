Reset-gated handshake checks of the top-level bench (release 1.4)

No beat and no APB access passes while its reset is low, and in_ready,
out_valid and pready are low as each reset of at least its minimum length
rises.

--- a/tb/fkns_tb.sv
+++ b/tb/fkns_tb.sv
@@ -216,6 +216,7 @@
   int          rst_low_cycles;
   int          rst_high_cycles;
   int          reset_beats;
+  realtime     apb_reset_start;
   logic [31:0] random_state;
 
   initial begin
@@ -235,6 +236,7 @@
     rst_low_cycles  = 0;
     rst_high_cycles = 0;
     reset_beats     = 0;
+    apb_reset_start = 0.0;
     random_state    = 32'h2545_F491;
   end
 
@@ -345,6 +347,51 @@
     end
   end
 
+  // No transfer at either port or at the APB slave while its reset is low,
+  // from the first time step after the reset falls.
+  always @(posedge clk) begin
+    if (!rst_n && in_valid === 1'b1 && in_ready !== 1'b0)
+      report($sformatf("input beat with in_ready %b during the core reset", in_ready));
+    if (!rst_n && out_valid !== 1'b0 && out_ready === 1'b1)
+      report($sformatf("output beat with out_valid %b during the core reset", out_valid));
+  end
+
+  always @(posedge pclk) begin
+    if (!presetn && psel === 1'b1 && penable === 1'b1 && pready !== 1'b0)
+      report($sformatf("APB access ended with pready %b during the APB reset", pready));
+  end
+
+  always @(negedge rst_n) begin
+    #1ps;
+    if (!rst_n && (in_ready !== 1'b0 || out_valid !== 1'b0))
+      report($sformatf("in_ready %b, out_valid %b just after rst_n fell", in_ready, out_valid));
+  end
+
+  always @(negedge presetn) begin
+    apb_reset_start = $realtime;
+    #1ps;
+    if (!presetn && pready !== 1'b0)
+      report($sformatf("pready %b just after presetn fell", pready));
+  end
+
+  // The registers behind the reset gates can only be seen at the pins, so
+  // they are judged just after the reset rises, before the next clock edge.
+  // Only a reset of at least its minimum length is judged, because a shorter
+  // one need not reach them through the synchronizers.
+  always @(posedge rst_n) begin
+    #1ps;
+    if (rst_low_cycles >= CORE_RESET_CLK && (in_ready !== 1'b0 || out_valid !== 1'b0))
+      report($sformatf("in_ready %b, out_valid %b as rst_n rose", in_ready, out_valid));
+  end
+
+  always @(posedge presetn) begin
+    realtime length;
+    length = $realtime - apb_reset_start;
+    #1ps;
+    if (length >= APB_RESET_PCLK * PCLK_PERIOD_NS * 1ns && pready !== 1'b0)
+      report($sformatf("pready %b as presetn rose", pready));
+  end
+
   initial begin
     forever begin
       @(posedge clk);
