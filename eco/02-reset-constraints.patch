Constraints of the gated handshake outputs (release 1.4)

The bounds from rst_n and presetn reach only the reset synchronizers' first
stages. The paths from the two resets to in_ready, out_valid and pready are
timed to those outputs' budgets in each mode's period, from input delays
that count from the mean clock arrival; only a reset's fall is timed to
them, since its rise cannot pass the gates. The mode files source the
patched copy.

--- a/constraints/fkns/fkns.sdc
+++ b/constraints/fkns/fkns.sdc
@@ -178,26 +178,40 @@
 # Asynchronous inputs
 # ==============================================================================
 
-# rst_n enters the core through a two-flop synchronizer. Its input delay is
-# only a start for the bound below, which limits its path to the first stage
-# to one core period, without a hold check.
-set_input_delay 0 -clock clk [get_ports rst_n]
+# rst_n enters the core through a two-flop synchronizer, and clears in_ready
+# and out_valid at their pins. Its input delay counts from the mean clock
+# arrival, as the port budgets do, so that its paths to the two outputs are
+# timed to their budgets in each mode's period.
+set_input_delay 0 {*}$core [get_ports rst_n]
 
-# rst_n is asynchronous: the path to the synchronizer is bounded, not timed to clk.
-set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
+# first stage of the core reset synchronizer
+set core_reset_first [get_pins {u_core_reset_sync.first_stage*/D}]
+
+# rst_n is asynchronous to the synchronizer: that path is bounded, not timed to clk.
+set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_first
 
 # The synchronizer's first stage may sample rst_n in any cycle.
-set_false_path -hold -from [get_ports rst_n]
+set_false_path -hold -from [get_ports rst_n] -to $core_reset_first
+
+# presetn enters both domains through two-flop synchronizers, and clears
+# pready at its pin. Its input delay counts from the mean pclk arrival, so
+# that its path to pready is timed to the APB budget in pclk's period.
+set_input_delay 0 {*}$apb [get_ports presetn]
 
-# presetn enters both domains through two-flop synchronizers, and is bounded
-# the same way.
-set_input_delay 0 -clock pclk [get_ports presetn]
+# first stages of the APB and bridge reset synchronizers
+set apb_reset_first [get_pins {u_apb_reset_sync.first_stage*/D u_bridge_reset_sync.first_stage*/D}]
 
-# presetn is asynchronous: its paths to the synchronizers are bounded, not timed to a clock.
-set_max_delay 941 -ignore_clock_latency -from [get_ports presetn]
+# presetn is asynchronous to the synchronizers: those paths are bounded, not timed to a clock.
+set_max_delay 941 -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_first
 
 # The synchronizers' first stages may sample presetn in any cycle.
-set_false_path -hold -from [get_ports presetn]
+set_false_path -hold -from [get_ports presetn] -to $apb_reset_first
+
+# A reset's rise cannot reach its gated outputs: the registers behind the
+# gates are held low by the synchronous reset for the minimum reset length,
+# which the testbench asserts at each rise. Only the fall is timed.
+set_false_path -rise_from [get_ports rst_n] -to [get_ports {in_ready out_valid}]
+set_false_path -rise_from [get_ports presetn] -to [get_ports pready]
 
 # ==============================================================================
 # Crossings between pclk and clk
--- a/constraints/fkns/func.sdc
+++ b/constraints/fkns/func.sdc
@@ -5,4 +5,4 @@
 set sdc_mode    func
 set sdc_drivers 1
 
-source constraints/fkns/fkns.sdc
+source build/eco/constraints/fkns/fkns.sdc
--- a/constraints/fkns/shift.sdc
+++ b/constraints/fkns/shift.sdc
@@ -5,4 +5,4 @@
 set sdc_mode    shift
 set sdc_drivers 1
 
-source constraints/fkns/fkns.sdc
+source build/eco/constraints/fkns/fkns.sdc
--- a/constraints/fkns/capture.sdc
+++ b/constraints/fkns/capture.sdc
@@ -5,4 +5,4 @@
 set sdc_mode    capture
 set sdc_drivers 1
 
-source constraints/fkns/fkns.sdc
+source build/eco/constraints/fkns/fkns.sdc
--- a/constraints/fkns/free.sdc
+++ b/constraints/fkns/free.sdc
@@ -5,4 +5,4 @@
 set sdc_mode    free
 set sdc_drivers 1
 
-source constraints/fkns/fkns.sdc
+source build/eco/constraints/fkns/fkns.sdc
