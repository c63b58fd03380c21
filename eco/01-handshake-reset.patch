Handshake outputs inactive from the reset's assertion (release 1.4)

in_ready and out_valid are qualified by rst_n, and pready by presetn, at
the top level. The units and their registers are unchanged.

--- a/rtl/fkns.sv
+++ b/rtl/fkns.sv
@@ -102,6 +102,22 @@
   );
 
   // ==========================================================================
+  // Handshake outputs
+  // ==========================================================================
+
+  // Each handshake output falls as soon as its reset pin does, without
+  // waiting for the synchronized reset to reach its register, so that no
+  // transfer completes while the logic behind the port is in reset. The
+  // registers are cleared before the reset ends (minimum reset lengths).
+  logic ingress_ready;
+  logic egress_valid;
+  logic apb_ready;
+
+  assign in_ready  = ingress_ready && rst_n;
+  assign out_valid = egress_valid && rst_n;
+  assign pready    = apb_ready && presetn;
+
+  // ==========================================================================
   // Register access
   // ==========================================================================
 
@@ -122,7 +138,7 @@
     .paddr        (paddr),
     .pwdata       (pwdata),
     .prdata       (prdata),
-    .pready       (pready),
+    .pready       (apb_ready),
     .pslverr      (pslverr),
     .clk          (clk),
     .bridge_rst_n (bridge_rst_n),
@@ -296,7 +312,7 @@
     .test_active     (test_active),
     .fiber_kind      (fiber_kind),
     .in_valid        (in_valid),
-    .in_ready        (in_ready),
+    .in_ready        (ingress_ready),
     .in_data         (in_data),
     .in_fiber        (in_fiber),
     .in_tile         (in_tile),
@@ -330,7 +346,7 @@
     .ul_tile         (ul_tile),
     .ul_last         (ul_last),
     .ul_credit       (ul_credit),
-    .out_valid       (out_valid),
+    .out_valid       (egress_valid),
     .out_ready       (out_ready),
     .out_data        (out_data),
     .out_fiber       (out_fiber),
