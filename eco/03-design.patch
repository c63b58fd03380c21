Design description of the ECO (release 1.4)

The top level and the bench come from the patched copy.

--- a/designs/fkns.json
+++ b/designs/fkns.json
@@ -37,7 +37,7 @@
     "rtl/fkns_mbist.sv",
     "rtl/fkns_ingress.sv",
     "rtl/fkns_egress.sv",
-    "rtl/fkns.sv"
+    "build/eco/rtl/fkns.sv"
   ],
   "inc": [],
   "clocks": [
@@ -67,13 +67,13 @@
   "bench": {
     "top": "fkns_tb",
     "files": [
-      "tb/fkns_tb_apb.sv",
-      "tb/fkns_tb_source.sv",
-      "tb/fkns_tb_sink.sv",
-      "tb/fkns_tb.sv"
+      "build/eco/tb/fkns_tb_apb.sv",
+      "build/eco/tb/fkns_tb_source.sv",
+      "build/eco/tb/fkns_tb_sink.sv",
+      "build/eco/tb/fkns_tb.sv"
     ],
     "inc": [
-      "tb"
+      "build/eco/tb"
     ],
     "data": [
       "tests/cases"
